Fault: bypass_copy is never taken at a tile start, so no tile is bypassed
Test: bypass
Caught by: TILE_BYPASSED\) beat

--- a/rtl/top/dei_sequencer.sv
+++ b/rtl/top/dei_sequencer.sv
@@ -259,7 +259,7 @@
       buf_copy    <= win_buf;
       parity_copy <= win_parity;
       th_copy     <= cfg_motion_th;
-      bypass_copy <= cfg_bypass;
+      bypass_copy <= 1'b0;
       tile_copy   <= win_tile;
     end
   end
