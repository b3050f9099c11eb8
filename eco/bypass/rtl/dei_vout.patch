--- a/rtl/top/dei_vout.sv
+++ b/rtl/top/dei_vout.sv
@@ -15,6 +15,7 @@
   input  logic                              out_parity,
   input  logic [PIXEL_W-1:0]                out_motion_th,
   input  logic [TILE_NUM_W-1:0]             out_tile,
+  input  logic                              tile_bypass,
   output logic                              out_done,
   output logic                              out_done_buf,
 
@@ -66,6 +67,7 @@
 
   logic                   issuing_q;
   logic [TILE_NUM_W-1:0]  tile_q;
+  logic                   bypass_q;
 
   always_ff @(posedge clk) begin
     if (out_start) begin
@@ -73,6 +75,7 @@
       fb_buf       <= out_buf;
       fb_parity    <= out_parity;
       fb_motion_th <= out_motion_th;
+      bypass_q     <= tile_bypass;
       tile_q       <= out_tile;
     end
   end
@@ -206,7 +209,7 @@
       logic signed [7:0]  residual;
       logic        [3:0]  weight;
       residual = s_word_q[16*pixel +: 8];
-      weight   = s_word_q[16*pixel + 8 +: 4];
+      weight   = s_word_q[16*pixel + 8 +: 4] & {4{!bypass_q}};
       low_product_q[pixel]  <= partial_product(residual, weight[1:0]);
       high_product_q[pixel] <= partial_product(residual, weight[3:2]);
       delta_q[pixel]        <= PIXEL_W'((13'($signed(low_product_q[pixel])) +
