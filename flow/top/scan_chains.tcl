# ==============================================================================
# scan_chains.tcl
# Stitches the top's scan flops into chains by clock
# ==============================================================================

# Chains are kept per clock domain. The flops of a clock are cut by x into
# strips of equal count, one for each of its chains. A chain runs down the
# west half of its strip and up the east half, in a serpentine over horizontal
# bands, so that both of its ends lie at the north edge with the test pins.
# Each chain runs from its scan input port through SI and QN of its flops to
# its scan output port, and every link inverts because SDFH has only QN.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock of each flop
# ------------------------------------------------------------------------------

# The port that a clock pin's net comes from, through buffers, inverters and
# clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} {
        return [$port getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set iterm [$cell findITerm CLK]
    if {$iterm eq "NULL"} {
      set inputs [lmap candidate [$cell getITerms] {
        expr {[$candidate isInputSignal] ? $candidate : [continue]}
      }]
      if {[llength $inputs] != 1} {
        return ""
      }
      set iterm [lindex $inputs 0]
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  dict lappend flops $clock [list $x $y $inst]
}

# Flops of one strip, down its west half and up its east half
proc u_order {entries band_height} {
  set entries [lsort -integer -index 0 $entries]
  set half    [expr {[llength $entries] / 2}]
  set order   {}
  foreach side [list [lrange $entries 0 $half-1] [lrange $entries $half end]] direction {-1 1} {
    set keyed {}
    foreach entry $side {
      lassign $entry x y inst
      set band [expr {int($y / $band_height)}]
      lappend keyed [list [expr {$direction * $band}] [expr {$band % 2 ? -$x : $x}] $inst]
    }
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $entry 2]
    }
  }
  return $order
}

set clocks [lsort -unique [lmap {chain clock} $scan_chains {set clock}]]
foreach clock [dict keys $flops] {
  if {$clock ni $clocks} {
    error "[llength [dict get $flops $clock]] scan flops on clock '$clock', which has no chain"
  }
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

proc is_synchronizer {inst} {
  foreach pattern $::synchronizer_stages {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

foreach clock $clocks {
  set by_x   [lsort -integer -index 0 [dict get $flops $clock]]
  set count  [llength $by_x]
  set chains [lmap {chain name} $scan_chains {expr {$name eq $clock ? $chain : [continue]}}]

  set index 0
  foreach chain $chains {
    set first [expr {$index * $count / [llength $chains]}]
    set last  [expr {($index + 1) * $count / [llength $chains] - 1}]
    set members [u_order [lrange $by_x $first $last] [expr {$scan_band * $dbu}]]
    incr index

    # A chain that ends on a synchronizer's first stage would make that stage
    # drive a port, so the last flop that is no such stage takes its place
    if {[is_synchronizer [lindex $members end]]} {
      set swap [expr {[llength $members] - 2}]
      while {$swap >= 0 && [is_synchronizer [lindex $members $swap]]} {
        incr swap -1
      }
      if {$swap < 0} {
        error "chain $chain holds only synchronizer stages"
      }
      set moved [lindex $members $swap]
      lset members $swap [lindex $members end]
      lset members end $moved
    }

    set previous [port_net $block "scan_in\[$chain\]"]
    foreach inst $members {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $previous
      }
    }

    # The output port leaves its tie cell for the last flop of the chain
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set old_net  [$out_port getNet]
    if {$old_net ne "NULL"} {
      $out_port disconnect
      if {[llength [$old_net getBTerms]] == 0} {
        set readers [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $readers] == 0} {
          foreach iterm [$old_net getITerms] {
            odb::dbInst_destroy [$iterm getInst]
          }
          odb::dbNet_destroy $old_net
        }
      }
    }
    $out_port connect $previous

    puts "Scan: chain $chain on $clock has [llength $members] flops"
  }
}
