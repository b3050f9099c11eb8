Fault: bypass_copy is also taken at finish, so the output unit gets the value of the write
Test: bypass_mid_tile
Caught by: assertion bypass_hold in rtl/top/dei_sequencer.sv

--- a/rtl/top/dei_sequencer.sv
+++ b/rtl/top/dei_sequencer.sv
@@ -259,11 +259,16 @@
       buf_copy    <= win_buf;
       parity_copy <= win_parity;
       th_copy     <= cfg_motion_th;
-      bypass_copy <= cfg_bypass;
       tile_copy   <= win_tile;
     end
   end
 
+  always_ff @(posedge gclk) begin
+    if (start || finish) begin
+      bypass_copy <= cfg_bypass;
+    end
+  end
+
   assign f0_buf       = buf_copy;
   assign f0_parity    = parity_copy;
   assign f0_motion_th = th_copy;
