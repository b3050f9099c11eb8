// ============================================================================
// dei_toggle_receive.sv
// Receiving side of an event toggle crossing
// ============================================================================

module dei_toggle_receive #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] toggle,
  input  logic             sender_settled,
  output logic [WIDTH-1:0] events
);

  logic [WIDTH-1:0] copy;

  // The copy follows the toggle in every cycle, reset or not, so a toggle
  // that a reset on either side moves is absorbed without an event.
  always_ff @(posedge clk) begin
    copy <= toggle;
  end

  // Events since the last cycle
  assign events = (rst_n && sender_settled) ? toggle - copy : '0;

endmodule
