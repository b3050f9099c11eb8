// ============================================================================
// dei_tile.sv
// Weight-stationary INT8 array tile of one band
// ============================================================================

module dei_tile
  import dei_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  // Weight load
  input  logic                        wt_load,
  input  logic [SLOT_W-1:0]           wt_slot,
  input  logic [WEIGHT_W-1:0]         wt_data,

  // Control, two cycles ahead of the activation
  input  logic [SLOT_W-1:0]           ctl_slot,
  input  logic                        ctl_first,
  input  logic                        ctl_last,

  // Activation
  input  logic [ACT_W-1:0]            act_data,

  // Requantization, four cycles after the last activation
  input  logic [COLUMNS*SCALE_W-1:0]  q_scale,
  input  logic [SHIFT_W-1:0]          q_shift,
  input  logic                        q_relu,
  input  logic [COLUMNS-1:0]          q_sat4,

  // Result
  output logic                        res_valid,
  output logic [RESULT_W-1:0]         res_data,

  // Test
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  logic                                 weight_load;
  logic [SLOT_W-1:0]                    weight_slot;
  logic [WEIGHT_W-1:0]                  weight_word;
  logic [SLOTS-1:0]                     slot_enable;
  logic [SLOTS-1:0]                     slot_clk;

  logic [COLUMNS-1:0][ACT_W-1:0]        activation;
  logic [COLUMNS-1:0][1:0][SLOTS-1:0]   slot_select;
  logic [COLUMNS-1:0]                   acc_first;
  logic [COLUMNS-1:0]                   acc_capture;
  logic                                 result_valid;

  logic [COLUMNS-1:0][SCALE_W-1:0]      scale;
  logic [SHIFT_W-1:0]                   shift;
  logic                                 relu;
  logic [COLUMNS-1:0]                   sat4;

  logic signed [18:0]                   column_sum [COLUMNS];
  logic signed [ACC_W-1:0]              captured [COLUMNS];
  logic signed [7:0]                    result [COLUMNS];

  logic                                 unused_scan;

  // ==========================================================================
  // Weight load
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      weight_load <= 1'b0;
    end else begin
      weight_load <= wt_load;
    end
  end

  always_ff @(posedge clk) begin
    weight_slot <= wt_slot;
    weight_word <= wt_data;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_enable[s] = weight_load && (weight_slot == SLOT_W'(s));
    end
  end

  // A slot's registers take a clock only while that slot is loaded
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot_gate
    dei_clock_gate u_gate (
      .clk         (clk),
      .enable      (slot_enable[s]),
      .test_enable (scan_mode),
      .gclk        (slot_clk[s])
    );
  end

  // ==========================================================================
  // Control and activation
  // ==========================================================================

  dei_tile_control u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .ctl_slot     (ctl_slot),
    .ctl_first    (ctl_first),
    .ctl_last     (ctl_last),
    .slot_select  (slot_select),
    .acc_first    (acc_first),
    .acc_capture  (acc_capture),
    .result_valid (result_valid)
  );

  // Tile input register (T). Each column has its own copy, which keeps the
  // activation's loads next to the multipliers that read them.
  always_ff @(posedge clk) begin
    activation <= {COLUMNS{act_data}};
  end

  // Requantization settings (T+4)
  always_ff @(posedge clk) begin
    scale <= q_scale;
    shift <= q_shift;
    relu  <= q_relu;
    sat4  <= q_sat4;
  end

  // ==========================================================================
  // Columns
  // ==========================================================================

  for (genvar j = 0; j < COLUMNS; j++) begin : g_column
    dei_tile_column u_column (
      .clk         (clk),
      .slot_clk    (slot_clk),
      .weight_word (weight_word[64*j +: 64]),
      .slot_select (slot_select[j]),
      .activation  (activation[j]),
      .column_sum  (column_sum[j])
    );

    dei_tile_accumulator u_accumulator (
      .clk        (clk),
      .column_sum (column_sum[j]),
      .first      (acc_first[j]),
      .capture    (acc_capture[j]),
      .captured   (captured[j])
    );

    dei_tile_requant u_requant (
      .clk    (clk),
      .sum    (captured[j]),
      .scale  (scale[j]),
      .shift  (shift),
      .relu   (relu),
      .sat4   (sat4[j]),
      .result (result[j])
    );
  end

  // ==========================================================================
  // Output register (T+9)
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < COLUMNS; j++) begin
      res_data[8*j +: 8] <= result[j];
    end
  end

  // ==========================================================================
  // Test
  // ==========================================================================

  // The flow inserts the chains
  assign scan_out    = '0;
  assign unused_scan = ^{scan_en, scan_in};

  // ==========================================================================
  // Port checks
  // ==========================================================================

  // A simulation may start from random state, which the top's reset
  // synchronizer passes on for its first three edges, so a random low there
  // can look like a reset. The checks wait until the reset has been low on
  // three edges in a row. Only assertions read the flags, and synthesis
  // drops them.
  /* verilator lint_off PROCASSINIT */
  bit [2:0] reset_low  = 3'b000;
  bit       reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    reset_low <= {reset_low[1:0], !rst_n};
    if (reset_low == 3'b111) begin
      reset_seen <= 1'b1;
    end
  end

  weight_slot_range: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    wt_load |-> (wt_slot < SLOT_W'(SLOTS))
  );

  control_slot_range: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    (ctl_first || ctl_last) |-> (ctl_slot < SLOT_W'(SLOTS))
  );

  control_known: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !$isunknown({wt_load, ctl_first, ctl_last})
  );

  // acc_capture is high in T+4, the cycle of the requantization settings
  settings_known: assert property (
    @(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    acc_capture[0] |-> !$isunknown({q_scale, q_shift, q_relu, q_sat4})
  );

endmodule
