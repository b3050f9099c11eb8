# ==============================================================================
# spares.tcl
# Spare cell clusters for metal-only changes
# ==============================================================================

# Sourced after a level's last timing-driven global placement, ahead of
# repair, with these settings of the level:
#   spare_pitch          grid pitch in x and y, um
#   spare_min_registers  registers within one pitch that keep a grid point
#   spare_reach          farthest register from its nearest cluster, um
#   spare_mix            kind -> {master count ...} for each cluster kind
#   spare_flops          kind -> branches of its spare flip-flops
#   spare_branches       branch -> pattern of a register on that clock net,
#                        or net:NAME
#   spare_flop_master    scan flip-flop of the spares
#   spare_tie            tie-low master and its output pin
#   spare_near           {kind pattern reach}: clusters this close to the
#                        centre of the pattern's registers take the kind
#   spare_extra          {kind pattern}: one more cluster at the centre of
#                        the pattern's registers
#   spare_splice         1 to splice each spare flop into the chain of its
#                        nearest chain neighbour, 0 where chains come later
#   spare_gap            free sites kept on each side of a spare
# Clusters are named spare_cNN, and their cells spare_cNN_<kind><index>.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Registers of the level
# ------------------------------------------------------------------------------

set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend registers [list [expr {([$box xMin] + [$box xMax]) / 2}] \
                            [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
if {[llength $registers] == 0} {
  error "no registers to place spares among"
}

proc pattern_centre {registers pattern} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach entry $registers {
    lassign $entry x y inst
    if {[string match $pattern [$inst getName]]} {
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    error "no register matches $pattern"
  }
  return [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
}

# ------------------------------------------------------------------------------
# Cluster sites
# ------------------------------------------------------------------------------

# Grid points with enough registers around them, then one more cluster at
# the farthest register while any lies beyond reach
set core   [$block getCoreArea]
lassign $spare_pitch pitch_x pitch_y
set step_x [expr {int($pitch_x * $dbu)}]
set step_y [expr {int($pitch_y * $dbu)}]
set sites  {}
for {set y [expr {[$core yMin] + $step_y / 2}]} {$y < [$core yMax]} {incr y $step_y} {
  for {set x [expr {[$core xMin] + $step_x / 2}]} {$x < [$core xMax]} {incr x $step_x} {
    set near 0
    foreach entry $registers {
      if {abs([lindex $entry 0] - $x) <= $step_x / 2 && abs([lindex $entry 1] - $y) <= $step_y / 2} {
        incr near
      }
    }
    if {$near >= $spare_min_registers} {
      lappend sites [list $x $y]
    }
  }
}

set reach    [expr {$spare_reach * $dbu}]
set distance [lrepeat [llength $registers] 1e12]
set index    0
while {1} {
  foreach site [lrange $sites $index end] {
    lassign $site site_x site_y
    set position 0
    foreach entry $registers {
      set span [expr {hypot([lindex $entry 0] - $site_x, [lindex $entry 1] - $site_y)}]
      if {$span < [lindex $distance $position]} {
        lset distance $position $span
      }
      incr position
    }
  }
  set index [llength $sites]
  set farthest 0
  set worst    0.0
  set position 0
  foreach span $distance {
    if {$span > $worst} {
      set worst    $span
      set farthest $position
    }
    incr position
  }
  if {$worst <= $reach} {
    break
  }
  lappend sites [lrange [lindex $registers $farthest] 0 1]
}

# Kind of each cluster
set kinds {}
foreach site $sites {
  lappend kinds standard
}
if {[info exists spare_near] && [llength $spare_near]} {
  lassign $spare_near near_kind near_pattern near_reach
  lassign [pattern_centre $registers $near_pattern] near_x near_y
  set position 0
  foreach site $sites {
    if {hypot([lindex $site 0] - $near_x, [lindex $site 1] - $near_y) <= $near_reach * $dbu} {
      lset kinds $position $near_kind
    }
    incr position
  }
}
if {[info exists spare_extra] && [llength $spare_extra]} {
  lassign $spare_extra extra_kind extra_pattern
  lappend sites [pattern_centre $registers $extra_pattern]
  lappend kinds $extra_kind
}

# ------------------------------------------------------------------------------
# Free sites of each row
# ------------------------------------------------------------------------------

# Taps, macros and hard blockages are fixed. Other cells are only globally
# placed here and are legalized around the spares later.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient] {}]
}
set rows [lsort -integer -index 0 $rows]

set fixed_boxes {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER} || [[$inst getMaster] isBlock]} {
    lappend fixed_boxes [$inst getBBox]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend fixed_boxes [$blockage getBBox]
  }
}

