# ==============================================================================
# route.tcl
# Global and detailed routing of the top, then fill
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set ::env(SDC_INPUT_HOLD_MARGIN) $input_hold_margin

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_corners.tcl
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/release_scan_enable.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

set reports $::env(STAGE_REPORTS)
file mkdir $reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $reports/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set top_signal [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set spef_out $::env(STAGE_OUT).spef
source $::env(FLOW_COMMON)/extract.tcl
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_worst_slack -max > $reports/worst_slack.rpt
report_worst_slack -min >> $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_clock_skew > $reports/skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
check_antennas -report_file $reports/antenna.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $::env(STAGE_OUT).odb
write_def     $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
