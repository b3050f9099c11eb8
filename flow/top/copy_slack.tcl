# ==============================================================================
# copy_slack.tcl
# Worst setup slack of the top's register copies
# ==============================================================================

# Each row names its registers by a pattern and takes the worst setup path
# from them, or, for the feeder's picks, into the select register that they
# drive. The root gate's copies are timed on the routed trees, because the
# enable flop is clocked at the root, the others on the placement.
set rows {
  placed "weight path st2_*"              from {u_engine.u_weight_path.st2_*}
  placed "weight path q2_*"               from {u_engine.u_weight_path.q2_*}
  placed "feeder picks into tile_act_data" to  {u_engine.u_band*.u_feeder.tile_act_data*}
  placed "feeder *_pick_q"                from {u_engine.u_band*.u_feeder.*_pick_q*}
  placed "sequencer seg_layer_q, seg_pass_q" from {u_engine.u_sequencer.seg_layer_q* u_engine.u_sequencer.seg_pass_q*}
  placed "clock and reset unit_stage_n"   from {u_clock_reset.unit_stage_n*}
  placed "clock and reset core_stage_n"   from {u_clock_reset.core_stage_n*}
  routed "sequencer gate_busy"            from {u_engine.u_sequencer.gate_busy*}
  routed "receiver gate_ready"            from {u_vin.gate_ready*}
}
set stage $::env(COPY_STAGE)

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_libraries.tcl
foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb
if {$stage eq "routed"} {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(STAGE_IN).spef
} else {
  read_sdc $::env(FLOW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# ------------------------------------------------------------------------------
# Copies
# ------------------------------------------------------------------------------

# Loads of one register's output, counted through the buffers and inverters
# that repair put on it: gate pins, register data pins and the tiles' pins,
# not the next register of its scan chain
proc output_loads {inst} {
  set loads 0
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  while {[llength $nets]} {
    set net  [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {SI SE}} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUF|INV)x} [$master getName]]} {
        foreach other [[$iterm getInst] getITerms] {
          if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
            lappend nets [$other getNet]
          }
        }
      } else {
        incr loads
      }
    }
  }
  return $loads
}

set text ""
foreach {row_stage label side patterns} $rows {
  if {$row_stage ne $stage} {
    continue
  }
  set registers [get_cells -quiet $patterns]
  if {[llength $registers] == 0} {
    error "no register matches $patterns"
  }
  set paths [find_timing_paths -$side $registers -path_delay max -sort_by_slack -group_path_count 1]
  if {[llength $paths] == 0} {
    error "no timed path $side $patterns"
  }
  set slack [get_property [lindex $paths 0] slack]
  set loads "-"
  if {$side eq "from"} {
    set fanouts {}
    foreach register $registers {
      lappend fanouts [output_loads [[ord::get_db_block] findInst [get_full_name $register]]]
    }
    set fanouts [lsort -integer $fanouts]
    set loads "[lindex $fanouts 0] to [lindex $fanouts end]"
  }
  append text [format "%-36s %-4s %5d registers  loads %-10s  worst %+8.1f ps  %s\n" $label $side \
                 [llength $registers] $loads $slack [get_full_name [get_property [lindex $paths 0] endpoint]]]
}

set channel [open $::env(COPY_SLACK_OUT) w]
puts -nonewline $channel $text
close $channel
