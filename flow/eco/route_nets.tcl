# ==============================================================================
# route_nets.tcl
# Metal-only routing of an ECO's changed nets
# ==============================================================================

source [file join [file dirname [info script]] .. top settings.tcl]

# A failed run leaves no output DEF, so that no unchecked routing is taken
proc fail {message} {
  puts "ECO route: FAIL, $message"
  file delete -force $::env(ECO_DEF_OUT)
  exit 1
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(TILE_LEF)] {
  read_lef $lef
}
read_def $::env(ECO_DEF_IN)
set block [ord::get_db_block]
set stem  [file rootname $::env(ECO_DEF_OUT)]
file mkdir [file dirname $stem]

# ------------------------------------------------------------------------------
# Nets to route
# ------------------------------------------------------------------------------

set listed [dict create]
set file [open $::env(ECO_NETS)]
set text [read $file]
close $file
file delete -force ${stem}_regions.txt
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no net $name in $::env(ECO_DEF_IN)"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    fail "$name is a supply or special net"
  }
  dict set listed $name $net
}
if {[dict size $listed] == 0} {
  fail "$::env(ECO_NETS) lists no net"
}
puts "ECO route: [dict size $listed] nets to route"

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

# Every other net is made special, with each of its shapes copied into special
# wire. The router takes special wire as fixed, whereas it moves routed
# neighbours and clock trunks even where they are FIXED or dont_touch. Each
# net's own wire is detached meanwhile, because the router reads that too and
# counts each via twice as a cut short. It is attached again unchanged.
#
# Copies are typed COREWIRE because the router extends an untyped special wire
# by half its width at each end. A shape odd in both sides becomes two
# overlapping boxes, since the router reads a box's width from an even side.
proc copy_box {swire layer x1 y1 x2 y2} {
  if {($x2 - $x1) % 2 && ($y2 - $y1) % 2} {
    odb::dbSBox_create $swire $layer $x1 $y1 [expr {$x2 - 1}] $y2 COREWIRE
    odb::dbSBox_create $swire $layer [expr {$x1 + 1}] $y1 $x2 $y2 COREWIRE
  } else {
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 COREWIRE
  }
}

# Patches are read from the DEF, since the path iterator leaves them out and
# not every build's Tcl can read the wire decoder's rectangle
set tech    [ord::get_db_tech]
set patches [dict create]
set file [open $::env(ECO_DEF_IN)]
set in_nets 0
while {[gets $file line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> name] || [string first RECT $line] < 0} {
    continue
  }
  if {![regexp {(?:ROUTED|NEW)\s+(\S+)\s+(?:TAPER\s+|TAPERRULE\s+\S+\s+|STYLE\s+\d+\s+)?\(\s*(-?\d+)\s+(-?\d+)(?:\s+-?\d+)?\s*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)\s*;?\s*$} \
         $line -> layer x y left bottom right upper]} {
    fail "patch of net $name not understood: [string trim $line]"
  }
  dict lappend patches $name [list $layer [expr {$x + $left}] [expr {$y + $bottom}] [expr {$x + $right}] [expr {$y + $upper}]]
}
close $file

set path_itr   [odb::dbWirePathItr]
set path       [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]

# Where an earlier attempt left violations that the listed wire could not
# mend, the held nets with wire in those regions (ECO_REGIONS, one box in um
# a line) are routed again too. All listed nets are written out for the
# wiring checks.
set regions {}
if {[file exists $::env(ECO_REGIONS)]} {
  set dbu  [$block getDbUnitsPerMicron]
  set file [open $::env(ECO_REGIONS)]
  foreach line [split [read $file] \n] {
    if {[llength $line] == 4} {
      lappend regions [lmap value $line { expr {int($value * $dbu)} }]
    }
  }
  close $file
  if {[llength $regions] == 0} {
    fail "no region in $::env(ECO_REGIONS)"
  }
}

proc in_regions {wire regions} {
  global path_itr path path_shape
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      foreach region $regions {
        lassign $region x1 y1 x2 y2
        if {[$shape xMin] <= $x2 && $x1 <= [$shape xMax] && [$shape yMin] <= $y2 && $y1 <= [$shape yMax]} {
          return 1
        }
      }
    }
  }
  return 0
}

