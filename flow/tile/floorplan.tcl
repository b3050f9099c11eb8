# ==============================================================================
# floorplan.tcl
# Outline, scan flops, taps and pins of the tile
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set utilization   0.70      ;# standard cells over core, scan flops counted
set aspect        1.5       ;# die width over height, pin edge along the width
set core_margin   1.08      ;# die edge to core, four rows and twenty sites
set row_height    0.270
set site_width    0.054
set pin_layer     M5        ;# vertical, so a north pin meets its wire head on
set pin_size      {0.024 0.192}
set pin_pitch     0.048     ;# M5 track pitch
set pin_offset    0.012     ;# M5 track offset
set tap_distance  25

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
source $::env(FLOW_COMMON)/read_libraries.tcl

read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# ------------------------------------------------------------------------------
# Scan flops
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/scan_swap.tcl

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

# The die is sized from the area of the scan netlist. Its height H solves
# (aspect H - 2m)(H - 2m) = area / utilization for the core margin m, and the
# core is then rounded to an even number of rows, so that the tile keeps its
# rails when the top mirrors it.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_target [expr {$cell_area / $utilization}]

set m $core_margin
set a $aspect
set die_height [expr {((2 * $m * ($a + 1)) + sqrt(pow(2 * $m * ($a + 1), 2) - 4 * $a * (4 * $m * $m - $core_target))) / (2 * $a)}]
set rows  [expr {2 * round(($die_height - 2 * $m) / $row_height / 2)}]
set sites [expr {round(($a * ($rows * $row_height + 2 * $m) - 2 * $m) / $site_width)}]

set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width   [expr {$core_width + 2 * $m}]
set die_height  [expr {$core_height + 2 * $m}]

puts [format "Floorplan: cells %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
  $cell_area $die_width $die_height $core_width $core_height $rows $sites]
puts [format "Floorplan: utilization %.1f%%, aspect %.3f" \
  [expr {100 * $cell_area / ($core_width * $core_height)}] [expr {$die_width / $die_height}]]

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set_routing_layers -signal M2-M6 -clock M4-M6

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL)

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every signal pin lies on the north edge, in groups that follow the array.
# Each column's weights, scale, saturation flag and result sit above that
# column, columns 0 and 1 to the west and 2 and 3 to the east. The activation
# word, which every column reads, and the shared controls take the middle,
# with the clock at its centre.
proc bits {port low high} {
  set names {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend names "$port\[$i\]"
  }
  return $names
}

proc column_pins {column} {
  concat \
    [bits wt_data  [expr {64 * $column}] [expr {64 * $column + 63}]] \
    [bits q_scale  [expr {16 * $column}] [expr {16 * $column + 15}]] \
    [bits q_sat4   $column $column] \
    [bits res_data [expr {8 * $column}]  [expr {8 * $column + 7}]]
}

set shared_west [concat \
  wt_load [bits wt_slot 0 4] \
  ctl_first ctl_last [bits ctl_slot 0 4] \
  [bits act_data 0 31]]
set shared_east [concat \
  [bits act_data 32 63] \
  q_relu [bits q_shift 0 4] res_valid \
  rst_n scan_en scan_mode [bits scan_in 0 1] [bits scan_out 0 1]]

set pin_order [concat \
  [column_pins 0] [column_pins 1] \
  $shared_west clk $shared_east \
  [column_pins 2] [column_pins 3]]

# Every port must appear exactly once in the order
set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]
if {[lsort $pin_order] ne $ports} {
  error "pin order and ports differ: [llength $pin_order] listed, [llength $ports] ports"
}

# Pins are spread evenly over the core's width on M5 tracks
set tracks [expr {int(($core_width - $pin_pitch) / $pin_pitch)}]
set step   [expr {$tracks / double([llength $pin_order])}]
set y      [expr {$die_height - [lindex $pin_size 1] / 2}]
set index  0
foreach name $pin_order {
  set track [expr {int(($core_margin - $pin_offset) / $pin_pitch) + 1 + int(($index + 0.5) * $step)}]
  set x [expr {$pin_offset + $track * $pin_pitch}]
  place_pin -pin_name $name -layer $pin_layer -location [list $x $y] -pin_size $pin_size
  incr index
}
puts [format "Pins: %d on the north edge, every %.2f tracks" [llength $pin_order] $step]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
