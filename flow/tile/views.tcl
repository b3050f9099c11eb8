# ==============================================================================
# views.tcl
# Tile abstract, netlist and timing view for one corner
# ==============================================================================

# One corner a session, since a view written with several loaded takes the
# slow corner's clock-to-output
set corner $::env(VIEW_CORNER)
set views  $::env(VIEWS_DIR)
file mkdir $views

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The functional constraints without their driving cells, which the timing
# model would otherwise count into every arc from an input
set channel [open $::env(FLOW_SDC)]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell\s.*$} $text {} text
set view_sdc $views/dei_tile.views.sdc
set channel [open $view_sdc w]
puts $channel $text
close $channel

set ::clock_tree_built 1
read_sdc $view_sdc
source $::env(FLOW_COMMON)/release_scan_enable.tcl
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Views
# ------------------------------------------------------------------------------

set spef     $views/dei_tile_$corner.spef
set spef_out $spef
source $::env(FLOW_COMMON)/extract.tcl
write_timing_model -library_name dei_tile_$corner -cell_name dei_tile $views/dei_tile_$corner.lib

if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/dei_tile.lef
  write_verilog $views/dei_tile.v
  file copy -force $spef $views/dei_tile.spef
}
