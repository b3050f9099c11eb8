// ============================================================================
// fakeram_256x64.sv
// Simulation model of the 256x64 macro, write replaces the word
// ============================================================================

module fakeram_256x64 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [7:0]       addr_in,
  input  logic [63:0]      wd_in,
  output logic [63:0]      rd_out
);

  logic [63:0] mem [0:255];

  // The kit's own model ORs a write into the old word and has no model at
  // all for the 128-word macro, so the project keeps its own.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
