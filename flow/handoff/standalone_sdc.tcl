# ==============================================================================
# standalone_sdc.tcl
# Flow constraints as the timer holds them, one corner
# ==============================================================================

source [file join [file dirname [info script]] port_slack.tcl]

set out $::env(HANDOFF_OUT)

# ------------------------------------------------------------------------------
# Routed layout
# ------------------------------------------------------------------------------

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)
check_annotation

# ------------------------------------------------------------------------------
# Flow constraints
# ------------------------------------------------------------------------------

# Read after the parasitics, so that the reference registers are chosen on
# the routed trees as in sign-off
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -digits 6 $out.raw.sdc

# ------------------------------------------------------------------------------
# Reference registers
# ------------------------------------------------------------------------------

# A port budget against a reference pin counts from that pin's late arrival
# in a max check and its early arrival in a min check
set channel [open $out.raw.sdc]
set text [read $channel]
close $channel

set references {}
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
  if {[dict exists $references $pin]} {
    continue
  }
  set object [get_pins $pin]
  set clocks [lmap item [get_property $object clocks] {get_name $item}]
  if {$clocks ne [list $clock]} {
    error "reference $pin is clocked by {$clocks}, not by $clock alone"
  }
  dict set references $pin [dict create clock $clock \
    late [get_property $object arrival_max_rise] early [get_property $object arrival_min_rise]]
}
record_rows references [lmap {pin values} $references {dict merge [dict create pin $pin] $values}]

# ------------------------------------------------------------------------------
# Port slacks
# ------------------------------------------------------------------------------

record_port_slacks 1
write_results $out.json
