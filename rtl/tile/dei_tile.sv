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

endmodule
