# ==============================================================================
# cts.tcl
# Clock tree, scan chains and repair of the tile
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set max_skew      30        ;# ps, port registers must arrive within 30 ps of the mean
set clock_layer   M5        ;# the tree's trunks are priced as M5 wire

# SLVT buffers took the tree from 250 to 160 ps at the slow corner, which the
# top's gated branch needs, and cut hold repair from 685 buffers to 300
set clock_buffers {BUFx24_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                   BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set setup_margin  5         ;# ps
set hold_margin   5         ;# ps, left for the fast corner's extraction

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_corners.tcl
read_db $::env(STAGE_IN).odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/release_scan_enable.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
# Tree
# ------------------------------------------------------------------------------

clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/scan_stitch.tcl

# The port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree is built, so they are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/release_scan_enable.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)
file mkdir $reports

report_clock_skew > $reports/skew.rpt
report_clock_latency -clocks clk > $reports/latency.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_worst_slack -max > $reports/worst_slack.rpt
report_worst_slack -min >> $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
