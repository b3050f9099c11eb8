# ==============================================================================
# power.tcl
# Power of the flat design on one simulated run
# ==============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# Register outputs and data inputs, from the run
source $::env(MEASURE_ACTIVITY)

# Each gated clock is set on its whole tree, from the gate's output to the
# register clock pins. The tree of a tile that hangs on a gated net is walked
# from the tile's clock pin, since the walk stops at a tile's edge. Trees are
# set from the root on, so that an inner gate's own activity wins.
proc tile_clock_pins {reached} {
  global tiles
  set pins {}
  foreach tile $tiles {
    set pin [get_pins [get_full_name $tile]/clk]
    set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $drivers] == 1 && [dict exists $reached [get_full_name $drivers]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set gate_pins [dict create]
foreach {gate activity duty} $gated_clocks {
  set pins [get_fanout -from [get_pins $gate/GCLK]]
  set reached [dict create]
  foreach pin $pins {
    dict set reached [get_full_name $pin] 1
  }
  foreach pin [tile_clock_pins $reached] {
    lappend pins {*}[get_fanout -from $pin]
  }
  set_power_activity -pins $pins -activity $activity -duty $duty
  foreach pin $pins {
    dict set gate_pins [get_full_name $pin] 1
  }
}
record gated_clock_pins [dict size $gate_pins]

# Pins by the source of their activity
with_output_to_variable text { report_activity_annotation }
set sources {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    lappend sources [dict create source $source pins $count]
  }
}
if {![llength $sources]} {
  error "no counts in the activity annotation report"
}
record_rows annotation $sources

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# Groups of the whole design in W; the tiles' cells one by one, summed by the
# report
report_power -format json -digits 6 > $::env(MEASURE_OUT).groups.json
report_power -instances $tiles -format json -digits 6 > $::env(MEASURE_OUT).tiles.json

write_results
