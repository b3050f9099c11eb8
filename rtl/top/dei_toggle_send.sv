// ============================================================================
// dei_toggle_send.sv
// Sending side of an event toggle crossing
// ============================================================================

module dei_toggle_send #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pulse,
  output logic [WIDTH-1:0] toggle
);

  // A width above one counts events modulo 2**WIDTH, so that a receiver on a
  // slower clock can take several events in one of its cycles.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      toggle <= '0;
    end else if (pulse) begin
      toggle <= toggle + 1'b1;
    end
  end

endmodule
