// ============================================================================
// dei_toggle_settle.sv
// Reset history of a toggle sender's domain
// ============================================================================

module dei_toggle_settle #(
  parameter int RATIO = 1
) (
  input  logic clk,
  input  logic rst_n,
  output logic settled
);

  logic [RATIO-1:0] history;

  // RATIO is the receiver's period in sender cycles. A reset moves the
  // toggle one cycle after it is seen, so settled must stay low for RATIO
  // cycles after the reset ends to cover every move that one receiver
  // sample can take in. A reset pulse of one sender cycle is covered too.
  always_ff @(posedge clk) begin
    history <= (history << 1) | RATIO'(rst_n);
  end

  assign settled = &history;

endmodule
