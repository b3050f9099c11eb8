# ==============================================================================
# cts.tcl
# Clock root, trees and repair of the top
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set ::env(SDC_INPUT_HOLD_MARGIN) $input_hold_margin

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_corners.tcl
read_db $::env(STAGE_IN).odb
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/release_scan_enable.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $clock_layer
set_dont_use $::env(DONT_USE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Root
# ------------------------------------------------------------------------------

# The port drives the root gate and its enable flop directly, ahead of every
# tree, so that the gating check sees the gate's own delay alone. The free
# registers hang on a root buffer beside them, whose net gets the free tree.
set root_gate   [lindex [get_cells -hierarchical $root_gate_pattern] 0]
set root_enable [lindex [get_cells -hierarchical $root_enable_pattern] 0]
set gate_inst   [$block findInst [get_full_name $root_gate]]
set enable_inst [$block findInst [get_full_name $root_enable]]
set port_net    [$block findNet clk]
set gated_net   [[$gate_inst findITerm GCLK] getNet]

set root_master [[ord::get_db] findMaster $root_buffer]
set root_inst   [odb::dbInst_create $block $root_master clk_free_root]
set free_net    [odb::dbNet_create $block clk_free]
$free_net setSigType CLOCK
lassign [$gate_inst getLocation] gate_x gate_y
$root_inst setLocation [expr {$gate_x + int(2.0 * $dbu)}] $gate_y
$root_inst setPlacementStatus PLACED

foreach iterm [$port_net getITerms] {
  set inst [$iterm getInst]
  if {$inst eq $gate_inst || $inst eq $enable_inst} {
    continue
  }
  $iterm disconnect
  $iterm connect $free_net
}
[$root_inst findITerm A] connect $port_net
[$root_inst findITerm Y] connect $free_net
puts "Root: [$gate_inst getName] and [$enable_inst getName] on the port, [llength [$free_net getITerms]] pins on clk_free"

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The tree builder would put the SRAMs on the tiles' macro tree, far ahead of
# the registers that they talk to. Their clock pins are taken off before the
# tree is built and joined to the nearest leaf of the register tree after.
set sram_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend sram_pins [list $iterm [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "SRAMs: [llength $sram_pins] clock pins taken off the trees"

# The tiles' clock pins come off too, and get branches of their own below
set tile_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master} {
    set iterm [$inst findITerm clk]
    if {[$iterm getNet] ne $gated_net} {
      error "[$inst getName]/clk is not on the gated clock"
    }
    lappend tile_pins $iterm
    $iterm disconnect
  }
}
puts "Root: [llength $tile_pins] tile clock pins taken off the gated tree"

# ------------------------------------------------------------------------------
# Trees
# ------------------------------------------------------------------------------

clock_tree_synthesis -max_skew $max_skew -buf_list $clock_buffers \
  -clk_nets [list clk_free [$gated_net getName] aclk]

# ------------------------------------------------------------------------------
# Root gate
# ------------------------------------------------------------------------------

# The RTL instantiates a regular-Vt gate of the smallest drive, whose delay
# grows more from FF to SS than the trees' super-low-Vt buffers. It takes
# the trees' threshold voltage here, at the drive that clocks its tree's
# first buffers earliest at SS.
proc sink_arrival {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    set worst [expr {max($worst, [get_property $pin arrival_max_rise])}]
  }
  return $worst
}

set root_gate_cells {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL ICGx5_ASAP7_75t_SL}
set_propagated_clock [all_clocks]
set best_gate ""
foreach name $root_gate_cells {
  $gate_inst swapMaster [[ord::get_db] findMaster $name]
  estimate_parasitics -placement
  set arrival [sink_arrival $gated_net]
  if {$best_gate eq "" || $arrival < $best_arrival} {
    set best_gate $name
    set best_arrival $arrival
  }
}
$gate_inst swapMaster [[ord::get_db] findMaster $best_gate]
puts [format "Root: gate %s, first buffers clocked at %.1f ps" $best_gate $best_arrival]

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------

# Each SRAM gets a leaf buffer of its own beside its clock pin, driven from
# the net that drives the nearest leaf of the tree that the pin was on, so
# that the SRAM is clocked with the registers around it.
proc tree_leaves {block root_name buffers} {
  set leaves {}
  set nets [list [$block findNet $root_name]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set sinks 0
      foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        if {[lsearch -exact $buffers [[$inst getMaster] getName]] >= 0} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          incr sinks
        }
      }
      if {$sinks > 0} {
        lappend leaves $net
      }
    }
    set nets $next
  }
  return $leaves
}

