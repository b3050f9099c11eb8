# ==============================================================================
# power_split.tcl
# Power of every cell of the flat design, with its class
# ==============================================================================

# The leakage sessions read the sustained run too, because the kit's leakage
# depends on the state of each cell's pins
set activity $::env(MEASURE_ACTIVITY)
if {![file readable $activity]} {
  error "missing input: $activity"
}

source [file join [file dirname [info script]] read_flat.tcl]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

record activity $activity
read_saif -scope $::env(MEASURE_ACTIVITY_SCOPE) $activity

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
# Ports of each level
# ------------------------------------------------------------------------------

# Nets of the top's ports. A net inside a tile is one of the tile's ports
# when a higher net joins it through the tile's pin.
set top_port_nets [dict create]
foreach port [get_ports *] {
  foreach net [get_nets -quiet -of_objects $port] {
    dict set top_port_nets $net 1
  }
}
if {![dict size $top_port_nets]} {
  error "no nets on the top's ports"
}

proc on_port {nets inside_tile} {
  global top_port_nets
  foreach net $nets {
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    if {$inside_tile ? [sta::Net_highest_connected_net $net] ne $net : [dict exists $top_port_nets $net]} {
      return 1
    }
  }
  return 0
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

# Groups are tried in the order spare, clock, register, port, logic. A clock
# cell is a buffer, inverter or clock gate whose output carries a clock, and
# any other cell on the clock network is listed apart for the report.
set prefixes [lmap tile $tiles {string cat [get_full_name $tile] /}]
set counted {}
set off_tree [dict create]
set channel [open $::env(MEASURE_OUT).cells.tsv w]
puts $channel "instance\tmaster\tlevel\ttile\tgroup\tclass"
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false" *] {
  set name   [get_full_name $cell]
  set master [get_property $cell ref_name]
  set level top
  set tile   -
  foreach prefix $prefixes {
    if {[string first $prefix $name] == 0} {
      set level tile
      set tile  [string range $prefix 0 end-1]
      break
    }
  }

  if {[regexp {^(FILLER|DECAP|TAPCELL)} $master]} {
    puts $channel "$name\t$master\t$level\t$tile\tfill\t-"
    continue
  }
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    puts $channel "$name\t$master\t$level\t$tile\tmacro\t-"
    lappend counted $cell
    continue
  }
  if {![regexp {_(SL|L|R)$} $master -> suffix]} {
    error "no threshold flavour in the name of $master ($name)"
  }
  set class [dict get {SL SLVT L LVT R RVT} $suffix]

  set buffer   [get_property $cell is_buffer]
  set inverter [get_property $cell is_inverter]
  set clocked 0
  set nets {}
  foreach pin [get_pins -of_objects $cell] {
    set net [lindex [get_nets -quiet -of_objects $pin] 0]
    lappend nets $net
    if {[get_property $pin direction] eq "output" && [llength [get_property $pin clocks]]} {
      set clocked 1
    }
  }

  if {[string match spare_c* [file tail $name]]} {
    set group spare
  } elseif {$clocked && ($buffer || $inverter || [get_property $cell is_clock_gate])} {
    set group clock
  } elseif {[get_property $cell is_sequential]} {
    set group register
  } elseif {$buffer && [on_port $nets [expr {$level eq "tile"}]]} {
    set group port
  } else {
    set group logic
  }
  if {$clocked && $group ni {spare clock}} {
    dict incr off_tree "$level $master $group"
  }
  puts $channel "$name\t$master\t$level\t$tile\t$group\t$class"
  lappend counted $cell
}
close $channel

set rows {}
dict for {key count} $off_tree {
  lassign $key level master group
  lappend rows [dict create level $level master $master group $group cells $count]
}
record_rows clock_network_others $rows
record counted_cells [llength $counted]

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

# The groups of the whole design check the sum of the cells in the report
report_power -format json -digits 6 > $::env(MEASURE_OUT).groups.json
report_power -instances $counted -format json -digits 6 > $::env(MEASURE_OUT).instances.json

write_results
