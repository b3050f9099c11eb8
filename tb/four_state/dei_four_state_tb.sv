// ============================================================================
// dei_four_state_tb.sv
// Known control outputs and sequencer state after reset
// ============================================================================

`timescale 1ns / 1ps

module dei_four_state_tb;

  import dei_pkg::*;

  localparam real CLK_PERIOD     = 10.0;
  localparam int  RESET_CYCLES   = 16;
  localparam int  SETTLE_CYCLES  = 6;
  localparam int  RELEASE_CYCLES = 32;

  // ==========================================================================
  // Clocks and held inputs
  // ==========================================================================

  logic clk  = 1'b0;
  logic aclk = 1'b0;

  // aclk rises on every other rising edge of clk
  always #(CLK_PERIOD / 2.0) clk = ~clk;
  always @(posedge clk) aclk <= ~aclk;

  logic rst_n   = 1'b0;
  logic aresetn = 1'b0;

  logic                   vin_tready;
  logic [VOUT_W-1:0]      vout_tdata;
  logic                   vout_tvalid;
  logic                   vout_tlast;
  logic [VOUT_USER_W-1:0] vout_tuser;
  logic                   axil_awready;
  logic                   axil_wready;
  logic [1:0]             axil_bresp;
  logic                   axil_bvalid;
  logic                   axil_arready;
  logic [AXIL_DATA_W-1:0] axil_rdata;
  logic [1:0]             axil_rresp;
  logic                   axil_rvalid;
  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  dei_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .vin_tdata    ('0),
    .vin_tvalid   (1'b0),
    .vin_tready   (vin_tready),
    .vin_tlast    (1'b0),
    .vin_tuser    ('0),
    .vout_tdata   (vout_tdata),
    .vout_tvalid  (vout_tvalid),
    .vout_tready  (1'b1),
    .vout_tlast   (vout_tlast),
    .vout_tuser   (vout_tuser),
    .axil_awaddr  ('0),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_wdata   ('0),
    .axil_wstrb   ('0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_araddr  ('0),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Unknown values
  // ==========================================================================

  int    unknown_count [string];
  string phase;

  function automatic void expect_known(string name, logic unknown, string value);
    if (unknown) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        $display("Unknown %s = %s at %t (%s)", name, value, $realtime, phase);
      end
      unknown_count[name]++;
    end
  endfunction

  `define EXPECT_KNOWN(signal) expect_known(`"signal`", $isunknown(signal), $sformatf("%b", signal));

  task automatic check_outputs();
    `EXPECT_KNOWN(vin_tready)
    `EXPECT_KNOWN(vout_tvalid)
    `EXPECT_KNOWN(vout_tlast)
    `EXPECT_KNOWN(vout_tuser)
    `EXPECT_KNOWN(axil_awready)
    `EXPECT_KNOWN(axil_wready)
    `EXPECT_KNOWN(axil_bvalid)
    `EXPECT_KNOWN(axil_arready)
    `EXPECT_KNOWN(axil_rvalid)
    `EXPECT_KNOWN(irq)
  endtask

  // Registers of the sequencer that its reset sets. Its configuration copies
  // are loaded at tile start and stay unknown until the first tile.
  task automatic check_sequencer();
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.state)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.seg)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.drain)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.final_drain)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.step)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.win_take)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.f0_start)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.load_start)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.seg_start)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.out_start)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.f0_window)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.out_window)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.f0_seen)
    `EXPECT_KNOWN(dut.u_engine.u_sequencer.load_seen)
  endtask

  // ==========================================================================
  // Gated clock in reset
  // ==========================================================================

  // An unknown gate enable makes the gated clock toggle between 0 and X, and
  // a flop takes 0 to X as a rising edge, so the sequencer state above can
  // look reset when the gate never opened. Clean rising edges of the
  // sequencer's clock while its reset is low are counted to close that gap.
  int   gated_reset_edges = 0;
  logic gated_clock_before;

  always @(dut.u_engine.u_sequencer.gclk) begin
    if (gated_clock_before === 1'b0 && dut.u_engine.u_sequencer.gclk === 1'b1
        && dut.u_engine.u_sequencer.core_rst_n === 1'b0) begin
      gated_reset_edges++;
    end
    gated_clock_before = dut.u_engine.u_sequencer.gclk;
  end

  // ==========================================================================
  // Resets and checks
  // ==========================================================================

  // Checks sample at the falling clk edge. The ports must be known once the
  // slower synchronizer (two aclk edges) and one register have acted, so the
  // checks in reset begin after SETTLE_CYCLES.
  initial begin
    $timeformat(-9, 0, " ns", 0);
    phase = "reset";
    repeat (SETTLE_CYCLES) @(negedge clk);
    for (int cycle = SETTLE_CYCLES; cycle < RESET_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
    end
    check_sequencer();

    rst_n   = 1'b1;
    aresetn = 1'b1;
    phase = "after reset";
    for (int cycle = 0; cycle < RELEASE_CYCLES; cycle++) begin
      @(negedge clk);
      check_outputs();
      check_sequencer();
    end

    $display("Sequencer clock: %0d clean rising edges during its reset", gated_reset_edges);
    if (unknown_count.size() == 0 && gated_reset_edges > 0) begin
      $display("FOUR-STATE PASS: control outputs and sequencer state known for %0d cycles in reset and %0d after",
               RESET_CYCLES - SETTLE_CYCLES, RELEASE_CYCLES);
      $finish;
    end else begin
      $display("FOUR-STATE FAIL: %0d signals unknown after reset, %0d clean sequencer clock edges in reset",
               unknown_count.size(), gated_reset_edges);
      $fatal(1, "four-state check failed");
    end
  end

endmodule
