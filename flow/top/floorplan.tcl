# ==============================================================================
# floorplan.tcl
# Outline, scan flops, macros, taps and pins
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(TILE_LEF)] {
  read_lef $lef
}
source $::env(FLOW_COMMON)/read_libraries.tcl
foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}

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

initialize_floorplan -site $::env(SITE) \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# The outline is fixed for the hand-off, so its fit is only reported here
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($die_width - 2 * $core_margin) * ($die_height - 2 * $core_margin)}]
set expected  [expr {($macro_area + (1 + $cell_growth) * $cell_area) / $core_area}]
puts [format "Floorplan: die %.3f x %.3f um, macros %.0f um2, cells %.0f um2" \
  $die_width $die_height $macro_area $cell_area]
puts [format "Floorplan: %.1f%% of the core now, %.1f%% expected after placement and repair (aim %.0f%%)" \
  [expr {100 * ($macro_area + $cell_area) / $core_area}] [expr {100 * $expected}] [expr {100 * $utilization}]]

# ------------------------------------------------------------------------------
# Macros, taps and pins
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] macros.tcl]

tapcell -distance $tap_distance \
  -tapcell_master $::env(TAP_CELL) \
  -endcap_master  $::env(TAP_CELL) \
  -halo_width_x $macro_halo -halo_width_y $macro_halo \
  -row_min_width $row_min_width

source [file join [file dirname [info script]] pins.tcl]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
