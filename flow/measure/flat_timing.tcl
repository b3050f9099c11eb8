# ==============================================================================
# flat_timing.tcl
# Setup and hold of the flat design, one mode and corner
# ==============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

set mode $::env(MEASURE_MODE)
set paths $::env(MEASURE_PATHS)
record mode $mode

# ------------------------------------------------------------------------------
# Whole design
# ------------------------------------------------------------------------------

# Endpoints that miss are counted up to the limit below, which no layout that
# is near closure reaches
set count_limit 100000
proc path_rows {ends count} {
  set rows {}
  foreach end $ends {
    lappend rows [dict create slack [get_property $end slack] \
      from [get_full_name [get_property $end startpoint]] \
      to [get_full_name [get_property $end endpoint]]]
  }
  return [lrange [lsort -real -increasing -index 1 $rows] 0 [expr {$count - 1}]]
}

foreach {side check} {max setup min hold} {
  record ${check}_wns [report_number [list report_worst_slack -$side -digits 3] {^worst slack \S+ (\S+)}]
  record ${check}_tns [report_number [list report_tns -$side -digits 3] {^tns \S+ (\S+)}]
  set ends [find_timing_paths -path_delay $side -slack_max 0 -group_path_count $count_limit -endpoint_path_count 1]
  record ${check}_failing [llength $ends]
  set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count $paths -endpoint_path_count 1]
  record_rows ${check}_worst [path_rows $ends $paths]
}

# ------------------------------------------------------------------------------
# Paths across a tile's edge
# ------------------------------------------------------------------------------

# Into a tile through its data and scan inputs, and out of it through its
# outputs. The clock pin is left out, since only clock paths pass it.
set inputs {}
set outputs {}
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
    if {[file tail [get_full_name $pin]] ne "clk"} {
      lappend inputs $pin
    }
  }
  lappend outputs {*}[get_pins -of_objects $tile -filter "direction == output"]
}

set text ""
foreach {side check} {max setup min hold} {
  foreach {way through} [list into $inputs out_of $outputs] {
    set ends [find_timing_paths -through $through -path_delay $side -sort_by_slack \
                -group_path_count $paths -endpoint_path_count 1]
    set rows [path_rows $ends $paths]
    record_rows ${check}_${way}_tiles $rows
    if {[llength $rows]} {
      with_output_to_variable report [list report_checks -through $through -path_delay $side \
        -group_path_count 1 -format full_clock_expanded -fields {capacitance slew fanout} -digits 2]
      if {$report eq ""} {
        error "no report of the worst $check path [string map {_ { }} $way] a tile"
      }
      append text "Worst $check path [string map {_ { }} $way] a tile\n\n$report\n"
    }
  }
}

set channel [open $::env(MEASURE_OUT).rpt w]
puts -nonewline $channel $text
close $channel

write_results
