# ==============================================================================
# recover_power.tcl
# Threshold voltage recovery on the routed extraction
# ==============================================================================

# Sourced by a level's recovery stage once its design, constraints and routed
# parasitics are read, with these settings of the level:
#   recover_setup_guard  setup slack at SS that every path keeps, ps
#   recover_hold_guard   hold slack that every path keeps, ps
#   recover_steps        slack above the guard that a cell needs in each pass
#   recover_batches      interleaved batches of cells in each pass
#   recover_kept         further instances that keep their cell
#   recover_barred       cells that no instance is swapped to
#   recover_reports      folder of the stage's reports
# Only the threshold voltage changes. Each flavour of a cell has the same
# footprint and pin shapes, so no cell moves and no wire changes.

set block [ord::get_db_block]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Cells kept
# ------------------------------------------------------------------------------

proc vt_of {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master_name -> stem vt]} {
    return [list $stem $vt]
  }
  return {}
}

set next_vt [dict create SL L L R]

# Clock nets by their type, and nets that reach a port of the level
set clock_insts [dict create]
set port_insts  [dict create]
foreach net [$block getNets] {
  set clock [expr {[$net getSigType] eq "CLOCK"}]
  set port  [expr {[llength [$net getBTerms]] > 0 && [$net getSigType] eq "SIGNAL"}]
  if {!$clock && !$port} {
    continue
  }
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {$clock && [$iterm isOutputSignal]} {
      dict set clock_insts $name 1
    }
    if {$port} {
      dict set port_insts $name 1
    }
  }
}

# Clock pins that the timer sees, for trees whose nets carry no type
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {[sta::is_clock $pin]} {
    dict set clock_insts [get_full_name [get_cells -of_objects $pin]] 1
  }
}

set kept_names [dict create]
foreach inst $recover_kept {
  dict set kept_names [$inst getName] 1
}

# Every instance falls in one group, and only registers and combinational
# cells may change
set groups     [dict create]
set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$inst getName]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}
      || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]
      || [string match FILLER* [$master getName]]} {
    continue
  }
  if {[llength [vt_of [$master getName]]] == 0} {
    continue
  }
  if {[string match spare_c* $name]} {
    set group spare
  } elseif {[dict exists $clock_insts $name] || [string match ICG* [$master getName]]} {
    set group clock
  } elseif {[dict exists $port_insts $name]} {
    set group port
  } elseif {[$inst isDoNotTouch] || [dict exists $kept_names $name]} {
    set group kept
  } elseif {[$master isSequential]} {
    set group register
  } else {
    set group combinational
  }
  dict set groups $name $group
  if {$group in {register combinational}} {
    lappend candidates $inst
  }
}
puts "Recovery: [llength $candidates] candidate cells of [dict size $groups]"

# ------------------------------------------------------------------------------
# Slack of a cell
# ------------------------------------------------------------------------------

# Worst setup and hold slack of the paths through an instance, in ps, over
# its signal pins and the drivers of its inputs, since a new flavour also
# changes the load that those drivers see
proc cell_slacks {inst} {
  set setup 1e30
  set hold  1e30
  set pins  {}
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    # A register's clock pin loads its leaf, which clocks its neighbours too
    if {[sta::is_clock $pin]} {
      foreach neighbour [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
        foreach other [get_pins -quiet -of_objects [get_cells -of_objects $neighbour]] {
          if {![sta::is_clock $other]} {
            lappend pins $other
          }
        }
      }
      continue
    }
    lappend pins $pin
    # Every output of a driver counts, since a full adder's sum follows the
    # load on its carry
    if {[get_property $pin direction] eq "input"} {
      foreach net [get_nets -quiet -of_objects $pin] {
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
          lappend pins {*}[get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == output"]
        }
      }
    }
  }
  foreach pin $pins {
    set max [get_property $pin slack_max]
    set min [get_property $pin slack_min]
    if {$max ne "INF" && $max < $setup} {
      set setup $max
    }
    if {$min ne "INF" && $min < $hold} {
      set hold $min
    }
  }
  list $setup $hold
}

proc swap_vt {inst vt} {
  lassign [vt_of [[$inst getMaster] getName]] stem
  replace_cell [get_cells [$inst getName]] ${stem}$vt
}

proc worst_slack {side} {
  with_output_to_variable text [list report_worst_slack -$side -digits 3]
  if {![regexp {worst slack \S+ (\S+)} $text -> value]} {
    error "no worst slack in: $text"
  }
  return $value
}

