# ==============================================================================
# port_timing.tcl
# Setup, hold and clock-to-output at sampled ports
# ==============================================================================

# Figures in ps for each {port direction clock} of the sample, against the
# port's own clock and as a timing view states them. The sampled inputs carry
# a zero delay, so the data delay is the arrival itself.
proc port_figures {sample} {
  set rows {}
  foreach item $sample {
    lassign $item name direction clock
    set port [get_ports $name]
    foreach edge {rise fall} {
      if {$direction eq "input"} {
        foreach {side figure} {max setup min hold} {
          set ends [find_timing_paths -${edge}_from $port -to [get_clocks $clock] -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            if {![$end is_check]} {
              continue
            }
            set data [expr {[$end data_arrival_time] * 1e12}]
            set latency [expr {[$end target_clk_delay] * 1e12}]
            set margin [expr {[$end margin] * 1e12}]
            set value [expr {$figure eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
            lappend rows [dict create port $name figure $figure edge $edge clock $clock value $value]
          }
        }
      } else {
        foreach {side figure} {max out_late min out_early} {
          set ends [find_timing_paths -from [get_clocks $clock] -${edge}_to $port -path_delay $side \
                      -group_path_count 1 -endpoint_path_count 1]
          foreach end $ends {
            if {![$end is_output_delay]} {
              continue
            }
            set value [expr {[$end data_arrival_time] * 1e12}]
            lappend rows [dict create port $name figure $figure edge $edge clock $clock value $value]
          }
        }
      }
    }
  }
  return $rows
}
