--- a/tb/dei_tb_pkg.sv
+++ b/tb/dei_tb_pkg.sv
@@ -21,8 +21,13 @@
 
   logic [VIN_LINE_W-1:0]  vin_lines  [VIN_LINES];
   logic [VOUT_LINE_W-1:0] vout_lines [VOUT_LINES];
+  logic [VOUT_LINE_W-1:0] bypass_lines [VOUT_LINES];
   logic [AXIL_LINE_W-1:0] axil_lines [MAX_WRITES];
   logic [31:0]            meta_lines [4];
+  logic [19:0]            fallback_lines [OUT_BEATS * VOUT_PIXELS];
+
+  // Luma bits of an output line, the only ones that BYPASS changes
+  localparam logic [VOUT_LINE_W-1:0] LUMA_BITS = {48'd0, {VOUT_PIXELS{10'h000, 10'h3FF}}};
 
   string      case_name      = "";
   int         case_windows   = 0;
@@ -46,7 +51,9 @@
   localparam logic [15:0] WEIGHT0_BASE    = 16'h1000;
   localparam logic [15:0] WEIGHT1_BASE    = 16'h2000;
 
-  localparam logic [31:0] ID_VALUE           = 32'h4445_4931;
+  localparam logic [31:0] ID_VALUE           = 32'h4445_4932;
+  localparam logic [31:0] CTRL_ENABLE        = 32'h1;
+  localparam logic [31:0] CTRL_BYPASS        = 32'h2;
   localparam logic [31:0] MOTION_TH_RESET    = 32'd24;
   localparam logic [31:0] STATUS_BUSY        = 32'h1;
   localparam logic [31:0] STATUS_CORE_RESET  = 32'h2;
@@ -81,7 +88,7 @@
     /* verilator no_inline_task */
     if (is_layer(addr)) return addr[2] ? 32'h0000_FFFF : 32'hFFFF_011F;
     case (addr)
-      REG_CTRL:       return 32'h0000_0001;
+      REG_CTRL:       return 32'h0000_0003;
       REG_IRQ_ENABLE: return 32'h0000_0003;
       REG_MOTION_TH:  return 32'h0000_03FF;
       default:        return 32'hFFFF_FFFF;
@@ -152,6 +159,10 @@
     return vout_lines[window * OUT_BEATS + beat];
   endfunction
 
+  function automatic logic [VOUT_LINE_W-1:0] bypass_line(int window, int beat);
+    return bypass_lines[window * OUT_BEATS + beat];
+  endfunction
+
   function automatic logic [15:0] axil_addr(int line);
     return axil_lines[line][47:32];
   endfunction
@@ -181,15 +192,20 @@
     foreach (meta_lines[i]) meta_lines[i] = '1;
     foreach (vin_lines[i])  vin_lines[i]  = '1;
     foreach (vout_lines[i]) vout_lines[i] = '1;
+    foreach (bypass_lines[i]) bypass_lines[i] = '1;
     foreach (axil_lines[i]) axil_lines[i] = '1;
+    foreach (fallback_lines[i]) fallback_lines[i] = '1;
 
     if (!readable({dir, "/meta.hex"}) || !readable({dir, "/axil.hex"}) ||
-        !readable({dir, "/vin.hex"})  || !readable({dir, "/vout.hex"}))
+        !readable({dir, "/vin.hex"})  || !readable({dir, "/vout.hex"}) ||
+        !readable({dir, "/vout_bypass.hex"}) || !readable({dir, "/debug/fallback.hex"}))
       fail($sformatf("case %s: a file of %s is missing", name, dir));
     $readmemh({dir, "/meta.hex"}, meta_lines);
     $readmemh({dir, "/axil.hex"}, axil_lines);
     $readmemh({dir, "/vin.hex"},  vin_lines);
     $readmemh({dir, "/vout.hex"}, vout_lines);
+    $readmemh({dir, "/vout_bypass.hex"}, bypass_lines);
+    $readmemh({dir, "/debug/fallback.hex"}, fallback_lines);
 
     // Counts against the case limits
     if (meta_lines[0] < 1 || meta_lines[0] > MAX_WINDOWS)
@@ -215,6 +231,17 @@
         fail($sformatf("case %s: vout.hex line %0d missing or malformed", name, i));
     if (case_windows < MAX_WINDOWS && vout_lines[case_windows * OUT_BEATS] !== '1)
       fail($sformatf("case %s: vout.hex holds more than %0d tiles", name, case_windows));
+    if (case_windows < MAX_WINDOWS && bypass_lines[case_windows * OUT_BEATS] !== '1)
+      fail($sformatf("case %s: vout_bypass.hex holds more than %0d tiles", name, case_windows));
+
+    // A bypassed beat differs from the blended one in luma alone, and the
+    // first window's luma and chroma are the fallback's FY and FC
+    for (int i = 0; i < case_windows * OUT_BEATS; i++)
+      if (((bypass_lines[i] ^ vout_lines[i]) & ~LUMA_BITS) != '0)
+        fail($sformatf("case %s: vout_bypass.hex line %0d differs from vout.hex outside luma", name, i));
+    for (int i = 0; i < OUT_BEATS * VOUT_PIXELS; i++)
+      if (bypass_lines[i / VOUT_PIXELS][20 * (i % VOUT_PIXELS) +: 20] !== fallback_lines[i])
+        fail($sformatf("case %s: pixel %0d of the first bypassed tile is not FY and FC of debug/fallback.hex", name, i));
     for (int i = 0; i < case_writes; i++)
       if (axil_lines[i] === '1)
         fail($sformatf("case %s: axil.hex line %0d missing", name, i));
@@ -294,4 +321,11 @@
     HOLD_LAST_UNTIL     // beat 191 taken no earlier than release_edge, once set
   } ready_mode_e;
 
+  // Output of a tile: the blend, BYPASS, or one of them throughout
+  typedef enum int {
+    TILE_BLENDED,
+    TILE_BYPASSED,
+    TILE_EITHER
+  } tile_kind_e;
+
 endpackage
