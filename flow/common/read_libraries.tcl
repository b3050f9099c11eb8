# ==============================================================================
# read_libraries.tcl
# Slow-corner Liberty of the kit's cells
# ==============================================================================

foreach lib $::env(LIBS_SS) {
  read_liberty $lib
}
