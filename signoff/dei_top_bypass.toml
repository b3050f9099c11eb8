# ==============================================================================
# dei_top_bypass.toml
# Sign-off of the top with CTRL.BYPASS, made on metal only
# ==============================================================================

include = "signoff/dei_top.common.toml"
design  = "designs/dei_top_bypass.json"

[files]
synth = "build/eco_bypass/1_synth/dei_top.v"
def   = "build/eco_bypass/8_route.def"
gds   = "build/eco_bypass/8_route.gds"

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

# The change starts from the routed top of the base release, whose base
# layers the ECO stage compares with their committed digest first
[frozen]
start  = "build/top/8_recover.def"
keep   = ["ports", "pins", "pin_order", "outline", "base_layers"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the change reconnects spare cells on the lower metal layers, so the base layers, the pins and the M8 and M9 grid stay as released"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# ------------------------------------------------------------------------------
# Bench
# ------------------------------------------------------------------------------

# The design's bench holds the base runs that the change can reach and the six
# bypass runs. The rest of the base runs go here, since a bench holds twelve.
[[extra_bench]]
top      = "dei_tb"
files    = ["build/eco_bypass/tb/dei_tb_pkg.sv", "build/eco_bypass/tb/dei_tb_axil.sv",
            "build/eco_bypass/tb/dei_tb_vin.sv", "build/eco_bypass/tb/dei_tb_vout.sv",
            "build/eco_bypass/tb/dei_tb.sv"]
plusargs = ["+test=malformed", "+test=phase", "+test=extremes", "+test=parity",
            "+test=toggle_reset", "+test=complement"]
