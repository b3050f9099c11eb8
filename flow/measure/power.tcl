# ==============================================================================
# power.tcl
# Power of the flat design on one simulated run
# ==============================================================================

source [file join [file dirname [info script]] read_flat.tcl]

# ------------------------------------------------------------------------------
# Activity
# ------------------------------------------------------------------------------

# Every pin of the gate-level run, as the counts of its net over the window
read_saif -scope $::env(MEASURE_ACTIVITY_SCOPE) $::env(MEASURE_ACTIVITY)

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
