# ==============================================================================
# pins.tcl
# Port sides of the top, by interface
# ==============================================================================

# Signal ports, without the grid's supply pins
proc signal_ports {} {
  lmap port [[ord::get_db_block] getBTerms] {
    expr {[$port getSigType] in {POWER GROUND} ? [continue] : $port}
  }
}

# Signal ports whose names match any of the patterns
proc ports_matching {patterns} {
  set found {}
  foreach port [signal_ports] {
    set name [$port getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend found $name
        break
      }
    }
  }
  return $found
}

set centre     [expr {$die_width / 2}]
set clock_west [expr {$centre - $clock_span / 2}]
set clock_east [expr {$centre + $clock_span / 2}]

# Video in on the west edge and video out on the east
set_io_pin_constraint -pin_names [ports_matching {vin_*}]  -region left:*
set_io_pin_constraint -pin_names [ports_matching {vout_*}] -region right:*

# Clocks and resets at the middle of the north edge, over the clock root
set_io_pin_constraint -pin_names [ports_matching {clk aclk rst_n aresetn}] \
  -region [format "top:%.3f-%.3f" $clock_west $clock_east]

# Control to the west of the clocks
set_io_pin_constraint -pin_names [ports_matching {axil_* irq}] \
  -region [format "top:%.3f-%.3f" $corner_keepout $clock_west]

# Test pins may take any place on the north edge, so that each chain's ports
# land over its ends.
set_io_pin_constraint -pin_names [ports_matching {scan_*}] -region top:*

# Every port must have a side
set sided [ports_matching {vin_* vout_* clk aclk rst_n aresetn axil_* irq scan_*}]
set all   [lmap port [signal_ports] {$port getName}]
if {[llength $sided] != [llength $all]} {
  error "ports without a side: [lmap name $all {expr {$name in $sided ? [continue] : $name}}]"
}

place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers \
  -corner_avoidance $corner_keepout