# The buffer starts on the net that drives the nearest leaf and moves up the
# tree until the SRAM is clocked sram_clock_advance ahead of that leaf's
# registers. The SRAMs need 50 ps of hold on every input, which an earlier
# clock gives them without a buffer on each of their 3,000 input pins.
set_propagated_clock [all_clocks]

proc register_arrival {net_name} {
  set sum 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    if {[get_property $pin is_register_clock]} {
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

# Worst slew at the input pins on a net, at the slow corner's estimate
proc net_input_slew {net_name} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_max_$edge]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set leaves_of   [dict create]
set leaf_master [[ord::get_db] findMaster $sram_leaf_buffer]
foreach entry $sram_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves_of $root_name]} {
    dict set leaves_of $root_name [tree_leaves $block $root_name $clock_buffers]
  }
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [dict get $leaves_of $root_name] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  set parent_net [[[$best getInst] findITerm A] getNet]
  set sram_name  [[$iterm getInst] getName]
  set buffer     [odb::dbInst_create $block $leaf_master "clkbuf_sram_[llength [$block getInsts]]"]
  set leaf_net   [odb::dbNet_create $block "[$buffer getName]_net"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
  $buffer setPlacementStatus PLACED

  estimate_parasitics -placement
  set target [expr {[register_arrival [[$best getNet] getName]] - $sram_clock_advance}]
  set sram_pin [get_pins -of_objects [get_nets [$leaf_net getName]] -filter "direction == input"]
  set level 0
  while {[get_property $sram_pin arrival_max_rise] > $target && $level < 4} {
    set driver [$parent_net getFirstOutput]
    if {$driver eq "NULL" || [lsearch -exact $clock_buffers [[[$driver getInst] getMaster] getName]] < 0} {
      break
    }
    set child_net  $parent_net
    set parent_net [[[$driver getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent_net
    estimate_parasitics -placement
    # A net high in the tree spans a stripe, and each SRAM buffer on it adds
    # a long branch: the climb stops below the level whose slew would pass
    # the bound
    if {[net_input_slew [$parent_net getName]] > $sram_leaf_max_slew} {
      set parent_net $child_net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $parent_net
      estimate_parasitics -placement
      break
    }
    incr level
  }
  puts [format "SRAMs: %s clocked at %.1f ps, %d levels over its leaf, against %.1f ps" \
    $sram_name [get_property $sram_pin arrival_max_rise] $level $target]
}
puts "SRAMs: [llength $sram_pins] leaf buffers on [dict size $leaves_of] trees"
detailed_placement

# ------------------------------------------------------------------------------
# Balance of the free and AXI4-Lite trees
# ------------------------------------------------------------------------------

# The gated tree waits for the tiles' own trees, so its registers are clocked
# last. The free tree and the aclk tree exchange data with them, so each is
# delayed at its root, one buffer at a time, until its registers' mean
# arrival is within half a buffer of the gated registers'.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean_arrival {block root_name buffers} {
  set sum 0.0
  set count 0
  foreach leaf [tree_leaves $block $root_name $buffers] {
    foreach pin [get_pins -of_objects [get_nets [$leaf getName]] -filter "direction == input"] {
      set inst [get_property $pin instance]
      if {[get_property $inst is_macro] || ![get_property $pin is_register_clock]} {
        continue
      }
      set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
      incr count
    }
  }
  return [expr {$sum / $count}]
}

set target [mean_arrival $block [$gated_net getName] $clock_buffers]
set delay_master [[ord::get_db] findMaster $delay_buffer]
foreach {tree head_pins} [list clk_free [list [$root_inst findITerm A]] aclk [[$block findNet aclk] getITerms]] {
  set source_net [$block findNet [expr {$tree eq "clk_free" ? "clk" : "aclk"}]]
  set head {}
  foreach iterm $head_pins {
    if {[$iterm getIoType] eq "INPUT"} {
      lappend head $iterm
    }
  }
  lassign [[lindex $head 0] getAvgXY] found x y
  set added 0
  set step 0.0
  set tree_root $tree
  while {1} {
    set mean [mean_arrival $block $tree_root $clock_buffers]
    if {$target - $mean <= $step / 2.0 || $added >= $max_delay_buffers} {
      break
    }
    set buffer [odb::dbInst_create $block $delay_master "clkdelay_${tree}_$added"]
    set net    [odb::dbNet_create $block "clkdelay_${tree}_${added}_net"]
    $net setSigType CLOCK
    foreach iterm $head {
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm A] connect $source_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    if {$added == 0 && $tree eq "aclk"} {
      set tree_root [$net getName]
    }
    set head [list [$buffer findITerm A]]
    estimate_parasitics -placement
    set step [expr {[mean_arrival $block $tree_root $clock_buffers] - $mean}]
    incr added
  }
  puts [format "Balance: %s delayed by %d buffers, mean arrival %.1f ps against %.1f ps" \
    $tree $added [mean_arrival $block $tree_root $clock_buffers] $target]
}
detailed_placement

# ------------------------------------------------------------------------------
# Tile clock branches
# ------------------------------------------------------------------------------

# The tree builder hung the tiles on leaves of its own, and those of the
# tiles farthest from the root came 30 to 45 ps after the gated registers'
# mean, which no delay can take back. Each tile gets a branch of its own from
# a buffer on the root gate's output: a row of tree buffers along the north
# strip to the tile's pin column, and down to the pin, through the row
# channel for the lower row, with no span over tile_branch_span. The branch
# arrives early and the balance below delays it.
set branch_master [[ord::get_db] findMaster $tile_branch_buffer]
set span          [expr {round($tile_branch_span * $dbu)}]
lassign [$gate_inst getLocation] root_x root_y
set branch_root   [odb::dbInst_create $block $branch_master clk_tile_root]
set branch_net    [odb::dbNet_create $block clk_tile_root_net]
$branch_net setSigType CLOCK
[$branch_root findITerm A] connect $gated_net
[$branch_root findITerm Y] connect $branch_net
$branch_root setLocation [expr {$root_x - int(2.0 * $dbu)}] $root_y
$branch_root setPlacementStatus PLACED

proc branch_point {name master x y source} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

foreach iterm $tile_pins {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set lower  [expr {[$inst getOrient] eq "MX"}]
  set prefix "clk_tile_[$inst getId]"
  set net    $branch_net
  set x      $root_x
  set count  0

  # Along the north strip to the pin's column
  set steps [expr {int(ceil(abs($pin_x - $root_x) / double($span)))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$root_x + ($pin_x - $root_x) * $step / double($steps)}]
    set net [branch_point ${prefix}_$count $branch_master $x $root_y $net]
    incr count
  }

  # Down to the pin, through the row channel for the lower row
  if {$lower} {
    set net [branch_point ${prefix}_$count $branch_master $pin_x \
               [expr {[$box yMax] + round($row_channel / 2 * $dbu)}] $net]
    incr count
  }
  $iterm connect $net
  puts [format "Root: %s on a branch of %d buffers" [$inst getName] [expr {$count + 1}]]
}
detailed_placement

# ------------------------------------------------------------------------------
# Balance of the tiles
# ------------------------------------------------------------------------------

# A tile's registers are clocked its own insertion after its clock pin, which
# its timing view gives as max_clock_tree_path, taken here as the mean of the
# rise table. Buffers go in front of a tile's pin one at a time, each the one
# of the delay buffers that brings the tile's registers nearest the gated
# registers' mean less tile_lead, tried in place and timed before it is
# kept, and none is kept that would leave the tile further from it. The
# tiles' registers are the gated branch's latest sinks, and on the first
# top of release 1.3 they ended 2.5 ps over its 400 ps at SS, so they are
# aimed a little ahead of the mean.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set channel [open $::env(TILE_LIB_SS)]
set text [read $channel]
close $channel
if {![regexp {max_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\("([^"]+)"\)} $text -> values]} {
  error "no max_clock_tree_path in $::env(TILE_LIB_SS)"
}
set tile_insertion 0.0
foreach value [split $values ,] {
  set tile_insertion [expr {$tile_insertion + $value / double([llength [split $values ,]])}]
}

proc insert_in_front {iterm master name x y} {
  set block  [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master $name]
  set net    [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc take_out {iterm buffer} {
  set net    [$iterm getNet]
  set source [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $net
}

set tile_target [expr {$target - $tile_lead}]

proc tile_error {pin} {
  upvar tile_target target tile_insertion tile_insertion
  expr {$target - [get_property $pin arrival_max_rise] - $tile_insertion}
}

set delay_masters [lmap name $delay_buffers {[ord::get_db] findMaster $name}]
foreach iterm $tile_pins {
  set inst [$iterm getInst]
  set pin  [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
  lassign [$iterm getAvgXY] found x y
  set kept {}
  while {[llength $kept] < $max_delay_buffers} {
    set error [expr {abs([tile_error $pin])}]
    set best  ""
    foreach master $delay_masters {
      set trial [insert_in_front $iterm $master clkdelay_trial $x $y]
      estimate_parasitics -placement
      set trial_error [expr {abs([tile_error $pin])}]
      take_out $iterm $trial
      if {$trial_error < $error} {
        set error $trial_error
        set best  $master
      }
    }
    if {$best eq ""} {
      break
    }
    insert_in_front $iterm $best "clkdelay_[$inst getId]_[llength $kept]" $x $y
    lappend kept [$best getName]
  }
  estimate_parasitics -placement
  puts [format "Balance: %s delayed by %d buffers (%s), registers at %.1f ps against %.1f ps" \
    [$inst getName] [llength $kept] [join $kept " "] [expr {$tile_target - [tile_error $pin]}] $tile_target]
}
detailed_placement

# ------------------------------------------------------------------------------
# Port registers of clk
# ------------------------------------------------------------------------------

# Sign-off holds the registers on clk's port paths within 37 ps (5% of the
# period) of their mean arrival. With the spare flops in the east column the
# tree clocked the output link's registers 63 ps ahead of that mean, so each
# leaf whose port registers lie early is delayed in front of its buffer until
# they lie within port_window of the mean. Sign-off counts the scan chains'
# end registers on clk too: the head of chain 16 lay 35 ps late on release
# 1.2. Taken into the delay rounds, they moved the mean so that the first
# top built that way read 46 ps less setup on its video inputs before the
# ECO stage's repair, so they join only the check that follows: an
# early one gets delay buffers of its own, a late one a leaf buffer of its own
# higher up its tree.
set port_patterns {vin_* vout_*}
set late_patterns {vin_* vout_* scan_in* scan_out*}
set port_clock    clk
set port_window   12.0        ;# ps
set port_rounds   4
set port_climb    3           ;# levels at most over a late register's leaf
set port_leaf_buffer BUFx4_ASAP7_75t_SL

# Registers reached from the ports through combinational cells alone
proc port_register_pins {patterns} {
  set block [ord::get_db_block]
  set found [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list [$bterm getNet]]
    for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
      set next {}
      foreach net $nets {
        if {$net eq "NULL"} {
          continue
        }
        foreach iterm [$net getITerms] {
          if {$forward != [$iterm isInputSignal]} {
            continue
          }
          set inst   [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$inst findITerm CLK] ne "NULL" && [string match *DFF* [$master getName]] || [string match SDF* [$master getName]]} {
            dict set found [$inst getName] [$inst findITerm CLK]
            continue
          }
          foreach other [$inst getITerms] {
            if {[$other isOutputSignal] == $forward && [$other getNet] ne "NULL"
                && [[$other getNet] getSigType] eq "SIGNAL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
      set nets [lsort -unique $next]
    }
  }
  set pins {}
  foreach name [dict keys $found] {
    set pin [get_pins -quiet "$name/CLK"]
    if {[llength $pin] != 1} {
      error "no single clock pin for $name"
    }
    if {[get_full_name [get_property $pin clocks]] eq $::port_clock} {
      lappend pins $pin
    }
  }
  return $pins
}

proc port_leaves {pins} {
  set leaves [dict create]
  set sum 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set sum [expr {$sum + $arrival}]
    set net [[ord::get_db_block] findNet [get_full_name [get_nets -of_objects $pin]]]
    dict lappend leaves [$net getName] $arrival
  }
  list [expr {$sum / [llength $pins]}] $leaves
}

estimate_parasitics -placement
set port_pins [port_register_pins $port_patterns]
if {[llength $port_pins] == 0} {
  error "no port registers on $port_patterns"
}
set port_delays 0
for {set round 0} {$round < $port_rounds} {incr round} {
  lassign [port_leaves $port_pins] port_mean leaves
  set moved 0
  dict for {net_name arrivals} $leaves {
    set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    if {$port_mean - $leaf_mean <= $port_window} {
      continue
    }
    set net    [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
      continue
    }
    set input [$driver findITerm A]
    lassign [$input getAvgXY] found x y
    insert_in_front $input [lindex $delay_masters 0] "clkdelay_port_${port_delays}" $x $y
    incr port_delays
    incr moved
  }
  estimate_parasitics -placement
  if {$moved == 0} {
    break
  }
}
# A late register climbs its tree on a leaf buffer of its own, one level at
# a time while that brings it nearer the mean, never past a clock gate
set port_climbed 0
set port_leaf_master [[ord::get_db] findMaster $port_leaf_buffer]
set port_pins [port_register_pins $late_patterns]
lassign [port_leaves $port_pins] port_mean leaves

# An early register of a chain's end gets delay buffers of its own in front
# of its clock pin, so that the leaf's other registers keep their clock
set port_delayed 0
foreach pin $port_pins {
  set iterm [$block findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  set early [expr {$port_mean - [get_property $pin arrival_max_rise]}]
  set count 0
  while {$port_mean - [get_property $pin arrival_max_rise] > $port_window && $count < $port_climb} {
    insert_in_front $iterm [lindex $delay_masters 0] "clkdelay_register_${port_delayed}" $x $y
    estimate_parasitics -placement
    incr port_delayed
    incr count
  }
  if {$count > 0} {
    puts [format "Balance: %s was %.1f ps early, %d delay buffers, now %.1f ps from the mean" \
      [get_full_name $pin] $early $count [expr {[get_property $pin arrival_max_rise] - $port_mean}]]
  }
}

foreach pin $port_pins {
  set late [expr {[get_property $pin arrival_max_rise] - $port_mean}]
  if {$late <= $port_window} {
    continue
  }
  set iterm    [$block findITerm [get_full_name $pin]]
  set old_net  [$iterm getNet]
  set driver   [$old_net getFirstOutput]
  if {$driver eq "NULL" || [$driver getInst] eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
    continue
  }
  set parent_net [[[$driver getInst] findITerm A] getNet]
  set buffer [odb::dbInst_create $block $port_leaf_master "clkbuf_port_${port_climbed}"]
  set leaf   [odb::dbNet_create $block "clkbuf_port_${port_climbed}_net"]
  $leaf setSigType CLOCK
  lassign [$iterm getAvgXY] found x y
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf
  $iterm disconnect
  $iterm connect $leaf
  estimate_parasitics -placement
  set level 1
  set best  [expr {abs([get_property $pin arrival_max_rise] - $port_mean)}]
  while {$level < $port_climb} {
    set up [$parent_net getFirstOutput]
    if {$up eq "NULL" || [lsearch -exact [concat $clock_buffers $delay_buffers $delay_buffer] \
                             [[[$up getInst] getMaster] getName]] < 0} {
      break
    }
    set child_net  $parent_net
    set parent_net [[[$up getInst] findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $parent_net
    estimate_parasitics -placement
    set error [expr {abs([get_property $pin arrival_max_rise] - $port_mean)}]
    if {$error >= $best} {
      set parent_net $child_net
      [$buffer findITerm A] disconnect
      [$buffer findITerm A] connect $parent_net
      estimate_parasitics -placement
      break
    }
    set best $error
    incr level
  }
  puts [format "Balance: %s was %.1f ps late, %d levels up on %s, now %.1f ps from the mean" \
    [get_full_name $pin] $late $level [$buffer getName] [expr {[get_property $pin arrival_max_rise] - $port_mean}]]
  incr port_climbed
}

lassign [port_leaves $port_pins] port_mean leaves
set spread 0.0
foreach pin $port_pins {
  set spread [expr {max($spread, abs([get_property $pin arrival_max_rise] - $port_mean))}]
}
puts [format "Balance: %d port registers of %s, %d leaf delay buffers, %d register delay buffers, %d leaf buffers, mean %.1f ps, farthest %.1f ps from it" \
  [llength $port_pins] $late_patterns $port_delays $port_delayed $port_climbed $port_mean $spread]
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# The port budgets count from the mean arrival at the registers, which the
# constraints find only once the tree is built, so they are read again
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/release_scan_enable.tcl
set_propagated_clock [all_clocks]

# The test ports were held constant at placement, so the nets of scan_en and
# scan_mode get their buffers here, once they are free
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)
file mkdir $reports

report_clock_skew > $reports/skew.rpt
report_clock_latency > $reports/latency.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_worst_slack -max > $reports/worst_slack.rpt
report_worst_slack -min >> $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