proc violation_count {} {
  expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}
}

# ------------------------------------------------------------------------------
# Passes
# ------------------------------------------------------------------------------

# Setup slack of every endpoint, for the guard's derivation
proc write_endpoints {file} {
  set channel [open $file w]
  foreach pin [all_registers -data_pins] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF"} {
      puts $channel "[get_full_name $pin]\t$slack"
    }
  }
  foreach port [all_outputs] {
    set slack [get_property $port slack_max]
    if {$slack ne "INF"} {
      puts $channel "[get_full_name $port]\t$slack"
    }
  }
  close $channel
}
file mkdir $recover_reports
write_endpoints $recover_reports/endpoints_before.tsv

# Each pass moves every cell whose paths keep the guard plus the pass's step
# one flavour up, then takes back those whose paths fell under a guard,
# until none does. A cell taken back may go up in a later, finer pass.
set start_setup      [worst_slack max]
set start_hold       [worst_slack min]
set start_violations [violation_count]
set setup_floor      [expr {min($start_setup, $recover_setup_guard)}]
set hold_floor       [expr {min($start_hold, $recover_hold_guard)}]

# Every endpoint keeps the guard, or its own slack where that was lower
set watched_pins   {}
set watched_floors {}
foreach pin [all_registers -data_pins] {
  set slack [get_property $pin slack_max]
  if {$slack ne "INF"} {
    lappend watched_pins $pin
    lappend watched_floors [expr {min($slack, $recover_setup_guard) - 0.01}]
  }
}

proc sunk_endpoints {} {
  global watched_pins watched_floors
  set sunk {}
  foreach pin $watched_pins floor $watched_floors {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && $slack < $floor} {
      lappend sunk $pin
    }
  }
  return $sunk
}
set original [dict create]
foreach inst $candidates {
  dict set original [$inst getName] [lindex [vt_of [[$inst getMaster] getName]] 1]
}
set frozen [dict create]
set log    {}

# Cells of one path that go up in the same pass each spend its slack, so a
# step runs in interleaved batches, each timed after the one before
set batches [lrepeat $recover_batches {}]
set index 0
foreach inst $candidates {
  set batch [expr {$index % $recover_batches}]
  lset batches $batch [concat [lindex $batches $batch] [list $inst]]
  incr index
}

set passes {}
foreach step $recover_steps {
  for {set batch 0} {$batch < $recover_batches} {incr batch} {
    lappend passes $step $batch
  }
}

