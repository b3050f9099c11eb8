// ============================================================================
// column_pipe_check.sv
// Two column pipelines from one matching selected word
// ============================================================================

// The two columns stand for one column of the original and of the mutated
// tile, which take the same activation in every cycle. The proof script
// cuts selected in both, so it is free in every step, and gives no other
// register a start value. A match three edges after any one matching word
// then holds from every cycle, not only from the first.
module column_pipe_check
  import dei_pkg::*;
(
  input  logic             clk,
  input  logic [ACT_W-1:0] activation
);

  logic signed [18:0] original_sum;
  logic signed [18:0] mutant_sum;

  dei_tile_column original (
    .clk         (clk),
    .slot_clk    ('0),
    .weight_word ('0),
    .slot_select ('0),
    .activation  (activation),
    .column_sum  (original_sum)
  );

  dei_tile_column mutant (
    .clk         (clk),
    .slot_clk    ('0),
    .weight_word ('0),
    .slot_select ('0),
    .activation  (activation),
    .column_sum  (mutant_sum)
  );

  // One-hot step count, empty from step 4 on
  logic [3:0] step = 4'b0001;

  always_ff @(posedge clk) begin
    step <= step << 1;
  end

  always_comb begin
    if (step[0]) begin
      words_equal: assume (original.selected == mutant.selected);
    end
    if (step[3]) begin
      sums_equal: assert (original_sum == mutant_sum);
    end
  end

endmodule
