# ==============================================================================
# tools.mk
# Commands that run the four flow tools
# ==============================================================================

THREADS ?= 4

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Extra cells barred in synthesis alone: the scan flops are swapped in after
# the floorplan, from the plain flops that share their function
SYNTH_EXTRA_DONT_USE := SDF*

# Leakage weighed against area: 1% of power is worth 0.1% of area. On the
# tile's first netlist this cut the SLVT share from 30% to 20% of cells, which
# leaves room for the cells that repair adds.
export SYNTH_POWER_WEIGHT := 0.1

# Late derate in synthesis alone, 5% over the constraints' own
export SYNTH_LATE_DERATE  := 1.10

SYNTH_SCRIPT := tools/synth.tcl
SYNTH         = gatesyn $(SYNTH_SCRIPT)

# The line of a synthesis log that gives cells, registers, area and the
# estimated slack
SYNTH_SUMMARY = grep -h "FLOW-040"

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

PNR           = laypnr -threads $(THREADS) -no_splash -exit

# Commands of the router's own, sourced by the flow's scripts at fixed points
export PNR_HOOK_PLACE_REPORT := tools/hooks/place_report.tcl

# ------------------------------------------------------------------------------
# Simulation and equivalence
# ------------------------------------------------------------------------------

SIM           = poppy sim