proc row_index {rows y} {
  set low 0
  set high [expr {[llength $rows] - 1}]
  while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[lindex $rows $middle 0] < $y} {
      set low [expr {$middle + 1}]
    } else {
      set high $middle
    }
  }
  return $low
}

set row_height [expr {[[lindex [$block getRows] 0] getSite] eq "NULL" ? 270 : [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach box $fixed_boxes {
  set first [row_index $rows [expr {[$box yMin] - $row_height + 1}]]
  for {set position $first} {$position < [llength $rows]} {incr position} {
    set row_y [lindex $rows $position 0]
    if {$row_y >= [$box yMax]} {
      break
    }
    if {$row_y + $row_height <= [$box yMin]} {
      continue
    }
    set used [lindex $rows $position 5]
    lappend used [list [$box xMin] [$box xMax]]
    lset rows $position 5 $used
  }
}

# The free x nearest to x_want in a row for a cell of this width, or ""
proc free_x {row x_want width} {
  lassign $row row_y row_min row_max spacing orient used
  set best ""
  set best_span 1e12
  set used [lsort -integer -index 0 $used]
  set start $row_min
  foreach span [concat $used [list [list $row_max $row_max]]] {
    lassign $span used_min used_max
    set gap_min $start
    set gap_max [expr {min($used_min, $row_max)}]
    if {$gap_max - $gap_min >= $width} {
      set x [expr {max($gap_min, min($x_want, $gap_max - $width))}]
      set x [expr {$row_min + (($x - $row_min + $spacing - 1) / $spacing) * $spacing}]
      if {$x + $width > $gap_max} {
        set x [expr {$x - $spacing}]
      }
      if {$x >= $gap_min && abs($x - $x_want) < $best_span} {
        set best $x
        set best_span [expr {abs($x - $x_want)}]
      }
    }
    set start [expr {max($start, $used_max)}]
  }
  return $best
}

# Places a new cell in the free site nearest to the cluster's site
proc place_spare {inst site} {
  upvar rows rows row_height row_height
  lassign $site x_want y_want
  set width  [[$inst getMaster] getWidth]
  set centre [row_index $rows $y_want]
  set best   ""
  set best_cost 1e12
  for {set offset 0} {$offset < 80} {incr offset} {
    foreach position [list [expr {$centre + $offset}] [expr {$centre - $offset - 1}]] {
      if {$position < 0 || $position >= [llength $rows]} {
        continue
      }
      set row_y [lindex $rows $position 0]
      if {abs($row_y - $y_want) > $best_cost} {
        continue
      }
      set x [free_x [lindex $rows $position] [expr {$x_want - $width / 2}] $width]
      if {$x eq ""} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $x_want) + abs($row_y - $y_want)}]
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $position $x]
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best position x
  set row [lindex $rows $position]
  $inst setOrient [lindex $row 4]
  $inst setLocation $x [lindex $row 0]
  $inst setPlacementStatus FIRM
  set gap [expr {$::spare_gap * [lindex $row 3]}]
  set used [lindex $row 5]
  lappend used [list [expr {$x - $gap}] [expr {$x + $width + $gap}]]
  lset rows $position 5 $used
}

# ------------------------------------------------------------------------------
# Clock branches and scan enable
# ------------------------------------------------------------------------------

set branch_nets [dict create]
dict for {branch pattern} $spare_branches {
  set net ""
  if {[regexp {^net:(.+)$} $pattern -> net_name]} {
    set net [$block findNet $net_name]
  }
  foreach entry [expr {$net eq "" ? $registers : {}}] {
    if {[string match $pattern [[lindex $entry 2] getName]]} {
      set net [[[lindex $entry 2] findITerm CLK] getNet]
      break
    }
  }
  if {$net eq "" || $net eq "NULL"} {
    error "no clock net for branch $branch ($pattern)"
  }
  dict set branch_nets $branch $net
}
set enable_net [$block findNet $::env(SCAN_ENABLE)]
if {$enable_net eq "NULL"} {
  error "scan enable net $::env(SCAN_ENABLE) not found"
}

# ------------------------------------------------------------------------------
# Chain neighbours
# ------------------------------------------------------------------------------

# A link is a flop whose QN net reaches the SI pin of exactly one other flop
# of its branch's clock. Synchronizer stages are left as they are, and so is
# a link that already leads to a spare, since gclk and clk share chains.
proc chain_links {registers branch_net} {
  set links {}
  foreach entry $registers {
    set inst [lindex $entry 2]
    if {[string match spare_* [$inst getName]] || [is_synchronizer $inst]} {
      continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]
          && ![string match spare_* [[$iterm getInst] getName]]} {
        lappend next $iterm
      }
    }
    if {[llength $next] != 1} {
      continue
    }
    if {[same_clock [[$inst findITerm CLK] getNet] $branch_net]} {
      lappend links [list [lindex $entry 0] [lindex $entry 1] $inst [lindex $next 0]]
    }
  }
  return $links
}

