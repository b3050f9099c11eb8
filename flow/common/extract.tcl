# ==============================================================================
# extract.tcl
# Extraction with the platform's cut resistances
# ==============================================================================

# Set spef_out before sourcing. The extraction rules and the technology LEF
# hold no via resistance, so the cut layers take the platform's RC settings
# (kilohms a cut) first. Without them, clock and hold paths read 5 to 10 ps
# faster than sign-off's extraction.
set cuts 0
set channel [open $::env(PLATFORM_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kilohms]} {
    [[ord::get_db_tech] findLayer $cut] setResistance [expr {$kilohms * 1000.0}]
    incr cuts
  }
}
close $channel
if {$cuts == 0} {
  error "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl"
}

# The timer takes the extraction only through SPEF
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef_out
read_spef $spef_out
