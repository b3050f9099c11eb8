// ============================================================================
// dei_sram_128x64.sv
// Wrapper of one 128x64 skip macro
// ============================================================================

module dei_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [6:0]  addr_q;
  logic [63:0] wdata_q;
  logic [63:0] rd_out;

  // Input registers
  always_ff @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // Macro
  fakeram7_128x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // The macro's output is the read data; the bank registers it per reader
  assign rdata = rd_out;

endmodule
