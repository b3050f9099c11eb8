# ==============================================================================
# read_corners.tcl
# Slow and fast Liberty of the kit's cells and the macros
# ==============================================================================

# Setup is repaired at the slow corner and hold at both. A macro with one
# view only is read at both corners, with the derates of the constraints.
define_corners slow fast
foreach lib $::env(LIBS_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner fast $lib
}

if {[info exists ::env(MACRO_LIBS_SS)]} {
  foreach lib $::env(MACRO_LIBS_SS) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(MACRO_LIBS_FF) {
    read_liberty -corner fast $lib
  }
}
