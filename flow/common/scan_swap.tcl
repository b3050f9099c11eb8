# ==============================================================================
# scan_swap.tcl
# Replaces every plain flop by the kit's scan flop
# ==============================================================================

# DFFHQNxN and SDFHxN store the same value on QN while SE is low, so each flop
# is replaced in place under its own name, which the equivalence and RTL checks
# pair by. SE joins the scan enable, and SI is left open until the chains are
# stitched after the clock tree.
set block  [ord::get_db_block]
set db     [ord::get_db]
set enable [$block findNet $::env(SCAN_ENABLE)]
if {$enable eq "NULL"} {
  error "scan enable net $::env(SCAN_ENABLE) not found"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable
  incr swapped
}

# Any other flop or latch would be left out of the chains
set plain {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
if {[llength $plain]} {
  error "flops without a scan twin: [lrange $plain 0 9]"
}

puts "Scan: $swapped flops replaced by SDFH"
