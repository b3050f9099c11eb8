--- a/tb/dei_tb_vout.sv
+++ b/tb/dei_tb_vout.sv
@@ -27,8 +27,10 @@
   longint       release_edge  = 0;
   dei_tb_random rng = new(1, 2);
 
-  // Scoreboard
+  // Scoreboard, with each finished tile's outcome (1 for bypassed)
   int           expected[$];
+  tile_kind_e   expected_kind[$];
+  bit           bypassed[$];
   int           beat        = 0;
   int           tiles_done  = 0;
   int           tiles_begun = 0;
@@ -39,8 +41,9 @@
 
   initial tready = 1'b0;
 
-  function automatic void expect_tile(int window);
+  function automatic void expect_tile(int window, tile_kind_e kind = TILE_BLENDED);
     expected.push_back(window);
+    expected_kind.push_back(kind);
   endfunction
 
   // Forget the tile in progress and every tile still expected
@@ -48,6 +51,7 @@
     dropped = beat;
     beat    = 0;
     expected.delete();
+    expected_kind.delete();
   endfunction
 
   // --------------------------------------------------------------------------
@@ -78,12 +82,26 @@
     return text;
   endfunction
 
-  function automatic void compare(int window);
+  function automatic bit same_beat(logic [VOUT_LINE_W-1:0] want);
+    return tdata === want[79:0] && tuser === want[92:80] && tlast === want[93];
+  endfunction
+
+  // The kinds that the tile's beats so far match
+  bit may_blend  = 1'b0;
+  bit may_bypass = 1'b0;
+
+  function automatic void compare(int window, tile_kind_e kind);
     logic [VOUT_LINE_W-1:0] want;
-    want = vout_line(window, beat);
-    if (tdata !== want[79:0] || tuser !== want[92:80] || tlast !== want[93])
-      fail($sformatf("tile %0d (window %0d of case %s, number %0d) beat %0d at edge %0d: expected tuser 0x%04h tlast %b tdata 0x%020h, got tuser 0x%04h tlast %b tdata 0x%020h; expected%s, got%s",
-                     tiles_begun, window, case_name, tile_number(window), beat, cycle + 1,
+    if (beat == 0) begin
+      may_blend  = kind != TILE_BYPASSED;
+      may_bypass = kind != TILE_BLENDED;
+    end
+    want       = may_blend ? vout_line(window, beat) : bypass_line(window, beat);
+    may_blend  = may_blend && same_beat(vout_line(window, beat));
+    may_bypass = may_bypass && same_beat(bypass_line(window, beat));
+    if (!may_blend && !may_bypass)
+      fail($sformatf("tile %0d (window %0d of case %s, number %0d, %s) beat %0d at edge %0d: expected tuser 0x%04h tlast %b tdata 0x%020h, got tuser 0x%04h tlast %b tdata 0x%020h; expected%s, got%s",
+                     tiles_begun, window, case_name, tile_number(window), kind.name(), beat, cycle + 1,
                      want[92:80], want[93], want[79:0], tuser, tlast, tdata,
                      pixels(want[79:0]), pixels(tdata)));
   endfunction
@@ -112,14 +130,18 @@
           tiles_begun++;
           first_edges.push_back(cycle + 1);
         end
-        compare(expected[0]);
+        compare(expected[0], expected_kind[0]);
         beats_seen++;
         beat++;
         if (beat == OUT_BEATS) begin
+          if (may_blend && may_bypass)
+            fail($sformatf("tile %0d (window %0d of case %s) is the same blended and bypassed", tiles_begun, expected[0], case_name));
           beat = 0;
           tiles_done++;
           last_edges.push_back(cycle + 1);
+          bypassed.push_back(may_bypass);
           void'(expected.pop_front());
+          void'(expected_kind.pop_front());
         end
       end
     end
