# ==============================================================================
# dei_tile.toml
# Sign-off configuration of the array tile
# ==============================================================================

include = "signoff/dei_tile.limits.toml"
design  = "designs/dei_tile.json"

[files]
synth = "build/tile/1_synth/dei_tile.v"
def   = "build/tile/7_recover.def"
gds   = "build/tile/7_recover.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dei_tile.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dei_tile.shift.sdc"]

# ------------------------------------------------------------------------------
# Port budgets from the top's floorplan
# ------------------------------------------------------------------------------

# Each input comes from a register of the top within about 100 um and each
# output is registered on arrival, so 60% of the period lies outside the tile
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.44]
output_ns = [0.0, 0.44]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# A top-level buffer drives each input, and each output sees about 100 um of
# route and a register pin
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 20.0

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps in scan flops after the floorplan and stitches the chains after placement"

# ------------------------------------------------------------------------------
# Tile bench
# ------------------------------------------------------------------------------

# The top's bench reaches the tile only through the engine, which moves the
# weight port only to load a slot and reads res_data only while res_valid is
# high. This bench drives every port on its own, with random values between
# loads and accumulations, and checks res_data in every cycle.
[[extra_bench]]
top      = "dei_tile_tb"
files    = ["tb/tile/dei_tile_tb.sv"]
plusargs = ["+seed=1", "+seed=2", "+seed=3", "+seed=4"]

# ------------------------------------------------------------------------------
# Memories of the top's bench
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
