# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by clock leaf and place
# ==============================================================================

# Flops that share a clock net are stitched one after another, so that almost
# every link lies between two flops of one leaf of the tree, where clock-to-QN
# alone covers hold. The leaves follow each other along a serpentine over
# horizontal bands, as do the flops inside a leaf. The order is then cut into
# chains of equal length, each from its scan input port through SI and QN of
# its flops to its scan output port. SDFH has only QN, so every link inverts.
set band_height 10.0

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)

proc serpentine {band_height dbu x y} {
  set band [expr {int($y / ($band_height * $dbu))}]
  list $band [expr {$band % 2 ? -$x : $x}]
}

# ------------------------------------------------------------------------------
# Order
# ------------------------------------------------------------------------------

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  dict lappend leaves $clock_net [concat [serpentine $band_height $dbu $x $y] [list $inst]]
}

set groups {}
dict for {clock_net members} $leaves {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [[lindex $member 2] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $members]
  set key [serpentine $band_height $dbu [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $members]]
  lappend groups [concat $key [list [lmap member $ordered {lindex $member 2}]]]
}

set flops {}
foreach group [lsort -integer -index 0 [lsort -real -index 1 $groups]] {
  lappend flops {*}[lindex $group 2]
}
if {[llength $flops] < $chains} {
  error "only [llength $flops] scan flops for $chains chains"
}

# ------------------------------------------------------------------------------
# Links
# ------------------------------------------------------------------------------

proc port_net {block name} {
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "port $name not found"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]

  set previous [port_net $block "scan_in\[$chain\]"]
  foreach inst [lrange $flops $first $last] {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
      [$inst findITerm QN] connect $previous
    }
  }

  # The output port is tied low until now, maybe behind a port buffer. The
  # pin that reads the tie cell takes the last flop instead, and the tie cell
  # goes once nothing else reads it.
  set port   [$block findBTerm "scan_out\[$chain\]"]
  set reader $port
  set net    [$port getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set reader [$driver findITerm A]
    set net    [$reader getNet]
  }
  $reader disconnect
  if {$driver ne "" && [string match TIE* [[$driver getMaster] getName]]} {
    set readers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr readers
      }
    }
    if {$readers == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
  }

  # A tied port got no port buffer, so the chain's end gets one of its own,
  # placed below the pin for the legalizer to settle
  if {$reader eq $port} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PORT_BUFFER)] "scan_out_buffer_$chain"]
    set port_net [odb::dbNet_create $block "scan_out_net_$chain"]
    $port connect $port_net
    [$buffer findITerm Y] connect $port_net
    set pin_box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set core    [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set reader [$buffer findITerm A]
  }
  $reader connect $previous

  puts "Scan: chain $chain has [expr {$last - $first + 1}] flops"
}
puts "Scan: [llength $flops] flops on [dict size $leaves] clock nets"
