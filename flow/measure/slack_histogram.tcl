# ==============================================================================
# slack_histogram.tcl
# Setup slack of every endpoint of one level
# ==============================================================================

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# A session that stops early leaves no "complete" entry, so the report fails it
set results [dict create]

proc record {key value} {
  global results
  if {![string is double -strict $value]} {
    set value "\"[string map {\\ \\\\ \" \\\"} $value]\""
  }
  dict set results $key $value
}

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

set out  $::env(HISTOGRAM_OUT)
set lefs [concat $::env(TECH_LEF) $::env(CELL_LEFS) $::env(HISTOGRAM_LEFS)]
set libs [concat $::env(HISTOGRAM_LIBS)]
set def  $::env(HISTOGRAM_DEF)
set spef $::env(HISTOGRAM_SPEF)
set sdc  $::env(HISTOGRAM_SDC)

foreach file [concat $lefs $libs [list $def $spef $sdc]] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}
record level $::env(HISTOGRAM_LEVEL)
record def   $def
record spef  $spef
record sdc   $sdc

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_def $def

set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef $spef

# Spare gates drive no net, so their open outputs are taken off the count of
# drivers without parasitics
set nets    [llength [get_nets *]]
set bare    [report_number report_parasitic_annotation {^Found ([0-9]+) unannotated drivers}]
set partial [report_number report_parasitic_annotation {^Found ([0-9]+) partially unannotated drivers}]
set spare_open 0
foreach pin [get_pins -quiet spare_c*/* -filter "direction == output"] {
  set net [lindex [get_nets -quiet -of_objects $pin] 0]
  if {$net eq "" || $net eq "NULL"} {
    incr spare_open
  }
}
set bare [expr {$bare - $spare_open}]
record nets $nets
record unannotated_drivers $bare
record partial_drivers $partial
if {$bare < 0 || $bare + $partial > 0.001 * $nets} {
  error "$bare drivers without parasitics and $partial with part of them, of $nets nets"
}

# ------------------------------------------------------------------------------
# Endpoints
# ------------------------------------------------------------------------------

# One line a timed endpoint, its worst setup slack in ps and its name.
# Endpoints without a path are counted apart.
set channel [open $out.slacks w]
set timed 0
set untimed {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend untimed [get_full_name $pin]
    continue
  }
  puts $channel "[format %.3f $slack] [get_full_name $pin]"
  incr timed
}
close $channel
record endpoints $timed
record untimed_endpoints [llength $untimed]
record untimed_names [join [lrange [lsort $untimed] 0 9] ", "]
record worst_slack [report_number {report_worst_slack -max -digits 3} {^worst slack \S+ (\S+)}]

# ------------------------------------------------------------------------------
# Results file
# ------------------------------------------------------------------------------

record complete 1
set channel [open $out.json w]
puts $channel "{\n[join [lmap {key value} $results {string cat "  \"$key\": $value"}] ",\n"]\n}"
close $channel
