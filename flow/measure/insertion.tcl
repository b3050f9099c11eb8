# ==============================================================================
# insertion.tcl
# Clock insertion across the hierarchy at one corner
# ==============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

# Latencies are the late arrivals of the rising edge, with the constraints'
# derates, in ps
proc late {pin} {
  return [get_property $pin arrival_max_rise]
}

proc early {pin} {
  return [get_property $pin arrival_min_rise]
}

# ------------------------------------------------------------------------------
# Sinks of each clock
# ------------------------------------------------------------------------------

# Register and SRAM clock pins, and the instance that each belongs to
set owner [dict create]
set latency [dict create]
set midpoint [dict create]
foreach clock {clk aclk} {
  set pins [all_registers -clock [get_clocks $clock] -clock_pins]
  if {![llength $pins]} {
    error "$clock reaches no register"
  }
  set port [late [get_ports $clock]]
  set worst ""
  set total 0.0
  set middle_worst 0.0
  set count 0
  foreach pin $pins {
    set name [get_full_name $pin]
    set arrival [late $pin]
    if {$arrival eq "" || [early $pin] eq ""} {
      error "$name has no arrival of $clock"
    }
    set middle [expr {($arrival + [early $pin]) / 2.0}]
    dict set owner [file dirname $name] $pin
    dict set latency $name $arrival
    dict set midpoint $name $middle
    if {$worst eq "" || $arrival > [lindex $worst 0]} {
      set worst [list $arrival $name]
    }
    set middle_worst [expr {max($middle_worst, $middle)}]
    set total [expr {$total + $arrival}]
    incr count
  }
  record ${clock}_port $port
  record ${clock}_sinks $count
  record ${clock}_worst [lindex $worst 0]
  record ${clock}_worst_pin [lindex $worst 1]
  record ${clock}_mean [expr {$total / $count}]
  record ${clock}_worst_middle $middle_worst
}

# SRAM clock pins on their own
set worst 0.0
foreach macro [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
  set worst [expr {max($worst, [late [get_pins [get_full_name $macro]/clk]])}]
}
record sram_worst $worst

# ------------------------------------------------------------------------------
# Each tile
# ------------------------------------------------------------------------------

set rows {}
foreach tile $tiles {
  set name [get_full_name $tile]
  set worst 0.0
  set count 0
  dict for {pin arrival} $latency {
    if {[string first "$name/" $pin] == 0} {
      set worst [expr {max($worst, $arrival)}]
      incr count
    }
  }
  if {!$count} {
    error "$name holds no clocked register"
  }
  lappend rows [dict create tile $name pin [late [get_pins $name/clk]] worst $worst registers $count]
}
record_rows tiles $rows

# ------------------------------------------------------------------------------
# Gated branch
# ------------------------------------------------------------------------------

# The branch counts from the gate's output, past the gate itself; the figure
# from its clock input is kept as well. The walk from the gate's output
# passes the tiles' own slot gates but stops at the tiles' edge. A tile is
# behind the gate when its clock pin's driver is.
set root $::env(MEASURE_ROOT_GATE)
set root_input [late [get_pins $root/CLK]]
set root_clock [late [get_pins $root/GCLK]]
set root_middle [expr {($root_clock + [early [get_pins $root/GCLK]]) / 2.0}]
set reached [dict create]
foreach pin [get_fanout -from [get_pins $root/GCLK]] {
  dict set reached [get_full_name $pin] 1
}
set behind [dict keys $reached]
set gated_tiles 0
foreach tile $tiles {
  set pin [get_pins [get_full_name $tile]/clk]
  set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $drivers] != 1 || ![dict exists $reached [get_full_name $drivers]]} {
    continue
  }
  incr gated_tiles
  foreach sink [get_fanout -from $pin -endpoints_only] {
    lappend behind [get_full_name $sink]
  }
}

set gated 0
set worst ""
set middle_worst 0.0
foreach name [lsort -unique $behind] {
  if {![dict exists $latency $name]} {
    continue
  }
  set branch [expr {[dict get $latency $name] - $root_clock}]
  if {$worst eq "" || $branch > [lindex $worst 0]} {
    set worst [list $branch $name]
  }
  set middle_worst [expr {max($middle_worst, [dict get $midpoint $name] - $root_middle)}]
  incr gated
}
if {!$gated} {
  error "no register behind $root"
}
record gate_clock $root_clock
record gate_input $root_input
record gated_worst_from_input [expr {[lindex $worst 0] + $root_clock - $root_input}]
record gated_sinks $gated
record gated_tiles $gated_tiles
record gated_worst [lindex $worst 0]
record gated_worst_pin [lindex $worst 1]
record gated_worst_middle $middle_worst

# ------------------------------------------------------------------------------
# Crossings between clk and aclk
# ------------------------------------------------------------------------------

# The skew of a crossing path is the capture register's latency less the
# launch register's
foreach {from to} {clk aclk aclk clk} {
  set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
              -group_path_count 100000 -endpoint_path_count 1]
  set captures [dict create]
  set launches [dict create]
  set least ""
  set most ""
  foreach end $ends {
    set start [file dirname [get_full_name [get_property $end startpoint]]]
    set stop  [file dirname [get_full_name [get_property $end endpoint]]]
    if {![dict exists $owner $start] || ![dict exists $owner $stop]} {
      continue
    }
    set launch  [late [dict get $owner $start]]
    set capture [late [dict get $owner $stop]]
    dict set launches $start $launch
    dict set captures $stop $capture
    set skew [expr {$capture - $launch}]
    if {$least eq "" || $skew < [lindex $least 0]} {
      set least [list $skew "$start to $stop"]
    }
    if {$most eq "" || $skew > [lindex $most 0]} {
      set most [list $skew "$start to $stop"]
    }
  }
  if {![dict size $captures]} {
    error "no register path from $from to $to"
  }
  set launch_mean  [expr {[tcl::mathop::+ {*}[dict values $launches]] / [dict size $launches]}]
  set capture_mean [expr {[tcl::mathop::+ {*}[dict values $captures]] / [dict size $captures]}]
  record_rows crossing_${from}_${to} [list [dict create \
    launches [dict size $launches] captures [dict size $captures] \
    launch_mean $launch_mean capture_mean $capture_mean \
    skew_least [lindex $least 0] skew_least_path [lindex $least 1] \
    skew_most [lindex $most 0] skew_most_path [lindex $most 1]]]
}

write_results
