// ============================================================================
// dei_top.sv
// Top level of the deinterlacer and noise reducer
// ============================================================================

module dei_top
  import dei_pkg::*;
(
  // Clocks and resets
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    aclk,
  input  logic                    aresetn,

  // Video in
  input  logic [VIN_W-1:0]        vin_tdata,
  input  logic                    vin_tvalid,
  output logic                    vin_tready,
  input  logic                    vin_tlast,
  input  logic [VIN_USER_W-1:0]   vin_tuser,

  // Video out
  output logic [VOUT_W-1:0]       vout_tdata,
  output logic                    vout_tvalid,
  input  logic                    vout_tready,
  output logic                    vout_tlast,
  output logic [VOUT_USER_W-1:0]  vout_tuser,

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

  // Test
  input  logic                    scan_en,
  input  logic                    scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  // Core reset copies by unit
  localparam int RESET_CONTROL  = 0;
  localparam int RESET_VIN      = 1;
  localparam int RESET_FEATURE  = 2;
  localparam int RESET_FALLBACK = 3;
  localparam int RESET_VOUT     = 4;
  localparam int RESET_PORT_OUT = 5;
  localparam int RESET_ENGINE   = 6;
  localparam int RESET_TILE     = 7;
  localparam int RESET_COPIES   = RESET_TILE + BANDS;

  logic                    gclk;
  logic [RESET_COPIES-1:0] unit_rst_n;
  logic                    axi_rst_n;

  logic win_ready;
  logic gate_ready;
  logic busy;
  logic gate_busy;
  logic wt_wr_req;

  dei_clock_reset #(
    .COPIES (RESET_COPIES)
  ) u_clock_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .aclk       (aclk),
    .aresetn    (aresetn),
    .scan_mode  (scan_mode),
    .win_ready  (gate_ready),
    .busy       (gate_busy),
    .wt_wr_req  (wt_wr_req),
    .unit_rst_n (unit_rst_n),
    .axi_rst_n  (axi_rst_n),
    .gclk       (gclk)
  );

  // ==========================================================================
  // Control
  // ==========================================================================

  logic                 cfg_enable;
  logic [PIXEL_W-1:0]   cfg_motion_th;
  logic [31:0]          cfg_layer [LAYERS];
  logic [15:0]          cfg_sat4 [LAYERS];
  logic                 wt_wr_ram;
  logic [7:0]           wt_wr_addr;
  logic [127:0]         wt_wr_data;
  logic                 wt_wr_ack;
  logic                 tile_done;
  logic                 drop_event;

  dei_control u_control (
    .clk           (clk),
    .core_rst_n    (unit_rst_n[RESET_CONTROL]),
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
  // Video input and window buffers
  // ==========================================================================

  logic                  wr_en;
  logic                  wr_sel;
  logic                  wr_bank;
  logic [7:0]            wr_addr;
  logic [VIN_W-1:0]      wr_data;
  logic                  win_buf;
  logic                  win_parity;
  logic [TILE_NUM_W-1:0] win_tile;
  logic                  win_take;
  logic                  out_done;
  logic                  out_done_buf;
  logic                  vin_out_done;

  dei_vin u_vin (
    .clk          (clk),
    .core_rst_n   (unit_rst_n[RESET_VIN]),
    .vin_tdata    (vin_tdata),
    .vin_tvalid   (vin_tvalid),
    .vin_tready   (vin_tready),
    .vin_tlast    (vin_tlast),
    .vin_tuser    (vin_tuser),
    .wr_en        (wr_en),
    .wr_sel       (wr_sel),
    .wr_bank      (wr_bank),
    .wr_addr      (wr_addr),
    .wr_data      (wr_data),
    .win_ready    (win_ready),
    .win_buf      (win_buf),
    .win_parity   (win_parity),
    .win_tile     (win_tile),
    .win_take     (win_take),
    .gate_ready   (gate_ready),
    .out_done     (vin_out_done),
    .out_done_buf (out_done_buf),
    .drop_event   (drop_event)
  );

  // The tile end comes from the port end of the output link on the east
  // edge, so the receiver takes it from a register of its own and frees the
  // window buffer a cycle after the engine sees the tile end.
  always_ff @(posedge clk) begin
    if (!unit_rst_n[RESET_VIN]) begin
      vin_out_done <= 1'b0;
    end else begin
      vin_out_done <= out_done;
    end
  end

  logic [1:0]       feature_en;
  logic             feature_sel;
  logic [7:0]       feature_addr [2];
  logic [VIN_W-1:0] feature_data [2];
  logic [1:0]       fallback_en;
  logic             fallback_sel;
  logic [7:0]       fallback_addr [2];
  logic [VIN_W-1:0] fallback_data [2];

  dei_window_buffer u_window_buffer (
    .clk           (clk),
    .core_rst_n    (unit_rst_n[RESET_VIN]),
    .wr_en         (wr_en),
    .wr_sel        (wr_sel),
    .wr_bank       (wr_bank),
    .wr_addr       (wr_addr),
    .wr_data       (wr_data),
    .feature_en    (feature_en),
    .feature_sel   (feature_sel),
    .feature_addr  (feature_addr),
    .feature_data  (feature_data),
    .fallback_en   (fallback_en),
    .fallback_sel  (fallback_sel),
    .fallback_addr (fallback_addr),
    .fallback_data (fallback_data)
  );

  // ==========================================================================
  // Feature unit
  // ==========================================================================

  logic               f0_start;
  logic               f0_buf;
  logic               f0_parity;
  logic [PIXEL_W-1:0] f0_motion_th;
  logic               f0_done;
  logic               f0_we         [BANDS];
  logic [7:0]         f0_addr [BANDS];
  logic [ACT_W-1:0]   f0_data [BANDS];

  dei_feature u_feature (
    .gclk         (gclk),
    .core_rst_n   (unit_rst_n[RESET_FEATURE]),
    .f0_start     (f0_start),
    .f0_buf       (f0_buf),
    .f0_parity    (f0_parity),
    .f0_motion_th (f0_motion_th),
    .f0_done      (f0_done),
    .f0_we        (f0_we),
    .f0_addr      (f0_addr),
    .f0_data      (f0_data),
    .window_en    (feature_en),
    .window_sel   (feature_sel),
    .window_addr  (feature_addr),
    .window_data  (feature_data)
  );

  // ==========================================================================
  // Output unit, fallback and output link
  // ==========================================================================

  logic                                out_start;
  logic                                out_buf;
  logic                                out_parity;
  logic [PIXEL_W-1:0]                  out_motion_th;
  logic [TILE_NUM_W-1:0]               out_tile;
  logic                                out_s_re;
  logic [2:0]                          out_s_bank;
  logic [6:0]                          out_s_addr;
  logic [ACT_W-1:0]                    out_s_rdata;
  logic                                fb_start;
  logic                                fb_buf;
  logic                                fb_parity;
  logic [PIXEL_W-1:0]                  fb_motion_th;
  logic                                fb_req_valid;
  logic [3:0]                          fb_req_row;
  logic [3:0]                          fb_req_quad;
  logic                                fb_req_ready;
  logic [VOUT_PIXELS-1:0][PIXEL_W-1:0] fb_luma;
  logic [VOUT_PIXELS-1:0][PIXEL_W-1:0] fb_chroma;
  logic [VOUT_W-1:0]                   link_tdata;
  logic                                link_tvalid;
  logic                                link_tready;
  logic                                link_tlast;
  logic [VOUT_USER_W-1:0]              link_tuser;

  dei_vout u_vout (
    .clk           (clk),
    .core_rst_n    (unit_rst_n[RESET_VOUT]),
    .out_start     (out_start),
    .out_buf       (out_buf),
    .out_parity    (out_parity),
    .out_motion_th (out_motion_th),
    .out_tile      (out_tile),
    // verilator lint_off PINCONNECTEMPTY
    .out_done      (),
    // verilator lint_on PINCONNECTEMPTY
    .out_done_buf  (out_done_buf),
    .out_s_re      (out_s_re),
    .out_s_bank    (out_s_bank),
    .out_s_addr    (out_s_addr),
    .out_s_rdata   (out_s_rdata),
    .fb_start      (fb_start),
    .fb_buf        (fb_buf),
    .fb_parity     (fb_parity),
    .fb_motion_th  (fb_motion_th),
    .fb_req_valid  (fb_req_valid),
    .fb_req_row    (fb_req_row),
    .fb_req_quad   (fb_req_quad),
    .fb_req_ready  (fb_req_ready),
    .fb_luma       (fb_luma),
    .fb_chroma     (fb_chroma),
    .vout_tdata    (link_tdata),
    .vout_tvalid   (link_tvalid),
    .vout_tready   (link_tready),
    .vout_tlast    (link_tlast),
    .vout_tuser    (link_tuser)
  );

  // The tile ends when the port takes its last beat
  dei_vout_link u_vout_link (
    .clk         (clk),
    .send_rst_n  (unit_rst_n[RESET_VOUT]),
    .up_tdata    (link_tdata),
    .up_tvalid   (link_tvalid),
    .up_tready   (link_tready),
    .up_tlast    (link_tlast),
    .up_tuser    (link_tuser),
    .port_rst_n  (unit_rst_n[RESET_PORT_OUT]),
    .vout_tdata  (vout_tdata),
    .vout_tvalid (vout_tvalid),
    .vout_tready (vout_tready),
    .vout_tlast  (vout_tlast),
    .vout_tuser  (vout_tuser),
    .tile_end    (out_done)
  );

  dei_fallback u_fallback (
    .gclk         (gclk),
    .core_rst_n   (unit_rst_n[RESET_FALLBACK]),
    .fb_start     (fb_start),
    .fb_buf       (fb_buf),
    .fb_parity    (fb_parity),
    .fb_motion_th (fb_motion_th),
    .req_valid    (fb_req_valid),
    .req_row      (fb_req_row),
    .req_quad     (fb_req_quad),
    .req_ready    (fb_req_ready),
    .luma         (fb_luma),
    .chroma       (fb_chroma),
    .window_en    (fallback_en),
    .window_sel   (fallback_sel),
    .window_addr  (fallback_addr),
    .window_data  (fallback_data)
  );

  // ==========================================================================
  // Engine
  // ==========================================================================

  logic                       tile_wt_load   [BANDS];
  logic [SLOT_W-1:0]          tile_wt_slot   [BANDS];
  logic [WEIGHT_W-1:0]        tile_wt_data   [BANDS];
  logic [SLOT_W-1:0]          tile_ctl_slot  [BANDS];
  logic                       tile_ctl_first [BANDS];
  logic                       tile_ctl_last  [BANDS];
  logic [ACT_W-1:0]           tile_act_data  [BANDS];
  logic [COLUMNS*SCALE_W-1:0] tile_q_scale   [BANDS];
  logic [SHIFT_W-1:0]         tile_q_shift   [BANDS];
  logic                       tile_q_relu    [BANDS];
  logic [COLUMNS-1:0]         tile_q_sat4    [BANDS];
  logic                       tile_res_valid [BANDS];
  logic [RESULT_W-1:0]        tile_res_data  [BANDS];

  dei_engine u_engine (
    .gclk           (gclk),
    .core_rst_n     (unit_rst_n[RESET_ENGINE]),
    .win_ready      (win_ready),
    .win_buf        (win_buf),
    .win_parity     (win_parity),
    .win_tile       (win_tile),
    .win_take       (win_take),
    .cfg_enable     (cfg_enable),
    .cfg_motion_th  (cfg_motion_th),
    .cfg_layer      (cfg_layer),
    .cfg_sat4       (cfg_sat4),
    .wt_wr_req      (wt_wr_req),
    .wt_wr_ram      (wt_wr_ram),
    .wt_wr_addr     (wt_wr_addr),
    .wt_wr_data     (wt_wr_data),
    .wt_wr_ack      (wt_wr_ack),
    .busy           (busy),
    .gate_busy      (gate_busy),
    .tile_done      (tile_done),
    .f0_start       (f0_start),
    .f0_buf         (f0_buf),
    .f0_parity      (f0_parity),
    .f0_motion_th   (f0_motion_th),
    .f0_done        (f0_done),
    .f0_we          (f0_we),
    .f0_addr        (f0_addr),
    .f0_data        (f0_data),
    .out_start      (out_start),
    .out_buf        (out_buf),
    .out_parity     (out_parity),
    .out_motion_th  (out_motion_th),
    .out_tile       (out_tile),
    .out_done       (out_done),
    .out_s_re       (out_s_re),
    .out_s_bank     (out_s_bank),
    .out_s_addr     (out_s_addr),
    .out_s_rdata    (out_s_rdata),
    .tile_wt_load   (tile_wt_load),
    .tile_wt_slot   (tile_wt_slot),
    .tile_wt_data   (tile_wt_data),
    .tile_ctl_slot  (tile_ctl_slot),
    .tile_ctl_first (tile_ctl_first),
    .tile_ctl_last  (tile_ctl_last),
    .tile_act_data  (tile_act_data),
    .tile_q_scale   (tile_q_scale),
    .tile_q_shift   (tile_q_shift),
    .tile_q_relu    (tile_q_relu),
    .tile_q_sat4    (tile_q_sat4),
    .tile_res_valid (tile_res_valid),
    .tile_res_data  (tile_res_data)
  );

  // ==========================================================================
  // Array tiles
  // ==========================================================================

  for (genvar band = 0; band < BANDS; band++) begin : u_tile
    dei_tile u_tile (
      .clk       (gclk),
      .rst_n     (unit_rst_n[RESET_TILE + band]),
      .wt_load   (tile_wt_load[band]),
      .wt_slot   (tile_wt_slot[band]),
      .wt_data   (tile_wt_data[band]),
      .ctl_slot  (tile_ctl_slot[band]),
      .ctl_first (tile_ctl_first[band]),
      .ctl_last  (tile_ctl_last[band]),
      .act_data  (tile_act_data[band]),
      .q_scale   (tile_q_scale[band]),
      .q_shift   (tile_q_shift[band]),
      .q_relu    (tile_q_relu[band]),
      .q_sat4    (tile_q_sat4[band]),
      .res_valid (tile_res_valid[band]),
      .res_data  (tile_res_data[band]),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .scan_in   (scan_in[TILE_CHAINS*band +: TILE_CHAINS]),
      .scan_out  (scan_out[TILE_CHAINS*band +: TILE_CHAINS])
    );
  end

  // The top's own chains are stitched in the layout, so their inputs have
  // no load here and their outputs are tied low.
  assign scan_out[SCAN_CHAINS-1:BANDS*TILE_CHAINS] = '0;

endmodule
