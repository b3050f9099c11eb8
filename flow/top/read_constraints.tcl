# ==============================================================================
# read_constraints.tcl
# Reads one mode's SDC against the top's netlist
# ==============================================================================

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
read_sdc $::env(MODE_SDC)

report_clock_properties
puts "Constraints: $::env(MODE_SDC) read, [llength [all_clocks]] clocks"
