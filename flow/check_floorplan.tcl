# ==============================================================================
# check_floorplan.tcl
# Placed level and flow settings against the floorplan rules
# ==============================================================================

set failures 0
set checked  0

proc result {ok name detail} {
  global failures checked
  incr checked
  if {$ok} {
    puts [format "  pass  %-28s %s" $name $detail]
  } else {
    puts [format "  FAIL  %-28s %s" $name $detail]
    incr failures
  }
}

# Any error below is a failed check, never a pass
if {[catch {

  # ----------------------------------------------------------------------------
  # Layout and rules
  # ----------------------------------------------------------------------------

  foreach name {TECH_LEF CELL_LEFS LAYOUT_DEF RULES FLOW_SCRIPTS} {
    if {![info exists ::env($name)]} {
      error "$name is not set"
    }
  }
  set extra_lefs [expr {[info exists ::env(EXTRA_LEFS)] ? $::env(EXTRA_LEFS) : ""}]

  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $extra_lefs] {
    read_lef $lef
  }
  if {![file exists $::env(LAYOUT_DEF)]} {
    error "no layout $::env(LAYOUT_DEF)"
  }
  read_def $::env(LAYOUT_DEF)
  source $::env(RULES)

  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [$block getDieArea]
  set core  [$block getCoreArea]
  set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  set core_um2 [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]

  puts "Floorplan check of $::env(LAYOUT_DEF) against $::env(RULES)"

  # ----------------------------------------------------------------------------
  # Outline
  # ----------------------------------------------------------------------------

  lassign $aspect aspect_target aspect_tolerance
  set die_aspect [expr {double([$die dx]) / [$die dy]}]
  result [expr {abs($die_aspect - $aspect_target) <= $aspect_tolerance}] aspect \
    [format "die %.3f x %.3f um, %.3f:1 (%.2f to %.2f)" \
      [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $die_aspect \
      [expr {$aspect_target - $aspect_tolerance}] [expr {$aspect_target + $aspect_tolerance}]]

  # ----------------------------------------------------------------------------
  # Utilization
  # ----------------------------------------------------------------------------

  # Cells, taps and macros over the core; fill and decap are left out
  set used   0.0
  set macros {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
      lappend macros $inst
    }
  }
  lassign $utilization low high
  set share [expr {$used / $core_um2}]
  result [expr {$share >= $low && $share <= $high}] utilization \
    [format "%.1f%% of %.1f um2 core (%.0f%% to %.0f%%)" [expr {100 * $share}] $core_um2 [expr {100 * $low}] [expr {100 * $high}]]

  # ----------------------------------------------------------------------------
  # Cell flavours
  # ----------------------------------------------------------------------------

  # Shares of the logic cells by master pattern; taps, fill and decap are left
  # out of the count
  set logic_cells 0
  set matches [dict create]
  foreach {pattern most} $cell_share {
    dict set matches $pattern 0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}
        || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} {
      continue
    }
    incr logic_cells
    foreach {pattern most} $cell_share {
      if {[string match $pattern [$master getName]]} {
        dict incr matches $pattern
      }
    }
  }
  foreach {pattern most} $cell_share {
    set part [expr {$logic_cells ? double([dict get $matches $pattern]) / $logic_cells : 1.0}]
    result [expr {$part <= $most}] "share $pattern" \
      [format "%d of %d logic cells, %.1f%% (at most %.0f%%)" [dict get $matches $pattern] $logic_cells [expr {100 * $part}] [expr {100 * $most}]]
  }

  # ----------------------------------------------------------------------------
  # Pins
  # ----------------------------------------------------------------------------

  # Each signal pin is on the edge that the first matching port pattern names,
  # and on a routing layer no higher than the top layer
  set top_level  [[$tech findLayer $top_layer] getRoutingLevel]
  set misplaced  {}
  set too_high   {}
  set unplaced   {}
  set counted    0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set side ""
    foreach {pattern edge} $pin_sides {
      if {[string match $pattern $name]} {
        set side $edge
        break
      }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
      lappend unplaced $name
      continue
    }
    incr counted
    foreach box $boxes {
      set on_edge [dict create \
        N [expr {[$box yMax] == [lindex $die_box 3]}] \
        S [expr {[$box yMin] == [lindex $die_box 1]}] \
        E [expr {[$box xMax] == [lindex $die_box 2]}] \
        W [expr {[$box xMin] == [lindex $die_box 0]}]]
      if {$side eq "" || ![dict get $on_edge $side]} {
        lappend misplaced $name
      }
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend too_high $name
      }
    }
  }
  set misplaced [lsort -unique $misplaced]
  result [expr {![llength $unplaced]}] "pins placed" "$counted placed, [llength $unplaced] not [lrange $unplaced 0 4]"
  result [expr {![llength $misplaced]}] "pin sides" "[llength $misplaced] off their edge [lrange $misplaced 0 4]"
  result [expr {![llength $too_high]}] "pin layers" "[llength $too_high] above $top_layer [lrange $too_high 0 4]"

  # ----------------------------------------------------------------------------
  # Supply pins
  # ----------------------------------------------------------------------------

  set supply_layers {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend supply_layers [[$box getTechLayer] getName]
        }
      }
    }
  }
  set supply_layers [lsort -unique $supply_layers]
  result [expr {$supply_layers eq [list $supply_pin_layer]}] "supply pins" "on [expr {[llength $supply_layers] ? $supply_layers : {no layer}}] ($supply_pin_layer)"

  # ----------------------------------------------------------------------------
  # Routing layers of the flow
  # ----------------------------------------------------------------------------

  # Plain settings of the scripts (set name value) stand in for their names
  set lines {}
  set values [dict create]
  foreach script $::env(FLOW_SCRIPTS) {
    set channel [open $script]
    foreach line [split [read $channel] \n] {
      lappend lines $line
      if {[regexp {^\s*set\s+(\w+)\s+([^\s;]+)} $line all name value]} {
        dict set values $name $value
      }
    }
    close $channel
  }

  # Longer names are replaced first, so that $a does not cut into $a_b
  set substitutions {}
  foreach name [lsort -decreasing -command {apply {{a b} {expr {[string length $a] - [string length $b]}}}} [dict keys $values]] {
    lappend substitutions "\$$name" [dict get $values $name]
  }

  set routing   {}
  set grid_pins {}
  foreach line $lines {
    set line [string map $substitutions $line]
    if {[regexp {^\s*set_routing_layers\s} $line]} {
      foreach {all kind low high} [regexp -all -inline -- {-(signal|clock)\s+(\w+)-(\w+)} $line] {
        lappend routing [list $kind $low $high]
      }
    }
    if {[regexp {^\s*define_pdn_grid\s.*-pins\s+\{?(\w+)} $line all layer]} {
      lappend grid_pins $layer
    }
  }
  if {![llength $routing]} {
    result 0 "routing layers" "no set_routing_layers in $::env(FLOW_SCRIPTS)"
  }
  foreach setting $routing {
    lassign $setting kind low high
    set layer [$tech findLayer $high]
    set ok [expr {$layer ne "NULL" && [$layer getRoutingLevel] <= $top_level}]
    result $ok "routing layers ($kind)" "$low to $high (top $top_layer)"
  }
  if {![llength $grid_pins]} {
    result 0 "grid pin layer" "no define_pdn_grid -pins in $::env(FLOW_SCRIPTS)"
  }
  foreach layer $grid_pins {
    result [expr {$layer eq $supply_pin_layer}] "grid pin layer" "$layer ($supply_pin_layer)"
  }

  # ----------------------------------------------------------------------------
  # Macros
  # ----------------------------------------------------------------------------

  # Each macro must match an orientation rule, and no standard cell may lie
  # within its keep-out
  set cell_boxes {}
  if {[llength $macros]} {
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  set turned  {}
  set crowded {}
  foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]

    set allowed ""
    foreach {pattern orients} $macro_orient {
      if {[string match $pattern $master]} {
        set allowed $orients
        break
      }
    }
    if {[$inst getOrient] ni $allowed} {
      lappend turned "$name [$inst getOrient]"
    }

    set distance ""
    foreach {pattern um} $keepout {
      if {[string match $pattern $master]} {
        set distance $um
        break
      }
    }
    if {$distance eq ""} {
      lappend crowded "$name (no rule)"
      continue
    }
    set box    [$inst getBBox]
    set margin [expr {round($distance * $dbu)}]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    set intruders 0
    foreach cell $cell_boxes {
      lassign $cell cx0 cy0 cx1 cy1
      if {$cx1 > $x0 && $cx0 < $x1 && $cy1 > $y0 && $cy0 < $y1} {
        incr intruders
      }
    }
    if {$intruders} {
      lappend crowded "$name ($intruders cells)"
    }
  }
  if {[llength $macros]} {
    result [expr {![llength $turned]}] "macro orientation" \
      "[llength $turned] of [llength $macros] off their rule [lrange $turned 0 2]"
    result [expr {![llength $crowded]}] "macro keep-outs" \
      "[llength $crowded] of [llength $macros] with cells inside [lrange $crowded 0 2]"
  }

  # ----------------------------------------------------------------------------
  # Spare cells
  # ----------------------------------------------------------------------------

  # Clusters are named spare_cNN. Each spare flop's branch is traced from its
  # clock pin through buffers to a port, or to a clock gate (gclk).
  if {[info exists spare_clusters]} {
    proc spare_branch {iterm} {
      set net [$iterm getNet]
      for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
          return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq ""} {
          return open
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
          return gclk
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
          return open
        }
        set net [$input getNet]
      }
      return open
    }

    set clusters   [dict create]
    set masters    [dict create]
    set loose      {}
    set in_use     {}
    set spare_area 0.0
    set cell_area  0.0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set name   [$inst getName]
      if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP ENDCAP}
          && ![string match DECAP* [$master getName]] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      }
      if {![regexp {^(spare_c[0-9]+)_} $name -> cluster]} {
        continue
      }
      set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
      dict lappend clusters $cluster $inst
      dict incr masters [$master getName]
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name not fixed"
      }
      if {[string match SDFH* [$master getName]]} {
        set linked [expr {!$spare_chained || ([[$inst findITerm SI] getNet] ne "NULL" && [[$inst findITerm QN] getNet] ne "NULL")}]
        if {!$linked} {
          lappend loose "$name out of its chain"
        }
        if {![string match spare_c*_tie_lo [[[$inst findITerm D] getNet] getName]]} {
          lappend in_use $name
        }
      } elseif {![string match *_tie $name]} {
        set used 0
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] ne "SIGNAL"} {
            continue
          }
          set net [$iterm getNet]
          if {[$mterm getIoType] eq "INPUT" && ($net eq "NULL" || ![string match spare_c*_tie_lo [$net getName]])} {
            set used 1
          }
          if {[$mterm getIoType] eq "OUTPUT" && $net ne "NULL"} {
            set used 1
          }
        }
        if {$used} {
          lappend in_use $name
        }
      }
    }
    set spare_cells [tcl::mathop::+ 0 {*}[dict values $masters]]
    result [expr {[dict size $clusters] == $spare_clusters && $spare_cells == $spare_cell_count}] "spare clusters" \
      "[dict size $clusters] clusters, $spare_cells cells ($spare_clusters, $spare_cell_count)"
    set share [expr {100.0 * $spare_area / $cell_area}]
    lassign $spare_share share_low share_high
    result [expr {$share >= $share_low && $share <= $share_high}] "spare area" \
      [format "%.1f um2, %.2f%% of %.0f um2 of cells (%.1f%% to %.1f%%)" $spare_area $share $cell_area $share_low $share_high]
    set wrong {}
    dict for {master count} $spare_masters {
      set found [expr {[dict exists $masters $master] ? [dict get $masters $master] : 0}]
      if {$found != $count} {
        lappend wrong "$master $found ($count)"
      }
    }
    result [expr {![llength $wrong] && [dict size $masters] == [dict size $spare_masters]}] "spare mix" \
      "[dict size $masters] masters, [llength $wrong] off [lrange $wrong 0 3]"
    # A metal-only change states how many spares it takes into use
    set in_use_expected [expr {[info exists ::env(SPARES_IN_USE)] ? $::env(SPARES_IN_USE) : 0}]
    result [expr {![llength $loose]}] "spare placement" "[llength $loose] unfixed or unchained [lrange $loose 0 3]"
    result [expr {[llength $in_use] == $in_use_expected}] "spares in use" \
      "[llength $in_use] joined to logic ($in_use_expected) [lrange $in_use 0 3]"

    # Grid: every register of the level within reach of a cluster's centre
    set centres {}
    dict for {cluster members} $clusters {
      set sum_x 0.0
      set sum_y 0.0
      foreach inst $members {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}] $cluster]
    }
    set farthest 0.0
    set far_name ""
    foreach inst [$block getInsts] {
      if {![string match SDFH* [[$inst getMaster] getName]] || [string match spare_c* [$inst getName]]} {
        continue
      }
      lassign [$inst getLocation] x y
      set nearest 1e12
      foreach centre $centres {
        set span [expr {hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y)}]
        if {$span < $nearest} {
          set nearest $span
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set far_name [$inst getName]
      }
    }
    set farthest [expr {$farthest / $dbu}]
    result [expr {$farthest <= $spare_reach}] "spare grid" \
      [format "farthest register %.1f um from a cluster, %s (at most %.0f um)" $farthest $far_name $spare_reach]

    # Branches of the flops in each cluster
    set near_rules {}
    foreach {pattern reach needed} [dict get $spare_branch_rules near] {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && ![[$inst getMaster] isBlock]} {
          lassign [$inst getLocation] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
      if {$count == 0} {
        error "no instance matches $pattern"
      }
      lappend near_rules [list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $reach $needed]
    }

    set short {}
    dict for {cluster members} $clusters {
      set branches [dict create]
      foreach inst $members {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
          dict incr branches [spare_branch [$inst findITerm CLK]]
        }
      }
      set rule [dict get $spare_branch_rules default]
      lassign [lsearch -inline -index 2 $centres $cluster] centre_x centre_y
      foreach near $near_rules {
        lassign $near near_x near_y reach needed
        if {hypot($near_x - $centre_x, $near_y - $centre_y) <= $reach * $dbu} {
          set rule $needed
        }
      }
      foreach {branch least} $rule {
        set found [expr {[dict exists $branches $branch] ? [dict get $branches $branch] : 0}]
        if {$found < $least} {
          lappend short "$cluster $branch $found of $least"
        }
      }
    }
    result [expr {![llength $short]}] "spare branches" \
      "[dict size $clusters] clusters, [llength $short] short of their flops [lrange $short 0 3]"
  }

} message]} {
  result 0 "check ran" $message
}

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures || $checked == 0} {
  puts "FLOORPLAN CHECK FAIL: $failures of $checked failed"
  exit 1
}
puts "FLOORPLAN CHECK PASS: $checked checks"
exit 0
