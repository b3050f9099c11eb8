# ==============================================================================
# picture.tcl
# Layout picture of a DEF for the documents
# ==============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_def $::env(LAYOUT_DEF)

# Cells and pins alone; the supply mesh and the rails would hide the cells
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2} {
  lappend options -display_option [list $control false]
}
save_image -width 800 {*}$options $::env(PICTURE)
