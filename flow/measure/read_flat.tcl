# ==============================================================================
# read_flat.tcl
# Flat top and tiles at one corner, with parasitics
# ==============================================================================

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# Figures go to a JSON file that the report reads. A session that stops early
# leaves no "complete" entry, so the report fails it.
set measure_results [dict create]

proc json_value {value} {
  if {[string is double -strict $value]} {
    return $value
  }
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $value]\""
}

proc record {key value} {
  global measure_results
  dict set measure_results $key [json_value $value]
}

proc record_list {key values} {
  global measure_results
  dict set measure_results $key "\[[join [lmap value $values { json_value $value }] {, }]\]"
}

proc record_rows {key rows} {
  global measure_results
  set objects {}
  foreach row $rows {
    set fields {}
    dict for {name value} $row {
      lappend fields "[json_value $name]: [json_value $value]"
    }
    lappend objects "{[join $fields {, }]}"
  }
  dict set measure_results $key "\[\n  [join $objects ",\n  "]\n\]"
}

proc write_results {} {
  global measure_results
  record complete 1
  set fields {}
  dict for {key value} $measure_results {
    lappend fields "[json_value $key]: $value"
  }
  set channel [open $::env(MEASURE_OUT).json w]
  puts $channel "{\n[join $fields ",\n"]\n}"
  close $channel
}

# Text that a report command prints, with one number taken from it. The
# command is passed whole, since one timer runs the captured body in the
# caller's frame and the other in a frame of its own.
proc report_number {command pattern} {
  with_output_to_variable text [list uplevel #0 $command]
  if {![regexp -line $pattern $text -> value]} {
    error "no '$pattern' in the output of $command"
  }
  return $value
}

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

set corner      $::env(MEASURE_CORNER)
set sdc         $::env(MEASURE_SDC)
set top_netlist $::env(MEASURE_TOP_NETLIST)
set top_spef    $::env(MEASURE_TOP_SPEF)
set tile_netlist $::env(MEASURE_TILE_NETLIST)
set tile_spef   $::env(MEASURE_TILE_SPEF)
set tile_master $::env(MEASURE_TILE_MASTER)
set tile_count  $::env(MEASURE_TILE_COUNT)

foreach file [concat $::env(MEASURE_LIBS) $::env(MEASURE_MACRO_LIBS) \
                [list $sdc $top_netlist $top_spef $tile_netlist $tile_spef]] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}
record corner  $corner
record sdc     $sdc
record_list inputs [list $top_netlist $top_spef $tile_netlist $tile_spef]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Only one corner's Liberty is read, because a second corner in the session
# mixes the corners in a clock's latency
foreach lib [concat $::env(MEASURE_LIBS) $::env(MEASURE_MACRO_LIBS)] {
  read_liberty $lib
}

# No LEF is read, so the design links from Liberty and the tile's own netlist
# gives each tile instance its cells
read_verilog $top_netlist
read_verilog $tile_netlist
link_design dei_top

set tiles [get_cells -filter "ref_name == $tile_master"]
if {[llength $tiles] != $tile_count} {
  error "[llength $tiles] instances of $tile_master, not $tile_count"
}

# Leaf cells with no Liberty other than fill, decap and taps
set unlinked {}
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set master [get_property $cell ref_name]
  if {[dict exists $unlinked $master]} {
    continue
  }
  if {[llength [get_lib_cells -quiet */$master]] == 0} {
    dict set unlinked $master 1
  }
}
set unlinked [lsearch -all -inline -not -regexp [dict keys $unlinked] {^(FILLER|DECAP|TAPCELL)}]
if {[llength $unlinked]} {
  error "cells without Liberty: [join $unlinked {, }]"
}

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

read_spef $top_spef
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $tile_spef
}

