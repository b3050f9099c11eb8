# ==============================================================================
# place.tcl
# Scan chains and timing-driven placement of the top
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_libraries.tcl
foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# A placement by wire length alone gives the flops' places for the chain
# order, and the pins are then placed again for the chains and this placement
global_placement -density $place_density
source [file join [file dirname [info script]] scan_chains.tcl]
source [file join [file dirname [info script]] pins.tcl]

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The tiles' own chains join pins on the north edge to the pin edges of the
# tiles, the lower row's straight across the array, which only the top signal
# layer crosses and where no buffer can stand. Their nets keep to that layer
# and are left unbuffered, because the repairs would lead them round the
# array and make them slower.
set tile_chain_ports {}
for {set chain 0} {$chain < $tile_chains} {incr chain} {
  lappend tile_chain_ports "scan_in\\\[$chain\\\]" "scan_out\\\[$chain\\\]"
}
set tile_chain_nets [get_nets -of_objects [get_ports $tile_chain_ports]]
set_net_routing -layers $chain_layer $tile_chain_nets
set_dont_touch $tile_chain_nets

global_placement -timing_driven -routability_driven -density $place_density

# The column and broadcast regions guided global placement only, so that
# repair buffers and the legalizer may use the whole core
set block [ord::get_db_block]
foreach name {west_units east_units upper_broadcast lower_broadcast} {
  set region [$block findRegion $name]
  if {$region eq "NULL"} {
    continue
  }
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
repair_design
repair_timing -setup -setup_margin $setup_margin

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)
file mkdir $reports

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_wns  > $reports/wns.rpt
report_tns  > $reports/tns.rpt
report_worst_slack -max > $reports/worst_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cells.rpt

if {[info exists ::env(PNR_HOOK_PLACE_REPORT)]} {
  source $::env(PNR_HOOK_PLACE_REPORT)
}

puts "Placed: [sta::format_time [sta::worst_slack_cmd max] 1] ps worst setup slack, [sta::format_time [sta::total_negative_slack_cmd max] 1] ps total"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
