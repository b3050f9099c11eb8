--- a/tb/dei_tb.sv
+++ b/tb/dei_tb.sv
@@ -295,9 +295,9 @@
     end while (!data[0]);
   endtask
 
-  task automatic send_good(int window);
+  task automatic send_good(int window, tile_kind_e kind = TILE_BLENDED);
     u_vin.send(window);
-    u_vout.expect_tile(window);
+    u_vout.expect_tile(window, kind);
   endtask
 
   // --------------------------------------------------------------------------
@@ -1046,6 +1046,267 @@
   endtask
 
   // --------------------------------------------------------------------------
+  // BYPASS
+  // --------------------------------------------------------------------------
+
+  task automatic ctrl(logic [31:0] value, string when);
+    wr(REG_CTRL, value);
+    check(REG_CTRL, value, when);
+  endtask
+
+  // Bypassed and blended tiles, each sent to an idle engine and then back to
+  // back. BYPASS changes neither the latency nor the tile interval.
+  task automatic test_bypass();
+    longint latency[2];
+    longint interval[2];
+    step("identity");
+    check(REG_ID, ID_VALUE, "after reset");
+    check(REG_CTRL, '0, "after reset");
+    configure();
+
+    step("BYPASS without ENABLE");
+    ctrl(CTRL_BYPASS, "BYPASS alone");
+    send_good(0, TILE_BYPASSED);
+    tick(100);
+    check(REG_STATUS, '0, "window waiting with BYPASS alone", STATUS_BUSY);
+    if (u_vout.tiles_begun != 0) fail("a tile started with ENABLE clear");
+
+    step("ENABLE and BYPASS in one write");
+    ctrl(CTRL_ENABLE | CTRL_BYPASS, "ENABLE and BYPASS");
+    wait_tiles(1);
+
+    step("blended tile from idle");
+    ctrl(CTRL_ENABLE, "ENABLE alone");
+    tick(20);
+    send_good(1);
+    wait_tiles(2);
+    latency[0] = u_vout.first_edges[1] - u_vin.last_edge;
+
+    step("bypassed tile from idle");
+    ctrl(CTRL_ENABLE | CTRL_BYPASS, "BYPASS before the tile");
+    tick(20);
+    send_good(1, TILE_BYPASSED);
+    wait_tiles(3);
+    latency[1] = u_vout.first_edges[2] - u_vin.last_edge;
+
+    step("bypassed tiles back to back");
+    send_good(2, TILE_BYPASSED);
+    send_good(3, TILE_BYPASSED);
+    wait_tiles(5);
+    interval[1] = u_vout.last_edges[4] - u_vout.last_edges[3];
+
+    step("blended tiles back to back");
+    ctrl(CTRL_ENABLE, "BYPASS cleared");
+    send_good(2);
+    send_good(3);
+    wait_tiles(7);
+    interval[0] = u_vout.last_edges[6] - u_vout.last_edges[5];
+
+    $display("latency %0d cycles blended, %0d bypassed; tile interval %0d cycles blended, %0d bypassed",
+             latency[0], latency[1], interval[0], interval[1]);
+    if (latency[1] != latency[0] || interval[1] != interval[0])
+      fail("BYPASS changed the latency or the tile interval");
+    final_checks(7, 0);
+    check(REG_ID, ID_VALUE, "at the end");
+  endtask
+
+  // The write lands inside a tile, and the next window waits, so that each
+  // tile starts on the edge where the one before is handed to the output
+  // unit
+  task automatic test_bypass_mid_tile();
+    longint middle;
+    step("configuration");
+    configure();
+    wr(REG_CTRL, CTRL_ENABLE);
+
+    step("BYPASS set inside a blended tile");
+    send_good(0);
+    middle = u_vin.last_edge + 1_500;
+    fork
+      begin
+        send_good(1, TILE_BYPASSED);
+        send_good(2);
+      end
+    join_none
+    while (cycle < middle) tick();
+    if (u_vout.tiles_begun != 0) fail("window 0 reached the output before the write");
+    ctrl(CTRL_ENABLE | CTRL_BYPASS, "inside tile 1");
+
+    step("BYPASS cleared inside a bypassed tile");
+    wait_tiles(1);
+    middle = u_vout.first_edges[0] + 2_500;
+    while (cycle < middle) tick();
+    if (u_vout.tiles_begun != 1) fail("window 1 reached the output before the write");
+    ctrl(CTRL_ENABLE, "inside tile 2");
+    wait_tiles(3);
+    final_checks(3, 0);
+  endtask
+
+  // The case is extremes, whose tile numbers 0xFFF and 0xAAA set every bit
+  // of the number that the output unit copies at a tile start
+  task automatic test_bypass_idle();
+    step("configuration");
+    configure();
+    tick(40);
+
+    step("CTRL = 3 with the root gate closed");
+    ctrl(CTRL_ENABLE | CTRL_BYPASS, "written with the engine idle");
+    idle_check = 1'b1;
+    tick(200);
+    idle_check = 1'b0;
+    check(REG_STATUS, '0, "idle after CTRL = 3", STATUS_BUSY);
+
+    step("tile after CTRL = 3");
+    send_good(0, TILE_BYPASSED);
+    wait_tiles(1);
+
+    step("CTRL = 1 with the root gate closed");
+    tick(40);
+    ctrl(CTRL_ENABLE, "written with the engine idle");
+    tick(40);
+    send_good(1);
+    wait_tiles(2);
+    final_checks(2, 0);
+  endtask
+
+  // The case is complement. An odd count of weight words leaves the request
+  // toggle high for aresetn to return, and lanes 0 to 2 of the last word are
+  // then staged with other data, so that a request raised by the reset would
+  // write a wrong word, which the blended tile after it would show.
+  task automatic test_bypass_reset_axi();
+    longint middle;
+    int     word;
+    step("configuration");
+    configure();
+    word = weight_word_line(0);
+    if (word < 0) fail($sformatf("case %s holds no whole weight word", case_name));
+    repeat (1 + u_axil.weight_words % 2)
+      for (int lane = 0; lane < 4; lane++) wr(axil_addr(word + lane), axil_data(word + lane));
+    for (int lane = 0; lane < 3; lane++) wr(axil_addr(word + lane), ~axil_data(word + lane));
+    wr(REG_CTRL, CTRL_ENABLE | CTRL_BYPASS);
+    send_good(0, TILE_BYPASSED);
+    middle = u_vin.last_edge + 1_500;
+    send_good(1);
+    while (cycle < middle) tick();
+    check(REG_STATUS, STATUS_BUSY, "before aresetn", STATUS_BUSY);
+    if (u_vout.tiles_begun != 0) fail("window 0 came out before aresetn");
+
+    step("aresetn inside a bypassed tile");
+    axi_reset();
+    check(REG_CTRL, '0, "first cycle after aresetn");
+    check_reset_values("after aresetn");
+
+    step("bypassed tile finishing after aresetn");
+    wait_tiles(1);
+    tick(200);
+    if (u_vout.tiles_begun != 1) fail("a tile started with ENABLE clear");
+
+    step("blended tile after ENABLE");
+    configure(1);
+    ctrl(CTRL_ENABLE, "ENABLE after aresetn");
+    wait_tiles(2);
+    final_checks(2, 0);
+  endtask
+
+  task automatic test_bypass_reset_core();
+    longint middle;
+    step("configuration");
+    configure();
+    wr(REG_CTRL, CTRL_ENABLE | CTRL_BYPASS);
+    u_vin.send(0);
+    middle = u_vin.last_edge + 1_500;
+    while (cycle < middle) tick();
+    if (u_vout.tiles_begun != 0) fail("window 0 came out before rst_n");
+
+    step("rst_n inside a bypassed tile");
+    core_reset();
+    u_vout.flush();
+    fork
+      check(REG_CTRL, CTRL_ENABLE | CTRL_BYPASS, "first cycle after rst_n");
+      send_good(1, TILE_BYPASSED);
+    join
+    wait_tiles(1);
+
+    step("blended tile after BYPASS cleared");
+    ctrl(CTRL_ENABLE, "BYPASS cleared");
+    send_good(2);
+    wait_tiles(2);
+    final_checks(2, -1);
+  endtask
+
+  // CTRL = 3 offered on the aclk edge that lies offset edges after the one
+  // taking the window's last beat, with the engine idle and ENABLE set. The
+  // tile starts a few edges after that beat and may take either value of
+  // BYPASS, but must take it for the whole tile.
+  task automatic write_at_start(int window, int offset, output bit bypassed);
+    longint     first_edge;
+    longint     write_start;
+    logic [1:0] resp;
+    u_vout.expect_tile(window, TILE_EITHER);
+    fork
+      u_vin.send(window);
+      begin
+        do @(posedge strobe);
+        while (!(vin_tvalid === 1'b1 && vin_tready === 1'b1 && vin_tuser[0] === 1'b1));
+        first_edge  = cycle + 1;
+        write_start = (first_edge + WIN_BEATS + offset) & ~longint'(1);
+        u_axil.write(REG_CTRL, CTRL_ENABLE | CTRL_BYPASS, 4'hF, resp, 0, write_start);
+      end
+    join
+    if (u_vin.last_edge != first_edge + WIN_BEATS - 1)
+      fail($sformatf("window %0d taken from edge %0d to %0d, not back to back", window, first_edge, u_vin.last_edge));
+    if (resp !== RESP_OKAY || u_axil.write_delay != 0)
+      fail($sformatf("CTRL write offered at edge %0d answered %s after a delay of %0d",
+                     write_start, resp_name(resp), u_axil.write_delay));
+    wait_tiles(u_vout.tiles_done + 1);
+    bypassed = u_vout.bypassed[u_vout.tiles_done - 1];
+    if (bypassed)
+      $display("CTRL write offered %0d edges after the last beat: tile bypassed", write_start - u_vin.last_edge);
+    else
+      $display("CTRL write offered %0d edges after the last beat: tile blended", write_start - u_vin.last_edge);
+  endtask
+
+  // Early writes bypass the tile and late ones the next, with a single
+  // change between them
+  task automatic test_bypass_start();
+    bit bypassed;
+    int window;
+    int early;
+    int late;
+    int changes;
+    bit last;
+    step("configuration");
+    configure();
+
+    step("CTRL = 3 around a tile start");
+    window  = 0;
+    early   = 0;
+    late    = 0;
+    changes = 0;
+    last    = 1'b1;
+    for (int offset = -8; offset <= 4; offset += 2) begin
+      ctrl(CTRL_ENABLE, "between tiles");
+      tick(20);
+      window = (window + 1) % case_windows;
+      write_at_start(window, offset, bypassed);
+      if (bypassed) early++;
+      else late++;
+      if (bypassed != last) changes++;
+      last = bypassed;
+      if (!bypassed && late == 1) begin
+        step("tile after the first late write");
+        send_good(window, TILE_BYPASSED);
+        wait_tiles(u_vout.tiles_done + 1);
+        step("CTRL = 3 around a tile start");
+      end
+    end
+    if (early == 0 || late == 0 || changes != 1)
+      fail($sformatf("%0d writes bypassed their tile and %0d the next, with %0d changes between them",
+                     early, late, changes));
+    final_checks(u_vout.tiles_done, 0);
+  endtask
+
+  // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
 
@@ -1055,7 +1316,7 @@
     int    seed;
 
     if (!$value$plusargs("test=%s", test)) test = "workload";
-    if (!$value$plusargs("cases=%s", root)) root = "tests/cases";
+    if (!$value$plusargs("cases=%s", root)) root = "build/eco_bypass/tests/cases";
     dei_tb_verdict::run_name = {"test=", test};
     if ($value$plusargs("seed=%d", seed))
       dei_tb_verdict::run_name = {dei_tb_verdict::run_name, $sformatf(",seed=%0d", seed)};
@@ -1069,6 +1330,8 @@
       "extremes":   load_case(root, "extremes");
       "parity":     load_case(root, "parity");
       "complement": load_case(root, "complement");
+      "bypass_idle":      load_case(root, "extremes");
+      "bypass_reset_axi": load_case(root, "complement");
       default:      load_case(root, "workload");
     endcase
 
@@ -1094,6 +1357,12 @@
       "malformed":    test_malformed();
       "phase":        test_phase();
       "toggle_reset": test_toggle_reset();
+      "bypass":            test_bypass();
+      "bypass_mid_tile":   test_bypass_mid_tile();
+      "bypass_idle":       test_bypass_idle();
+      "bypass_reset_axi":  test_bypass_reset_axi();
+      "bypass_reset_core": test_bypass_reset_core();
+      "bypass_start":      test_bypass_start();
       default:        fail($sformatf("unknown test %s", test));
     endcase
 
