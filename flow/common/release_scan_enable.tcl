# ==============================================================================
# release_scan_enable.tcl
# Scan enable freed from its functional case
# ==============================================================================

# Released from its case, the enable gets a buffer tree and the shift paths
# from QN to SI are timed for hold. Sign-off holds the enable constant in both
# modes, so its own paths to the SE pins are left untimed here too.
set scan_enable_port [get_ports $::env(SCAN_ENABLE)]
unset_case_analysis $scan_enable_port
set_false_path -from $scan_enable_port
