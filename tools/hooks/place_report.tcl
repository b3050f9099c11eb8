# ==============================================================================
# place_report.tcl
# laypnr's own report of the placed paths
# ==============================================================================

# Splits the miss of each late register into logic, wire and skew
report_failing_paths -format tsv -max_count 200 -file $::env(STAGE_REPORTS)/failing_paths.tsv
