# ==============================================================================
# release_scan_enable.tcl
# Test ports freed from their functional case
# ==============================================================================

# Released from its case, the scan enable gets a buffer tree and the shift
# paths from QN to SI are timed for hold. The top also frees scan_mode, whose
# net crosses the die to every reset copy and clock-gate bypass and is left
# unbuffered while it is held constant. Sign-off holds both constant in both
# modes, so their own paths are left untimed here too.
set test_ports $::env(SCAN_ENABLE)
if {[info exists ::env(TEST_PORTS)]} {
  set test_ports $::env(TEST_PORTS)
}
set test_ports [get_ports $test_ports]
unset_case_analysis $test_ports
set_false_path -from $test_ports
