# ==============================================================================
# finish.tcl
# Extraction, timing and results of the routed change
# ==============================================================================

source [file join [file dirname [info script]] .. top settings.tcl]
set ::env(SDC_INPUT_HOLD_MARGIN) $input_hold_margin

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_corners.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/release_scan_enable.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

set spef_out $::env(STAGE_OUT).spef
source $::env(FLOW_COMMON)/extract.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# The change's own paths: every path through a net that the change made
set eco_nets [get_nets -quiet eco_*]
if {[llength $eco_nets] == 0} {
  error "no net of the change in $::env(ECO_DEF_IN)"
}
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -through $eco_nets -group_path_count 20 \
    -format full_clock_expanded > $reports/change_setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -through $eco_nets -group_path_count 20 \
    -format full_clock_expanded > $reports/change_hold_$corner.rpt
  report_checks -path_delay max -scenes $corner -group_path_count 5 > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 > $reports/hold_$corner.rpt
}

proc path_slack {kind} {
  set worst ""
  foreach path [find_timing_paths -path_delay $kind -through [get_nets eco_*] -group_path_count 100] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no timed path through the change"
  }
  format %.1f $worst
}
puts "ECO: change setup [path_slack max] ps, hold [path_slack min] ps;\
  whole setup [sta::format_time [sta::worst_slack_cmd max] 1] ps, hold [sta::format_time [sta::worst_slack_cmd min] 1] ps"

report_worst_slack -max > $reports/worst_slack.rpt
report_worst_slack -min >> $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_antennas -report_file $reports/antenna.rpt
check_placement -verbose

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db      $::env(STAGE_OUT).odb
write_verilog $::env(STAGE_OUT).v
