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

# Text that a report command prints, with one number taken from it
proc report_number {command pattern} {
  with_output_to_variable text { uplevel 1 $command }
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

# A tile or a level whose SPEF did not match leaves thousands of drivers bare
set nets [llength [get_nets -hierarchical *]]
set bare [report_number report_parasitic_annotation {^Found ([0-9]+) unannotated drivers}]
set partial [report_number report_parasitic_annotation {^Found ([0-9]+) partially unannotated drivers}]
record nets $nets
record unannotated_drivers $bare
record partial_drivers $partial
if {$bare + $partial > 0.001 * $nets} {
  error "$bare drivers without parasitics and $partial with part of them, of $nets nets"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets follow the mean arrival of the built trees, so the
# constraints are read after the parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
record cells [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
