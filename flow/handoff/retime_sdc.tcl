# ==============================================================================
# retime_sdc.tcl
# Port slacks of the routed layout on stand-alone constraints
# ==============================================================================

source [file join [file dirname [info script]] port_slack.tcl]

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
check_annotation
read_sdc $::env(HANDOFF_STANDALONE_SDC)

record_port_slacks 0
write_results $::env(HANDOFF_OUT).json
