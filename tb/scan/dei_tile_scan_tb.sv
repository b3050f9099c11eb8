// ============================================================================
// dei_tile_scan_tb.sv
// Scan shift bench of the tile netlist
// ============================================================================

`timescale 1ns / 1ps

module dei_tile_scan_tb;

  `include "scan_chains.svh"

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are held low in shift
  dei_tile dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .wt_load   (1'b0),
    .wt_slot   ('0),
    .wt_data   ('0),
    .ctl_slot  ('0),
    .ctl_first (1'b0),
    .ctl_last  (1'b0),
    .act_data  ('0),
    .q_scale   ('0),
    .q_shift   ('0),
    .q_relu    (1'b0),
    .q_sat4    ('0),
    .res_valid (),
    .res_data  (),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_check #(
    .DESIGN ("dei_tile"),
    .CHAINS (CHAINS),
    .LENGTH (LENGTH),
    .INVERT (INVERT)
  ) check (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
