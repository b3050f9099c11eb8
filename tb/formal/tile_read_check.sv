// ============================================================================
// tile_read_check.sv
// Formal top of the tile comparison, accumulation of one column
// ============================================================================

// The proof script cuts the column sums of both tiles to free values, which
// must match for every read that counts. The slot registers, their gated
// clocks and the multipliers then drop out, and one clock remains.
module tile_read_check #(
  parameter COLUMN = 0
) (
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

  wire       ports_kept;
  wire [3:0] captures_match;
  wire [3:0] sums_match;
  wire [3:0] totals_match;
  wire       shared_match;
  wire       chain_tracks;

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
    .ports_kept     (ports_kept),
    .outputs_match  (),
    .captures_match (captures_match),
    .words_match    (),
    .sums_match     (sums_match),
    .totals_match   (totals_match),
    .slots_match    (),
    .pair_written   (),
    .shared_match   (shared_match),
    .loads_written  (),
    .slot_tracks    (),
    .chain_tracks   (chain_tracks)
  );

  always @(*) begin
    ports_rule:     assume (ports_kept);
    sums_equal:     assume (sums_match == 4'b1111);
    captures_equal: assert (captures_match[COLUMN]);
    totals_equal:   assert (totals_match[COLUMN]);
    shared_equal:   assert (shared_match);
    chains_kept:    assert (chain_tracks);
  end

endmodule
