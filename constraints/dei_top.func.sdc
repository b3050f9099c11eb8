# ============================================================================
# dei_top.func.sdc
# Functional mode constraints of the top level
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# aclk is the SoC's clk divided by two with rising edges aligned. Both clocks
# are timed together, so every clk to aclk crossing is a synchronous path of
# one clk period.
create_clock -name clk  -period 740  -waveform {0 370} [get_ports clk]
create_clock -name aclk -period 1480 -waveform {0 740} [get_ports aclk]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM macros have a typical view only, so they get 10% on their delays.
foreach macro {fakeram_256x64 fakeram7_128x64 fakeram_256x128} {
    set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------
# The tester holds scan shift and test mode off in functional operation. The
# layout flow may set SDC_TEST_FREE to leave them free, so that repair also
# sees the shift paths.
if {![info exists ::env(SDC_TEST_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports scan_mode]
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl
set clk_reference  [at_mean_arrival clk]
set aclk_reference [at_mean_arrival aclk]

# The layout flow may set SDC_INPUT_HOLD_MARGIN (ps) to time the inputs'
# minimum delays that much earlier. Its sessions hold both corners and can
# take another reference register than a session of one corner does, and
# its extraction is not sign-off's, so the margin keeps its hold repair on
# the safe side. Sign-off reads the budgets themselves.
if {[info exists ::env(SDC_INPUT_HOLD_MARGIN)]} {
    set input_min_delay [expr {-$::env(SDC_INPUT_HOLD_MARGIN)}]
} else {
    set input_min_delay 0
}

# Video in, frame-store DMA across the die
set vin_inputs [get_ports {vin_tdata[*] vin_tvalid vin_tlast vin_tuser[*]}]
set_input_delay  {*}$clk_reference -max 405 $vin_inputs
set_input_delay  {*}$clk_reference -min $input_min_delay $vin_inputs
set_output_delay {*}$clk_reference -max 405 [get_ports vin_tready]
set_output_delay {*}$clk_reference -min 0   [get_ports vin_tready]

# Video out, scaler abuts
set vout_outputs [get_ports {vout_tdata[*] vout_tvalid vout_tlast vout_tuser[*]}]
set_output_delay {*}$clk_reference -max 300 $vout_outputs
set_output_delay {*}$clk_reference -min 0   $vout_outputs
set_input_delay  {*}$clk_reference -max 300 [get_ports vout_tready]
set_input_delay  {*}$clk_reference -min $input_min_delay [get_ports vout_tready]

# AXI4-Lite and interrupt
set axil_inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid
                            axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set axil_outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready
                             axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay  {*}$aclk_reference -max 740 $axil_inputs
set_input_delay  {*}$aclk_reference -min $input_min_delay $axil_inputs
set_output_delay {*}$aclk_reference -max 740 $axil_outputs
set_output_delay {*}$aclk_reference -min 0   $axil_outputs
set_output_delay {*}$aclk_reference -max 670 [get_ports irq]
set_output_delay {*}$aclk_reference -min 0   [get_ports irq]

# Test ports, half of their chain's clock while held static. Chains 0 to 15
# run through the tiles and 16 and 17 through the top on clk, and chain 18
# holds the aclk registers.
set clk_test_inputs   [get_ports {scan_en scan_mode}]
set clk_test_outputs  {}
for {set chain 0} {$chain < 18} {incr chain} {
    lappend clk_test_inputs  [get_ports "scan_in\[$chain\]"]
    lappend clk_test_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay  {*}$clk_reference -max 370 $clk_test_inputs
set_input_delay  {*}$clk_reference -min $input_min_delay $clk_test_inputs
set_output_delay {*}$clk_reference -max 370 $clk_test_outputs
set_output_delay {*}$clk_reference -min 0   $clk_test_outputs

set_input_delay  {*}$aclk_reference -max 740 [get_ports {scan_in[18]}]
set_input_delay  {*}$aclk_reference -min $input_min_delay [get_ports {scan_in[18]}]
set_output_delay {*}$aclk_reference -max 740 [get_ports {scan_out[18]}]
set_output_delay {*}$aclk_reference -min 0   [get_ports {scan_out[18]}]

# ----------------------------------------------------------------------------
# Reset pins
# ----------------------------------------------------------------------------
# rst_n and aresetn are asynchronous at the pin and reach only the first stage
# of their synchronizers. The path is bounded to one period of the clock that
# samples it, and has no hold check because the synchronizer absorbs it.
set_max_delay 740 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 1480 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn]
