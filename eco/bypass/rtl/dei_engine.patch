--- a/rtl/top/dei_engine.sv
+++ b/rtl/top/dei_engine.sv
@@ -19,6 +19,7 @@
 
   // Configuration
   input  logic                        cfg_enable,
+  input  logic                        cfg_bypass,
   input  logic [PIXEL_W-1:0]          cfg_motion_th,
   input  logic [31:0]                 cfg_layer [LAYERS],
   input  logic [15:0]                 cfg_sat4 [LAYERS],
@@ -51,6 +52,7 @@
   output logic                        out_parity,
   output logic [PIXEL_W-1:0]          out_motion_th,
   output logic [TILE_NUM_W-1:0]       out_tile,
+  output logic                        tile_bypass,
   input  logic                        out_done,
   input  logic                        out_s_re,
   input  logic [2:0]                  out_s_bank,
@@ -101,6 +103,7 @@
     .win_tile      (win_tile),
     .win_take      (win_take),
     .cfg_enable    (cfg_enable),
+    .cfg_bypass    (cfg_bypass),
     .cfg_motion_th (cfg_motion_th),
     .cfg_layer     (cfg_layer),
     .cfg_sat4      (cfg_sat4),
@@ -119,6 +122,7 @@
     .out_parity    (out_parity),
     .out_motion_th (out_motion_th),
     .out_tile      (out_tile),
+    .tile_bypass   (tile_bypass),
     .out_done      (out_done),
     .out_window    (out_window),
     .load_start    (load_start),