foreach {step batch} $passes {
  set moved {}
  foreach inst [lindex $batches $batch] {
    set name [$inst getName]
    if {[dict exists $frozen $name]} {
      continue
    }
    set vt [lindex [vt_of [[$inst getMaster] getName]] 1]
    if {![dict exists $next_vt $vt]} {
      continue
    }
    lassign [vt_of [[$inst getMaster] getName]] stem
    set target ${stem}[dict get $next_vt $vt]
    if {$target in $recover_barred || [$db findMaster $target] eq "NULL"} {
      continue
    }
    lassign [cell_slacks $inst] setup hold
    if {$setup < $recover_setup_guard + $step || $hold < $recover_hold_guard} {
      continue
    }
    lappend moved [list $inst $vt]
  }
  foreach entry $moved {
    lassign $entry inst vt
    swap_vt $inst [dict get $next_vt $vt]
  }

  set taken_back 0
  set pending $moved
  while {[llength $pending]} {
    set again {}
    set kept  {}
    foreach entry $pending {
      lassign $entry inst vt
      lassign [cell_slacks $inst] setup hold
      if {$setup < $recover_setup_guard || $hold < $recover_hold_guard} {
        swap_vt $inst $vt
        incr taken_back
        lappend again $entry
      } else {
        lappend kept $entry
      }
    }
    if {[llength $again] == 0} {
      break
    }
    set pending $kept
  }

  # A path can still sink a little under its floor through a neighbour that
  # the cells' own slacks miss. First the pass's cells that touch such a path
  # go back (on it, loading its nets or sharing a clock leaf with its
  # registers), then those nearest the guard in a widening band, and the
  # whole pass if that is not enough.
  for {set round 0} {$round < 20} {incr round} {
    set sunk [sunk_endpoints]
    if {[llength $sunk]} {
      set paths [find_timing_paths -path_delay max -to [lrange $sunk 0 19] -endpoint_path_count 1]
    } elseif {[worst_slack min] < $hold_floor} {
      set paths [find_timing_paths -path_delay min -group_path_count 5]
    } else {
      break
    }
    set near [dict create]
    foreach path $paths {
      foreach point [get_property $path points] {
        set cell [get_cells -of_objects [get_property $point pin]]
        foreach net [get_nets -quiet -of_objects [get_pins -of_objects $cell]] {
          foreach other [get_pins -quiet -of_objects $net] {
            dict set near [get_full_name [get_cells -of_objects $other]] 1
          }
        }
      }
    }
    set kept {}
    set found 0
    foreach entry $pending {
      lassign $entry inst vt
      if {[dict exists $near [$inst getName]]} {
        swap_vt $inst $vt
        incr taken_back
        incr found
      } else {
        lappend kept $entry
      }
    }
    set pending $kept
    if {$found == 0} {
      break
    }
  }

  set band 1.0
  while {[llength [sunk_endpoints]] || [worst_slack min] < $hold_floor} {
    if {$band > 64.0} {
      foreach entry $pending {
        lassign $entry inst vt
        swap_vt $inst $vt
        incr taken_back
      }
      break
    }
    set kept {}
    foreach entry $pending {
      lassign $entry inst vt
      lassign [cell_slacks $inst] setup hold
      if {$setup < $recover_setup_guard + $band || $hold < $recover_hold_guard + $band} {
        swap_vt $inst $vt
        incr taken_back
      } else {
        lappend kept $entry
      }
    }
    set pending $kept
    set band [expr {$band * 2.0}]
  }

  # Weaker drive can break a slew or load limit: the pass's cells on the
  # offending nets go back
  if {[violation_count] > $start_violations} {
    foreach entry $moved {
      lassign $entry inst vt
      if {[dict exists $frozen [$inst getName]]} {
        continue
      }
      swap_vt $inst $vt
      dict set frozen [$inst getName] 1
      incr taken_back
    }
  }

  set line [format "Recovery: step %5.1f ps, batch %d, %6d cells moved up, %6d taken back, setup %.2f ps, hold %.2f ps" \
    $step $batch [llength $moved] $taken_back [worst_slack max] [worst_slack min]]
  puts $line
  lappend log $line
}

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set end_setup      [worst_slack max]
set end_hold       [worst_slack min]
set end_violations [violation_count]
if {$end_setup < $setup_floor || [llength [sunk_endpoints]]} {
  error "recovery left [llength [sunk_endpoints]] endpoints under their floor, setup $end_setup ps against a guard of $recover_setup_guard ps"
}
if {$end_hold < $hold_floor} {
  error "recovery left hold at $end_hold ps, under its guard of $recover_hold_guard ps"
}
if {$end_violations > $start_violations} {
  error "recovery added [expr {$end_violations - $start_violations}] slew or load violations"
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

# Cells by group and flavour before and after, and the moves of each group
set before [dict create]
set after  [dict create]
set moves  [dict create]
dict for {name group} $groups {
  set inst [$block findInst $name]
  set now  [lindex [vt_of [[$inst getMaster] getName]] 1]
  set was  [expr {[dict exists $original $name] ? [dict get $original $name] : $now}]
  dict incr before "$group $was"
  dict incr after  "$group $now"
  if {$was ne $now} {
    dict incr moves "$group $was $now"
  }
}

write_endpoints $recover_reports/endpoints_after.tsv
set channel [open $recover_reports/recovery.txt w]
puts $channel [format "%-14s %-5s %8s %8s" group vt before after]
foreach group {clock register combinational port spare kept} {
  foreach vt {SL L R} {
    set count_before [expr {[dict exists $before "$group $vt"] ? [dict get $before "$group $vt"] : 0}]
    set count_after  [expr {[dict exists $after "$group $vt"] ? [dict get $after "$group $vt"] : 0}]
    puts $channel [format "%-14s %-5s %8d %8d" $group $vt $count_before $count_after]
  }
}
puts $channel ""
puts $channel [format "%-14s %-5s %-5s %8s" group from to cells]
dict for {key count} $moves {
  lassign $key group was now
  puts $channel [format "%-14s %-5s %-5s %8d" $group $was $now $count]
}
puts $channel ""
puts $channel [join $log \n]
puts $channel [format "setup %.2f ps to %.2f ps, hold %.2f ps to %.2f ps, slew and load violations %d to %d" \
  $start_setup $end_setup $start_hold $end_hold $start_violations $end_violations]
close $channel
puts "Recovery: [tcl::mathop::+ 0 {*}[dict values $moves]] cells moved up, report in $recover_reports/recovery.txt"