# Two clock nets of one chain: both come from the same port, through gates
proc same_clock {net other} {
  expr {[clock_root $net] eq [clock_root $other]}
}

proc clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

if {![llength [info procs is_synchronizer]]} {
  proc is_synchronizer {inst} {
    return 0
  }
}

# ------------------------------------------------------------------------------
# Clusters
# ------------------------------------------------------------------------------

lassign $spare_tie tie_master_name tie_pin
set flop_master [$db findMaster $spare_flop_master]
set tie_master  [$db findMaster $tie_master_name]
if {$flop_master eq "NULL" || $tie_master eq "NULL"} {
  error "spare master $spare_flop_master or $tie_master_name not found"
}

set links   [dict create]
set cells   0
set area    0
set spliced 0
set cluster 0
foreach site $sites kind $kinds {
  set name [format spare_c%02d $cluster]
  incr cluster

  set tie [odb::dbInst_create $block $tie_master ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm $tie_pin] connect $tie_net
  place_spare $tie $site

  # Flops first, as the widest cells, nearest the site
  set count 0
  foreach branch [dict get $spare_flops $kind] {
    set flop [odb::dbInst_create $block $flop_master ${name}_${branch}$count]
    incr count
    place_spare $flop $site
    [$flop findITerm D] connect $tie_net
    [$flop findITerm CLK] connect [dict get $branch_nets $branch]
    [$flop findITerm SE] connect $enable_net
    if {$spare_splice} {
      if {![dict exists $links $branch]} {
        dict set links $branch [chain_links $registers [dict get $branch_nets $branch]]
      }
      lassign [$flop getLocation] flop_x flop_y
      set nearest ""
      set nearest_span 1e12
      foreach link [dict get $links $branch] {
        set span [expr {abs([lindex $link 0] - $flop_x) + abs([lindex $link 1] - $flop_y)}]
        if {$span < $nearest_span} {
          set nearest_span $span
          set nearest $link
        }
      }
      if {$nearest eq ""} {
        error "no chain link for $branch"
      }
      lassign $nearest link_x link_y link_inst next_si
      set link_net [[$link_inst findITerm QN] getNet]
      $next_si disconnect
      [$flop findITerm SI] connect $link_net
      set spare_net [odb::dbNet_create $block [$flop getName]_scan_q]
      [$flop findITerm QN] connect $spare_net
      $next_si connect $spare_net
      dict for {other candidates} $links {
        dict set links $other [lmap link $candidates {
          expr {[lindex $link 2] eq $link_inst ? [continue] : $link}
        }]
      }
      incr spliced
    }
    incr cells
    set area [expr {$area + [$flop_master getWidth] * [$flop_master getHeight]}]
  }

  # Gates with every input tied low and the output open
  set serial [dict create]
  foreach {master_name number} [dict get $spare_mix $kind] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spare master $master_name not found"
    }
    regexp {^([A-Za-z0-9]+?)(x|xp)[0-9]} $master_name -> base
    set base [string tolower $base]
    for {set copy 0} {$copy < $number} {incr copy} {
      dict incr serial $base
      set gate [odb::dbInst_create $block $master ${name}_${base}_[dict get $serial $base]]
      place_spare $gate $site
      foreach iterm [$gate getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      $gate setDoNotTouch 1
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight]}]
    }
  }
  $tie setDoNotTouch 1
  $tie_net setDoNotTouch 1
  incr cells
  set area [expr {$area + [$tie_master getWidth] * [$tie_master getHeight]}]
}

set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_SPACER" && ![string match TAPCELL* [$master getName]]} {
    set logic_area [expr {$logic_area + [$master getWidth] * [$master getHeight]}]
  }
}
set counts [dict create]
foreach kind $kinds {
  dict incr counts $kind
}
puts [format "Spares: %d clusters (%s), %d cells, %.1f um2, %.2f%% of the cell area, farthest register %.1f um, %d flops spliced" \
  [llength $sites] [join [lmap {kind count} $counts {string cat $count " " $kind}] ", "] $cells \
  [expr {double($area) / ($dbu * $dbu)}] [expr {100.0 * $area / $logic_area}] \
  [expr {[tcl::mathfunc::max {*}$distance] / double($dbu)}] $spliced]
