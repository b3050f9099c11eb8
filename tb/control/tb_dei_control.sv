// ============================================================================
// tb_dei_control.sv
// Unit testbench of the control unit
// ============================================================================

module tb_dei_control;
  timeunit 1ps;
  timeprecision 1ps;

  import dei_pkg::*;

  // ==========================================================================
  // Clocks and signals
  // ==========================================================================

  localparam logic [31:0] ID_VALUE = 32'h4445_4931;
  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  SLVERR   = 2'd2;

  logic                   clk;
  logic                   aclk;
  logic                   core_rst_n;
  logic                   axi_rst_n;

  logic [AXIL_ADDR_W-1:0] axil_awaddr;
  logic                   axil_awvalid;
  logic                   axil_awready;
  logic [AXIL_DATA_W-1:0] axil_wdata;
  logic [3:0]             axil_wstrb;
  logic                   axil_wvalid;
  logic                   axil_wready;
  logic [1:0]             axil_bresp;
  logic                   axil_bvalid;
  logic                   axil_bready;
  logic [AXIL_ADDR_W-1:0] axil_araddr;
  logic                   axil_arvalid;
  logic                   axil_arready;
  logic [AXIL_DATA_W-1:0] axil_rdata;
  logic [1:0]             axil_rresp;
  logic                   axil_rvalid;
  logic                   axil_rready;
  logic                   irq;

  logic                   cfg_enable;
  logic [9:0]             cfg_motion_th;
  logic [31:0]            cfg_layer [LAYERS];
  logic [15:0]            cfg_sat4 [LAYERS];

  logic                   wt_wr_req;
  logic                   wt_wr_ram;
  logic [7:0]             wt_wr_addr;
  logic [127:0]           wt_wr_data;
  logic                   wt_wr_ack;

  logic                   busy;
  logic                   tile_done;
  logic                   drop_event;

  // aclk rises with every other rising edge of clk, from one process so
  // that both edges fall in the same time step.
  initial begin
    clk  = 1'b0;
    aclk = 1'b0;
    forever begin
      #370 clk = 1'b1;
      aclk = 1'b1;
      #370 clk = 1'b0;
      #370 clk = 1'b1;
      aclk = 1'b0;
      #370 clk = 1'b0;
    end
  end

  dei_control dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .aclk          (aclk),
    .axi_rst_n     (axi_rst_n),
    .axil_awaddr   (axil_awaddr),
    .axil_awvalid  (axil_awvalid),
    .axil_awready  (axil_awready),
    .axil_wdata    (axil_wdata),
    .axil_wstrb    (axil_wstrb),
    .axil_wvalid   (axil_wvalid),
    .axil_wready   (axil_wready),
    .axil_bresp    (axil_bresp),
    .axil_bvalid   (axil_bvalid),
    .axil_bready   (axil_bready),
    .axil_araddr   (axil_araddr),
    .axil_arvalid  (axil_arvalid),
    .axil_arready  (axil_arready),
    .axil_rdata    (axil_rdata),
    .axil_rresp    (axil_rresp),
    .axil_rvalid   (axil_rvalid),
    .axil_rready   (axil_rready),
    .irq           (irq),
    .cfg_enable    (cfg_enable),
    .cfg_motion_th (cfg_motion_th),
    .cfg_layer     (cfg_layer),
    .cfg_sat4      (cfg_sat4),
    .wt_wr_req     (wt_wr_req),
    .wt_wr_ram     (wt_wr_ram),
    .wt_wr_addr    (wt_wr_addr),
    .wt_wr_data    (wt_wr_data),
    .wt_wr_ack     (wt_wr_ack),
    .busy          (busy),
    .tile_done     (tile_done),
    .drop_event    (drop_event)
  );

  // ==========================================================================
  // Checking
  // ==========================================================================

  int errors = 0;
  int checks = 0;

  task automatic check(input logic condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      $error("%0t ps: %s", $time, message);
    end
  endtask

  task automatic check_value(input logic [31:0] actual, input logic [31:0] expected, input string what);
    check(actual === expected, $sformatf("%s is 0x%08h, expected 0x%08h", what, actual, expected));
  endtask

  // ==========================================================================
  // Engine model
  // ==========================================================================

  logic [127:0] weight_ram [2][256];
  int           weights_written = 0;
  int           ack_delay       = 3;

  // Takes each request after ack_delay cycles, as the engine does when idle
  initial begin
    wt_wr_ack = 1'b0;
    forever begin
      @(posedge clk);
      #1;
      if (wt_wr_req) begin
        automatic int waited = 0;
        while (wt_wr_req && waited < ack_delay) begin
          @(posedge clk);
          #1;
          waited++;
        end
        if (wt_wr_req) begin
          weight_ram[wt_wr_ram][wt_wr_addr] = wt_wr_data;
          weights_written++;
          wt_wr_ack = 1'b1;
          @(posedge clk);
          #1;
          wt_wr_ack = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  logic [127:0] held_data;
  logic [8:0]   held_target;
  logic         held_request = 1'b0;

  // Request payload stays put until the acknowledge
  always @(posedge clk) begin
    if (held_request && wt_wr_req) begin
      check(wt_wr_data === held_data && {wt_wr_ram, wt_wr_addr} === held_target,
            "weight word changed while requested");
    end
    held_request <= wt_wr_req && !wt_wr_ack;
    held_data    <= wt_wr_data;
    held_target  <= {wt_wr_ram, wt_wr_addr};
  end

  logic        last_axi_rst_n = 1'b0;
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [1:0]  last_bresp;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [33:0] last_read;

  // Responses held until taken, nothing taken in reset, irq as specified
  always @(posedge aclk) begin
    if (axi_rst_n) begin
      if (last_bvalid && !last_bready) begin
        check(axil_bvalid && axil_bresp === last_bresp, "B response dropped or changed before bready");
      end
      if (last_rvalid && !last_rready) begin
        check(axil_rvalid && {axil_rresp, axil_rdata} === last_read, "R response dropped or changed before rready");
      end
      check(irq === |(dut.irq_status & dut.irq_enable), "irq differs from IRQ_STATUS and IRQ_ENABLE");
    end else begin
      check(!axil_awready && !axil_wready && !axil_arready && !axil_bvalid && !axil_rvalid,
            "AXI4-Lite handshake open during reset");
      if (!last_axi_rst_n) begin
        check(!irq, "irq during reset");
      end
    end
    last_axi_rst_n <= axi_rst_n;
    last_bvalid <= axil_bvalid;
    last_bready <= axil_bready;
    last_bresp  <= axil_bresp;
    last_rvalid <= axil_rvalid;
    last_rready <= axil_rready;
    last_read   <= {axil_rresp, axil_rdata};
  end

  logic last_core_rst_n = 1'b0;

  // No weight request after the first cycle of a core reset
  always @(posedge clk) begin
    if (!core_rst_n && !last_core_rst_n) begin
      check(!wt_wr_req, "weight request during core reset");
    end
    last_core_rst_n <= core_rst_n;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // Every drive happens 1 ps after an aclk edge, and a handshake completes
  // at the next edge when valid and ready are both high in between.
  task automatic aclk_step(input int count = 1);
    repeat (count) begin
      @(posedge aclk);
      #1;
    end
  endtask

  task automatic send_aw(input logic [15:0] address, input int lead);
    aclk_step(lead);
    axil_awaddr  = address;
    axil_awvalid = 1'b1;
    forever begin
      automatic logic taken = axil_awready;
      aclk_step();
      if (taken) break;
    end
    axil_awvalid = 1'b0;
    axil_awaddr  = 'x;
  endtask

  task automatic send_w(input logic [31:0] data, input logic [3:0] strobe, input int lead);
    aclk_step(lead);
    axil_wdata  = data;
    axil_wstrb  = strobe;
    axil_wvalid = 1'b1;
    forever begin
      automatic logic taken = axil_wready;
      aclk_step();
      if (taken) break;
    end
    axil_wvalid = 1'b0;
    axil_wdata  = 'x;
  endtask

  task automatic take_b(input int delay, output logic [1:0] response);
    while (!axil_bvalid) begin
      aclk_step();
    end
    aclk_step(delay);
    response    = axil_bresp;
    axil_bready = 1'b1;
    aclk_step();
    axil_bready = 1'b0;
  endtask

  // order 0: address and data together, 1: address first, 2: data first
  task automatic write_order(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             input int order, input int b_delay, output logic [1:0] response);
    fork
      send_aw(address, order == 2 ? 3 : 0);
      send_w(data, strobe, order == 1 ? 3 : 0);
    join
    take_b(b_delay, response);
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data,
                       input logic [1:0] expected = OKAY);
    logic [1:0] response;
    write_order(address, data, 4'hF, 0, 0, response);
    check(response === expected, $sformatf("write of 0x%04h answered %0d, expected %0d", address, response, expected));
  endtask

  // Completes a read whose address is already offered
  task automatic finish_read(input int r_delay, output logic [31:0] data, output logic [1:0] response);
    forever begin
      automatic logic taken = axil_arready;
      aclk_step();
      if (taken) break;
    end
    axil_arvalid = 1'b0;
    axil_araddr  = 'x;
    while (!axil_rvalid) begin
      aclk_step();
    end
    aclk_step(r_delay);
    data        = axil_rdata;
    response    = axil_rresp;
    axil_rready = 1'b1;
    aclk_step();
    axil_rready = 1'b0;
  endtask

  task automatic read_delayed(input logic [15:0] address, input int r_delay,
                              output logic [31:0] data, output logic [1:0] response);
    axil_araddr  = address;
    axil_arvalid = 1'b1;
    finish_read(r_delay, data, response);
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected,
                             input logic [1:0] expected_response = OKAY);
    logic [31:0] data;
    logic [1:0]  response;
    read_delayed(address, 0, data, response);
    check_value(data, expected, $sformatf("read of 0x%04h", address));
    check(response === expected_response,
          $sformatf("read of 0x%04h answered %0d, expected %0d", address, response, expected_response));
  endtask

  // ==========================================================================
  // Core side stimulus
  // ==========================================================================

  // Waits for a clk edge so that the next clk edge is aclk-aligned (phase 0)
  // or halfway between aclk edges (phase 1).
  task automatic clk_phase(input int phase);
    do begin
      @(posedge clk);
      #1;
    end while ((aclk == 1'b1) != (phase == 1));
  endtask

  task automatic clk_step(input int count = 1);
    repeat (count) begin
      @(posedge clk);
      #1;
    end
  endtask

  // Tile ends are thousands of cycles apart, drops may come every cycle
  task automatic tile_pulses(input int count, input int phase);
    repeat (count) begin
      clk_phase(phase);
      tile_done = 1'b1;
      clk_step(1);
      tile_done = 1'b0;
      clk_step(2);
    end
  endtask

  task automatic drop_pulses(input int count, input int phase);
    clk_phase(phase);
    drop_event = 1'b1;
    clk_step(count);
    drop_event = 1'b0;
  endtask

  task automatic core_reset(input int cycles, input int phase);
    clk_phase(phase);
    core_rst_n = 1'b0;
    clk_step(cycles);
    core_rst_n = 1'b1;
  endtask

  task automatic axi_reset(input int cycles);
    aclk_step();
    axi_rst_n = 1'b0;
    aclk_step(cycles);
    axi_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  task automatic write_word(input logic ram, input logic [7:0] word, input logic [127:0] data,
                            input logic [1:0] expected = OKAY);
    for (int lane = 0; lane < 4; lane++) begin
      write(16'h1000 + 16'(ram) * 16'h1000 + 16'(word) * 16'd16 + 16'(lane) * 16'd4,
            data[32 * lane +: 32], expected);
    end
  endtask

  task automatic wait_weights_idle();
    while (wt_wr_req) begin
      clk_step();
    end
    clk_step(2);
  endtask

  function automatic logic [127:0] pattern(input int seed);
    return {32'(seed * 7 + 1), 32'(seed * 13 + 5), 32'(seed * 31 + 9), 32'(seed * 101 + 17)} ^ 128'hA5A5_0F0F_3C3C_9696_5A5A_F0F0_C3C3_6969;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int          tile_expected = 0;
  int          drop_expected = 0;
  int          weights_before;
  logic [1:0]  tile_toggles_seen = '0;
  logic [3:0]  drop_toggles_seen = '0;
  logic [31:0] data;
  logic [1:0]  response;

  initial begin
    axil_awaddr  = 'x;
    axil_awvalid = 1'b0;
    axil_wdata   = 'x;
    axil_wstrb   = 4'hF;
    axil_wvalid  = 1'b0;
    axil_bready  = 1'b0;
    axil_araddr  = 'x;
    axil_arvalid = 1'b0;
    axil_rready  = 1'b0;
    busy         = 1'b0;
    tile_done    = 1'b0;
    drop_event   = 1'b0;
    core_rst_n   = 1'b0;
    axi_rst_n    = 1'b0;

    // ------------------------------------------------------------------------
    // Reset values, with an access waiting from the first cycle after reset
    // ------------------------------------------------------------------------
    aclk_step(2);
    axil_araddr  = 16'h0000;
    axil_arvalid = 1'b1;
    aclk_step(3);
    core_rst_n = 1'b1;
    axi_rst_n  = 1'b1;
    finish_read(0, data, response);
    check(data === ID_VALUE && response === OKAY, "read offered through reset");
    expect_read(16'h0000, ID_VALUE);
    expect_read(16'h0004, 32'd0);
    expect_read(16'h0008, 32'd0);
    expect_read(16'h000C, 32'd0);
    expect_read(16'h0010, 32'd0);
    expect_read(16'h0014, 32'd0);
    expect_read(16'h0018, 32'd0);
    expect_read(16'h001C, 32'd24);
    for (int layer = 0; layer < LAYERS; layer++) begin
      expect_read(16'h0100 + 16'(8 * layer), 32'd0);
      expect_read(16'h0104 + 16'(8 * layer), 32'd0);
    end
    check(!cfg_enable && cfg_motion_th == 10'd24, "configuration outputs after reset");

    // ------------------------------------------------------------------------
    // Register writes in every channel order
    // ------------------------------------------------------------------------
    for (int order = 0; order < 3; order++) begin
      write_order(16'h001C, 32'hFFFF_FC00 | 32'(order * 100 + 7), 4'hF, order, order * 2, response);
      check(response === OKAY, "MOTION_TH write answered SLVERR");
      expect_read(16'h001C, 32'(order * 100 + 7));
      check(cfg_motion_th == 10'(order * 100 + 7), "cfg_motion_th output");
    end
    write(16'h001C, 32'hFFFF_FFFF);
    expect_read(16'h001C, 32'h0000_03FF);
    write(16'h0004, 32'hFFFF_FFFE);
    expect_read(16'h0004, 32'd0);
    write(16'h0010, 32'hFFFF_FFFF);
    expect_read(16'h0010, 32'd3);
    write(16'h0010, 32'd0);
    for (int layer = 0; layer < LAYERS; layer++) begin
      write(16'h0100 + 16'(8 * layer), 32'hFFFF_FFFF);
      expect_read(16'h0100 + 16'(8 * layer), 32'hFFFF_011F);
      write(16'h0100 + 16'(8 * layer), 32'h1020_0003 + 32'(layer * 32'h0101_0101));
      write(16'h0104 + 16'(8 * layer), 32'hABCD_0000 | 32'(16'h1111 * (layer + 1)));
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      expect_read(16'h0100 + 16'(8 * layer), (32'h1020_0003 + 32'(layer * 32'h0101_0101)) & 32'hFFFF_011F);
      expect_read(16'h0104 + 16'(8 * layer), 32'(16'h1111 * (layer + 1)));
      check_value(cfg_layer[layer], (32'h1020_0003 + 32'(layer * 32'h0101_0101)) & 32'hFFFF_011F, "cfg_layer output");
      check_value(32'(cfg_sat4[layer]), 32'(16'h1111 * (layer + 1)), "cfg_sat4 output");
    end

    // Read-only registers ignore writes
    write(16'h0000, 32'h1234_5678);
    write(16'h0014, 32'h0000_FFFF);
    expect_read(16'h0000, ID_VALUE);
    expect_read(16'h0014, 32'd0);

    // Responses held for a slow master
    write_order(16'h0004, 32'd0, 4'hF, 1, 6, response);
    check(response === OKAY, "CTRL write with slow bready");
    read_delayed(16'h0000, 5, data, response);
    check(data === ID_VALUE && response === OKAY, "read with slow rready");

    // ------------------------------------------------------------------------
    // SLVERR
    // ------------------------------------------------------------------------
    write_order(16'h001C, 32'd99, 4'h7, 0, 0, response);
    check(response === SLVERR, "partial strobe answered OKAY");
    write_order(16'h001C, 32'd99, 4'h0, 2, 0, response);
    check(response === SLVERR, "empty strobe answered OKAY");
    expect_read(16'h001C, 32'h0000_03FF);
    begin
      automatic logic [15:0] unlisted [10] = '{16'h0020, 16'h00FC, 16'h0128, 16'h012C, 16'h0200,
                                      16'h0FFC, 16'h3000, 16'h8000, 16'hFFFC, 16'h0006};
      for (int i = 0; i < 10; i++) begin
        write(unlisted[i], 32'hFFFF_FFFF, SLVERR);
        expect_read(unlisted[i], 32'd0, SLVERR);
      end
    end
    expect_read(16'h1000, 32'd0);
    expect_read(16'h1FFC, 32'd0);
    expect_read(16'h2000, 32'd0);
    expect_read(16'h2FFC, 32'd0);
    expect_read(16'h001C, 32'h0000_03FF);

    // Layer table and weights locked by ENABLE, BUSY and core reset
    weights_before = weights_written;
    write(16'h0004, 32'd1);
    check(cfg_enable, "cfg_enable output");
    write(16'h0108, 32'h0000_0000, SLVERR);
    write(16'h010C, 32'h0000_0000, SLVERR);
    write_word(1'b0, 8'h10, pattern(1), SLVERR);
    write(16'h0004, 32'd0);
    busy = 1'b1;
    write(16'h0108, 32'h0000_0000, SLVERR);
    write_word(1'b0, 8'h10, pattern(2), SLVERR);
    expect_read(16'h0008, 32'd1);
    write(16'h0004, 32'd1);
    write(16'h001C, 32'd40);
    expect_read(16'h001C, 32'd40);
    write(16'h0004, 32'd0);
    busy = 1'b0;
    aclk_step();
    core_rst_n = 1'b0;
    aclk_step();
    expect_read(16'h0008, 32'd2);
    write(16'h0108, 32'h0000_0000, SLVERR);
    write_word(1'b1, 8'h10, pattern(3), SLVERR);
    core_rst_n = 1'b1;
    aclk_step(2);
    expect_read(16'h0008, 32'd0);
    expect_read(16'h0108, (32'h1020_0003 + 32'h0101_0101) & 32'hFFFF_011F);
    wait_weights_idle();
    check(weights_written == weights_before, "a refused weight word reached the engine");

    // ------------------------------------------------------------------------
    // Weight words
    // ------------------------------------------------------------------------
    weights_before = weights_written;
    write_word(1'b0, 8'h00, pattern(10));
    write_word(1'b1, 8'hFF, pattern(11));
    write_word(1'b1, 8'h5A, pattern(12));
    wait_weights_idle();
    check(weights_written == weights_before + 3, "weight words written");
    check(weight_ram[0][8'h00] === pattern(10), "RAM0 word 0x00");
    check(weight_ram[1][8'hFF] === pattern(11), "RAM1 word 0xFF");
    check(weight_ram[1][8'h5A] === pattern(12), "RAM1 word 0x5A");

    // A slow engine holds up the next word without corrupting the last one
    ack_delay = 40;
    weights_before = weights_written;
    write_word(1'b0, 8'h21, pattern(20));
    write_word(1'b0, 8'h22, pattern(21));
    write(16'h0108, 32'h0000_0007);
    wait_weights_idle();
    ack_delay = 3;
    check(weights_written == weights_before + 2, "weight words behind a slow engine");
    check(weight_ram[0][8'h21] === pattern(20), "RAM0 word 0x21");
    check(weight_ram[0][8'h22] === pattern(21), "RAM0 word 0x22");
    expect_read(16'h0108, 32'd7);

    // ------------------------------------------------------------------------
    // Events, counters and irq
    // ------------------------------------------------------------------------
    write(16'h0010, 32'd3);
    for (int i = 0; i < 6; i++) begin
      tile_pulses(1, i % 2);
      tile_expected++;
      clk_step(3 + i);
    end
    aclk_step(2);
    expect_read(16'h0014, 32'(tile_expected));
    expect_read(16'h000C, 32'd1);
    check(irq, "irq after TILE_DONE");
    write(16'h000C, 32'd1);
    expect_read(16'h000C, 32'd0);
    check(!irq, "irq after W1C");

    // Drops on neighbouring clk cycles are each counted
    for (int count = 1; count <= 4; count++) begin
      for (int phase = 0; phase < 2; phase++) begin
        drop_pulses(count, phase);
        drop_expected += count;
        clk_step(5);
      end
    end
    aclk_step(2);
    expect_read(16'h0018, 32'(drop_expected));
    expect_read(16'h000C, 32'd2);
    check(irq, "irq after WINDOW_DROPPED");
    write(16'h0010, 32'd1);
    check(!irq, "irq with WINDOW_DROPPED masked");
    write(16'h000C, 32'd3);
    expect_read(16'h000C, 32'd0);

    // W1C and read in the aclk cycle in which a tile ends. Address and data
    // are offered at edge 0, taken at edge 1 and acted on at edge 2, where a
    // tile_done seen at edge 1 or at the clk edge after it is counted.
    for (int phase = 0; phase < 2; phase++) begin
      automatic int count_before;
      write(16'h0010, 32'd0);
      tile_pulses(1, 0);
      tile_expected++;
      aclk_step(2);
      expect_read(16'h000C, 32'd1);
      count_before = tile_expected;
      fork
        begin
          fork
            send_aw(16'h000C, 0);
            send_w(32'd1, 4'hF, 0);
          join
          aclk_step();
          check(axil_bvalid, "W1C response not at the expected edge");
          check(dut.tile_count == 16'(count_before + 1), "tile not counted at the W1C edge");
          check(dut.irq_status[0], "TILE_DONE cleared by a W1C in the cycle a tile ends");
        end
        begin
          clk_step(phase == 0 ? 1 : 2);
          tile_done = 1'b1;
          clk_step(1);
          tile_done = 1'b0;
        end
      join
      tile_expected++;
      take_b(0, response);
      check(response === OKAY, "W1C answered SLVERR");
      expect_read(16'h000C, 32'd1);
      expect_read(16'h0014, 32'(tile_expected));
      write(16'h000C, 32'd1);

      count_before = tile_expected;
      fork
        begin
          axil_araddr  = 16'h0014;
          axil_arvalid = 1'b1;
          aclk_step();
          axil_arvalid = 1'b0;
          aclk_step();
          check(axil_rvalid, "read response not at the expected edge");
          check(dut.tile_count == 16'(count_before + 1), "tile not counted at the read edge");
          check_value(axil_rdata, 32'(count_before), "TILE_COUNT read in the cycle a tile ends");
          axil_rready = 1'b1;
          aclk_step();
          axil_rready = 1'b0;
        end
        begin
          clk_step(phase == 0 ? 1 : 2);
          tile_done = 1'b1;
          clk_step(1);
          tile_done = 1'b0;
        end
      join
      tile_expected++;
      expect_read(16'h0014, 32'(tile_expected));
      write(16'h000C, 32'd1);
    end

    // ------------------------------------------------------------------------
    // Core reset alone, after odd and even event counts
    // ------------------------------------------------------------------------
    for (int round = 0; round < 8; round++) begin
      automatic int tiles = 1 + (round % 2);
      automatic int drops = 1 + (round % 4);
      tile_pulses(tiles, round % 2);
      drop_pulses(drops, (round / 2) % 2);
      tile_expected += tiles;
      drop_expected += drops;
      clk_step(4);
      tile_toggles_seen[dut.tile_toggle] = 1'b1;
      drop_toggles_seen[dut.drop_toggle] = 1'b1;
      core_reset(round < 4 ? 1 : 2 + round, (round / 2) % 2);
      clk_step(6);
      expect_read(16'h0014, 32'(tile_expected));
      expect_read(16'h0018, 32'(drop_expected));
      write(16'h000C, 32'd3);
      expect_read(16'h000C, 32'd0);
    end
    check(tile_toggles_seen == 2'b11 && drop_toggles_seen == 4'b1111,
          "core reset not tried at every toggle value");

    // Events after a core reset still count
    tile_pulses(1, 1);
    drop_pulses(3, 0);
    tile_expected += 1;
    drop_expected += 3;
    aclk_step(2);
    expect_read(16'h0014, 32'(tile_expected));
    expect_read(16'h0018, 32'(drop_expected));

    // ------------------------------------------------------------------------
    // AXI reset alone, after odd and even event counts
    // ------------------------------------------------------------------------
    for (int round = 0; round < 4; round++) begin
      tile_pulses(1 + round % 2, round % 2);
      drop_pulses(1 + round, 0);
      clk_step(4);

      // Events during the reset are lost, and waiting accesses stay waiting
      fork
        axi_reset(5 + round);
        begin
          clk_step(2);
          tile_pulses(1, round % 2);
          drop_pulses(1, 1);
        end
      join
      tile_expected = 0;
      drop_expected = 0;

      // Access in the first cycle after the reset
      write(16'h0010, 32'd3);
      aclk_step(3);
      expect_read(16'h0014, 32'd0);
      expect_read(16'h0018, 32'd0);
      expect_read(16'h000C, 32'd0);
      expect_read(16'h001C, 32'd24);
      tile_pulses(1, 0);
      tile_expected++;
      aclk_step(2);
      expect_read(16'h0014, 32'(tile_expected));
      write(16'h000C, 32'd3);
    end

    // A write offered during a reset is taken after it
    aclk_step();
    axi_rst_n    = 1'b0;
    axil_awaddr  = 16'h001C;
    axil_awvalid = 1'b1;
    axil_wdata   = 32'd55;
    axil_wvalid  = 1'b1;
    aclk_step(4);
    axi_rst_n = 1'b1;
    while (!(axil_awready && axil_wready)) begin
      aclk_step();
    end
    aclk_step();
    axil_awvalid = 1'b0;
    axil_wvalid  = 1'b0;
    take_b(0, response);
    check(response === OKAY, "write waiting through reset");
    expect_read(16'h001C, 32'd55);

    // ------------------------------------------------------------------------
    // Weight request across each reset
    // ------------------------------------------------------------------------
    for (int round = 0; round < 2; round++) begin
      weights_before = weights_written;
      for (int word = 0; word <= round; word++) begin
        write_word(1'b1, 8'(64 + 2 * round + word), pattern(30 + 2 * round + word));
      end
      wait_weights_idle();
      check(dut.request_toggle == 1'(round + 1), "request toggle parity");
      axi_reset(2);
      clk_step(10);
      check(weights_written == weights_before + round + 1, "AXI reset alone made a weight request");
      weights_before = weights_written;
      write_word(1'b1, 8'h70, pattern(40 + round));
      wait_weights_idle();
      core_reset(1 + round, round);
      clk_step(10);
      check(weights_written == weights_before + 1, "core reset alone made a weight request");
      check(weight_ram[1][8'h70] === pattern(40 + round), "RAM1 word 0x70");

      // Layer table and a weight word from the first cycle after a core reset
      weights_before = weights_written;
      core_reset(2, round);
      write(16'h0120, 32'h0000_0100 + 32'(round));
      write_word(1'b0, 8'(8'h90 + round), pattern(60 + round));
      wait_weights_idle();
      expect_read(16'h0120, 32'h0000_0100 + 32'(round));
      check(weights_written == weights_before + 1, "weight word after a core reset");
      check(weight_ram[0][8'(8'h90 + round)] === pattern(60 + round), "RAM0 word after a core reset");
    end

    // A core reset drops a pending request
    ack_delay = 30;
    weights_before = weights_written;
    write_word(1'b0, 8'h80, pattern(50));
    clk_step(6);
    check(wt_wr_req, "weight request not raised");
    core_reset(3, 0);
    clk_step(40);
    check(weights_written == weights_before, "dropped request was written");
    ack_delay = 3;
    write_word(1'b0, 8'h81, pattern(51));
    wait_weights_idle();
    check(weights_written == weights_before + 1, "weight write after a dropped request");
    check(weight_ram[0][8'h81] === pattern(51), "RAM0 word 0x81");

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------
    aclk_step(4);
    if (errors == 0) begin
      $display("%0d checks, BENCH PASS", checks);
      $finish;
    end else begin
      $fatal(1, "%0d of %0d checks failed, BENCH FAIL", errors, checks);
    end
  end

  initial begin
    #20ms;
    $fatal(1, "time-out, BENCH FAIL");
  end

endmodule
