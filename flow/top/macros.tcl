# ==============================================================================
# macros.tcl
# Tiles, SRAMs and clock root of the top
# ==============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

lassign [list $core_margin $core_margin \
              [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  core_x0 core_y0 core_x1 core_y1

proc snap {value step} {
  expr {floor($value / $step + 1e-6) * $step}
}

proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Instances whose master and name match the patterns, in name order
proc find_instances {master_pattern pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $master_pattern [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# The band of an instance is the first index in its name, whose brackets the
# database keeps escaped
proc band_of {inst} {
  if {![regexp {\\?\[([0-9]+)\\?\]} [$inst getName] -> band]} {
    error "no band index in [$inst getName]"
  }
  return $band
}

# One instance for each band 0 to 7, keyed by band
proc by_band {instances what} {
  set found {}
  foreach inst $instances {
    dict set found [band_of $inst] $inst
  }
  if {[lsort -integer [dict keys $found]] ne {0 1 2 3 4 5 6 7} || [llength $instances] != 8} {
    error "expected one $what for each of bands 0 to 7, found [llength $instances]: [lmap i $instances {$i getName}]"
  }
  return $found
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# ------------------------------------------------------------------------------
# Tile array
# ------------------------------------------------------------------------------

# Bands run in a snake, so that neighbours abut: 0 to 3 in the upper row from
# west to east with their pin edge north, and 7 to 4 in the lower row from
# west to east, mirrored so that their pin edge faces south.
set tiles [by_band [find_instances $tile_master *] tile]
set tile_master_db [[dict get $tiles 0] getMaster]
set tile_width  [microns [$tile_master_db getWidth]]
set tile_height [microns [$tile_master_db getHeight]]

set array_width  [expr {4 * $tile_width + 3 * $tile_channel}]
set array_height [expr {2 * $tile_height + $row_channel}]
set array_x [snap [expr {$core_x1 - $east_width - $array_width}] 0.432]
set array_y [snap [expr {($core_y0 + $core_y1 - $array_height) / 2}] 0.270]
set upper_y [expr {$array_y + $tile_height + $row_channel}]

proc tile_column {band} {
  expr {$band < 4 ? $band : 7 - $band}
}

dict for {band inst} $tiles {
  set x [expr {$array_x + [tile_column $band] * ($tile_width + $tile_channel)}]
  if {$band < 4} {
    place_fixed $inst $x $upper_y R0
  } else {
    place_fixed $inst $x $array_y MX
  }
}
puts [format "Macros: tile array %.2f x %.2f um at (%.3f, %.3f)" $array_width $array_height $array_x $array_y]

# ------------------------------------------------------------------------------
# Stripes
# ------------------------------------------------------------------------------

# Each band's A, B and S banks lie along its tile's pin edge, against the
# core's north edge for the upper row and its south edge for the lower row.
# The south stripe is the north one mirrored about x.
set bank_a [by_band [find_instances $bank_a_master $bank_a_pattern] "A bank"]
set bank_b [by_band [find_instances $bank_b_master $bank_b_pattern] "B bank"]
set bank_s [by_band [find_instances $bank_s_master $bank_s_pattern] "S bank"]

set north_edge [expr {$core_y1 - $stripe_edge}]
set south_edge [expr {$core_y0 + $stripe_edge}]

foreach band {0 1 2 3 4 5 6 7} {
  set tile_x [expr {$array_x + [tile_column $band] * ($tile_width + $tile_channel)}]
  foreach {banks offset north south} [list \
      $bank_a $bank_a_offset MY   R180 \
      $bank_s $bank_s_offset R0   MX \
      $bank_b $bank_b_offset R0   MX] {
    set inst   [dict get $banks $band]
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    if {$offset eq "east"} {
      set offset [expr {$tile_width - $width}]
    }
    set x [expr {$tile_x + $offset}]
    if {$band < 4} {
      place_fixed $inst $x [snap [expr {$north_edge - $height}] 0.270] $north
    } else {
      place_fixed $inst $x [snap $south_edge 0.270] $south
    }
  }
}

# ------------------------------------------------------------------------------
# West column
# ------------------------------------------------------------------------------

# Outer stack at the west edge with its pins east, inner stack beside the array
# with its pins west. Each holds a weight RAM at the top, next to the control
# unit that writes it, and two window banks below it, so that the receiver,
# feature unit and fallback read all four banks within one macro height.
set weights [find_instances $weight_master $weight_pattern]
set windows [find_instances $window_master $window_pattern]
if {[llength $weights] != 2 || [llength $windows] != 4} {
  error "expected 2 weight RAMs and 4 window banks, found [llength $weights] and [llength $windows]"
}

set column_master [[lindex $weights 0] getMaster]
set column_height [microns [$column_master getHeight]]
set column_width  [microns [$column_master getWidth]]
set stack_height  [expr {3 * $column_height + 2 * $stack_gap}]
set stack_y [snap [expr {($core_y0 + $core_y1 - $stack_height) / 2}] 0.270]
set outer_x [expr {$core_x0 + $west_edge_gap}]
set inner_x [expr {$array_x - $array_gap - $column_width}]

# The two banks of each buffer face each other across the channel
set stacks [list \
  $outer_x MY [list [lindex $weights 0] [lindex $windows 0] [lindex $windows 2]] \
  $inner_x R0 [list [lindex $weights 1] [lindex $windows 1] [lindex $windows 3]]]
foreach {x orientation members} $stacks {
  set y [expr {$stack_y + 2 * ($column_height + $stack_gap)}]
  foreach inst $members {
    place_fixed $inst $x [snap $y 0.270] $orientation
    set y [expr {$y - $column_height - $stack_gap}]
  }
}
puts [format "Macros: west channel %.2f um wide between the stacks" \
  [expr {$inner_x - $outer_x - $column_width - 2 * $macro_halo}]]

# ------------------------------------------------------------------------------
# Unit columns
# ------------------------------------------------------------------------------

# Instances whose names match any of the patterns
# Patterns are matched against names without the escapes of their brackets
proc units_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $inst
        break
      }
    }
  }
  return $found
}

# A region of the given box in um that holds the instances
proc hold_in_region {name box instances} {
  set block  [ord::get_db_block]
  set dbu    [$block getDbUnitsPerMicron]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $instances {
    $group addInst $inst
  }
  puts [format "Macros: %d instances held in %s, (%.2f %.2f) to (%.2f %.2f)" [llength $instances] $name {*}$box]
}

# Units listed for a column are held there, and a listed pattern must match
set column_boxes [list \
  west_units $west_units [list $core_x0 $core_y0 $array_x $core_y1] \
  east_units $east_units [list [expr {$array_x + $array_width}] $core_y0 $core_x1 $core_y1]]
foreach {name patterns box} $column_boxes {
  if {![llength $patterns]} {
    continue
  }
  set members [units_matching $patterns]
  if {![llength $members]} {
    error "no instances match $name: $patterns"
  }
  hold_in_region $name $box $members
}

# ------------------------------------------------------------------------------
# Clock root
# ------------------------------------------------------------------------------

# The root gate and its enable flop are held in a small box on the north edge,
# under the clock pins, so that the enable flop is clocked from the root ahead
# of the tree and its path to the gate stays short.
set root_gate   [find_instances ICG* $root_gate_pattern]
set root_enable [find_instances SDFH* $root_enable_pattern]
if {[llength $root_gate] != 1 || [llength $root_enable] != 1} {
  error "expected one root gate and one enable flop, found [llength $root_gate] and [llength $root_enable]"
}

set strip_y0 [expr {$upper_y + $tile_height + $macro_halo}]
set strip_y1 [expr {$north_edge - [microns [[[dict get $bank_a 0] getMaster] getHeight]] - $macro_halo}]
set root_box [list [expr {$die_width / 2 - 4.0}] [expr {($strip_y0 + $strip_y1) / 2 - 2.0}] \
                   [expr {$die_width / 2 + 4.0}] [expr {($strip_y0 + $strip_y1) / 2 + 2.0}]]

set root_copies {}
foreach pattern [list $root_busy_pattern $root_ready_pattern] {
  set copy [find_instances SDFH* $pattern]
  if {[llength $copy] != 1} {
    error "expected one register for the root gate matching $pattern, found [llength $copy]"
  }
  lappend root_copies {*}$copy
}
hold_in_region clock_root $root_box [concat $root_gate $root_enable $root_copies]

# ------------------------------------------------------------------------------
# Weight broadcast
# ------------------------------------------------------------------------------

# The first broadcast stage of each tile row is held at the west end of its
# stripe, beside the weight RAMs, because its loads alone would draw it to the
# middle of the row, two thirds of a cycle of wire from the RAMs.
set south_strip_y0 [expr {$south_edge + [microns [[[dict get $bank_a 0] getMaster] getHeight]] + $macro_halo}]
set south_strip_y1 [expr {$array_y - $macro_halo}]
set broadcast_x1   [expr {$array_x + $broadcast_reach * $tile_width}]
foreach {name row y0 y1} [list \
  upper_broadcast 0 $strip_y0 $strip_y1 \
  lower_broadcast 1 $south_strip_y0 $south_strip_y1] {
  set patterns [lmap register $broadcast_registers {string cat $broadcast_prefix . $register "\\\[$row\\\]*"}]
  set members [units_matching $patterns]
  if {![llength $members]} {
    error "no instances match $name: $patterns"
  }
  hold_in_region $name [list $array_x $y0 $broadcast_x1 $y1] $members
}

# Every macro of the netlist must have been placed above
set unplaced {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getPlacementStatus] ne "FIRM"} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  error "macros left unplaced: $unplaced"
}
