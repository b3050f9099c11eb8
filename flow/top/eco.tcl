# ==============================================================================
# eco.tcl
# Timing ECO on the routed top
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
read_spef $::env(STAGE_IN).spef

set block [ord::get_db_block]
set reports $::env(STAGE_REPORTS)
file mkdir $reports

proc slack_line {} {
  format "setup %s ps, hold %s ps" \
    [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]
}
puts "ECO: routed, [slack_line]"

# ------------------------------------------------------------------------------
# Edits
# ------------------------------------------------------------------------------

# Each cell's master before the edits, so that only new and resized cells
# move in legalization and only their nets are routed again
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -start_incremental

# The lower row's chain inputs have a few ps to spare in the functional mode,
# whose test-port budget is half the period, so each loses its pin buffer:
# the row channel's repeater drives the tile's pin over the tile, and the
# joined net is freed for hold repair
set pin_buffers [lmap inst [$block getInsts] {
  expr {[regexp {^chain_scan_in_[0-9]+_pin$} [$inst getName]] ? $inst : [continue]}
}]
set joined {}
foreach inst $pin_buffers {
  regexp {^chain_(scan_in_[0-9]+)_pin$} [$inst getName] -> chain
  set span  [[$inst findITerm A] getNet]
  set short [[$inst findITerm Y] getNet]
  set row   [$span getFirstOutput]
  if {$row eq "NULL" || [[$row getInst] getName] ne "chain_${chain}_row"} {
    continue
  }
  $span setDoNotTouch 0
  $short setDoNotTouch 0
  foreach iterm [$short getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $span
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $short
  if {[$span getWire] ne "NULL"} {
    odb::dbWire_destroy [$span getWire]
  }
  lappend joined [$span getName]
}
if {[llength $joined] != $tile_chains / 2} {
  error "expected [expr {$tile_chains / 2}] lower-row chain inputs, found [llength $joined]"
}
puts "ECO: [llength $joined] lower-row chain inputs driven from the row channel"

source [file join [file dirname [info script]] input_chains.tcl]

# The hold buffers that the clock tree and routing stages put on the chains
# were sized on earlier parasitics, and the routed views read them up to 30
# ps over what FF needs, at twice that in setup at SS. They are taken out
# and the chains repaired once on the routed extraction.
lassign [input_chains $block] chain_buffers chain_nets
set hold_names [lmap inst $chain_buffers {
  expr {[string match hold* [$inst getName]] ? [$inst getName] : [continue]}
}]
if {[llength $hold_names] > 0} {
  remove_buffers {*}$hold_names
}
puts "ECO: [llength $hold_names] hold buffers taken off the input chains, [slack_line]"

# Each buffer left on a chain takes the super-low-Vt cell of its size: its
# delay grows 1.7 times from FF to SS, a regular-Vt buffer's 2.5 times, so
# the hold delay that FF needs costs less of the setup at SS.
proc fast_chains {block} {
  set db [ord::get_db]
  set swapped 0
  foreach inst [lindex [input_chains $block] 0] {
    set master [[$inst getMaster] getName]
    regexp {^(BUFx[0-9a-z]+_ASAP7_75t_)(R|L|SL)$} $master -> stem vt
    if {$vt ne "SL"} {
      set fast [$db findMaster ${stem}SL]
      if {$fast eq "NULL"} {
        error "no super-low-Vt twin of $master"
      }
      $inst swapMaster $fast
      incr swapped
    }
  }
  return $swapped
}
puts "ECO: [fast_chains $block] buffers on the input chains made super-low-Vt, [slack_line]"

# Hold repair takes super-low-Vt buffers alone, for the same reason
repair_timing -setup -setup_margin $eco_setup_margin
set slow_buffers [get_lib_cells {*/BUFx*_ASAP7_75t_R */BUFx*_ASAP7_75t_L}]
set_dont_use $slow_buffers
repair_timing -hold -hold_margin $eco_hold_margin
unset_dont_use $slow_buffers
set_dont_use $::env(DONT_USE)
lassign [input_chains $block] chain_buffers chain_nets
puts "ECO: [llength $chain_buffers] buffers on the input chains after repair, [slack_line]"

set changed {}
set locked  {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    lappend changed $inst
  }
}
set removed [expr {[dict size $masters] - ([llength [$block getInsts]] - [llength $changed])}]
puts "ECO: [llength $changed] cells added or resized, $removed removed"

detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Wires of every net on a changed cell are taken off, so that the router
# joins the new pins instead of the old ones
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
# The chains' nets lost or gained buffers
foreach net $chain_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental

set top_signal [lindex [split $signal_layers -] 1]
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set spef_out $::env(STAGE_OUT).spef
source $::env(FLOW_COMMON)/extract.tcl
puts "ECO: rerouted, [slack_line]"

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
