# ==============================================================================
# read_corners.tcl
# Slow and fast Liberty of the kit's cells
# ==============================================================================

# Setup is repaired at the slow corner and hold at both
define_corners slow fast
foreach lib $::env(LIBS_SS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(LIBS_FF) {
  read_liberty -corner fast $lib
}
