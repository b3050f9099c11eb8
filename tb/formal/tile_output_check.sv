// ============================================================================
// tile_output_check.sv
// Formal top of the tile comparison, outputs from the capture registers
// ============================================================================

// The proof script drives the mutant's capture registers from the
// original's, which the accumulation proofs show to be equal, so the claim
// rests on the logic after them alone.
module tile_output_check (
  input wire         clk,
  input wire         rst_n,
  input wire         wt_load,
  input wire [4:0]   wt_slot,
  input wire [255:0] wt_data,
  input wire [4:0]   ctl_slot,
  input wire         ctl_first,
  input wire         ctl_last,
  input wire [63:0]  act_data,
  input wire [63:0]  q_scale,
  input wire [4:0]   q_shift,
  input wire         q_relu,
  input wire [3:0]   q_sat4
);

  wire       outputs_match;

  tile_slot_match u_match (
    .clk            (clk),
    .rst_n          (rst_n),
    .wt_load        (wt_load),
    .wt_slot        (wt_slot),
    .wt_data        (wt_data),
    .ctl_slot       (ctl_slot),
    .ctl_first      (ctl_first),
    .ctl_last       (ctl_last),
    .act_data       (act_data),
    .q_scale        (q_scale),
    .q_shift        (q_shift),
    .q_relu         (q_relu),
    .q_sat4         (q_sat4),
    .ports_kept     (),
    .outputs_match  (outputs_match),
    .captures_match (),
    .words_match    (),
    .sums_match     (),
    .totals_match   (),
    .slots_match    (),
    .pair_written   (),
    .shared_match   (),
    .loads_written  (),
    .slot_tracks    (),
    .chain_tracks   ()
  );

  // The slot registers run on gated clocks, so the proof steps through both
  // phases of clk, which toggles on every step. It starts low, so that the
  // first step holds the registers' start values.
  reg clk_was = 1'b1;

  always @($global_clock) begin
    clk_was <= clk;
  end

  always @(*) begin
    clock_runs:    assume (clk != clk_was);
    outputs_equal: assert (outputs_match);
  end

endmodule
