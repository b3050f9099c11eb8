// ============================================================================
// dei_tile_accumulator.sv
// Column accumulator with requantizer capture
// ============================================================================

module dei_tile_accumulator
  import dei_pkg::*;
(
  input  logic                     clk,
  input  logic signed [18:0]       column_sum,
  input  logic                     first,
  input  logic                     capture,
  output logic signed [ACC_W-1:0]  captured
);

  logic signed [ACC_W-1:0] total;
  logic signed [ACC_W-1:0] total_next;

  // Accumulate (T+4)
  assign total_next = first ? ACC_W'(column_sum) : total + ACC_W'(column_sum);

  always_ff @(posedge clk) begin
    total <= total_next;
  end

  // The capture register loads the same sum as the accumulator, so the next
  // accumulation can start at once while the multiplier sees only results.
  always_ff @(posedge clk) begin
    if (capture) begin
      captured <= total_next;
    end
  end

endmodule
