// ============================================================================
// dei_clock_reset.sv
// Reset synchronizers and the root clock gate
// ============================================================================

module dei_clock_reset #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              aclk,
  input  logic              aresetn,
  input  logic              scan_mode,

  // Work for the gated core
  input  logic              win_ready,
  input  logic              busy,
  input  logic              wt_wr_req,

  output logic [COPIES-1:0] unit_rst_n,
  output logic              axi_rst_n,
  output logic              gclk
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_sync_n;
  logic core_stage_n;
  logic core_rst_n;

  dei_reset_sync u_core_sync (
    .clk        (clk),
    .rst_pin_n  (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_sync_n)
  );

  dei_reset_sync u_axi_sync (
    .clk        (aclk),
    .rst_pin_n  (aresetn),
    .scan_mode  (scan_mode),
    .rst_sync_n (axi_rst_n)
  );

  // One more stage lets the gate open before the core reset arrives, so the
  // gated logic takes even a reset of one cycle at the synchronizer.
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
  end

  assign core_rst_n = core_stage_n | scan_mode;

  // Copies of the last stage, one for each unit and tile, so that no single
  // register drives the reset of the whole core across the die. Every copy
  // enters and leaves reset in the same cycle as the clock root's stage.
  logic [COPIES-1:0] unit_stage_n;

  always_ff @(posedge clk) begin
    unit_stage_n <= {COPIES{core_sync_n}};
  end

  assign unit_rst_n = unit_stage_n | {COPIES{scan_mode}};

  // ==========================================================================
  // Root clock gate
  // ==========================================================================

  logic [1:0] reset_tail;
  logic       gate_enable;

  // Four cycles after the core reset
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      reset_tail <= 2'd3;
    end else if (reset_tail != 2'd0) begin
      reset_tail <= reset_tail - 2'd1;
    end
  end

  // The enable flip-flop takes this cycle's demand and opens the gate for
  // the next one. That cycle of delay loses nothing: each request into the
  // gated units is a level that stays up until they take it (win_ready until
  // win_take, wt_wr_req until wt_wr_ack), and everything the output unit
  // sends them (out_done, out_s_re, fb_start, fb_req_valid) comes while busy
  // holds the gate open. The register must be placed beside the gate and
  // clocked from the root.
  always_ff @(posedge clk) begin
    gate_enable <= win_ready || busy || wt_wr_req || !core_sync_n || !core_rst_n
                   || reset_tail != 2'd0;
  end

  dei_clock_gate u_root_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_mode),
    .gclk        (gclk)
  );

endmodule
