--- a/rtl/dei_top.sv
+++ b/rtl/dei_top.sv
@@ -101,6 +101,7 @@
   // ==========================================================================
 
   logic                 cfg_enable;
+  logic                 cfg_bypass;
   logic [PIXEL_W-1:0]   cfg_motion_th;
   logic [31:0]          cfg_layer [LAYERS];
   logic [15:0]          cfg_sat4 [LAYERS];
@@ -135,6 +136,7 @@
     .axil_rready   (axil_rready),
     .irq           (irq),
     .cfg_enable    (cfg_enable),
+    .cfg_bypass    (cfg_bypass),
     .cfg_motion_th (cfg_motion_th),
     .cfg_layer     (cfg_layer),
     .cfg_sat4      (cfg_sat4),
@@ -266,6 +268,7 @@
   logic                                out_parity;
   logic [PIXEL_W-1:0]                  out_motion_th;
   logic [TILE_NUM_W-1:0]               out_tile;
+  logic                                tile_bypass;
   logic                                out_s_re;
   logic [2:0]                          out_s_bank;
   logic [6:0]                          out_s_addr;
@@ -294,6 +297,7 @@
     .out_parity    (out_parity),
     .out_motion_th (out_motion_th),
     .out_tile      (out_tile),
+    .tile_bypass   (tile_bypass),
     // verilator lint_off PINCONNECTEMPTY
     .out_done      (),
     // verilator lint_on PINCONNECTEMPTY
@@ -383,6 +387,7 @@
     .win_tile       (win_tile),
     .win_take       (win_take),
     .cfg_enable     (cfg_enable),
+    .cfg_bypass     (cfg_bypass),
     .cfg_motion_th  (cfg_motion_th),
     .cfg_layer      (cfg_layer),
     .cfg_sat4       (cfg_sat4),
@@ -407,6 +412,7 @@
     .out_parity     (out_parity),
     .out_motion_th  (out_motion_th),
     .out_tile       (out_tile),
+    .tile_bypass    (tile_bypass),
     .out_done       (out_done),
     .out_s_re       (out_s_re),
     .out_s_bank     (out_s_bank),
