// ============================================================================
// dei_top_scan_tb.sv
// Scan shift bench of the top netlist
// ============================================================================

`timescale 1ns / 1ps

module dei_top_scan_tb;

  `include "scan_chains.svh"

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Both clocks run in phase at the shift period, and every functional input
  // is held low
  dei_top dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .aclk         (clk),
    .aresetn      (1'b1),
    .vin_tdata    ('0),
    .vin_tvalid   (1'b0),
    .vin_tready   (),
    .vin_tlast    (1'b0),
    .vin_tuser    ('0),
    .vout_tdata   (),
    .vout_tvalid  (),
    .vout_tready  (1'b0),
    .vout_tlast   (),
    .vout_tuser   (),
    .axil_awaddr  ('0),
    .axil_awvalid (1'b0),
    .axil_awready (),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_wvalid  (1'b0),
    .axil_wready  (),
    .axil_bresp   (),
    .axil_bvalid  (),
    .axil_bready  (1'b0),
    .axil_araddr  ('0),
    .axil_arvalid (1'b0),
    .axil_arready (),
    .axil_rdata   (),
    .axil_rresp   (),
    .axil_rvalid  (),
    .axil_rready  (1'b0),
    .irq          (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  scan_shift_check #(
    .DESIGN ("dei_top"),
    .CHAINS (CHAINS),
    .LENGTH (LENGTH),
    .INVERT (INVERT)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
