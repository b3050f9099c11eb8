# ==============================================================================
# model_ports.tcl
# Block abstract and timing view in a wrapper
# ==============================================================================

set folder [file dirname [info script]]
source $folder/port_slack.tcl
source $folder/port_timing.tcl
source $::env(HANDOFF_SAMPLE)

foreach file [list $::env(TECH_LEF) $::env(HANDOFF_LEF) $::env(HANDOFF_LIB) $::env(HANDOFF_WRAPPER)] {
  if {![file readable $file]} {
    error "missing input: $file"
  }
}

read_lef $::env(TECH_LEF)
read_lef $::env(HANDOFF_LEF)
read_liberty $::env(HANDOFF_LIB)
read_verilog $::env(HANDOFF_WRAPPER)
link_design $::env(HANDOFF_CELL)_wrapper

# Every pin of the placed block must have taken its timing from the view
set pins [get_pins -of_objects [get_cells u_block]]
set bare {}
foreach pin $pins {
  if {[get_property $pin liberty_port] eq ""} {
    lappend bare [get_full_name $pin]
  }
}
if {[llength $bare]} {
  error "pins without Liberty: [lrange $bare 0 4]"
}
record pins [llength $pins]

# Clocks propagated from the pins, the constraints' derates and no drivers
read_sdc $::env(HANDOFF_MODEL_SDC)

record_rows figures [port_figures $sample]
write_results $::env(HANDOFF_OUT).json
