// ============================================================================
// dei_sram_256x128.sv
// Registered wrapper of one 256x128 weight or window macro
// ============================================================================

module dei_sram_256x128 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [127:0] wdata_q;
  logic [127:0] rd_out;

  // Input registers
  always_ff @(posedge clk) begin
    ce_q    <= ce;
    we_q    <= we;
    addr_q  <= addr;
    wdata_q <= wdata;
  end

  // Macro
  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (rd_out)
  );

  // Read register
  always_ff @(posedge clk) begin
    rdata <= rd_out;
  end

endmodule
