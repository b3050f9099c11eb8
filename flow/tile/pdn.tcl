# ==============================================================================
# pdn.tcl
# Power grid of the tile, pins on M6
# ==============================================================================

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# Rails on M1 and M2 follow the rows. Straps on M5 and M6 form the mesh, and
# the M6 straps are the pins that the top's M7 straps land on. The pitches are
# a quarter and a half of the stock 5.4 um, because the tile draws about
# 10 W/mm2 at the default activity and the drop must stay near 0.5% of the
# supply. At the estimated 73 to 78 mW the worst static drop at TT was 5.2%
# with the stock pitches and 0.7% with these, which take a quarter of the M5
# and M6 tracks.
set rail_width    0.018
set m5_width      0.120
set m5_spacing    0.072
set m5_pitch      1.350
set m5_offset     0.300
set m6_width      0.288
set m6_spacing    0.096
set m6_pitch      2.700
set m6_offset     0.513

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_libraries.tcl
read_db $::env(STAGE_IN).odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Grid
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
  -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing \
  -pitch $m6_pitch -offset $m6_offset

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $::env(STAGE_OUT).odb
write_def $::env(STAGE_OUT).def
