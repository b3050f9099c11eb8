// ============================================================================
// engine_tile_ports.sv
// The engine keeps the tile port rules, under any input
// ============================================================================

// The engine is read flattened, so each array port is one vector with
// element 0 in its top bits. All engine inputs are free in every cycle.
module engine_tile_ports #(
  parameter BAND = 4
) (
  input wire          gclk,
  input wire          core_rst_n,
  input wire          win_ready,
  input wire          win_buf,
  input wire          win_parity,
  input wire [11:0]   win_tile,
  input wire          cfg_enable,
  input wire [9:0]    cfg_motion_th,
  input wire [159:0]  cfg_layer,
  input wire [79:0]   cfg_sat4,
  input wire          wt_wr_req,
  input wire          wt_wr_ram,
  input wire [7:0]    wt_wr_addr,
  input wire [127:0]  wt_wr_data,
  input wire          f0_done,
  input wire [7:0]    f0_we,
  input wire [63:0]   f0_addr,
  input wire [511:0]  f0_data,
  input wire          out_done,
  input wire          out_s_re,
  input wire [2:0]    out_s_bank,
  input wire [6:0]    out_s_addr,
  input wire [7:0]    tile_res_valid,
  input wire [255:0]  tile_res_data
);

  localparam BANDS    = 8;
  localparam SLOTS    = 18;
  localparam SLOT_W   = 5;
  localparam WEIGHT_W = 256;
  localparam ELEMENT  = BANDS - 1 - BAND;

  wire [BANDS-1:0]          tile_wt_load;
  wire [BANDS*SLOT_W-1:0]   tile_wt_slot;
  wire [BANDS*WEIGHT_W-1:0] tile_wt_data;
  wire [BANDS*SLOT_W-1:0]   tile_ctl_slot;
  wire [BANDS-1:0]          tile_ctl_first;
  wire [BANDS-1:0]          tile_ctl_last;

  dei_engine u_engine (
    .gclk           (gclk),
    .core_rst_n     (core_rst_n),
    .win_ready      (win_ready),
    .win_buf        (win_buf),
    .win_parity     (win_parity),
    .win_tile       (win_tile),
    .win_take       (),
    .cfg_enable     (cfg_enable),
    .cfg_motion_th  (cfg_motion_th),
    .cfg_layer      (cfg_layer),
    .cfg_sat4       (cfg_sat4),
    .wt_wr_req      (wt_wr_req),
    .wt_wr_ram      (wt_wr_ram),
    .wt_wr_addr     (wt_wr_addr),
    .wt_wr_data     (wt_wr_data),
    .wt_wr_ack      (),
    .busy           (),
    .gate_busy      (),
    .tile_done      (),
    .f0_start       (),
    .f0_buf         (),
    .f0_parity      (),
    .f0_motion_th   (),
    .f0_done        (f0_done),
    .f0_we          (f0_we),
    .f0_addr        (f0_addr),
    .f0_data        (f0_data),
    .out_start      (),
    .out_buf        (),
    .out_parity     (),
    .out_motion_th  (),
    .out_tile       (),
    .out_done       (out_done),
    .out_s_re       (out_s_re),
    .out_s_bank     (out_s_bank),
    .out_s_addr     (out_s_addr),
    .out_s_rdata    (),
    .tile_wt_load   (tile_wt_load),
    .tile_wt_slot   (tile_wt_slot),
    .tile_wt_data   (tile_wt_data),
    .tile_ctl_slot  (tile_ctl_slot),
    .tile_ctl_first (tile_ctl_first),
    .tile_ctl_last  (tile_ctl_last),
    .tile_act_data  (),
    .tile_q_scale   (),
    .tile_q_shift   (),
    .tile_q_relu    (),
    .tile_q_sat4    (),
    .tile_res_valid (tile_res_valid),
    .tile_res_data  (tile_res_data)
  );

  // The tile's reset is a copy of the engine's, registered from the same
  // synchronizer stage, so the two are equal in every cycle
  wire             steady;
  wire             loaded_reads;
  wire             framed_last;
  wire [SLOTS-1:0] loaded;

  dei_tile_contract u_contract (
    .clk          (gclk),
    .rst_n        (core_rst_n),
    .wt_load      (tile_wt_load[ELEMENT]),
    .wt_slot      (tile_wt_slot[ELEMENT*SLOT_W +: SLOT_W]),
    .wt_data      (tile_wt_data[ELEMENT*WEIGHT_W +: WEIGHT_W]),
    .ctl_slot     (tile_ctl_slot[ELEMENT*SLOT_W +: SLOT_W]),
    .ctl_first    (tile_ctl_first[ELEMENT]),
    .ctl_last     (tile_ctl_last[ELEMENT]),
    .steady       (steady),
    .loaded_reads (loaded_reads),
    .framed_last  (framed_last),
    .loaded       (loaded)
  );

  always @(*) begin
    steady_kept:       assert (steady);
    loaded_reads_kept: assert (loaded_reads);
    framed_last_kept:  assert (framed_last);
  end

endmodule
