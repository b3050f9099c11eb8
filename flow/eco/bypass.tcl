# ==============================================================================
# bypass.tcl
# CTRL.BYPASS made from spare cells of the routed top
# ==============================================================================

source $::env(FLOW_COMMON)/read_libraries.tcl
foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb
source $::env(BYPASS_NETS)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Spares and nets
# ------------------------------------------------------------------------------

# Netlist names carry no escapes, the database's escape their brackets
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [[ord::get_db_block] findNet [string map {[ \\[ ] \\]} $name]]
  }
  if {$net eq "NULL"} {
    error "net $name not found"
  }
  return $net
}

proc register_inst {prefix} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      return $inst
    }
  }
  error "no register $prefix"
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "instance $name not found"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of a net's pins
proc net_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    lassign [centre [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr count
  }
  if {$count == 0} {
    error "net [$net getName] has no pins"
  }
  list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]
}

# A spare is free while every input is on its cluster's tie net
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    if {[$mterm getIoType] eq "INPUT" && [$mterm getName] ni {SI SE CLK}} {
      if {$net eq "NULL" || ![string match spare_c*_tie_lo [$net getName]]} {
        return 0
      }
    }
    if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL" && ![string match SDFH* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# The nearest free spare whose name ends in the kind, such as nand2_ or gclk.
