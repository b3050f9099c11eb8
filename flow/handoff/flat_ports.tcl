# ==============================================================================
# flat_ports.tcl
# Port timing of the flat design
# ==============================================================================

# The flat design is read as the measurements read it, with the check's own
# constraints in MEASURE_SDC
source [file join [file dirname [info script]] .. measure read_flat.tcl]
source [file join [file dirname [info script]] port_timing.tcl]
source $::env(HANDOFF_SAMPLE)

record_rows figures [port_figures $sample]
write_results