# A tile or a level whose SPEF did not match leaves thousands of drivers bare.
# Spare gates drive no net, so their outputs count as bare drivers and are
# taken off the count.
set nets [llength [get_nets -hierarchical *]]
set bare [report_number report_parasitic_annotation {^Found ([0-9]+) unannotated drivers}]
set partial [report_number report_parasitic_annotation {^Found ([0-9]+) partially unannotated drivers}]
set spare_open 0
foreach pin [get_pins -quiet -hierarchical spare_c*/*] {
  set net [lindex [get_nets -quiet -of_objects $pin] 0]
  if {[get_property $pin direction] eq "output" && ($net eq "" || $net eq "NULL")} {
    incr spare_open
  }
}
set bare [expr {$bare - $spare_open}]
record nets $nets
record spare_open_outputs $spare_open
record unannotated_drivers $bare
record partial_drivers $partial
if {$bare < 0 || $bare + $partial > 0.001 * $nets} {
  error "$bare drivers without parasitics and $partial with part of them, of $nets nets"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets follow the mean arrival of the built trees, so the
# constraints are read after the parasitics
set ::clock_tree_built 1

# In the shift mode scan_mode holds every clock gate's test enable at 1, and
# the timer then passes no clock edge through the gate, so the registers
# behind it, the tiles' among them, would go untimed. The test enables are
# held at 0 here instead, so that the gates pass the clock as they do on the
# die. The gates' own enable checks are not judged in that mode.
proc release_gate_test_enables {} {
  global gate_test_enables
  if {[info exists gate_test_enables]} {
    return
  }
  set gate_test_enables {}
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend gate_test_enables {*}[get_pins -of_objects $gate -filter "lib_pin_name == SE"]
  }
  if {[llength $gate_test_enables] == 0} {
    error "no clock gate with a test enable"
  }
  set_case_analysis 0 $gate_test_enables
  record gate_test_enables [llength $gate_test_enables]
}

# Port reference of one clock, taken as sign-off of the top takes it: the
# top's own edge-triggered register nearest the mean clock arrival of those
# registers, each midway between its early and late arrival. The tiles'
# registers and the SRAMs are left out, because the top's sign-off reads them
# as macros, and the mean of the flat design would otherwise move the budgets
# the top's views give the SoC.
proc top_port_reference {clock} {
  global tiles
  release_gate_test_enables
  set_propagated_clock [all_clocks]
  set prefixes [lmap tile $tiles {string cat [get_full_name $tile] /}]
  set arrivals {}
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set inside 0
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        set inside 1
        break
      }
    }
    if {$inside} {
      continue
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    # A register whose clock the mode stops has no finite arrival
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]
        || abs($early) > 1e6 || abs($late) > 1e6} {
      continue
    }
    lappend arrivals [list $name [expr {($early + $late) / 2.0}]]
  }
  if {[llength $arrivals] == 0} {
    error "no register of the top on clock $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[lmap row $arrivals {lindex $row 1}]] / [llength $arrivals]}]
  set ranked [lmap row $arrivals {list [expr {abs([lindex $row 1] - $mean)}] [lindex $row 0]}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  record_rows reference_$clock [list [dict create pin $nearest registers [llength $arrivals] mean $mean]]
  return [list -clock $clock -reference_pin [get_pins $nearest]]
}

# The committed constraints place the budgets with the sign-off command's
# helper, which in the flat design would take the mean of every register.
# A copy of them calls the procedure above instead. A stand-alone SDC with
# plain budgets has no such call and is read as it is.
set channel [open $sdc]
set text [read $channel]
close $channel
set calls [regsub -all {\[at_mean_arrival } $text {[top_port_reference } text]
record reference_calls $calls
if {$calls > 0} {
  set sdc $::env(MEASURE_OUT).sdc
  set channel [open $sdc w]
  puts -nonewline $channel $text
  close $channel
}
read_sdc $sdc
release_gate_test_enables
set_propagated_clock [all_clocks]

# Every register must be clocked, or its paths would drop out unseen
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $early] || abs($early) > 1e6} {
    incr unclocked
  }
}
record unclocked_registers $unclocked
if {$unclocked > 0} {
  error "$unclocked registers have no clock arrival"
}
record cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