# Spares that an earlier route could not reach are left out.
set used {}
if {[info exists ::env(ECO_AVOID)] && [file exists $::env(ECO_AVOID)]} {
  set channel [open $::env(ECO_AVOID)]
  foreach name [split [read $channel] \n] {
    if {[string trim $name] ne ""} {
      lappend used [string trim $name]
      puts "Spare: [string trim $name] left out, unreachable in an earlier route"
    }
  }
  close $channel
}
set avoided [llength $used]
proc take_spare {kind point {master *}} {
  global used
  lassign $point x y
  set best ""
  set best_span 1e18
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![regexp "^spare_c\[0-9\]+_${kind}\[0-9\]+\$" $name] || $name in $used
        || ![string match $master [[$inst getMaster] getName]] || ![spare_free $inst]} {
      continue
    }
    lassign [centre $inst] spare_x spare_y
    set span [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$span < $best_span} {
      set best_span $span
      set best $inst
    }
  }
  if {$best eq ""} {
    error "no free spare of kind $kind"
  }
  lappend used [$best getName]
  $best setDoNotTouch 0
  puts [format "Spare: %-24s %-26s %.1f um away" [$best getName] [[$best getMaster] getName] \
    [expr {$best_span / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
  return $best
}

# A net that crosses the die passes a spare BUFx4 every repeater_reach um at
# most, since one BUFx4 over 285 um left 0.47 ns of slew at SS, against the
# 0.32 ns that sign-off allows. Returns the last net, which reaches the point.
set repeater_reach 100.0
proc repeat_to {net from to name} {
  lassign $from x0 y0
  lassign $to x1 y1
  set microns [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set span [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / $microns}]
  set count [expr {int(ceil($span / $::repeater_reach)) - 1}]
  for {set index 1} {$index <= $count} {incr index} {
    set share [expr {double($index) / ($count + 1)}]
    set point [list [expr {round($x0 + $share * ($x1 - $x0))}] [expr {round($y0 + $share * ($y1 - $y0))}]]
    set repeater [take_spare buf_ $point BUFx4*]
    join_pin $repeater A $net
    set net [output_net $repeater ${name}_$index]
  }
  return $net
}

# Of the nets of one function, the one whose pins and the point span the
# smallest box: every touched net is routed again in full, so a long net
# from a weak driver would take a new detour
proc nearest_net {names point} {
  lassign $point x y
  set best ""
  set best_span 1e18
  foreach name $names {
    set net [find_net $name]
    set x_min $x
    set x_max $x
    set y_min $y
    set y_max $y
    foreach iterm [$net getITerms] {
      lassign [centre [$iterm getInst]] pin_x pin_y
      set x_min [expr {min($x_min, $pin_x)}]
      set x_max [expr {max($x_max, $pin_x)}]
      set y_min [expr {min($y_min, $pin_y)}]
      set y_max [expr {max($y_max, $pin_y)}]
    }
    set span [expr {$x_max - $x_min + $y_max - $y_min}]
    if {$span < $best_span} {
      set best_span $span
      set best $net
    }
  }
  return $best
}

set touched {}
proc join_pin {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    if {[$old isDoNotTouch]} {
      $old setDoNotTouch 0
      lappend touched [$old getName]
      $iterm disconnect
      $old setDoNotTouch 1
    } else {
      lappend touched [$old getName]
      $iterm disconnect
    }
  }
  if {[$net isDoNotTouch]} {
    error "[$net getName] is dont_touch"
  }
  $iterm connect $net
  lappend touched [$net getName]
}

proc output_net {inst name} {
  global touched
  set net [odb::dbNet_create [ord::get_db_block] $name]
  [$inst findITerm Y] connect $net
  lappend touched $name
  return $net
}

proc nets_of {key} {
  global bypass_nets
  dict get $bypass_nets $key
}

# ------------------------------------------------------------------------------
# BYPASS, on aclk beside the control unit
# ------------------------------------------------------------------------------

# BYPASS takes w_data[1] on a CTRL write, and 0 in reset, from the same
# select as ENABLE
set control_point [centre [register_inst {u_control.cfg_enable$}]]
set bypass  [take_spare aclk $control_point]
set bypass_qn [[$bypass findITerm QN] getNet]
set inverter [take_spare inv_ [centre $bypass]]
join_pin $inverter A $bypass_qn
set bypass_net [output_net $inverter eco_bypass]

set next [take_spare ao22_ [centre $bypass]]
join_pin $next A1 [find_net [lindex [nets_of ctrl_select] 0]]
join_pin $next A2 [nearest_net [nets_of bypass_data] [centre $bypass]]
join_pin $next B1 $bypass_net
join_pin $next B2 [find_net [lindex [nets_of not_ctrl_select] 0]]
join_pin $bypass D [output_net $next eco_bypass_next]

# ------------------------------------------------------------------------------
# Read data: CTRL bit 1, and ID 0x44454932
# ------------------------------------------------------------------------------

# Bit 1 before its hold mux is the old value, or an ID read, or BYPASS on a
# CTRL read. Bit 0 loses the ID's 1 while a read is held.
set read_pin [lindex [nets_of read_one_pin] 0]
set read_inst [find_inst [file dirname $read_pin]]
set read_point [centre $read_inst]

set low [take_spare nor2_ $read_point]
join_pin $low A [find_net [lindex [nets_of address_4] 0]]
join_pin $low B [find_net [lindex [nets_of address_3] 0]]
set low_net [output_net $low eco_ctrl_low]

set page [take_spare and2_ $read_point]
join_pin $page A [find_net [lindex [nets_of register_page] 0]]
join_pin $page B [find_net [lindex [nets_of address_2] 0]]
set page_net [output_net $page eco_ctrl_page]

set ctrl_read [take_spare and2_ $read_point]
join_pin $ctrl_read A $low_net
join_pin $ctrl_read B $page_net
set ctrl_read_net [output_net $ctrl_read eco_ctrl_read]

set id_one [take_spare nand2_ $read_point]
join_pin $id_one A [nearest_net [nets_of not_id_read] $read_point]
join_pin $id_one B [find_net [lindex [nets_of not_read_one] 0]]
set id_one_net [output_net $id_one eco_read_id_one]

set value_one [take_spare ao22_ $read_point]
join_pin $value_one A1 $id_one_net
join_pin $value_one A2 $id_one_net
join_pin $value_one B1 $ctrl_read_net
join_pin $value_one B2 $bypass_net
join_pin $read_inst [file tail $read_pin] [output_net $value_one eco_read_one]

set zero_flop [register_inst {u_control.axil_rdata\[0\]$}]
set zero_d [find_net [lindex [nets_of read_zero_d] 0]]
set value_zero [take_spare ao22_ [centre $zero_flop]]
join_pin $value_zero A1 $zero_d
join_pin $value_zero A2 [nearest_net [nets_of not_id_read] [centre $zero_flop]]
join_pin $value_zero B1 $zero_d
join_pin $value_zero B2 [nearest_net [nets_of not_held] [centre $zero_flop]]
join_pin $zero_flop D [output_net $value_zero eco_read_zero]

# ------------------------------------------------------------------------------
# Tile start copy, on the gated clock beside the sequencer's copies
# ------------------------------------------------------------------------------

# QN inputs give start ? BYPASS : copy from one AOI22
set copy_point [centre [register_inst {u_engine.u_sequencer.th_copy\[0\]$}]]
set copy [take_spare gclk $copy_point]
set copy_qn [[$copy findITerm QN] getNet]
set copy_next [take_spare aoi22_ [centre $copy]]
join_pin $copy_next A1 [nearest_net [nets_of start] [centre $copy]]
# BYPASS crosses from the aclk tree to the gated tree, where a first route left
# 4.3 ps of hold at FF, so it passes a spare hold buffer
set hold [take_spare hb1_ [centre $copy]]
join_pin $hold A $bypass_qn
join_pin $copy_next A2 [output_net $hold eco_bypass_hold]
join_pin $copy_next B1 [nearest_net [nets_of not_start] [centre $copy]]
join_pin $copy_next B2 $copy_qn
join_pin $copy D [output_net $copy_next eco_copy_next]

# ------------------------------------------------------------------------------
# Output copy, on the free clock beside the blend
# ------------------------------------------------------------------------------

# The output unit takes its other tile copies in the west, beside the
# fallback, and blends in the east. The copy is held in the east, so that the
# weights' paths stay short, and out_start and the start copy cross the die
# once each, on buffers of their own that leave the west nets as they were,
# with repeaters on the way.
set weight_point [net_centre [find_net [lindex [nets_of weights] 0]]]
set west_point   [centre [register_inst {u_vout.fb_motion_th\[0\]$}]]

set output [take_spare clk $weight_point]
set output_qn [[$output findITerm QN] getNet]

set out_launch [take_spare buf_ $west_point BUFx4*]
join_pin $out_launch A [nearest_net [nets_of out_start] [centre $out_launch]]
set out_start_net [output_net $out_launch eco_out_start]
set out_start_net [repeat_to $out_start_net [centre $out_launch] [centre $output] eco_out_start]

set copy_launch [take_spare buf_ [centre $copy] BUFx4*]
join_pin $copy_launch A $copy_qn
set copy_east [output_net $copy_launch eco_copy_east]
set copy_east [repeat_to $copy_east [centre $copy_launch] [centre $output] eco_copy_east]

set out_invert [take_spare inv_ [centre $output]]
join_pin $out_invert A $out_start_net
set not_out_start_net [output_net $out_invert eco_not_out_start]

set output_next [take_spare aoi22_ [centre $output]]
join_pin $output_next A1 $out_start_net
join_pin $output_next A2 $copy_east
join_pin $output_next B1 $not_out_start_net
join_pin $output_next B2 $output_qn
join_pin $output D [output_net $output_next eco_output_next]

# ------------------------------------------------------------------------------
# Weights forced to zero
# ------------------------------------------------------------------------------

# Each weight bit's QN is ORed with the output copy, so that a bypassed tile
# reads w = 0. Readers that lead only to scan inputs stay on the flop, and so
# does a buffer that leads to a scan input and to logic: the logic behind it
# moves to the forced bit, so that no chain passes the OR gate.
proc scan_only {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach reader [$net getITerms] {
    if {[$reader isInputSignal] && ![scan_only $reader]} {
      return 0
    }
  }
  return 1
}

set invert [take_spare inv_ [centre $output]]
join_pin $invert A $output_qn
set output_net [output_net $invert eco_bypass_out]
set drive [take_spare buf_ [centre $output] BUFx4*]
join_pin $drive A $output_net
set force_net [output_net $drive eco_bypass_weights]

# A buffer or hold buffer some of whose readers lead to a scan input
proc feeds_scan {iterm} {
  set inst [$iterm getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach reader [$net getITerms] {
    if {[$reader isInputSignal] && ([scan_only $reader] || [feeds_scan $reader])} {
      return 1
    }
  }
  return 0
}

# The input pins behind a net that take its function, past the buffers that
# also lead to the chain
proc functional_readers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [scan_only $iterm]} {
      continue
    }
    if {[feeds_scan $iterm]} {
      set inner [[[$iterm getInst] findITerm Y] getNet]
      lappend found {*}[functional_readers $inner]
    } else {
      lappend found $iterm
    }
  }
  return $found
}

