# ==============================================================================
# clock_offsets.tcl
# Each clock branch's offset from the port budgets' reference, at one corner
# ==============================================================================

# The port budgets count from the mean clock arrival of a clock's registers
# (the constraints' reference). This session, of one corner like sign-off's,
# splits the clk registers by the branch that clocks them, the root gate's or
# the free root buffer's, and gives each branch's mean arrival against the
# reference, the root gate's delay and the worst receiver input slacks.

source [file join [file dirname [info script]] settings.tcl]

set corner $::env(OFFSET_CORNER)
foreach lib $::env(OFFSET_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_IN).spef

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Branches
# ------------------------------------------------------------------------------

# Instances below a net, through buffers, inverters and clock gates, to the
# first register or macro
proc sinks_below {net} {
  set found [dict create]
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|ICG|HB)} $master]} {
          foreach out [$inst getITerms] {
            if {[$out getIoType] eq "OUTPUT" && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        } else {
          dict set found [string map {\\ {}} [$inst getName]] 1
        }
      }
    }
    set nets $next
  }
  return $found
}

set root_gate [$block findInst [get_full_name [lindex [get_cells -hierarchical $root_gate_pattern] 0]]]
set root_free [$block findInst clk_free_root]
if {$root_gate eq "NULL" || $root_free eq "NULL"} {
  error "no root gate or free root buffer in $::env(STAGE_IN).odb"
}
set gated [sinks_below [[$root_gate findITerm GCLK] getNet]]
set free  [sinks_below [[$root_free findITerm Y] getNet]]

# ------------------------------------------------------------------------------
# Arrivals
# ------------------------------------------------------------------------------

# Midway between the early and late arrival of the rising edge, in ps, as the
# reference takes it; macros and clock gates are no sinks
proc middle {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

foreach branch {all gated free other} {
  set sum($branch) 0.0
  set count($branch) 0
}
foreach pin [all_registers -rise_clock [get_clocks clk] -edge_triggered -clock_pins] {
  set cell [get_property $pin instance]
  if {[get_property $cell is_macro]} {
    continue
  }
  if {[regexp {^ICG} [get_property $cell ref_name]]} {
    continue
  }
  set name [string map {\\ {}} [get_full_name $cell]]
  set time [middle $pin]
  if {$time eq ""} {
    error "$name has no arrival of clk"
  }
  set branch [expr {[dict exists $gated $name] ? "gated" : [dict exists $free $name] ? "free" : "other"}]
  foreach key [list all $branch] {
    set sum($key) [expr {$sum($key) + $time}]
    incr count($key)
  }
}
if {$count(gated) == 0 || $count(free) == 0} {
  error "a branch without registers: gated $count(gated), free $count(free)"
}
foreach branch {all gated free other} {
  set mean($branch) [expr {$count($branch) ? $sum($branch) / $count($branch) : 0.0}]
}

set gate_clk  [get_pins [get_full_name [get_cells [$root_gate getName]]]/CLK]
set gate_out  [get_pins [get_full_name [get_cells [$root_gate getName]]]/GCLK]
set free_in   [get_pins clk_free_root/A]
set free_out  [get_pins clk_free_root/Y]

proc slack_of {ports side} {
  set path [lindex [find_timing_paths -from $ports -path_delay $side -group_path_count 1] 0]
  if {$path eq ""} {
    error "no $side path from the receiver's inputs"
  }
  return [expr {[get_property $path slack]}]
}
set vin [get_ports {vin_tdata[*] vin_tvalid vin_tlast vin_tuser[*]}]

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set lines {}
lappend lines "corner $corner"
lappend lines [format "reference (mean of %d clk registers) %.1f ps; sign-off's mean_clock_arrival %.1f ps" \
  $count(all) $mean(all) [expr {[mean_clock_arrival clk] * 1.0}]]
foreach branch {gated free other} {
  lappend lines [format "%-5s branch: %5d registers, mean %.1f ps, offset %+.1f ps" \
    $branch $count($branch) $mean($branch) [expr {$mean($branch) - $mean(all)}]]
}
lappend lines [format "root gate %s (%s): CLK to GCLK %.1f ps" [$root_gate getName] \
  [[$root_gate getMaster] getName] [expr {[middle $gate_out] - [middle $gate_clk]}]]
lappend lines [format "free root buffer (%s): A to Y %.1f ps" \
  [[$root_free getMaster] getName] [expr {[middle $free_out] - [middle $free_in]}]]
lappend lines [format "receiver inputs: setup %+.1f ps, hold %+.1f ps" \
  [slack_of $vin max] [slack_of $vin min]]

set channel [open $::env(OFFSET_OUT) w]
foreach line $lines {
  puts "Offsets: $line"
  puts $channel $line
}
close $channel
