Fault: aresetn leaves BYPASS set
Test: bypass_reset_axi
Caught by: first cycle after aresetn: CTRL reads

--- a/rtl/top/dei_control.sv
+++ b/rtl/top/dei_control.sv
@@ -294,7 +294,6 @@
   always_ff @(posedge aclk) begin
     if (!axi_rst_n) begin
       cfg_enable    <= 1'b0;
-      cfg_bypass    <= 1'b0;
       cfg_motion_th <= MOTION_TH_RESET;
     end else if (register_write) begin
       if (write_index == REG_CTRL) begin
