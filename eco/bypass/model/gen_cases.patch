--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -5,6 +5,7 @@
 # ============================================================================
 
 import argparse
+import copy
 import sys
 from pathlib import Path
 
@@ -279,6 +280,13 @@
               [f"{(last << 93) | (user << 80) | data:032x}"
                for result in results for data, user, last in result.beats])
 
+    # The same tiles with CTRL.BYPASS set
+    bypassed = copy.copy(config)
+    bypassed.bypass = True
+    write_hex(folder / "vout_bypass.hex", f"case {name}, output beats with BYPASS {{tlast, tuser, tdata}}",
+              [f"{(last << 93) | (user << 80) | data:032x}"
+               for window in windows for data, user, last in model.run_tile(window, bypassed).beats])
+
     first = results[0]
     for image_name, image in model.bank_images(first).items():
         write_hex(folder / "debug" / f"{image_name}.hex",
