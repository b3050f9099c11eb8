// ============================================================================
// dei_engine.sv
// Network engine: sequencer, feeders, weight path and banks
// ============================================================================

module dei_engine
  import dei_pkg::*;
  import dei_engine_pkg::*;
(
  input  logic                        gclk,
  input  logic                        core_rst_n,

  // Window input
  input  logic                        win_ready,
  input  logic                        win_buf,
  input  logic                        win_parity,
  input  logic [TILE_NUM_W-1:0]       win_tile,
  output logic                        win_take,

  // Configuration
  input  logic                        cfg_enable,
  input  logic [PIXEL_W-1:0]          cfg_motion_th,
  input  logic [31:0]                 cfg_layer [LAYERS],
  input  logic [15:0]                 cfg_sat4 [LAYERS],

  // Weight writes
  input  logic                        wt_wr_req,
  input  logic                        wt_wr_ram,
  input  logic [7:0]                  wt_wr_addr,
  input  logic [127:0]                wt_wr_data,
  output logic                        wt_wr_ack,

  // Status
  output logic                        busy,
  output logic                        gate_busy,
  output logic                        tile_done,

  // Feature unit
  output logic                        f0_start,
  output logic                        f0_buf,
  output logic                        f0_parity,
  output logic [PIXEL_W-1:0]          f0_motion_th,
  input  logic                        f0_done,
  input  logic                        f0_we   [BANDS],
  input  logic [7:0]                  f0_addr [BANDS],
  input  logic [ACT_W-1:0]            f0_data [BANDS],

  // Output unit
  output logic                        out_start,
  output logic                        out_buf,
  output logic                        out_parity,
  output logic [PIXEL_W-1:0]          out_motion_th,
  output logic [TILE_NUM_W-1:0]       out_tile,
  input  logic                        out_done,
  input  logic                        out_s_re,
  input  logic [2:0]                  out_s_bank,
  input  logic [6:0]                  out_s_addr,
  output logic [ACT_W-1:0]            out_s_rdata,

  // Tiles
  output logic                        tile_wt_load   [BANDS],
  output logic [SLOT_W-1:0]           tile_wt_slot   [BANDS],
  output logic [WEIGHT_W-1:0]         tile_wt_data   [BANDS],
  output logic [SLOT_W-1:0]           tile_ctl_slot  [BANDS],
  output logic                        tile_ctl_first [BANDS],
  output logic                        tile_ctl_last  [BANDS],
  output logic [ACT_W-1:0]            tile_act_data  [BANDS],
  output logic [COLUMNS*SCALE_W-1:0]  tile_q_scale   [BANDS],
  output logic [SHIFT_W-1:0]          tile_q_shift   [BANDS],
  output logic                        tile_q_relu    [BANDS],
  output logic [COLUMNS-1:0]          tile_q_sat4    [BANDS],
  input  logic                        tile_res_valid [BANDS],
  input  logic [RESULT_W-1:0]         tile_res_data  [BANDS]
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  step_t              step;
  logic               seg_start;
  logic [2:0]         seg_layer;
  logic               seg_pass;
  logic               f0_window;
  logic               out_window;
  logic               load_start;
  logic [7:0]         load_base;
  logic [4:0]         load_count;
  logic [7:0]         load_scale;
  logic               load_done;
  logic [SHIFT_W-1:0] q_shift;
  logic               q_relu;
  logic [15:0]        q_sat4;

  dei_sequencer u_sequencer (
    .gclk          (gclk),
    .core_rst_n    (core_rst_n),
    .win_ready     (win_ready),
    .win_buf       (win_buf),
    .win_parity    (win_parity),
    .win_tile      (win_tile),
    .win_take      (win_take),
    .cfg_enable    (cfg_enable),
    .cfg_motion_th (cfg_motion_th),
    .cfg_layer     (cfg_layer),
    .cfg_sat4      (cfg_sat4),
    .wt_wr_req     (wt_wr_req),
    .busy          (busy),
    .gate_busy     (gate_busy),
    .tile_done     (tile_done),
    .f0_start      (f0_start),
    .f0_buf        (f0_buf),
    .f0_parity     (f0_parity),
    .f0_motion_th  (f0_motion_th),
    .f0_done       (f0_done),
    .f0_window     (f0_window),
    .out_start     (out_start),
    .out_buf       (out_buf),
    .out_parity    (out_parity),
    .out_motion_th (out_motion_th),
    .out_tile      (out_tile),
    .out_done      (out_done),
    .out_window    (out_window),
    .load_start    (load_start),
    .load_base     (load_base),
    .load_count    (load_count),
    .load_scale    (load_scale),
    .load_done     (load_done),
    .q_shift       (q_shift),
    .q_relu        (q_relu),
    .q_sat4        (q_sat4),
    .step          (step),
    .seg_start     (seg_start),
    .seg_layer     (seg_layer),
    .seg_pass      (seg_pass)
  );

  // ==========================================================================
  // Weight path
  // ==========================================================================

  dei_weight_path u_weight_path (
    .gclk         (gclk),
    .core_rst_n   (core_rst_n),
    .idle         (!busy),
    .wt_wr_req    (wt_wr_req),
    .wt_wr_ram    (wt_wr_ram),
    .wt_wr_addr   (wt_wr_addr),
    .wt_wr_data   (wt_wr_data),
    .wt_wr_ack    (wt_wr_ack),
    .load_start   (load_start),
    .load_base    (load_base),
    .load_count   (load_count),
    .load_scale   (load_scale),
    .load_done    (load_done),
    .step_pass    (step.pass),
    .q_shift      (q_shift),
    .q_relu       (q_relu),
    .q_sat4       (q_sat4),
    .tile_wt_load (tile_wt_load),
    .tile_wt_slot (tile_wt_slot),
    .tile_wt_data (tile_wt_data),
    .tile_q_scale (tile_q_scale),
    .tile_q_shift (tile_q_shift),
    .tile_q_relu  (tile_q_relu),
    .tile_q_sat4  (tile_q_sat4)
  );

  // ==========================================================================
  // Feeders and banks
  // ==========================================================================

  logic             rd_en   [BANDS];
  logic [2:0]       rd_set  [BANDS];
  logic [2:0]       rd_dir  [BANDS];
  logic [7:0]       rd_addr [BANDS];
  logic             wr_a    [BANDS];
  logic             wr_b    [BANDS];
  logic             wr_s    [BANDS];
  logic             mr_b    [BANDS];
  logic [7:0]       wr_addr [BANDS];
  logic [ACT_W-1:0] wr_data [BANDS];
  logic [ACT_W-1:0]   rdata      [BANDS][3];
  logic [ACT_W-1:0]   rdata_s    [BANDS];
  logic [ACT_W/2-1:0] merge_data [BANDS];

  for (genvar k = 0; k < BANDS; k++) begin : u_band

    // Neighbours, index 0 to 2 for bands k-1 to k+1. Band k is reader 2-i
    // of band k+i-1's bank.
    logic [ACT_W-1:0] near [3];
    logic [2:0]       bank_rd_a;
    logic [2:0]       bank_rd_b;
    logic [2:0]       bank_rd_s;
    logic [7:0]       bank_rd_addr [3];

    always_comb begin
      for (int i = 0; i < 3; i++) begin
        near[i]         = '0;
        bank_rd_a[i]    = 1'b0;
        bank_rd_b[i]    = 1'b0;
        bank_rd_s[i]    = 1'b0;
        bank_rd_addr[i] = '0;
        if (k + i >= 1 && k + i <= BANDS) begin
          near[i]         = rdata[k+i-1][2-i];
          bank_rd_a[i]    = rd_en[k+i-1] && rd_set[k+i-1][SET_A] && rd_dir[k+i-1][2-i];
          bank_rd_b[i]    = rd_en[k+i-1] && rd_set[k+i-1][SET_B] && rd_dir[k+i-1][2-i];
          bank_rd_s[i]    = rd_en[k+i-1] && rd_set[k+i-1][SET_S] && rd_dir[k+i-1][2-i];
          bank_rd_addr[i] = rd_addr[k+i-1];
        end
      end
    end

    dei_feeder #(
      .BAND (k)
    ) u_feeder (
      .gclk           (gclk),
      .core_rst_n     (core_rst_n),
      .step           (step),
      .seg_start      (seg_start),
      .seg_layer      (seg_layer),
      .seg_pass       (seg_pass),
      .rd_en          (rd_en[k]),
      .rd_set         (rd_set[k]),
      .rd_dir         (rd_dir[k]),
      .rd_addr        (rd_addr[k]),
      .rdata          (near),
      .merge_data     (merge_data[k]),
      .wr_a           (wr_a[k]),
      .wr_b           (wr_b[k]),
      .wr_s           (wr_s[k]),
      .mr_b           (mr_b[k]),
      .wr_addr        (wr_addr[k]),
      .wr_data        (wr_data[k]),
      .tile_ctl_slot  (tile_ctl_slot[k]),
      .tile_ctl_first (tile_ctl_first[k]),
      .tile_ctl_last  (tile_ctl_last[k]),
      .tile_act_data  (tile_act_data[k]),
      .tile_res_valid (tile_res_valid[k]),
      .tile_res_data  (tile_res_data[k])
    );

    dei_bank u_bank (
      .gclk       (gclk),
      .core_rst_n (core_rst_n),
      .f0_window  (f0_window),
      .f0_we      (f0_we[k]),
      .f0_addr    (f0_addr[k]),
      .f0_data    (f0_data[k]),
      .out_re     (out_window && out_s_re && out_s_bank == 3'(k)),
      .out_addr   (out_s_addr),
      .rd_a       (bank_rd_a),
      .rd_b       (bank_rd_b),
      .rd_s       (bank_rd_s),
      .rd_addr    (bank_rd_addr),
      .wr_a       (wr_a[k]),
      .wr_b       (wr_b[k]),
      .wr_s       (wr_s[k]),
      .mr_b       (mr_b[k]),
      .wr_addr    (wr_addr[k]),
      .wr_data    (wr_data[k]),
      .rdata      (rdata[k]),
      .rdata_s    (rdata_s[k]),
      .merge_data (merge_data[k])
    );

  end

  // ==========================================================================
  // Output unit's S read data
  // ==========================================================================

  logic [2:0] out_bank_delay [3];

  always_ff @(posedge gclk) begin
    out_bank_delay[0] <= out_s_bank;
    out_bank_delay[1] <= out_bank_delay[0];
    out_bank_delay[2] <= out_bank_delay[1];
  end

  assign out_s_rdata = rdata_s[out_bank_delay[2]];

endmodule
