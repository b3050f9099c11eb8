--- a/rtl/top/dei_control.sv
+++ b/rtl/top/dei_control.sv
@@ -33,6 +33,7 @@
 
   // Configuration
   output logic                    cfg_enable,
+  output logic                    cfg_bypass,
   output logic [9:0]              cfg_motion_th,
   output logic [31:0]             cfg_layer [LAYERS],
   output logic [15:0]             cfg_sat4 [LAYERS],
@@ -54,7 +55,7 @@
   // Register map
   // ==========================================================================
 
-  localparam logic [31:0] ID_VALUE         = 32'h4445_4931;
+  localparam logic [31:0] ID_VALUE         = 32'h4445_4932;
   localparam logic [9:0]  MOTION_TH_RESET  = 10'd24;
 
   localparam logic [2:0]  REG_ID           = 3'd0;
@@ -293,10 +294,12 @@
   always_ff @(posedge aclk) begin
     if (!axi_rst_n) begin
       cfg_enable    <= 1'b0;
+      cfg_bypass    <= 1'b0;
       cfg_motion_th <= MOTION_TH_RESET;
     end else if (register_write) begin
       if (write_index == REG_CTRL) begin
         cfg_enable <= w_data[0];
+        cfg_bypass <= w_data[1];
       end
       if (write_index == REG_MOTION_TH) begin
         cfg_motion_th <= w_data[9:0];
@@ -424,7 +427,7 @@
     if (read_register) begin
       case (ar_address[4:2])
         REG_ID:         read_value = ID_VALUE;
-        REG_CTRL:       read_value = {31'd0, cfg_enable};
+        REG_CTRL:       read_value = {30'd0, cfg_bypass, cfg_enable};
         REG_STATUS:     read_value = {30'd0, core_reset_sample, busy_sample};
         REG_IRQ_STATUS: read_value = {30'd0, irq_status};
         REG_IRQ_ENABLE: read_value = {30'd0, irq_enable};