set neighbours 0
if {[llength $regions]} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $listed [$net getName]] || [$net getWire] eq "NULL"
        || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[in_regions [$net getWire] $regions]} {
      dict set listed [$net getName] $net
      incr neighbours
    }
  }
  puts "ECO route: $neighbours held nets with wire in [llength $regions] regions of violations routed again"
}
set file [open ${stem}_listed.txt w]
puts $file [join [dict keys $listed] \n]
close $file

set held       {}
set detached   {}
set open_held  {}
set held_boxes 0
set start [clock milliseconds]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]]} {
    continue
  }
  lappend held $net
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[$net getITermCount] + [$net getBTermCount] > 1} {
      lappend open_held [$net getName]
    }
    $net setSpecial
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]

  # Segments and vias
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y COREWIRE
      } else {
        copy_box $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr held_boxes
    }
  }

  # Patches
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      copy_box $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2
      incr held_boxes
    }
  }
  $wire detach
  lappend detached $net $wire
  $net setSpecial
}
if {[llength $open_held] > 0} {
  fail "[llength $open_held] nets with two pins or more are neither routed nor listed ([lindex $open_held 0] first)"
}
puts "ECO route: [llength $held] nets held as $held_boxes special shapes in [expr {([clock milliseconds] - $start) / 1000.0}] s"

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------

# Listed nets are routed from their pins, since old wire may lead to pins that
# the ECO has disconnected
dict for {name net} $listed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file ${stem}_congestion.rpt

# The router takes its layers from set_routing_layers. OpenROAD refuses the
# layer options of detailed_route that the top's route stage gives.
detailed_route -output_drc ${stem}_drc.rpt

# The antenna check reads the held nets' special wire too, so each listed net
# is checked alone. Repairs are bridges alone: an ECO adds no cell.
proc antenna_nets {names} {
  set violating {}
  foreach name $names {
    if {[check_antennas -net $name] > 0} {
      lappend violating $name
    }
  }
  return $violating
}

suppress_message ANT 1
suppress_message ANT 2
set antennas [antenna_nets [dict keys $listed]]
for {set round 1} {[llength $antennas] > 0 && $round <= 3} {incr round} {
  puts "ECO route: [llength $antennas] nets break antenna rules, repair round $round"
  repair_antennas -jumper_only
  detailed_route -output_drc ${stem}_drc.rpt
  set antennas [antenna_nets [dict keys $listed]]
}
set violations [detailed_route_num_drvs]

# A few violations between two listed nets in a spare cluster are left by the
# first pass. Further passes start from its wire and mend them.
for {set round 1} {$violations > 0 && $round <= 3} {incr round} {
  puts "ECO route: $violations routing violations, pass [expr {$round + 1}]"
  detailed_route -output_drc ${stem}_drc.rpt
  set violations [detailed_route_num_drvs]
}

# ------------------------------------------------------------------------------
# Checks of the new wire
# ------------------------------------------------------------------------------

# Pins that the wire leaves apart. Shapes join where they touch on one layer.
proc touch {first second} {
  foreach box_a $first {
    lassign $box_a layer_a ax1 ay1 ax2 ay2
    foreach box_b $second {
      lassign $box_b layer_b bx1 by1 bx2 by2
      if {$layer_a eq $layer_b && $ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2} {
        return 1
      }
    }
  }
  return 0
}

