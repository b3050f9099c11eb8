--- a/model/dei_model.py
+++ b/model/dei_model.py
@@ -72,6 +72,7 @@
 
     def __init__(self):
         self.motion_th = MOTION_TH_RESET
+        self.bypass = False
         self.layer_cfg = [0] * len(LAYERS)
         self.layer_sat4 = [0] * len(LAYERS)
         self.ram = np.zeros((2, 256, 16), dtype=np.uint8)
@@ -412,7 +413,11 @@
     result.fc = fb.fc[out_area]
     result.r = head[..., 0]
     result.w = head[..., 1]
-    result.y = blend(result.fy, result.r, result.w)
+
+    # CTRL.BYPASS as copied at the tile's start: the network still runs, and
+    # the blend takes w as 0
+    weight = np.zeros_like(result.w) if config.bypass else result.w
+    result.y = blend(result.fy, result.r, weight)
     result.beats = output_beats(result.y, result.fc, window.tile)
     return result
 
