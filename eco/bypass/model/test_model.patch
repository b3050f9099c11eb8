--- a/model/test_model.py
+++ b/model/test_model.py
@@ -308,6 +308,19 @@
         check(f"{folder.name}: vout.hex from vin.hex and axil.hex",
               produced == expected)
 
+        # BYPASS: Y is FY, and chroma, tuser and tlast are those of vout.hex
+        config.bypass = True
+        tiles = [model.run_tile(window, config) for window in windows_from_beats(beats)]
+        bypassed = [(last << 93) | (user << 80) | data
+                    for tile in tiles for data, user, last in tile.beats]
+        luma = sum(0x3FF << (20 * n) for n in range(model.VOUT_PIXELS))
+        check(f"{folder.name}: vout_bypass.hex from vin.hex and axil.hex",
+              bypassed == read_hex(folder / "vout_bypass.hex"))
+        check(f"{folder.name}: Y is FY with BYPASS",
+              all(np.array_equal(tile.y, tile.fy) for tile in tiles))
+        check(f"{folder.name}: BYPASS leaves chroma and flags",
+              all(a & ~luma == b & ~luma for a, b in zip(bypassed, expected)))
+
 
 def main():
     test_requantize()
