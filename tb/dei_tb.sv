// ============================================================================
// dei_tb.sv
// Self-checking top-level testbench of the deinterlacer
// ============================================================================

module dei_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import dei_pkg::*;
  import dei_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Clocks and resets
  // --------------------------------------------------------------------------

  logic   clk       = 1'b0;
  logic   aclk      = 1'b1;
  logic   strobe    = 1'b0;
  logic   rst_n     = 1'b0;
  logic   aresetn   = 1'b0;
  logic   checking  = 1'b0;
  longint cycle     = 0;
  real    period_ns = 0.74;

  // Inputs change on the falling clk edge and outputs are sampled at the
  // strobe, three quarters into the period. aclk toggles in the same
  // statement as clk, so both rising edges fall in one time step and no
  // crossing sees a delta-cycle skew.
  initial begin
    int period_ps;
    int half_ps;
    int quarter_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.74;
    period_ps  = int'(period_ns * 1000.0);
    half_ps    = period_ps / 2;
    quarter_ps = period_ps / 4;
    #(half_ps * 1ps);
    forever begin
      cycle++;
      {clk, aclk} = {1'b1, ~aclk};
      #(quarter_ps * 1ps) strobe = 1'b0;
      #((half_ps - quarter_ps) * 1ps) clk = 1'b0;
      #(quarter_ps * 1ps) strobe = 1'b1;
      #((period_ps - half_ps - quarter_ps) * 1ps);
    end
  end

  // --------------------------------------------------------------------------
  // Design
  // --------------------------------------------------------------------------

  logic [VIN_W-1:0]       vin_tdata;
  logic                   vin_tvalid;
  logic                   vin_tready;
  logic                   vin_tlast;
  logic [VIN_USER_W-1:0]  vin_tuser;
  logic [VOUT_W-1:0]      vout_tdata;
  logic                   vout_tvalid;
  logic                   vout_tready;
  logic                   vout_tlast;
  logic [VOUT_USER_W-1:0] vout_tuser;
  logic [AXIL_ADDR_W-1:0] axil_awaddr;
  logic                   axil_awvalid;
  logic                   axil_awready;
  logic [AXIL_DATA_W-1:0] axil_wdata;
  logic [3:0]             axil_wstrb;
  logic                   axil_wvalid;
  logic                   axil_wready;
  logic [1:0]             axil_bresp;
  logic                   axil_bvalid;
  logic                   axil_bready;
  logic [AXIL_ADDR_W-1:0] axil_araddr;
  logic                   axil_arvalid;
  logic                   axil_arready;
  logic [AXIL_DATA_W-1:0] axil_rdata;
  logic [1:0]             axil_rresp;
  logic                   axil_rvalid;
  logic                   axil_rready;
  logic                   irq;
  logic [SCAN_CHAINS-1:0] scan_out;

  dei_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .aclk         (aclk),
    .aresetn      (aresetn),
    .vin_tdata    (vin_tdata),
    .vin_tvalid   (vin_tvalid),
    .vin_tready   (vin_tready),
    .vin_tlast    (vin_tlast),
    .vin_tuser    (vin_tuser),
    .vout_tdata   (vout_tdata),
    .vout_tvalid  (vout_tvalid),
    .vout_tready  (vout_tready),
    .vout_tlast   (vout_tlast),
    .vout_tuser   (vout_tuser),
    .axil_awaddr  (axil_awaddr),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_bresp   (axil_bresp),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_araddr  (axil_araddr),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .irq          (irq),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      ('0),
    .scan_out     (scan_out)
  );

  // --------------------------------------------------------------------------
  // Bench components
  // --------------------------------------------------------------------------

  dei_tb_axil u_axil (
    .clk      (clk),
    .aclk     (aclk),
    .strobe   (strobe),
    .cycle    (cycle),
    .aresetn  (aresetn),
    .checking (checking),
    .awaddr   (axil_awaddr),
    .awvalid  (axil_awvalid),
    .awready  (axil_awready),
    .wdata    (axil_wdata),
    .wstrb    (axil_wstrb),
    .wvalid   (axil_wvalid),
    .wready   (axil_wready),
    .bresp    (axil_bresp),
    .bvalid   (axil_bvalid),
    .bready   (axil_bready),
    .araddr   (axil_araddr),
    .arvalid  (axil_arvalid),
    .arready  (axil_arready),
    .rdata    (axil_rdata),
    .rresp    (axil_rresp),
    .rvalid   (axil_rvalid),
    .rready   (axil_rready)
  );

  dei_tb_vin u_vin (
    .clk    (clk),
    .strobe (strobe),
    .cycle  (cycle),
    .tdata  (vin_tdata),
    .tvalid (vin_tvalid),
    .tready (vin_tready),
    .tlast  (vin_tlast),
    .tuser  (vin_tuser)
  );

  dei_tb_vout u_vout (
    .clk      (clk),
    .strobe   (strobe),
    .cycle    (cycle),
    .rst_n    (rst_n),
    .checking (checking),
    .tdata    (vout_tdata),
    .tvalid   (vout_tvalid),
    .tready   (vout_tready),
    .tlast    (vout_tlast),
    .tuser    (vout_tuser)
  );

  // --------------------------------------------------------------------------
  // Monitors
  // --------------------------------------------------------------------------

  longint watchdog      = 120_000;
  bit     idle_check    = 1'b0;
  int     core_samples  = 0;
  int     axi_samples   = 0;
  int     irq_rises     = 0;
  longint irq_rise_edge = 0;
  longint irq_fall_edge = 0;
  logic   irq_last      = 1'b0;

  always @(posedge strobe) begin
    if (cycle > watchdog)
      fail($sformatf("watchdog: no verdict after %0d clk cycles", cycle));
    core_samples = rst_n ? 0 : core_samples + 1;

    if (checking) begin
      // The reset takes three edges to reach the ports
      if (core_samples > 3 && (vin_tready !== 1'b0 || vout_tvalid !== 1'b0))
        fail($sformatf("in core reset at edge %0d: vin_tready %b vout_tvalid %b", cycle + 1, vin_tready, vout_tvalid));
      if (rst_n && $isunknown(vin_tready))
        fail($sformatf("vin_tready unknown at edge %0d", cycle + 1));
      if (idle_check && (vin_tready !== 1'b1 || vout_tvalid !== 1'b0))
        fail($sformatf("idle at edge %0d: vin_tready %b vout_tvalid %b", cycle + 1, vin_tready, vout_tvalid));
    end
  end

  // irq is sampled every cycle, so that a change is dated to its own edge
  always @(posedge strobe) begin
    if (checking) begin
      if (!aclk) axi_samples = aresetn ? 0 : axi_samples + 1;
      if (axi_samples > 3 && irq !== 1'b0)
        fail($sformatf("irq %b in AXI4-Lite reset at edge %0d", irq, cycle + 1));
      if (aresetn && $isunknown(irq))
        fail($sformatf("irq unknown at edge %0d", cycle + 1));
      if (irq === 1'b1 && irq_last !== 1'b1) begin
        irq_rises++;
        irq_rise_edge = cycle;
      end
      if (irq === 1'b0 && irq_last === 1'b1) irq_fall_edge = cycle;
      irq_last = irq;
    end
  end

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  dei_tb_random rng = new(1, 0);

  task automatic step(string name);
    dei_tb_verdict::run_step = name;
    $display("edge %0d: %s", cycle, name);
  endtask

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wr(input logic [15:0] addr,
                    input logic [31:0] data,
                    input logic [1:0]  want  = RESP_OKAY,
                    input logic [3:0]  strb  = 4'hF,
                    input int          order = 0);
    u_axil.write_expect(addr, data, strb, want, order);
  endtask

  task automatic rd(input  logic [15:0] addr,
                    output logic [31:0] data,
                    input  logic [1:0]  want = RESP_OKAY);
    u_axil.read_expect(addr, '0, '0, want, "read");
    data = u_axil.read_data;
  endtask

  task automatic check(input logic [15:0] addr,
                       input logic [31:0] want,
                       input string       when,
                       input logic [31:0] mask = '1,
                       input logic [1:0]  resp = RESP_OKAY);
    u_axil.read_expect(addr, want, mask, resp, when);
  endtask

  task automatic expect_irq(logic level, string when);
    if (irq !== level)
      fail($sformatf("%s: irq is %b at edge %0d, expected %b", when, irq, cycle, level));
  endtask

  // Returns on the falling edge after the monitor has seen the level
  task automatic wait_irq(logic level, string when, int timeout = 200);
    longint limit;
    limit = cycle + timeout;
    do begin
      @(posedge strobe);
      if (cycle > limit) fail($sformatf("%s: irq not %b within %0d cycles", when, level, timeout));
    end while (irq !== level);
    @(negedge clk);
  endtask

  task automatic wait_tiles(int count, int timeout = 15_000);
    longint limit;
    limit = cycle + longint'(timeout) * (count - u_vout.tiles_done);
    while (u_vout.tiles_done < count) begin
      if (cycle > limit)
        fail($sformatf("time-out: %0d of %0d tiles out by edge %0d, tile %0d at beat %0d",
                       u_vout.tiles_done, count, cycle, u_vout.tiles_begun, u_vout.beat));
      tick();
    end
  endtask

  task automatic wait_busy(string when, int timeout = 2_000);
    logic [31:0] data;
    longint      limit;
    limit = cycle + timeout;
    do begin
      if (cycle > limit) fail($sformatf("%s: STATUS.BUSY not set within %0d cycles", when, timeout));
      rd(REG_STATUS, data);
    end while (!data[0]);
  endtask

  task automatic send_good(int window);
    u_vin.send(window);
    u_vout.expect_tile(window);
  endtask

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // Last value that the case writes to an address, or zero
  function automatic logic [31:0] case_value(logic [15:0] addr);
    logic [31:0] value;
    value = '0;
    for (int i = 0; i < case_writes; i++)
      if (axil_addr(i) == addr) value = axil_data(i);
    return value;
  endfunction

  task automatic check_layer_table(string when);
    for (int layer = 0; layer < LAYERS; layer++) begin
      check(layer_cfg(layer),  case_value(layer_cfg(layer)),  when, field_mask(layer_cfg(layer)));
      check(layer_sat4(layer), case_value(layer_sat4(layer)), when, field_mask(layer_sat4(layer)));
    end
  endtask

  // Every write of the case, or its registers alone
  task automatic configure(bit registers_only = 0, bit shuffle = 0);
    for (int i = 0; i < case_writes; i++) begin
      if (registers_only && is_weight(axil_addr(i))) continue;
      wr(axil_addr(i), axil_data(i), RESP_OKAY, 4'hF, shuffle ? rng.range(0, 2) : 0);
    end
    check(REG_MOTION_TH, 32'(case_motion_th), "after configuration");
    check_layer_table("after configuration");
  endtask

  task automatic check_reset_values(string when);
    check(REG_ID,         ID_VALUE,        when);
    check(REG_CTRL,       '0,              when);
    check(REG_IRQ_STATUS, '0,              when);
    check(REG_IRQ_ENABLE, '0,              when);
    check(REG_TILE_COUNT, '0,              when);
    check(REG_DROP_COUNT, '0,              when);
    check(REG_MOTION_TH,  MOTION_TH_RESET, when);
    for (int layer = 0; layer < LAYERS; layer++) begin
      check(layer_cfg(layer),  '0, when);
      check(layer_sat4(layer), '0, when);
    end
  endtask

  task automatic final_checks(int tiles, int drops);
    tick(40);
    if (u_vout.expected.size() != 0)
      fail($sformatf("%0d tiles expected but not out, tile %0d at beat %0d",
                     u_vout.expected.size(), u_vout.tiles_begun, u_vout.beat));
    check(REG_TILE_COUNT, tiles, "at the end");
    if (drops >= 0) check(REG_DROP_COUNT, drops, "at the end");
    check(REG_STATUS, '0, "at the end", STATUS_BUSY | STATUS_CORE_RESET);
  endtask

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Returns at the falling edge on which rst_n rises, so that the caller's
  // next access lands in the first cycle after the reset
  task automatic core_reset(int hold = 48);
    longint release_at;
    release_at = cycle + hold;
    rst_n = 1'b0;
    tick(16);
    check(REG_STATUS, STATUS_CORE_RESET, "in core reset", STATUS_CORE_RESET);
    check(REG_ID, ID_VALUE, "in core reset");
    while (cycle < release_at) tick();
    rst_n = 1'b1;
  endtask

  task automatic axi_reset(int hold = 16);
    aresetn = 1'b0;
    tick(hold);
    aresetn = 1'b1;
  endtask

  // The pin is low on exactly the given count of rising edges, the first of
  // them of the given parity. aclk rises on the even edges.
  task automatic pulse_core_reset(int edges, int parity);
    while (((cycle + 1) & 1) != longint'(parity)) tick();
    rst_n = 1'b0;
    tick(edges);
    rst_n = 1'b1;
  endtask

  task automatic pulse_axi_reset(int aclk_edges, int parity);
    while (((cycle + 1) & 1) != longint'(parity)) tick();
    aresetn = 1'b0;
    tick(2 * aclk_edges);
    aresetn = 1'b1;
  endtask

  // With every window buffer free and no beat offered, ready must stay high
  task automatic expect_vin_ready(string when, int cycles = 8);
    repeat (cycles) begin
      @(posedge strobe);
      if (vin_tready !== 1'b1) fail($sformatf("%s: vin_tready %b at edge %0d", when, vin_tready, cycle + 1));
    end
    tick();
  endtask

  task automatic wait_core_out_of_reset(string when);
    logic [31:0] data;
    longint      limit;
    limit = cycle + 200;
    do begin
      if (cycle > limit) fail($sformatf("%s: STATUS.CORE_RESET still set after 200 cycles", when));
      rd(REG_STATUS, data);
    end while (data[1]);
  endtask

  // --------------------------------------------------------------------------
  // Runs
  // --------------------------------------------------------------------------

  // All windows of the case back to back
  task automatic test_stream(bit figure);
    longint worst;
    step("configuration");
    configure();
    wr(REG_CTRL, 32'd1);
    step("windows back to back");
    for (int window = 0; window < case_windows; window++) send_good(window);
    wait_tiles(case_windows);
    step("counts");
    final_checks(case_windows, 0);
    check(REG_IRQ_STATUS, IRQ_TILE_DONE, "after the last tile");
    if (figure) begin
      if (case_windows < 2) fail("tile_cycles needs two tiles or more");
      worst = 0;
      for (int i = 1; i < u_vout.last_edges.size(); i++)
        if (u_vout.last_edges[i] - u_vout.last_edges[i-1] > worst)
          worst = u_vout.last_edges[i] - u_vout.last_edges[i-1];
      $display("FIGURE tile_cycles %0d", worst);
      $display("FIGURE load_from_ns %0.3f", (real'(u_vout.last_edges[0]) - 0.5) * period_ns);
      $display("FIGURE load_to_ns %0.3f", (real'(u_vout.last_edges[case_windows-1]) - 0.5) * period_ns);
      if (worst > 7500) fail($sformatf("%0d clk cycles a tile, over the 7,500 allowed", worst));
    end
  endtask

  // A window write waits while the core has not taken the previous word, so
  // the answer to a lane 0 write that follows a whole word shows when the
  // core took it. Both words are written with the case's data.
  task automatic word_wait(int word, int next, output int delay);
    for (int lane = 0; lane < 4; lane++) wr(axil_addr(word + lane), axil_data(word + lane));
    wr(axil_addr(next), axil_data(next));
    delay = u_axil.answer_delay;
    for (int lane = 1; lane < 4; lane++) wr(axil_addr(next + lane), axil_data(next + lane));
  endtask

  task automatic test_idle();
    realtime from_ns;
    int      word;
    int      next;
    int      closed_delay;
    int      open_delay;
    step("configuration");
    configure();
    wr(REG_CTRL, 32'd1);
    tick(50);
    step("idle");
    idle_check = 1'b1;
    from_ns = $realtime;
    tick(5_000);
    idle_check = 1'b0;
    $display("FIGURE idle_from_ns %0.3f", from_ns);
    $display("FIGURE idle_to_ns %0.3f", $realtime);
    if (u_vout.beats_seen != 0) fail("a beat came out without video");
    final_checks(0, 0);
    check(REG_IRQ_STATUS, '0, "after idle");

    // The request of a word opens the root gate a cycle before the core can
    // take it, which costs its answer one aclk cycle, unless a full window
    // already holds the gate open
    step("weight word with the root gate closed");
    word = weight_word_line(0);
    next = weight_word_line(1);
    if (word < 0 || next < 0) fail($sformatf("case %s holds fewer than two whole weight words", case_name));
    wr(REG_CTRL, 32'd0);
    tick(40);
    word_wait(word, next, closed_delay);

    step("weight word with a full window holding the gate open");
    send_good(0);
    tick(100);
    check(REG_STATUS, '0, "window waiting with ENABLE clear", STATUS_BUSY);
    word_wait(word, next, open_delay);
    $display("window write after a weight word answered in %0d cycles with the gate closed, %0d with it open",
             closed_delay, open_delay);
    if (closed_delay != open_delay + 2)
      fail($sformatf("window write after a weight word answered in %0d cycles with the root gate closed and %0d with it open, expected one aclk cycle more",
                     closed_delay, open_delay));

    step("tile after the weight words");
    wr(REG_CTRL, 32'd1);
    wait_tiles(1);
    final_checks(1, 0);
  endtask

  task automatic test_stalls();
    u_axil.ready_delay_max = 3;
    u_vin.gap_percent      = 25;
    u_vin.gap_max          = 6;
    u_vout.ready_percent   = 50;
    u_vout.mode            = READY_RANDOM;
    step("configuration with random handshakes");
    configure(0, 1);
    wr(REG_CTRL, 32'd1);
    step("windows with gaps and backpressure");
    for (int window = 0; window < case_windows; window++) send_good(window);
    wait_tiles(case_windows, 25_000);
    u_vout.mode = READY_ON;
    step("counts");
    final_checks(case_windows, 0);
  endtask

  // One-cycle rst_n on the edge that lies offset edges after the one taking
  // the window's last beat. The reset reaches the core three edges after the
  // pin, and the tile starts two and three edges after that beat, so offsets
  // -1 and 0 put the reset on the start itself.
  task automatic cut_at_start(int window, int offset);
    longint first_edge;
    longint cut_edge;
    fork
      u_vin.send(window);
      begin
        do @(posedge strobe);
        while (!(vin_tvalid === 1'b1 && vin_tready === 1'b1 && vin_tuser[0] === 1'b1));
        first_edge = cycle + 1;
        cut_edge   = first_edge + WIN_BEATS - 1 + offset;
        while (cycle < cut_edge - 1) tick();
        if (cycle != cut_edge - 1) fail($sformatf("rst_n edge %0d already passed at edge %0d", cut_edge, cycle));
        rst_n = 1'b0;
        tick();
        rst_n = 1'b1;
      end
    join
    if (u_vin.last_edge != first_edge + WIN_BEATS - 1)
      fail($sformatf("window %0d taken from edge %0d to %0d, not back to back", window, first_edge, u_vin.last_edge));
    tick(10);
    expect_vin_ready($sformatf("one-cycle rst_n %0d edges after the last beat", offset));
  endtask

  task automatic test_reset_core();
    longint      latency;
    logic [31:0] data;
    longint      middle;
    int          cuts[2] = '{1, 200};

    step("configuration");
    configure();
    wr(REG_CTRL, 32'd1);
    tick(20);

    step("rst_n at beats 1 and 200");
    foreach (cuts[i]) begin
      u_vin.send(0, 0, cuts[i] - 1);
      u_vin.present(vin_line(0, cuts[i]));
      core_reset();
      u_vout.flush();
      fork
        check(REG_STATUS, '0, "first cycle after rst_n", '0);
        u_vin.send(0, cuts[i]);
      join
    end

    step("rst_n at beat 419 and output beat 96");
    send_good(0);
    u_vout.hold_beat = 96;
    u_vout.mode      = HOLD_AT_BEAT;
    u_vin.send(1, 0, WIN_BEATS - 2);
    while (!(u_vout.beat == 96 && vout_tvalid === 1'b1)) begin
      if (cycle > u_vin.last_edge + 20_000) fail("time-out waiting for the output of window 0");
      tick();
    end
    latency = u_vout.first_edges[0] - u_vin.last_edge;
    u_vin.present(vin_line(1, WIN_BEATS - 1));
    core_reset();
    u_vout.flush();
    u_vout.mode = READY_ON;
    if (u_vout.dropped != 96)
      fail($sformatf("rst_n met the output at beat %0d, not 96", u_vout.dropped));
    if (u_vout.tiles_done != 0) fail("the tile cut by rst_n was completed");
    fork
      check(REG_STATUS, '0, "first cycle after rst_n", '0);
      u_vin.send(1, WIN_BEATS - 1);
    join

    step("tile after rst_n");
    send_good(2);
    wait_tiles(1);

    step("rst_n inside the network");
    u_vin.send(3);
    middle = u_vin.last_edge + latency / 2;
    while (cycle < middle) tick();
    if (u_vout.tiles_begun != 2) fail("window 3 reached the output before rst_n");
    core_reset();
    u_vout.flush();
    fork
      check(REG_STATUS, '0, "first cycle after rst_n", '0);
      send_good(0);
    join
    wait_tiles(2);

    step("one-cycle rst_n around a tile start");
    for (int offset = -2; offset <= 5; offset++) cut_at_start(1, offset);
    send_good(1);
    wait_tiles(3);
    final_checks(3, -1);
    rd(REG_DROP_COUNT, data);
    $display("DROP_COUNT after the resets: %0d", data);
  endtask

  task automatic test_reset_axi();
    longint middle;
    step("configuration");
    configure();
    wr(REG_IRQ_ENABLE, 32'd3);
    wr(REG_CTRL, 32'd1);
    send_good(0);
    middle = u_vin.last_edge + 1_500;
    send_good(1);
    while (cycle < middle) tick();
    check(REG_STATUS, STATUS_BUSY, "before aresetn", STATUS_BUSY);
    if (u_vout.tiles_done != 0) fail("window 0 came out before aresetn");

    step("aresetn inside a tile");
    axi_reset();
    check(REG_ID, ID_VALUE, "first cycle after aresetn");
    check_reset_values("after aresetn");
    check(REG_STATUS, STATUS_BUSY, "after aresetn", STATUS_BUSY | STATUS_CORE_RESET);

    step("tile finishing after aresetn");
    wait_tiles(1);
    tick(40);
    check(REG_TILE_COUNT, 32'd1, "after the tile cut by aresetn");
    check(REG_IRQ_STATUS, IRQ_TILE_DONE, "after the tile cut by aresetn");
    expect_irq(1'b0, "IRQ_ENABLE cleared by aresetn");

    step("no tile until ENABLE");
    for (int i = 0; i < 25; i++) begin
      check(REG_STATUS, '0, "with ENABLE clear by aresetn", STATUS_BUSY);
      tick(40);
    end
    configure(1);
    check(REG_STATUS, '0, "after the registers were restored", STATUS_BUSY);
    if (u_vout.tiles_begun != 1) fail("a tile started with ENABLE clear");
    wr(REG_CTRL, 32'd1);
    wait_tiles(2);
    final_checks(2, 0);
  endtask

  // Writes that the current state must refuse, all of them harmful if taken
  task automatic refused_writes(int word);
    wr(layer_cfg(0),  ~case_value(layer_cfg(0)),  RESP_SLVERR);
    wr(layer_sat4(4), ~case_value(layer_sat4(4)), RESP_SLVERR);
    for (int lane = 0; lane < 4; lane++)
      wr(axil_addr(word + lane), ~axil_data(word + lane), RESP_SLVERR);
  endtask

  task automatic test_axil();
    logic [31:0] data;
    logic [1:0]  write_resp;
    logic [1:0]  read_resp;
    logic [15:0] unmapped[8] = '{16'h0020, 16'h0024, 16'h0040, 16'h00FC,
                                 16'h0128, 16'h012C, 16'h0200, 16'h0FFC};
    logic [3:0]  strobes[6]  = '{4'b0000, 4'b0001, 4'b0011, 4'b0111, 4'b1110, 4'b1000};
    logic [15:0] readonly[4] = '{REG_ID, REG_STATUS, REG_TILE_COUNT, REG_DROP_COUNT};
    int          word;
    int          other;
    longint      start;
    longint      tile_end;
    longint      target;
    int          end_to_irq;
    int          clear_to_irq;
    int          rises;

    step("reset values");
    check_reset_values("after reset");
    check(REG_STATUS, '0, "after reset", STATUS_BUSY | STATUS_CORE_RESET);
    check(WEIGHT0_BASE,          '0, "memory window");
    check(WEIGHT0_BASE + 16'hFFC, '0, "memory window");
    check(WEIGHT1_BASE,          '0, "memory window");
    check(WEIGHT1_BASE + 16'hFF0, '0, "memory window");

    step("unmapped offsets");
    foreach (unmapped[i]) begin
      check(unmapped[i], '0, "unmapped offset", '1, RESP_SLVERR);
      wr(unmapped[i], '1, RESP_SLVERR);
    end
    check_reset_values("after writes to unmapped offsets");

    step("partial strobes");
    foreach (strobes[i]) wr(REG_MOTION_TH, 32'h155, RESP_SLVERR, strobes[i]);
    wr(REG_CTRL, 32'd1, RESP_SLVERR, 4'b0001);
    wr(REG_IRQ_ENABLE, 32'd3, RESP_SLVERR, 4'b0001);
    wr(layer_cfg(0), '1, RESP_SLVERR, 4'b1110);
    check_reset_values("after partial writes");

    step("field widths");
    wr(REG_IRQ_ENABLE, '1);
    check(REG_IRQ_ENABLE, 32'h3, "after writing ones");
    wr(REG_MOTION_TH, '1);
    check(REG_MOTION_TH, 32'h3FF, "after writing ones");
    wr(layer_cfg(4), '1);
    check(layer_cfg(4), 32'hFFFF_011F, "after writing ones");
    wr(layer_sat4(4), '1);
    check(layer_sat4(4), 32'h0000_FFFF, "after writing ones");
    foreach (readonly[i]) begin
      u_axil.write(readonly[i], '1, 4'hF, write_resp);
      $display("write of ones to %s answered %s", reg_name(readonly[i]), resp_name(write_resp));
    end
    check(REG_ID, ID_VALUE, "after writes to read-only registers");
    check(REG_STATUS, '0, "after writes to read-only registers", STATUS_BUSY | STATUS_CORE_RESET);
    check(REG_TILE_COUNT, '0, "after writes to read-only registers");
    check(REG_DROP_COUNT, '0, "after writes to read-only registers");

    step("address and data order");
    wr(REG_IRQ_ENABLE, 32'd1, RESP_OKAY, 4'hF, 1);
    check(REG_IRQ_ENABLE, 32'd1, "after address ahead of data");
    wr(REG_IRQ_ENABLE, 32'd2, RESP_OKAY, 4'hF, 2);
    check(REG_IRQ_ENABLE, 32'd2, "after data ahead of address");
    wr(REG_IRQ_ENABLE, 32'd0);

    step("same-cycle read and write");
    wr(REG_MOTION_TH, 32'd24);
    start = (cycle + 8) & ~longint'(1);
    fork
      u_axil.write(REG_MOTION_TH, 32'd100, 4'hF, write_resp, 0, start);
      u_axil.read(REG_MOTION_TH, data, read_resp, start);
    join
    if (u_axil.write_edge != u_axil.read_edge)
      fail($sformatf("same-cycle read and write not reached: write done at edge %0d, read taken at edge %0d",
                     u_axil.write_edge, u_axil.read_edge));
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || data !== 32'd24)
      fail($sformatf("read in the cycle of a write returned 0x%08h (%s), write %s; expected 0x00000018, OKAY",
                     data, resp_name(read_resp), resp_name(write_resp)));
    check(REG_MOTION_TH, 32'd100, "after the same-cycle write");

    step("weights with the clock stopped");
    tick(40);
    configure();

    step("irq against IRQ_ENABLE");
    for (int beat = 0; beat < 5; beat++)
      u_vin.put(vin_line(0, beat) | (VIN_LINE_W'(beat == 4) << 134));
    tick(40);
    check(REG_DROP_COUNT, 32'd1, "after an early tlast");
    check(REG_IRQ_STATUS, IRQ_WINDOW_DROPPED, "after an early tlast");
    expect_irq(1'b0, "WINDOW_DROPPED with IRQ_ENABLE clear");
    wr(REG_IRQ_ENABLE, 32'd2);
    tick(8);
    expect_irq(1'b1, "WINDOW_DROPPED enabled");
    wr(REG_IRQ_ENABLE, 32'd1);
    tick(8);
    expect_irq(1'b0, "TILE_DONE alone enabled");
    wr(REG_IRQ_ENABLE, 32'd2);
    tick(8);
    expect_irq(1'b1, "WINDOW_DROPPED enabled again");
    wr(REG_IRQ_STATUS, IRQ_TILE_DONE);
    check(REG_IRQ_STATUS, IRQ_WINDOW_DROPPED, "after W1C of TILE_DONE alone");
    expect_irq(1'b1, "after W1C of TILE_DONE alone");
    wr(REG_IRQ_STATUS, IRQ_WINDOW_DROPPED);
    check(REG_IRQ_STATUS, '0, "after W1C of WINDOW_DROPPED");
    tick(8);
    expect_irq(1'b0, "after W1C of WINDOW_DROPPED");

    step("refusals with ENABLE set");
    word  = weight_word_line(0);
    other = weight_word_line(1);
    if (word < 0 || other < 0) fail($sformatf("case %s holds fewer than two whole weight words", case_name));
    wr(REG_CTRL, 32'd1);
    refused_writes(other);
    check_layer_table("after writes refused with ENABLE set");

    step("refusals while busy");
    wr(REG_IRQ_ENABLE, 32'd1);
    u_vout.hold_parity = 0;
    u_vout.mode        = HOLD_LAST_PARITY;
    send_good(0);
    wait_busy("tile of window 0");
    wr(REG_CTRL, 32'd0);
    wr(REG_MOTION_TH, 32'(case_motion_th ^ 10'h155));
    refused_writes(other);
    wr(REG_CTRL, 32'd1);
    wr(REG_CTRL, 32'd0);
    rises = irq_rises;
    wait_tiles(1);
    tile_end = u_vout.last_edges[0];
    wait_irq(1'b1, "TILE_DONE enabled");
    if (irq_rises != rises + 1)
      fail($sformatf("irq rose %0d times for one tile, last at edge %0d, tile end at edge %0d",
                     irq_rises - rises, irq_rise_edge, tile_end));
    end_to_irq = int'(irq_rise_edge - tile_end);
    check(REG_TILE_COUNT, 32'd1, "after the first tile");
    check(REG_IRQ_STATUS, IRQ_TILE_DONE, "after the first tile");
    wr(REG_IRQ_STATUS, IRQ_TILE_DONE);
    start = u_axil.write_edge;
    wait_irq(1'b0, "after W1C of TILE_DONE");
    clear_to_irq = int'(irq_fall_edge - start);

    step("refusals in core reset");
    wr(REG_MOTION_TH, 32'(case_motion_th));
    for (int lane = 0; lane < 4; lane++)
      wr(axil_addr(word + lane), ~axil_data(word + lane));
    rst_n = 1'b0;
    tick(16);
    check(REG_STATUS, STATUS_CORE_RESET, "in core reset", STATUS_CORE_RESET);
    refused_writes(other);
    tick(8);
    rst_n = 1'b1;
    check(REG_STATUS, '0, "first cycle after rst_n", '0);
    wait_core_out_of_reset("after rst_n");

    step("staging against refusals");
    for (int lane = 0; lane < 3; lane++)
      wr(axil_addr(word + lane), axil_data(word + lane));
    wr(REG_CTRL, 32'd1);
    for (int lane = 0; lane < 4; lane++)
      wr(axil_addr(word + lane), ~axil_data(word + lane), RESP_SLVERR);
    wr(REG_CTRL, 32'd0);
    check_layer_table("after writes refused in core reset");

    step("weight write pending at ENABLE");
    u_vout.release_edge = 0;
    u_vout.mode         = HOLD_LAST_UNTIL;
    send_good(1);
    tick(100);
    check(REG_STATUS, '0, "window waiting with ENABLE clear", STATUS_BUSY);
    wr(axil_addr(word + 3), axil_data(word + 3));
    wr(REG_CTRL, 32'd1);

    step("W1C and read at a tile end");
    while (!(u_vout.beat == OUT_BEATS - 1 && vout_tvalid === 1'b1)) begin
      if (cycle > u_vin.last_edge + 20_000) fail("time-out waiting for the last beat of window 1");
      tick();
    end
    tile_end = (cycle + 24) & ~longint'(1);
    target   = tile_end + end_to_irq - clear_to_irq;
    rises    = irq_rises;
    u_vout.release_edge = tile_end;
    $display("tile end planned at edge %0d, irq %0d cycles after a tile end and %0d after a W1C, W1C and read at edge %0d",
             tile_end, end_to_irq, clear_to_irq, target);
    fork
      u_axil.write(REG_IRQ_STATUS, IRQ_TILE_DONE, 4'hF, write_resp, 0, target - u_axil.write_delay);
      u_axil.read(REG_TILE_COUNT, data, read_resp, target - u_axil.read_delay);
    join
    wait_tiles(2);
    if (u_vout.last_edges[1] != tile_end || u_axil.write_edge != target || u_axil.read_edge != target)
      fail($sformatf("race not reached: tile end at edge %0d (planned %0d), W1C at %0d and read at %0d (planned %0d)",
                     u_vout.last_edges[1], tile_end, u_axil.write_edge, u_axil.read_edge, target));
    if (write_resp !== RESP_OKAY || read_resp !== RESP_OKAY || data !== 32'd1)
      fail($sformatf("TILE_COUNT read in the cycle of the tile end returned %0d (%s), expected 1 (OKAY)",
                     data, resp_name(read_resp)));
    tick(40);
    check(REG_IRQ_STATUS, IRQ_TILE_DONE, "after W1C in the cycle of the tile end");
    check(REG_TILE_COUNT, 32'd2, "after W1C in the cycle of the tile end");
    expect_irq(1'b1, "after W1C in the cycle of the tile end");
    if (irq_rises != rises + 1 || irq_rise_edge != tile_end + end_to_irq)
      fail($sformatf("irq rose at edge %0d, expected once at %0d", irq_rise_edge, tile_end + end_to_irq));
    wr(REG_IRQ_STATUS, IRQ_TILE_DONE);
    tick(8);
    expect_irq(1'b0, "after the last W1C");
    u_vout.mode = READY_ON;
    final_checks(2, 1);
    check_layer_table("at the end");
  endtask

  task automatic expect_drop(int count, string when);
    tick(40);
    check(REG_DROP_COUNT, count, when);
    check(REG_IRQ_STATUS, IRQ_WINDOW_DROPPED, when, IRQ_WINDOW_DROPPED);
    expect_irq(1'b1, when);
    wr(REG_IRQ_STATUS, IRQ_WINDOW_DROPPED);
    tick(8);
    expect_irq(1'b0, {when, ", after W1C"});
  endtask

  task automatic test_malformed();
    logic [VIN_LINE_W-1:0] tlast_bit;
    tlast_bit = VIN_LINE_W'(1) << 134;
    step("configuration");
    configure();
    wr(REG_IRQ_ENABLE, IRQ_WINDOW_DROPPED);
    wr(REG_CTRL, 32'd1);

    step("early tlast");
    for (int beat = 0; beat < 100; beat++)
      u_vin.put(vin_line(0, beat) | ((beat == 99) ? tlast_bit : '0));
    for (int beat = 100; beat < 103; beat++) u_vin.put(vin_line(0, beat));
    expect_drop(1, "after an early tlast");
    send_good(1);

    step("missing tlast");
    for (int beat = 0; beat < WIN_BEATS; beat++) u_vin.put(vin_line(2, beat) & ~tlast_bit);
    u_vin.put(vin_line(2, WIN_BEATS - 2));
    u_vin.put(vin_line(2, WIN_BEATS - 1));
    expect_drop(2, "after a missing tlast");

    step("second tuser");
    u_vin.send(3, 0, 199);
    send_good(0);
    expect_drop(3, "after a second tuser");

    wait_tiles(2);
    final_checks(2, 3);
  endtask

  task automatic test_phase();
    int phases;
    int rises;
    step("configuration");
    configure();
    wr(REG_IRQ_ENABLE, IRQ_TILE_DONE);
    wr(REG_CTRL, 32'd1);
    phases = 0;
    for (int window = 0; window < case_windows; window++) begin
      step($sformatf("tile %0d ending on clk phase %0d", window + 1, window & 1));
      tick(20);
      while ((cycle & 1) != longint'(window & 1)) tick();
      u_vout.hold_parity = window & 1;
      u_vout.mode        = HOLD_LAST_PARITY;
      rises = irq_rises;
      send_good(window);
      wait_tiles(window + 1);
      phases |= 1 << int'(u_vout.last_edges[window] & 1);
      wait_irq(1'b1, $sformatf("tile %0d", window + 1));
      check(REG_TILE_COUNT, window + 1, $sformatf("after tile %0d", window + 1));
      check(REG_IRQ_STATUS, IRQ_TILE_DONE, $sformatf("after tile %0d", window + 1));
      wr(REG_IRQ_STATUS, IRQ_TILE_DONE);
      wait_irq(1'b0, $sformatf("W1C after tile %0d", window + 1));
      tick(40);
      check(REG_TILE_COUNT, window + 1, $sformatf("40 cycles after tile %0d", window + 1));
      check(REG_IRQ_STATUS, '0, $sformatf("40 cycles after tile %0d", window + 1));
      if (irq_rises != rises + 1)
        fail($sformatf("irq rose %0d times for tile %0d", irq_rises - rises, window + 1));
    end
    if (phases != 3) fail($sformatf("tiles ended on one clk phase only (mask %0d)", phases));
    final_checks(case_windows, 0);
  endtask

  task automatic reset_both(string when);
    int rises;
    rises = irq_rises;
    core_reset();
    tick(40);
    check(REG_TILE_COUNT, '0, {when, ", after rst_n"});
    check(REG_DROP_COUNT, '0, {when, ", after rst_n"});
    check(REG_IRQ_STATUS, '0, {when, ", after rst_n"});
    axi_reset();
    tick(40);
    check_reset_values({when, ", after aresetn"});
    if (irq_rises != rises) fail({when, ": irq rose"});
    configure(1);
  endtask

  task automatic test_toggle_reset();
    int    word;
    int    staged;
    int    rises;
    string when;
    step("configuration");
    configure();
    word = weight_word_line(0);
    if (word < 0) fail($sformatf("case %s holds no whole weight word", case_name));

    step("resets after weight writes");
    reset_both($sformatf("%0d weight words, %0d lanes", u_axil.weight_words, u_axil.weight_lanes));
    for (int lane = 0; lane < 4; lane++) wr(axil_addr(word + lane), axil_data(word + lane));
    reset_both($sformatf("%0d weight words, %0d lanes", u_axil.weight_words, u_axil.weight_lanes));
    wr(axil_addr(word), axil_data(word));
    reset_both($sformatf("%0d weight words, %0d lanes", u_axil.weight_words, u_axil.weight_lanes));

    // Each word leaves the request toggle odd for the reset to return. Lanes
    // 0 to 2 are then staged with other data, so that a request raised by
    // the reset would write a wrong word, which the tiles below would show.
    step("short aresetn after an odd count of weight words");
    for (int i = 0; i < 4; i++) begin
      when   = $sformatf("aresetn of %0d aclk cycles from an edge of parity %0d", 1 + i / 2, i % 2);
      staged = weight_word_line(2 + i);
      if (staged < 0) fail($sformatf("case %s holds fewer than %0d whole weight words", case_name, 3 + i));
      for (int lane = 0; lane < 4; lane++) wr(axil_addr(staged + lane), axil_data(staged + lane));
      for (int lane = 0; lane < 3; lane++) wr(axil_addr(staged + lane), ~axil_data(staged + lane));
      pulse_axi_reset(1 + i / 2, i % 2);
      tick(40);
      check_reset_values(when);
    end
    configure(1);

    step("rst_n after a tile end");
    wr(REG_IRQ_ENABLE, IRQ_TILE_DONE);
    wr(REG_CTRL, 32'd1);
    send_good(0);
    wait_tiles(1);
    wait_irq(1'b1, "tile 1");
    wr(REG_IRQ_STATUS, IRQ_TILE_DONE);
    wait_irq(1'b0, "W1C after tile 1");
    rises = irq_rises;
    core_reset();
    tick(40);
    check(REG_TILE_COUNT, 32'd1, "rst_n after one tile end");
    check(REG_IRQ_STATUS, '0, "rst_n after one tile end");
    if (irq_rises != rises) fail("irq rose after rst_n");

    // Each pulse follows a single tile end since the last rst_n, so the tile
    // toggle is odd
    step("short rst_n after a tile end");
    for (int i = 0; i < 4; i++) begin
      when = $sformatf("rst_n of %0d clk cycles from an edge of parity %0d", 1 + i / 2, i % 2);
      send_good((i + 1) % case_windows);
      wait_tiles(2 + i);
      wait_irq(1'b1, $sformatf("tile %0d", 2 + i));
      wr(REG_IRQ_STATUS, IRQ_TILE_DONE);
      wait_irq(1'b0, $sformatf("W1C after tile %0d", 2 + i));
      rises = irq_rises;
      pulse_core_reset(1 + i / 2, i % 2);
      tick(40);
      check(REG_TILE_COUNT, 2 + i, when);
      check(REG_IRQ_STATUS, '0, when);
      if (irq_rises != rises) fail({when, ": irq rose"});
    end

    step("aresetn after a tile end");
    rises = irq_rises;
    send_good(1);
    wait_tiles(6);
    wait_irq(1'b1, "tile 6");
    check(REG_TILE_COUNT, 32'd6, "after tile 6");
    wr(REG_IRQ_STATUS, IRQ_TILE_DONE);
    wait_irq(1'b0, "W1C after tile 6");
    axi_reset();
    tick(40);
    check_reset_values("aresetn after one tile end");
    if (irq_rises != rises + 1) fail("irq rose after a reset");

    step("tile after the resets");
    configure(1);
    wr(REG_CTRL, 32'd1);
    send_good(2);
    wait_tiles(7);
    final_checks(1, 0);
  endtask

  // --------------------------------------------------------------------------
  // Main
  // --------------------------------------------------------------------------

  initial begin
    string test;
    string root;
    int    seed;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if (!$value$plusargs("cases=%s", root)) root = "tests/cases";
    dei_tb_verdict::run_name = {"test=", test};
    if ($value$plusargs("seed=%d", seed))
      dei_tb_verdict::run_name = {dei_tb_verdict::run_name, $sformatf(",seed=%0d", seed)};
    else seed = 1;
    rng          = new(seed, 0);
    u_vin.rng    = new(seed, 1);
    u_vout.rng   = new(seed, 2);
    u_axil.rng   = new(seed, 3);

    case (test)
      "extremes":   load_case(root, "extremes");
      "parity":     load_case(root, "parity");
      "complement": load_case(root, "complement");
      default:      load_case(root, "workload");
    endcase

    // Both resets from the start; checks begin once the resets have acted
    step("reset");
    tick(8);
    checking = 1'b1;
    tick(12);
    rst_n   = 1'b1;
    aresetn = 1'b1;
    tick(10);

    case (test)
      "workload":     test_stream(1);
      "extremes":     test_stream(0);
      "parity":       test_stream(0);
      "complement":   test_stream(0);
      "idle":         test_idle();
      "stalls":       test_stalls();
      "reset_core":   test_reset_core();
      "reset_axi":    test_reset_axi();
      "axil":         test_axil();
      "malformed":    test_malformed();
      "phase":        test_phase();
      "toggle_reset": test_toggle_reset();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    $display("%s: %0d tiles, %0d beats checked, %0d clk cycles", dei_tb_verdict::run_name, u_vout.tiles_done, u_vout.beats_seen, cycle);
    $display("BENCH PASS");
    $finish;
  end

endmodule
