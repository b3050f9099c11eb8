// ============================================================================
// dei_reset_sync.sv
// Two-stage synchronizer of an active-low reset pin
// ============================================================================

module dei_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic stage1_n;
  logic stage2_n;

  // Assertion and release both reach the logic two edges after the pin, so
  // the clock must run during reset. The flip-flops carry no asynchronous
  // reset because the kit's scan flip-flops have none.
  always_ff @(posedge clk) begin
    stage1_n <= rst_pin_n;
    stage2_n <= stage1_n;
  end

  // Scan mode holds the logic out of reset
  assign rst_sync_n = stage2_n | scan_mode;

endmodule
