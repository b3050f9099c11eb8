// ============================================================================
// dei_top.sv
// Top level of the deinterlacer and noise reducer
// ============================================================================

module dei_top
  import dei_pkg::*;
(
  // Clocks and resets
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    aclk,
  input  logic                    aresetn,

  // Video in
  input  logic [VIN_W-1:0]        vin_tdata,
  input  logic                    vin_tvalid,
  output logic                    vin_tready,
  input  logic                    vin_tlast,
  input  logic [VIN_USER_W-1:0]   vin_tuser,

  // Video out
  output logic [VOUT_W-1:0]       vout_tdata,
  output logic                    vout_tvalid,
  input  logic                    vout_tready,
  output logic                    vout_tlast,
  output logic [VOUT_USER_W-1:0]  vout_tuser,

  // AXI4-Lite
  input  logic [AXIL_ADDR_W-1:0]  axil_awaddr,
  input  logic                    axil_awvalid,
  output logic                    axil_awready,
  input  logic [AXIL_DATA_W-1:0]  axil_wdata,
  input  logic [3:0]              axil_wstrb,
  input  logic                    axil_wvalid,
  output logic                    axil_wready,
  output logic [1:0]              axil_bresp,
  output logic                    axil_bvalid,
  input  logic                    axil_bready,
  input  logic [AXIL_ADDR_W-1:0]  axil_araddr,
  input  logic                    axil_arvalid,
  output logic                    axil_arready,
  output logic [AXIL_DATA_W-1:0]  axil_rdata,
  output logic [1:0]              axil_rresp,
  output logic                    axil_rvalid,
  input  logic                    axil_rready,
  output logic                    irq,

  // Test
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

endmodule
