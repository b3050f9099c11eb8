# ==============================================================================
# place.tcl
# Timing-driven placement and repair of the tile
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

set density       0.74      ;# placement target, a little over the floorplan's
set port_buffer   $::env(PORT_BUFFER)
set setup_margin  10        ;# ps, held back for the clock tree

# Spare cells on a grid over the whole tile, on its own clock. The chains
# are stitched after the tree, so the spare flops join them there.
set spare_pitch          {20.5 23.0}
set spare_min_registers  20
set spare_reach          40.0
set spare_flop_master    SDFHx1_ASAP7_75t_R
set spare_tie            {TIELOx1_ASAP7_75t_R L}
set spare_branches       {clk net:clk}
set spare_mix [dict create standard {
  NAND2x1_ASAP7_75t_SL 2  NOR2x1_ASAP7_75t_SL  2  AND2x2_ASAP7_75t_SL  2
  OR2x2_ASAP7_75t_SL   2  AO22x1_ASAP7_75t_SL  1  AOI22x1_ASAP7_75t_SL 2
  OAI22x1_ASAP7_75t_SL 1  XOR2x1_ASAP7_75t_SL  1  INVx1_ASAP7_75t_SL   2
  BUFx2_ASAP7_75t_SL   1  BUFx4_ASAP7_75t_SL   1  HB1xp67_ASAP7_75t_R  2
}]
set spare_flops          {standard {clk clk clk}}
set spare_splice         0
set spare_gap            2         ;# free sites each side, for the output pins

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_IN).odb
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE)
source $::env(FLOW_COMMON)/release_scan_enable.tcl

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The scan inputs stay open here. The chains are stitched after the clock tree,
# leaf by leaf, which spares most of the hold buffers on the shift paths.

global_placement -timing_driven -density $density

# ------------------------------------------------------------------------------
# Spare cells
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/spares.tcl

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design
# The repair's last step sizes every cell for area and power as well as
# slack, on paths that met too. It gave away 12 ps at the routing stage of
# release 1.2 and half the SLVT cells over three stages, so it is left out at
# every stage and power is recovered once, after routing, to a guard.
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(STAGE_REPORTS)
file mkdir $reports

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/hold.rpt
report_wns  > $reports/wns.rpt
report_tns  > $reports/tns.rpt
report_worst_slack -max > $reports/worst_slack.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt
report_cell_usage -verbose > $reports/cells.rpt

if {[info exists ::env(PNR_HOOK_PLACE_REPORT)]} {
  source $::env(PNR_HOOK_PLACE_REPORT)
}

report_worst_slack -max
report_tns

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
