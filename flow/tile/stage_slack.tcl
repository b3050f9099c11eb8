# ==============================================================================
# stage_slack.tcl
# Worst setup slack of each pipeline stage of the routed tile
# ==============================================================================

# Each stage is named by the cycle of the specification's pipeline table in
# which its registers take their data, and found by patterns on the names
# of those registers, matched without the escapes of their brackets
set stages {
  3  "tile input register, weight slot selected"   {activation* *u_column.selected* weight_word* u_control.*}
  4  "eight 8 x 8 products"                        {*u_column.product*}
  5  "column sum"                                  {*column_sum_early*}
  6  "column sum held"                             {*u_column.column_sum?\[0-9\]*}
  7  "accumulate and requantizer capture"          {*u_accumulator.*}
  8  "partial products of the scale multiply"      {*u_requant.low_* *u_requant.high_*}
  9  "partial products summed"                     {*u_requant.product*}
  10 "shift and clamp to 10 bits"                  {*u_requant.clamped* *u_requant.shift_* *u_requant.round_t7* *_delay*}
  11 "round half up, ReLU and saturate"            {*u_requant.result* *u_requant.round_t8*}
  12 "tile output register"                        {res_data* res_valid*}
  w  "weight slot load"                            {*g_slot*weight* weight_slot* weight_load* scale* shift* relu* sat4*}
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(TILE_SPEF)

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

set stage_of [dict create]
set claimed 0
set unclaimed {}
set registers 0
foreach pin [get_pins -hierarchical */D] {
  set inst [get_property $pin instance]
  if {![string match *DF* [get_property [get_property $inst liberty_cell] name]]} {
    continue
  }
  incr registers
  set name [string map {\\ {}} [get_full_name $inst]]
  foreach {cycle label patterns} $stages {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set hit 1
        break
      }
    }
    if {$hit} {
      dict lappend stage_of $cycle $pin
      incr claimed
      break
    }
  }
  if {!$hit} {
    lappend unclaimed $name
  }
}

set out [open $::env(STAGE_SLACK_OUT) w]
puts $out [format "%-6s %-44s %9s %11s" Cycle Stage Registers "Slack (ps)"]
foreach {cycle label patterns} $stages {
  if {![dict exists $stage_of $cycle]} {
    error "no register of stage $cycle ($label) matches $patterns"
  }
  set worst ""
  foreach pin [dict get $stage_of $cycle] {
    set slack [get_property $pin slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  puts $out [format "%-6s %-44s %9d %11.1f" $cycle $label [llength [dict get $stage_of $cycle]] $worst]
}
puts $out "Registers in a stage: $claimed of $registers"
set kinds [lsort -unique [lmap name $unclaimed {regsub -all {\[[0-9]+\]} $name {[]}}]]
puts $out "Others: [join [lrange $kinds 0 11] {, }]"
close $out
