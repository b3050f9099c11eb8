// ============================================================================
// dei_control.sv
// AXI4-Lite slave, register file and interrupt
// ============================================================================

module dei_control
  import dei_pkg::*;
(
  input  logic                    clk,
  input  logic                    core_rst_n,
  input  logic                    aclk,
  input  logic                    axi_rst_n,

  // AXI4-Lite
  input  logic [AXIL_ADDR_W-1:0]  axil_awaddr,
  input  logic                    axil_awvalid,
  output logic                    axil_awready,
  input  logic [AXIL_DATA_W-1:0]  axil_wdata,
  input  logic [3:0]              axil_wstrb,
  input  logic                    axil_wvalid,
  output logic                    axil_wready,
  output logic [1:0]              axil_bresp,
  output logic                    axil_bvalid,
  input  logic                    axil_bready,
  input  logic [AXIL_ADDR_W-1:0]  axil_araddr,
  input  logic                    axil_arvalid,
  output logic                    axil_arready,
  output logic [AXIL_DATA_W-1:0]  axil_rdata,
  output logic [1:0]              axil_rresp,
  output logic                    axil_rvalid,
  input  logic                    axil_rready,
  output logic                    irq,

  // Configuration
  output logic                    cfg_enable,
  output logic [9:0]              cfg_motion_th,
  output logic [31:0]             cfg_layer [LAYERS],
  output logic [15:0]             cfg_sat4 [LAYERS],

  // Weight writes
  output logic                    wt_wr_req,
  output logic                    wt_wr_ram,
  output logic [7:0]              wt_wr_addr,
  output logic [127:0]            wt_wr_data,
  input  logic                    wt_wr_ack,

  // Core state and events
  input  logic                    busy,
  input  logic                    tile_done,
  input  logic                    drop_event
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE         = 32'h4445_4931;
  localparam logic [9:0]  MOTION_TH_RESET  = 10'd24;

  localparam logic [2:0]  REG_ID           = 3'd0;
  localparam logic [2:0]  REG_CTRL         = 3'd1;
  localparam logic [2:0]  REG_STATUS       = 3'd2;
  localparam logic [2:0]  REG_IRQ_STATUS   = 3'd3;
  localparam logic [2:0]  REG_IRQ_ENABLE   = 3'd4;
  localparam logic [2:0]  REG_TILE_COUNT   = 3'd5;
  localparam logic [2:0]  REG_DROP_COUNT   = 3'd6;
  localparam logic [2:0]  REG_MOTION_TH    = 3'd7;

  localparam logic [1:0]  RESP_OKAY        = 2'd0;
  localparam logic [1:0]  RESP_SLVERR      = 2'd2;

  // ==========================================================================
  // Clock crossings
  // ==========================================================================

  logic       core_settled;
  logic       axi_settled;
  logic       tile_toggle;
  logic [1:0] drop_toggle;
  logic       request_toggle;
  logic       tile_events;
  logic [1:0] drop_events;
  logic       request_event;
  logic       request_pulse;
  logic       busy_sample;
  logic       core_reset_sample;
  logic       request_sample;

  // Reset history of each side
  dei_toggle_settle #(.RATIO(2)) u_core_settle (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .settled (core_settled)
  );

  dei_toggle_settle #(.RATIO(1)) u_axi_settle (
    .clk     (aclk),
    .rst_n   (axi_rst_n),
    .settled (axi_settled)
  );

  // Tile and drop events to aclk
  dei_toggle_send #(.WIDTH(1)) u_tile_send (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .pulse  (tile_done),
    .toggle (tile_toggle)
  );

  dei_toggle_receive #(.WIDTH(1)) u_tile_receive (
    .clk            (aclk),
    .rst_n          (axi_rst_n),
    .toggle         (tile_toggle),
    .sender_settled (core_settled),
    .events         (tile_events)
  );

  // The video input can drop a window in each of two neighbouring clk
  // cycles, and one aclk sample must count both.
  dei_toggle_send #(.WIDTH(2)) u_drop_send (
    .clk    (clk),
    .rst_n  (core_rst_n),
    .pulse  (drop_event),
    .toggle (drop_toggle)
  );

  dei_toggle_receive #(.WIDTH(2)) u_drop_receive (
    .clk            (aclk),
    .rst_n          (axi_rst_n),
    .toggle         (drop_toggle),
    .sender_settled (core_settled),
    .events         (drop_events)
  );

  // Weight request to clk
  dei_toggle_send #(.WIDTH(1)) u_request_send (
    .clk    (aclk),
    .rst_n  (axi_rst_n),
    .pulse  (request_pulse),
    .toggle (request_toggle)
  );

  dei_toggle_receive #(.WIDTH(1)) u_request_receive (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .toggle         (request_toggle),
    .sender_settled (axi_settled),
    .events         (request_event)
  );

  // Core levels. Every aclk edge is also a clk edge, so they are registered
  // without synchronizers, which also keeps the large fanout of the write
  // decision off the crossing paths.
  always_ff @(posedge aclk) begin
    busy_sample       <= busy;
    core_reset_sample <= !core_rst_n;
    request_sample    <= wt_wr_req;
  end

  // The request stays up until the engine has written the word. Address and
  // data come straight from aclk registers, which no write changes while
  // the request is up.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      wt_wr_req <= 1'b0;
    end else if (request_event) begin
      wt_wr_req <= 1'b1;
    end else if (wt_wr_ack) begin
      wt_wr_req <= 1'b0;
    end
  end

  // ==========================================================================
  // Write channel
  // ==========================================================================

  logic                   aw_held;
  logic                   w_held;
  logic                   aw_ready;
  logic                   w_ready;
  logic                   b_valid;
  logic [AXIL_ADDR_W-1:0] aw_address;
  logic [AXIL_DATA_W-1:0] w_data;
  logic                   w_whole;
  logic                   b_error;
  logic                   write_aligned;
  logic                   write_register;
  logic                   write_layer;
  logic                   write_window;
  logic [2:0]             write_index;
  logic [2:0]             write_slot;
  logic [1:0]             write_lane;
  logic                   write_wait;
  logic                   write_go;
  logic                   write_error;
  logic                   write_done;
  logic                   config_open;
  logic                   aw_take;
  logic                   w_take;
  logic                   b_take;
  logic                   aw_held_next;
  logic                   w_held_next;
  logic                   b_valid_next;

  assign aw_take = axil_awvalid && axil_awready;
  assign w_take  = axil_wvalid && axil_wready;
  assign b_take  = axil_bvalid && axil_bready;

  // Address and data capture
  always_ff @(posedge aclk) begin
    if (aw_take) begin
      aw_address <= axil_awaddr;
    end
    if (w_take) begin
      w_data  <= axil_wdata;
      w_whole <= &axil_wstrb;
    end
  end

  // Offsets that are not 32-bit aligned are unlisted, as are those from
  // 0x3000 up.
  assign write_aligned  = aw_address[1:0] == 2'd0;
  assign write_register = write_aligned && aw_address[15:5] == '0;
  assign write_layer    = write_aligned && aw_address[15:8] == 8'h01 && aw_address[7:3] < 5'(LAYERS);
  assign write_window   = write_aligned && (aw_address[15:12] == 4'h1 || aw_address[15:12] == 4'h2);
  assign write_index    = aw_address[4:2];
  assign write_slot     = aw_address[5:3];
  assign write_lane     = aw_address[3:2];

  // The request sample lags the request by up to two aclk cycles, which is
  // less than a write takes from one response to the next commit.
  assign config_open    = !cfg_enable && !busy_sample && !core_reset_sample;
  assign write_wait     = write_window && request_sample;
  assign write_go       = aw_held && w_held && !write_wait;
  assign write_error    = !w_whole || !(write_register || write_layer || write_window)
                          || ((write_layer || write_window) && !config_open);
  assign write_done     = write_go && !write_error;

  // Handshake
  assign aw_held_next = aw_take || (aw_held && !write_go);
  assign w_held_next  = w_take || (w_held && !write_go);
  assign b_valid_next = write_go || (b_valid && !b_take);

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      aw_held      <= 1'b0;
      w_held       <= 1'b0;
      b_valid      <= 1'b0;
      aw_ready     <= 1'b0;
      w_ready      <= 1'b0;
      b_error      <= 1'b0;
    end else begin
      aw_held      <= aw_held_next;
      w_held       <= w_held_next;
      b_valid      <= b_valid_next;
      aw_ready     <= !aw_held_next && !b_valid_next;
      w_ready      <= !w_held_next && !b_valid_next;
      if (write_go) begin
        b_error <= write_error;
      end
    end
  end

  // The handshake registers clear one cycle into a reset, so the reset
  // masks them at the port from its first cycle.
  assign axil_awready = aw_ready && axi_rst_n;
  assign axil_wready  = w_ready && axi_rst_n;
  assign axil_bvalid  = b_valid && axi_rst_n;
  assign axil_bresp   = b_error ? RESP_SLVERR : RESP_OKAY;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        register_write;
  logic        layer_write;
  logic [1:0]  irq_status;
  logic [1:0]  irq_enable;
  logic [1:0]  irq_status_next;
  logic [1:0]  irq_enable_next;
  logic [1:0]  status_clear;
  logic [15:0] tile_count;
  logic [15:0] drop_count;
  logic [4:0]  layer_shift       [LAYERS];
  logic        layer_relu        [LAYERS];
  logic [7:0]  layer_weight_base [LAYERS];
  logic [7:0]  layer_scale_base  [LAYERS];

  assign register_write = write_done && write_register;
  assign layer_write    = write_done && write_layer;

  // Control and threshold
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      cfg_enable    <= 1'b0;
      cfg_motion_th <= MOTION_TH_RESET;
    end else if (register_write) begin
      if (write_index == REG_CTRL) begin
        cfg_enable <= w_data[0];
      end
      if (write_index == REG_MOTION_TH) begin
        cfg_motion_th <= w_data[9:0];
      end
    end
  end

  // Interrupt status, where a new event wins over a clear in the same cycle
  assign status_clear    = (register_write && write_index == REG_IRQ_STATUS) ? w_data[1:0] : 2'b00;
  assign irq_status_next = (irq_status & ~status_clear) | {drop_events != 2'd0, tile_events};
  assign irq_enable_next = (register_write && write_index == REG_IRQ_ENABLE) ? w_data[1:0] : irq_enable;

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      irq_status <= 2'b00;
      irq_enable <= 2'b00;
      irq        <= 1'b0;
    end else begin
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq        <= |(irq_status_next & irq_enable_next);
    end
  end

  // Event counters
  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      tile_count <= '0;
      drop_count <= '0;
    end else begin
      tile_count <= tile_count + 16'(tile_events);
      drop_count <= drop_count + 16'(drop_events);
    end
  end

  // Layer table
  always_ff @(posedge aclk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (!axi_rst_n) begin
        layer_shift[layer]       <= '0;
        layer_relu[layer]        <= 1'b0;
        layer_weight_base[layer] <= '0;
        layer_scale_base[layer]  <= '0;
        cfg_sat4[layer]          <= '0;
      end else if (layer_write && write_slot == 3'(layer)) begin
        if (aw_address[2]) begin
          cfg_sat4[layer] <= w_data[15:0];
        end else begin
          layer_shift[layer]       <= w_data[4:0];
          layer_relu[layer]        <= w_data[8];
          layer_weight_base[layer] <= w_data[23:16];
          layer_scale_base[layer]  <= w_data[31:24];
        end
      end
    end
  end

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      cfg_layer[layer] = {layer_scale_base[layer], layer_weight_base[layer], 7'd0,
                          layer_relu[layer], 3'd0, layer_shift[layer]};
    end
  end

  // ==========================================================================
  // Weight words
  // ==========================================================================

  // Lanes 0 to 2 land in the staging part of wt_wr_data, and lane 3 starts
  // the request. A window write waits while a request is up.
  assign request_pulse = write_done && write_window && write_lane == 2'd3;

  always_ff @(posedge aclk) begin
    if (write_done && write_window) begin
      case (write_lane)
        2'd0: wt_wr_data[31:0]   <= w_data;
        2'd1: wt_wr_data[63:32]  <= w_data;
        2'd2: wt_wr_data[95:64]  <= w_data;
        2'd3: wt_wr_data[127:96] <= w_data;
      endcase
    end
    if (request_pulse) begin
      wt_wr_ram  <= aw_address[13];
      wt_wr_addr <= aw_address[11:4];
    end
  end

  // ==========================================================================
  // Read channel
  // ==========================================================================

  logic                   ar_held;
  logic                   ar_ready;
  logic                   r_valid;
  logic                   r_error;
  logic [AXIL_ADDR_W-1:0] ar_address;
  logic                   read_aligned;
  logic                   read_register;
  logic                   read_window;
  logic                   read_layer;
  logic                   read_listed;
  logic [AXIL_DATA_W-1:0] read_value;
  logic                   ar_take;
  logic                   r_take;
  logic                   r_valid_next;

  assign ar_take = axil_arvalid && axil_arready;
  assign r_take  = axil_rvalid && axil_rready;

  always_ff @(posedge aclk) begin
    if (ar_take) begin
      ar_address <= axil_araddr;
    end
  end

  // Read mux
  assign read_aligned  = ar_address[1:0] == 2'd0;
  assign read_register = read_aligned && ar_address[15:5] == '0;
  assign read_layer    = read_aligned && ar_address[15:8] == 8'h01 && ar_address[7:3] < 5'(LAYERS);
  assign read_window   = read_aligned && (ar_address[15:12] == 4'h1 || ar_address[15:12] == 4'h2);
  assign read_listed   = read_register || read_layer || read_window;

  always_comb begin
    read_value = '0;
    if (read_register) begin
      case (ar_address[4:2])
        REG_ID:         read_value = ID_VALUE;
        REG_CTRL:       read_value = {31'd0, cfg_enable};
        REG_STATUS:     read_value = {30'd0, core_reset_sample, busy_sample};
        REG_IRQ_STATUS: read_value = {30'd0, irq_status};
        REG_IRQ_ENABLE: read_value = {30'd0, irq_enable};
        REG_TILE_COUNT: read_value = {16'd0, tile_count};
        REG_DROP_COUNT: read_value = {16'd0, drop_count};
        REG_MOTION_TH:  read_value = {22'd0, cfg_motion_th};
      endcase
    end else if (read_layer) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (ar_address[5:3] == 3'(layer)) begin
          read_value = ar_address[2] ? {16'd0, cfg_sat4[layer]} : cfg_layer[layer];
        end
      end
    end
  end

  // Read data is taken at the edge after the address, before the writes and
  // events of that edge land, so a read returns the value before them.
  assign r_valid_next = ar_held || (r_valid && !r_take);

  always_ff @(posedge aclk) begin
    if (!axi_rst_n) begin
      ar_held      <= 1'b0;
      r_valid      <= 1'b0;
      ar_ready     <= 1'b0;
      r_error      <= 1'b0;
    end else begin
      ar_held      <= ar_take;
      r_valid      <= r_valid_next;
      ar_ready     <= !ar_take && !r_valid_next;
      if (ar_held) begin
        r_error <= !read_listed;
      end
    end
  end

  assign axil_arready = ar_ready && axi_rst_n;
  assign axil_rvalid  = r_valid && axi_rst_n;
  assign axil_rresp   = r_error ? RESP_SLVERR : RESP_OKAY;

  always_ff @(posedge aclk) begin
    if (ar_held) begin
      axil_rdata <= read_value;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // A simulation may start from random state, which the reset synchronizers
  // pass on for their first three edges, so a random low there can look like
  // a reset. Each check waits until the reset of its own clock has been low
  // on three edges in a row. Only assertions read the flags, and synthesis
  // drops them.
  /* verilator lint_off PROCASSINIT */
  bit [2:0] core_reset_low  = 3'b000;
  bit       core_reset_seen = 1'b0;
  bit [2:0] axi_reset_low   = 3'b000;
  bit       axi_reset_seen  = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    core_reset_low <= {core_reset_low[1:0], !core_rst_n};
    if (core_reset_low == 3'b111) begin
      core_reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge aclk) begin
    axi_reset_low <= {axi_reset_low[1:0], !axi_rst_n};
    if (axi_reset_low == 3'b111) begin
      axi_reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!core_rst_n || !core_reset_seen)
    wt_wr_ack |-> wt_wr_req);
  assert property (@(posedge aclk) disable iff (!axi_rst_n || !axi_reset_seen)
    request_pulse |-> !wt_wr_req);

endmodule
