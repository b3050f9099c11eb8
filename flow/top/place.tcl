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
# Tile chain ports
# ------------------------------------------------------------------------------

# A chain port's net is built here as a row of buffers: one at the port, one
# beside the tile's chain pin, and for the lower row one in the row channel.
# The lower row's pins face the south stripe, so its nets cross both rows of
# tiles, where no buffer can stand. The spans between these buffers are kept
# from repair, which would lead them round the tiles in many buffers, and
# their buffers stay where they are put until legalization. The short net
# between pin buffer and tile pin stays free, so that hold is repaired there
# like on any other net.
proc chain_buffer {iterm master name x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [$iterm getNet]
  set short  [odb::dbNet_create $block "${name}_net"]
  $iterm disconnect
  $iterm connect $short
  if {[$iterm isInputSignal]} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $short
  } else {
    [$buffer findITerm A] connect $short
    [$buffer findITerm Y] connect $net
  }
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus FIRM
  return $buffer
}

set block        [ord::get_db_block]
set chain_master [[ord::get_db] findMaster $chain_buffer_cell]
set dbu          [$block getDbUnitsPerMicron]
set pin_gap      [expr {round($chain_pin_gap * $dbu)}]
set channel_gap  [expr {round($row_channel / 2 * $dbu)}]
set chain_cells  {}
set held_nets    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} {
    continue
  }
  set lower [expr {[$inst getOrient] eq "MX"}]
  set box   [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin] && ![string match scan_out* $pin]} {
      continue
    }
    set input [$iterm isInputSignal]
    set far   [expr {$input ? "A" : "Y"}]
    set port  [lindex [[$iterm getNet] getBTerms] 0]
    if {$port eq ""} {
      error "[$inst getName]/$pin does not meet a port"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
    set port_y   [$port_box yMin]
    set name [string cat chain_ [string map {[ _ ] {}} [$port getName]]]

    set buffer [chain_buffer $iterm $chain_master ${name}_pin $pin_x \
                  [expr {$lower ? [$box yMin] - $pin_gap : [$box yMax] + $pin_gap}]]
    lappend chain_cells $buffer
    if {$lower} {
      set buffer [chain_buffer [$buffer findITerm $far] $chain_master ${name}_row $pin_x \
                    [expr {[$box yMax] + $channel_gap}]]
      lappend chain_cells $buffer
      lappend held_nets [[[lindex $chain_cells end-1] findITerm $far] getNet]
    }
    set buffer [chain_buffer [$buffer findITerm $far] $chain_master ${name}_port $port_x \
                  [expr {$port_y - $pin_gap}]]
    lappend chain_cells $buffer
    lappend held_nets [[[lindex $chain_cells end-1] findITerm $far] getNet] [[$buffer findITerm $far] getNet]
  }
}

# Every chain through a tile has an input and an output pin, each with two
# buffers in the upper row and three in the lower
if {[llength $chain_cells] != 5 * $tile_chains} {
  error "expected [expr {5 * $tile_chains}] chain buffers, found [llength $chain_cells]"
}
set_dont_touch [get_nets [lmap net $held_nets {$net getName}]]
puts "Scan: [llength $chain_cells] chain buffers, [llength $held_nets] nets held"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

foreach buffer $chain_cells {
  $buffer setPlacementStatus PLACED
}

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

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/spares.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

# Each port keeps its buffer, which timing repair may otherwise take out
# again on a critical input (vout_tready). The chains' port nets are held above.
set port_nets {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]} {
    $net setDoNotTouch 1
    lappend port_nets $net
  }
}
puts "Placed: [llength $port_nets] port nets held with their buffers"

estimate_parasitics -placement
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
