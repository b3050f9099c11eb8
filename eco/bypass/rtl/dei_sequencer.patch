--- a/rtl/top/dei_sequencer.sv
+++ b/rtl/top/dei_sequencer.sv
@@ -19,6 +19,7 @@
 
   // Configuration
   input  logic                  cfg_enable,
+  input  logic                  cfg_bypass,
   input  logic [PIXEL_W-1:0]    cfg_motion_th,
   input  logic [31:0]           cfg_layer [LAYERS],
   input  logic [15:0]           cfg_sat4 [LAYERS],
@@ -43,6 +44,7 @@
   output logic                  out_parity,
   output logic [PIXEL_W-1:0]    out_motion_th,
   output logic [TILE_NUM_W-1:0] out_tile,
+  output logic                  tile_bypass,
   input  logic                  out_done,
   output logic                  out_window,
 
@@ -214,6 +216,7 @@
   logic                  buf_copy;
   logic                  parity_copy;
   logic [PIXEL_W-1:0]    th_copy;
+  logic                  bypass_copy;
   logic [TILE_NUM_W-1:0] tile_copy;
 
   typedef enum logic [1:0] {
@@ -256,6 +259,7 @@
       buf_copy    <= win_buf;
       parity_copy <= win_parity;
       th_copy     <= cfg_motion_th;
+      bypass_copy <= cfg_bypass;
       tile_copy   <= win_tile;
     end
   end
@@ -432,6 +436,11 @@
   gate_copy: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
     gate_busy == busy);
 
+  // The output unit takes bypass_copy itself at out_start, so the copy must
+  // not change on the edge between finish and out_start
+  bypass_hold: assert property (@(posedge gclk) disable iff (core_rst_n !== 1'b1 || !reset_seen)
+    out_start |-> $stable(bypass_copy));
+
   // ==========================================================================
   // Segment settings
   // ==========================================================================
@@ -467,4 +476,9 @@
     end
   end
 
+  // The output unit takes the bypass bit at out_start, an edge after finish,
+  // and the next start comes on that edge at the earliest. The tile copy
+  // still holds the finishing tile's bit there, so it needs no output copy.
+  assign tile_bypass = bypass_copy;
+
 endmodule
