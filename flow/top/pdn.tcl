# ==============================================================================
# pdn.tcl
# Power grid of the top, rails to the M9 mesh
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_libraries.tcl
foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(STAGE_IN).odb

# ------------------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# Rails on M1 and M2 under the cell rows, straps on M5 to M7 among the
# signals, and M8 and M9 for power alone. M8 and M9 are dense over the whole
# die, so the west column and the stripes, where the SRAMs and most of the
# logic sit, get the same mesh as the array.
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer width spacing pitch offset} $grid_straps {
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
foreach {lower upper pitch} $grid_cut_pitch {
  add_pdn_connect -grid core -layers [list $lower $upper] -cut_pitch $pitch
}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The SRAMs bring VDD and VSS on M4 across their width, joined by the M5
# straps above them. The tiles bring theirs on M6, joined by the M7 straps,
# which pass over the tiles with the top's signals.
define_pdn_grid -name srams -macro -cells {fakeram.*} \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

define_pdn_grid -name tiles -macro -cells [list $tile_master] \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch [lindex $grid_cut_pitch 2]

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
