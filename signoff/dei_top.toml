# ==============================================================================
# dei_top.toml
# Sign-off configuration of the top level
# ==============================================================================

include = "signoff/dei_top.limits.toml"
design  = "designs/dei_top.json"

# aclk is clk divided by two in the SoC, with rising edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/top/1_synth/dei_top.v"
def   = "build/top/6_final.def"
gds   = "build/top/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dei_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dei_top.shift.sdc"]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "scan_mode holds both synchronized resets inactive in shift"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each synchronized in two stages on its own clock"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the top's chains after placement"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram7_128x64"
model = ["sim/macros/fakeram7_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["sim/macros/fakeram_256x128.sv"]

# The hardened tile, with the views of its own flow
[[macro]]
name = "dei_tile"
lef  = "build/tile/views/dei_tile.lef"
gds  = "build/tile/6_final.gds"
lib  = { slow = "build/tile/views/dei_tile_ss.lib", typical = "build/tile/views/dei_tile_tt.lib", fast = "build/tile/views/dei_tile_ff.lib" }

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The SoC's supply bumps, 50 um apart on each rail with the rails offset by
# half a pitch, feed the M9 straps under their 16 um pads
[power]
mode = "func"
sources.VDD = [
  ["M9", 5.080, 12.500],
  ["M9", 15.880, 12.500],
  ["M9", 59.080, 12.500],
  ["M9", 69.880, 12.500],
  ["M9", 113.080, 12.500],
  ["M9", 156.280, 12.500],
  ["M9", 167.080, 12.500],
  ["M9", 210.280, 12.500],
  ["M9", 264.280, 12.500],
  ["M9", 307.480, 12.500],
  ["M9", 318.280, 12.500],
  ["M9", 361.480, 12.500],
  ["M9", 404.680, 12.500],
  ["M9", 415.480, 12.500],
  ["M9", 458.680, 12.500],
  ["M9", 469.480, 12.500],
  ["M9", 512.680, 12.500],
  ["M9", 555.880, 12.500],
  ["M9", 566.680, 12.500],
  ["M9", 5.080, 62.500],
  ["M9", 15.880, 62.500],
  ["M9", 59.080, 62.500],
  ["M9", 69.880, 62.500],
  ["M9", 113.080, 62.500],
  ["M9", 156.280, 62.500],
  ["M9", 167.080, 62.500],
  ["M9", 210.280, 62.500],
  ["M9", 264.280, 62.500],
  ["M9", 307.480, 62.500],
  ["M9", 318.280, 62.500],
  ["M9", 361.480, 62.500],
  ["M9", 404.680, 62.500],
  ["M9", 415.480, 62.500],
  ["M9", 458.680, 62.500],
  ["M9", 469.480, 62.500],
  ["M9", 512.680, 62.500],
  ["M9", 555.880, 62.500],
  ["M9", 566.680, 62.500],
  ["M9", 5.080, 112.500],
  ["M9", 15.880, 112.500],
  ["M9", 59.080, 112.500],
  ["M9", 69.880, 112.500],
  ["M9", 113.080, 112.500],
  ["M9", 156.280, 112.500],
  ["M9", 167.080, 112.500],
  ["M9", 210.280, 112.500],
  ["M9", 264.280, 112.500],
  ["M9", 307.480, 112.500],
  ["M9", 318.280, 112.500],
  ["M9", 361.480, 112.500],
  ["M9", 404.680, 112.500],
  ["M9", 415.480, 112.500],
  ["M9", 458.680, 112.500],
  ["M9", 469.480, 112.500],
  ["M9", 512.680, 112.500],
  ["M9", 555.880, 112.500],
  ["M9", 566.680, 112.500],
  ["M9", 5.080, 162.500],
  ["M9", 15.880, 162.500],
  ["M9", 59.080, 162.500],
  ["M9", 69.880, 162.500],
  ["M9", 113.080, 162.500],
  ["M9", 156.280, 162.500],
  ["M9", 167.080, 162.500],
  ["M9", 210.280, 162.500],
  ["M9", 264.280, 162.500],
  ["M9", 307.480, 162.500],
  ["M9", 318.280, 162.500],
  ["M9", 361.480, 162.500],
  ["M9", 404.680, 162.500],
  ["M9", 415.480, 162.500],
  ["M9", 458.680, 162.500],
  ["M9", 469.480, 162.500],
  ["M9", 512.680, 162.500],
  ["M9", 555.880, 162.500],
  ["M9", 566.680, 162.500],
  ["M9", 5.080, 212.500],
  ["M9", 15.880, 212.500],
  ["M9", 59.080, 212.500],
  ["M9", 69.880, 212.500],
  ["M9", 113.080, 212.500],
  ["M9", 156.280, 212.500],
  ["M9", 167.080, 212.500],
  ["M9", 210.280, 212.500],
  ["M9", 264.280, 212.500],
  ["M9", 307.480, 212.500],
  ["M9", 318.280, 212.500],
  ["M9", 361.480, 212.500],
  ["M9", 404.680, 212.500],
  ["M9", 415.480, 212.500],
  ["M9", 458.680, 212.500],
  ["M9", 469.480, 212.500],
  ["M9", 512.680, 212.500],
  ["M9", 555.880, 212.500],
  ["M9", 566.680, 212.500],
  ["M9", 5.080, 262.500],
  ["M9", 15.880, 262.500],
  ["M9", 59.080, 262.500],
  ["M9", 69.880, 262.500],
  ["M9", 113.080, 262.500],
  ["M9", 156.280, 262.500],
  ["M9", 167.080, 262.500],
  ["M9", 210.280, 262.500],
  ["M9", 264.280, 262.500],
  ["M9", 307.480, 262.500],
  ["M9", 318.280, 262.500],
  ["M9", 361.480, 262.500],
  ["M9", 404.680, 262.500],
  ["M9", 415.480, 262.500],
  ["M9", 458.680, 262.500],
  ["M9", 469.480, 262.500],
  ["M9", 512.680, 262.500],
  ["M9", 555.880, 262.500],
  ["M9", 566.680, 262.500],
]
sources.VSS = [
  ["M9", 40.080, 37.500],
  ["M9", 83.280, 37.500],
  ["M9", 94.080, 37.500],
  ["M9", 137.280, 37.500],
  ["M9", 180.480, 37.500],
  ["M9", 191.280, 37.500],
  ["M9", 234.480, 37.500],
  ["M9", 245.280, 37.500],
  ["M9", 288.480, 37.500],
  ["M9", 331.680, 37.500],
  ["M9", 342.480, 37.500],
  ["M9", 385.680, 37.500],
  ["M9", 439.680, 37.500],
  ["M9", 482.880, 37.500],
  ["M9", 493.680, 37.500],
  ["M9", 536.880, 37.500],
  ["M9", 40.080, 87.500],
  ["M9", 83.280, 87.500],
  ["M9", 94.080, 87.500],
  ["M9", 137.280, 87.500],
  ["M9", 180.480, 87.500],
  ["M9", 191.280, 87.500],
  ["M9", 234.480, 87.500],
  ["M9", 245.280, 87.500],
  ["M9", 288.480, 87.500],
  ["M9", 331.680, 87.500],
  ["M9", 342.480, 87.500],
  ["M9", 385.680, 87.500],
  ["M9", 439.680, 87.500],
  ["M9", 482.880, 87.500],
  ["M9", 493.680, 87.500],
  ["M9", 536.880, 87.500],
  ["M9", 40.080, 137.500],
  ["M9", 83.280, 137.500],
  ["M9", 94.080, 137.500],
  ["M9", 137.280, 137.500],
  ["M9", 180.480, 137.500],
  ["M9", 191.280, 137.500],
  ["M9", 234.480, 137.500],
  ["M9", 245.280, 137.500],
  ["M9", 288.480, 137.500],
  ["M9", 331.680, 137.500],
  ["M9", 342.480, 137.500],
  ["M9", 385.680, 137.500],
  ["M9", 439.680, 137.500],
  ["M9", 482.880, 137.500],
  ["M9", 493.680, 137.500],
  ["M9", 536.880, 137.500],
  ["M9", 40.080, 187.500],
  ["M9", 83.280, 187.500],
  ["M9", 94.080, 187.500],
  ["M9", 137.280, 187.500],
  ["M9", 180.480, 187.500],
  ["M9", 191.280, 187.500],
  ["M9", 234.480, 187.500],
  ["M9", 245.280, 187.500],
  ["M9", 288.480, 187.500],
  ["M9", 331.680, 187.500],
  ["M9", 342.480, 187.500],
  ["M9", 385.680, 187.500],
  ["M9", 439.680, 187.500],
  ["M9", 482.880, 187.500],
  ["M9", 493.680, 187.500],
  ["M9", 536.880, 187.500],
  ["M9", 40.080, 237.500],
  ["M9", 83.280, 237.500],
  ["M9", 94.080, 237.500],
  ["M9", 137.280, 237.500],
  ["M9", 180.480, 237.500],
  ["M9", 191.280, 237.500],
  ["M9", 234.480, 237.500],
  ["M9", 245.280, 237.500],
  ["M9", 288.480, 237.500],
  ["M9", 331.680, 237.500],
  ["M9", 342.480, 237.500],
  ["M9", 385.680, 237.500],
  ["M9", 439.680, 237.500],
  ["M9", 482.880, 237.500],
  ["M9", 493.680, 237.500],
  ["M9", 536.880, 237.500],
]