proc open_pins {net} {
  global path_itr path path_shape
  set pins {}
  foreach iterm [$net getITerms] {
    set boxes {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [list [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
    lappend pins [list [$iterm getName] $boxes]
  }
  foreach bterm [$net getBTerms] {
    set boxes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$bterm getName] $boxes]
  }
  if {[llength $pins] < 2} {
    return {}
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return [lmap pin $pins {lindex $pin 0}]
  }

  set shapes {}
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set boxes {}
        foreach box [$via getBoxes] {
          lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                           [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
        lappend shapes $boxes
      } else {
        lappend shapes [list [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
      }
    }
  }

  # Flood from the first pin through the wire
  set reached [list [lindex $pins 0 1]]
  set waiting [concat $shapes [lmap pin [lrange $pins 1 end] {lindex $pin 1}]]
  for {set index 0} {$index < [llength $reached]} {incr index} {
    set front [lindex $reached $index]
    set left {}
    foreach boxes $waiting {
      if {[touch $front $boxes]} {
        lappend reached $boxes
      } else {
        lappend left $boxes
      }
    }
    set waiting $left
  }
  set apart {}
  foreach pin [lrange $pins 1 end] {
    if {[lindex $pin 1] in $waiting} {
      lappend apart [lindex $pin 0]
    }
  }
  return $apart
}

set open_nets 0
dict for {name net} $listed {
  set apart [open_pins $net]
  if {[llength $apart] > 0} {
    puts "ECO route: $name has pins apart: [join $apart]"
    incr open_nets
  }
}
puts "ECO route: $violations routing violations, [llength $antennas] nets breaking antenna rules, $open_nets nets open"
if {$open_nets > 0} {
  fail "$open_nets listed nets left open"
}
# The listed wire alone could not mend these: each violation's box, grown
# by 1.5 um, is written out, so that the make rule can route the held nets
# there again with the listed ones
if {$violations > 0} {
  set boxes {}
  set file [open ${stem}_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \(\s*(\S+),\s*(\S+)\) - \(\s*(\S+),\s*(\S+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [format "%.3f %.3f %.3f %.3f" [expr {$x1 - 1.5}] [expr {$y1 - 1.5}] [expr {$x2 + 1.5}] [expr {$y2 + 1.5}]]
    }
  }
  close $file
  if {[llength $boxes] > 0} {
    set file [open ${stem}_regions.txt w]
    puts $file [join [lsort -unique $boxes] \n]
    close $file
  }
  fail "$violations routing violations, see ${stem}_drc.rpt"
}
if {[llength $antennas] > 0} {
  check_antennas -net [lindex $antennas 0] -verbose -report_file ${stem}_antenna.rpt
  fail "[llength $antennas] nets break antenna rules ([lindex $antennas 0] first, see ${stem}_antenna.rpt)"
}

# ------------------------------------------------------------------------------
# Held nets back
# ------------------------------------------------------------------------------

foreach net $held {
  $net destroySWires
  $net clearSpecial
}
foreach {net wire} $detached {
  $wire attach $net
}
write_def ${stem}_session.def

# Layers above the top signal layer, on which nothing may change
set top_signal [lindex [split $signal_layers -] 1]
set top_level  [[$tech findLayer $top_signal] getRoutingLevel]
set frozen {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level} {
    lappend frozen [$layer getName]
  }
}

# Compare the session's own result first: a held net that the router changed
# there would clash with its original wire in the spliced DEF
set compare [list python3 [file join [file dirname [info script]] compare_wiring.py] \
               --allow ${stem}_listed.txt --frozen {*}$frozen --lef $::env(TECH_LEF) --show 100]
set failed [catch {exec {*}$compare --quiet $::env(ECO_DEF_IN) ${stem}_session.def 2>@1} report]
puts $report
if {$failed} {
  fail "the routing session changed nets that are not listed, or layers [join $frozen]"
}

# ------------------------------------------------------------------------------
# Splice
# ------------------------------------------------------------------------------

# Entries of the listed nets from the session's DEF, in place of the input's
set entries [dict create]
set session [open ${stem}_session.def]
set in_nets 0
set name ""
while {[gets $session line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
    continue
  }
  if {[string match "END NETS*" $line]} {
    break
  }
  if {[regexp {^\s*-\s+(\S+)} $line -> first]} {
    set name [expr {[dict exists $listed $first] ? $first : ""}]
  }
  if {$name ne ""} {
    dict append entries $name "$line\n"
  }
}
close $session

set input  [open $::env(ECO_DEF_IN)]
set output [open $::env(ECO_DEF_OUT) w]
set in_nets 0
set skip 0
set spliced 0
while {[gets $input line] >= 0} {
  if {!$in_nets} {
    set in_nets [string match "NETS *" $line]
  } elseif {[string match "END NETS*" $line]} {
    set in_nets 0
    set skip 0
  } elseif {[regexp {^\s*-\s+(\S+)} $line -> name]} {
    set skip [dict exists $entries $name]
    if {$skip} {
      puts -nonewline $output [dict get $entries $name]
      incr spliced
    }
  }
  if {!$skip} {
    puts $output $line
  }
}
close $input
close $output
if {$spliced != [dict size $listed]} {
  fail "spliced $spliced nets of [dict size $listed]"
}

set failed [catch {exec {*}$compare $::env(ECO_DEF_IN) $::env(ECO_DEF_OUT) 2>@1} report]
puts $report
if {$failed} {
  fail "the spliced DEF differs outside the listed nets"
}
puts "ECO route: $spliced nets routed into $::env(ECO_DEF_OUT)"
