# ==============================================================================
# power_sources.tcl
# Supply feed points of the SoC bumps
# ==============================================================================

# The SoC feeds each rail through bumps on a square grid. A bump's pad covers
# bump_pad um of the M9 straps, so each strap of its net under the pad gets a
# feed point at the bump's height. The points are written as the power table
# of the sign-off configuration.
source [file join [file dirname [info script]] settings.tcl]

read_db $::env(STAGE_IN).odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Centre lines of the M9 straps of a net
proc strap_centres {block net_name} {
  set centres {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  lsort -integer -unique $centres
}

set lines {}
foreach net {VDD VSS} shift {0.0 0.5} {
  set points {}
  set centres [strap_centres $block $net]
  set x0 [expr {[lindex $bump_offset 0] + $shift * $bump_pitch}]
  set y0 [expr {[lindex $bump_offset 1] + $shift * $bump_pitch}]
  for {set y $y0} {$y < $die_height - $core_margin} {set y [expr {$y + $bump_pitch}]} {
    for {set x $x0} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
      foreach centre $centres {
        if {abs($centre / double($dbu) - $x) <= $bump_pad / 2} {
          lappend points [format {["M9", %.3f, %.3f]} [expr {$centre / double($dbu)}] $y]
        }
      }
    }
  }
  if {![llength $points]} {
    error "no M9 strap of $net under any bump"
  }
  lappend lines "sources.$net = \[\n  [join $points ",\n  "],\n\]"
  puts "Sources: [llength $points] feed points on $net"
}

set out [open $::env(SOURCES_OUT) w]
puts $out [join $lines "\n"]
close $out
