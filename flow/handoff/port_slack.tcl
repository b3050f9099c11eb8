# ==============================================================================
# port_slack.tcl
# Worst slack at every port, written as JSON
# ==============================================================================

set handoff_results [dict create]

# An unconstrained slack (INF) is written as null
proc json_value {value} {
  if {[string is double -strict $value]} {
    if {[string is integer -strict $value] || abs($value) < 1e30} {
      return $value
    }
    return null
  }
  return "\"[string map {\\ \\\\ \" \\\" \n \\n \t \\t} $value]\""
}

proc record {key value} {
  global handoff_results
  dict set handoff_results $key [json_value $value]
}

proc record_rows {key rows} {
  global handoff_results
  set objects {}
  foreach row $rows {
    set fields {}
    dict for {name value} $row {
      lappend fields "[json_value $name]: [json_value $value]"
    }
    lappend objects "{[join $fields {, }]}"
  }
  dict set handoff_results $key "\[\n  [join $objects ",\n  "]\n\]"
}

# A session that stops early leaves no "complete" entry
proc write_results {file} {
  global handoff_results
  record complete 1
  set fields {}
  dict for {key value} $handoff_results {
    lappend fields "[json_value $key]: $value"
  }
  set channel [open $file w]
  puts $channel "{\n[join $fields ",\n"]\n}"
  close $channel
}

# A database and a SPEF of different layouts leave thousands of drivers bare,
# where a matching pair leaves a few tie cells
proc check_annotation {} {
  with_output_to_variable text { report_parasitic_annotation }
  if {![regexp {Found ([0-9]+) unannotated drivers} $text -> bare]
      || ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
    error "no annotation counts in: $text"
  }
  set nets [llength [get_nets *]]

  # Spare gates drive no net, and their outputs count as bare drivers
  set spare_open 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_c* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        incr spare_open
      }
    }
  }
  set bare [expr {$bare - $spare_open}]
  record spare_open_outputs $spare_open
  record unannotated_drivers $bare
  record partial_drivers $partial
  if {$bare < 0 || $bare + $partial > 0.001 * $nets} {
    error "$bare drivers without parasitics and $partial with part of them, of $nets nets"
  }
}

# Setup and hold slack at each port, and at an output the reconvergence credit
# of its worst path, which a budget against a reference pin earns and a plain
# one does not
proc record_port_slacks {with_credit} {
  set rows {}
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    set row [dict create port [get_full_name $port] direction [get_property $port direction]]
    foreach {side check} {max setup min hold} {
      set slack [get_property $port slack_$side]
      dict set row $check $slack
      if {$with_credit && [dict get $row direction] eq "output"} {
        set credit 0.0
        foreach end [find_timing_paths -to $port -path_delay $side -group_path_count 1] {
          set credit [expr {max($credit, abs([$end check_crpr]) * 1e12)}]
        }
        dict set row ${check}_credit $credit
      }
    }
    lappend rows $row
  }
  record_rows ports $rows
}