set index 0
foreach name [nets_of weights] {
  set weight [find_net $name]
  set readers [functional_readers $weight]
  if {![llength $readers]} {
    error "weight net $name has no functional reader"
  }
  set gate [take_spare or2_ [net_centre $weight]]
  join_pin $gate A $weight
  join_pin $gate B $force_net
  set forced [output_net $gate eco_weight_$index]
  foreach iterm $readers {
    join_pin [$iterm getInst] [[$iterm getMTerm] getName] $forced
  }
  incr index
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

set used [lrange $used $avoided end]
foreach name $used {
  [find_inst $name] setDoNotTouch 1
}
set touched [lsort -unique $touched]
set channel [open $::env(ECO_NETS) w]
puts $channel [join $touched \n]
close $channel

# Each spare flop and the name that the changed RTL's synthesis gives its
# register, for the equivalence proof
set channel [open $::env(ECO_REGISTERS) w]
puts $channel "# Generated by flow/eco/bypass.tcl: spare flop, register of the change"
puts $channel "[$bypass getName] u_control.cfg_bypass\$_DFFE_PP_"
puts $channel "[$copy getName] u_engine.u_sequencer.bypass_copy\$_DFFE_PP_"
puts $channel "[$output getName] u_vout.bypass_q\$_DFFE_PP_"
close $channel
puts "ECO: [llength $used] spares used, [llength $touched] nets touched"

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
