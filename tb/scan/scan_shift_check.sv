// ============================================================================
// scan_shift_check.sv
// Shifts random bits through every chain and compares
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_check #(
  parameter string DESIGN          = "",
  parameter int    CHAINS          = 2,
  parameter int    LENGTH [CHAINS] = '{default: 1},
  parameter bit    INVERT [CHAINS] = '{default: 1'b0},
  parameter int    EXTRA           = 256,
  parameter real   PERIOD_NS       = 10.0
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  function automatic int longest();
    int result = 0;
    foreach (LENGTH[chain]) begin
      result = LENGTH[chain] > result ? LENGTH[chain] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + EXTRA;

  // ==========================================================================
  // Shift clock
  // ==========================================================================

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // An xorshift source, so that every simulator draws the same bits
  logic [CHAINS-1:0] pattern [CYCLES];

  task automatic draw_pattern();
    logic [31:0] state;
    state = 32'h1F2E_3D4C;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[cycle][chain] = state[16];
      end
    end
  endtask

  // ==========================================================================
  // Shift and compare
  // ==========================================================================

  // Bit k enters on rising edge k + 1. Every flop starts unknown, so the
  // first known value at scan_out, sampled at the falling edge after edge k,
  // gives the chain's length as k, and from then on scan_out holds bit
  // k - LENGTH, inverted where the chain inverts.
  int     first_known [CHAINS];
  int     compared    [CHAINS];
  int     mismatches  [CHAINS];
  int     inverted    [CHAINS];
  int     failed;

  initial begin
    failed = 0;
    foreach (first_known[chain]) begin
      first_known[chain] = -1;
      compared[chain]    = 0;
      mismatches[chain]  = 0;
      inverted[chain]    = 0;
    end
    draw_pattern();
    scan_in = pattern[0];

    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic bit_out;
        logic expected;
        bit_out = scan_out[chain];
        if (first_known[chain] < 0 && !$isunknown(bit_out)) begin
          first_known[chain] = cycle;
        end
        if (cycle >= LENGTH[chain]) begin
          expected = pattern[cycle - LENGTH[chain]][chain] ^ INVERT[chain];
          compared[chain]++;
          if (bit_out === ~pattern[cycle - LENGTH[chain]][chain]) begin
            inverted[chain]++;
          end
          if (bit_out !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("Chain %0d: bit %0d of the pattern came out as %b at cycle %0d, %b expected",
                       chain, cycle - LENGTH[chain], bit_out, cycle, expected);
            end
            mismatches[chain]++;
          end
        end
      end
      if (cycle < CYCLES) begin
        scan_in = pattern[cycle];
      end
    end

    // ========================================================================
    // Verdict
    // ========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = inverted[chain] == compared[chain] ? "inverting"
               : inverted[chain] == 0 ? "non-inverting" : "mixed";
      $display("Chain %2d: %5d flops expected, first known bit after %5d edges, %s, %0d of %0d bits wrong",
               chain, LENGTH[chain], first_known[chain], polarity, mismatches[chain],
               compared[chain]);
      if (first_known[chain] != LENGTH[chain] || mismatches[chain] != 0) begin
        failed++;
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %s, %0d chains, %0d shift cycles, longest chain %0d flops",
               DESIGN, CHAINS, CYCLES, longest());
      $finish;
    end else begin
      $display("SCAN SHIFT FAIL: %s, %0d of %0d chains wrong", DESIGN, failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
  end

endmodule
