# ==============================================================================
# dei_tile.func.sdc
# Functional mode constraints of the array tile
# ==============================================================================

# Times in ps, loads in fF
source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 740 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation, 5% either way
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Test inputs
# ------------------------------------------------------------------------------

# Scan shift and test mode are held low in functional operation. The shift
# mode releases both.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 20 [all_outputs]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

# Every input is launched by a register of the top within about 100 um of the
# pin, and every output is captured by a register of the top on arrival. The
# top's share of an input path at SS is its clock-to-output (65 ps), one
# buffer and 100 um of route (100 ps), the skew between its register and the
# tile's registers (up to 150 ps) and 5% OCV on both clock paths (40 ps), about
# 355 ps. Rounded up to 60% of the period, 440 ps, it leaves the top room to
# route around the SRAMs. The tile keeps 300 ps less 25 ps of uncertainty for
# a port buffer, up to 75 um of route and the setup or clock-to-output of one
# register (about 150 ps), so every port meets a register near the pin edge.
# Outputs are budgeted alike.
set outside [at_mean_arrival clk]
set inputs  [all_inputs -no_clocks]

set_input_delay  {*}$outside -max 440 $inputs
set_input_delay  {*}$outside -min 0   $inputs
set_output_delay {*}$outside -max 440 [all_outputs]
set_output_delay {*}$outside -min 0   [all_outputs]
