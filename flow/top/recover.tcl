# ==============================================================================
# recover.tcl
# Threshold voltage recovery of the routed top
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set ::env(SDC_INPUT_HOLD_MARGIN) $input_hold_margin

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/read_corners.tcl
read_db $::env(STAGE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_COMMON)/release_scan_enable.tcl
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(STAGE_IN).spef
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Settings
# ------------------------------------------------------------------------------

# The guards are derived in the specification, section Power recovery. The
# input chains were repaired for the window between setup at SS and hold at
# FF and keep their super-low-Vt buffers.
source [file join [file dirname [info script]] input_chains.tcl]

# The combinational cells between a port and its registers. The router's
# timer counts a port's budget from another clock arrival than sign-off's,
# so the guard that register paths give does not hold there: on a first
# recovered top the hold buffers behind vout_tready went up and sign-off
# read -3.7 ps.
proc port_cones {block} {
  set cells [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    set nets [list $net]
    set seen [dict create]
    while {[llength $nets]} {
      set net  [lindex $nets 0]
      set nets [lrange $nets 1 end]
      if {$net eq "NULL" || [dict exists $seen [$net getName]] || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$forward != [$iterm isInputSignal]} {
          continue
        }
        set inst   [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isSequential]} {
          continue
        }
        dict set cells [$inst getName] $inst
        foreach other [$inst getITerms] {
          if {[$other isOutputSignal] == $forward} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $cells]
}
set recover_setup_guard  30        ;# ps at SS on this read
set recover_hold_guard   6         ;# ps
set recover_steps        {100 60 40 25 15 8 4 0}
if {[info exists ::env(RECOVER_STEPS)]} {
  set recover_steps $::env(RECOVER_STEPS)  ;# none, to read the endpoints alone
}
set recover_batches      4
set recover_kept         [concat [lindex [input_chains $block] 0] [port_cones $block]]
set recover_barred       $::env(RECOVER_BARRED)
set recover_reports      $::env(STAGE_REPORTS)

# ------------------------------------------------------------------------------
# Recovery
# ------------------------------------------------------------------------------

source $::env(FLOW_COMMON)/recover_power.tcl

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set reports $::env(STAGE_REPORTS)
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count 5 -format full_clock_expanded > $reports/hold_$corner.rpt
}
report_worst_slack -max > $reports/worst_slack.rpt
report_worst_slack -min >> $reports/worst_slack.rpt
report_tns > $reports/tns.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
report_design_area > $reports/area.rpt

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

# No wire changes, so the routed extraction stands
file copy -force $::env(STAGE_IN).spef $::env(STAGE_OUT).spef
write_db      $::env(STAGE_OUT).odb
write_def     $::env(STAGE_OUT).def
write_verilog $::env(STAGE_OUT).v
