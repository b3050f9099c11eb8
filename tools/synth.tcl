# ==============================================================================
# synth.tcl
# gatesyn synthesis of one level at SS
# ==============================================================================

set out $::env(SYNTH_OUT)
file mkdir $out/reports

set_thread_count $::env(THREADS)

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -low $::env(TIE_LOW) -high $::env(TIE_HIGH) -per_port

# ------------------------------------------------------------------------------
# Register rules
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, and constant or equal ones stay, so
# that the sign-off RTL check can pair every register of the netlist with its
# source. This costs a few percent of cells.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The RTL instantiates its own clock gates, and no more are inferred. Leakage
# is weighed against area, which keeps SLVT cells well under their cap.
set_clock_gating -off

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_rtl -top $::env(DESIGN_TOP) {*}$::env(RTL_FILES)
link_design
read_sdc -read_dir $::env(SDC_DIR) $::env(SDC_FILE)

# Synthesis aims at the clock with no margin of its own. A late derate above
# the layout's leaves room for the wires and repairs to come.
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -cell_delay
set_timing_derate -late $::env(SYNTH_LATE_DERATE) -net_delay

# ------------------------------------------------------------------------------
# Build
# ------------------------------------------------------------------------------

synthesize -power $::env(SYNTH_POWER_WEIGHT) -stages $out/stages

report_results                > $out/reports/results.rpt
report_estimate -path_count 4 > $out/reports/estimate.rpt
report_cell_usage -flat       > $out/reports/cells.rpt
report_checks -path_count 10  > $out/reports/checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.rpt

write_netlist $out/$::env(DESIGN_TOP).v
write_register_record $out/registers.txt
