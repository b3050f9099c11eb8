# ==============================================================================
# dei_top.toml
# Sign-off configuration of the top level
# ==============================================================================

include = "signoff/dei_top.common.toml"
design  = "designs/dei_top.json"

[files]
synth = "build/top/1_synth/dei_top.v"
def   = "build/top/8_recover.def"
gds   = "build/top/8_recover.gds"
