Fault: the output unit takes the bit at fb_start, an edge late, when the next tile has taken its own
Test: bypass_mid_tile
Caught by: TILE_BLENDED\) beat

--- a/rtl/top/dei_vout.sv
+++ b/rtl/top/dei_vout.sv
@@ -75,11 +75,16 @@
       fb_buf       <= out_buf;
       fb_parity    <= out_parity;
       fb_motion_th <= out_motion_th;
-      bypass_q     <= tile_bypass;
       tile_q       <= out_tile;
     end
   end
 
+  always_ff @(posedge clk) begin
+    if (fb_start) begin
+      bypass_q <= tile_bypass;
+    end
+  end
+
   // A simulation may start from random state, which the reset synchronizer
   // passes on for its first three edges, so a random low there can look like
   // a reset. The checks wait until the reset has been low on three edges in
