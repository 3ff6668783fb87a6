# clocks
set core_period 7.2727
set register_period 14.5454
create_clock -name clk -period $core_period [get_ports clk]

# axil_clk is clk divided by two outside the block, with its rising edges on
# every second rising edge of clk, so both clocks share an origin.
create_clock -name axil_clk -period $register_period [get_ports axil_clk]

# The views come from the routed database only.
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The two clocks come from separate branches of the chip's tree, so paths
# between them also carry the 300 ps pin skew that the chip must hold.
foreach {launch capture} {clk axil_clk axil_clk clk} {
    set_clock_uncertainty -setup 0.52 -from [get_clocks $launch] -to [get_clocks $capture]
    set_clock_uncertainty -hold 0.35 -from [get_clocks $launch] -to [get_clocks $capture]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# drivers and loads
# Inputs get no driving cell, because the timing-model writer counts one into
# every arc, and the chip times its own drivers.
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set register_outside [at_mean_arrival axil_clk]

# pixel in
set_input_delay {*}$outside -max 2.9 [get_ports s_axis_*]
set_input_delay {*}$outside -min 0.0 [get_ports s_axis_*]

# pixel out
set_output_delay {*}$outside -max 2.9 [get_ports m_axis_*]
set_output_delay {*}$outside -min 0.0 [get_ports m_axis_*]

# peak link
set peak_inputs [get_ports m_peak_* -filter "direction == input"]
set peak_outputs [get_ports m_peak_* -filter "direction == output"]
set_input_delay {*}$outside -max 3.6 $peak_inputs
set_input_delay {*}$outside -min 0.0 $peak_inputs
set_output_delay {*}$outside -max 3.6 $peak_outputs
set_output_delay {*}$outside -min 0.0 $peak_outputs

# register interface
set register_inputs [get_ports s_axil_* -filter "direction == input"]
set register_outputs [get_ports s_axil_* -filter "direction == output"]
set_input_delay {*}$register_outside -max 7.3 $register_inputs
set_input_delay {*}$register_outside -min 0.0 $register_inputs
set_output_delay {*}$register_outside -max 7.3 $register_outputs
set_output_delay {*}$register_outside -min 0.0 $register_outputs

# scan
# scan_en and test_mode stay free, with no case analysis, so that one view
# per corner holds the shift paths as well as the functional ones.
# The tester gets a quarter of the period at each end of a chain. Chain 23
# holds the axil_clk registers and the other chains the clk registers.
set scan_budget [expr {0.25 * $core_period}]
set register_scan_budget [expr {0.25 * $register_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 23} {incr chain} {
    lappend core_scan_in scan_in\[$chain\]
    lappend core_scan_out scan_out\[$chain\]
}
set_input_delay {*}$outside -max $scan_budget [get_ports $core_scan_in]
set_input_delay {*}$outside -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$outside -max $scan_budget [get_ports $core_scan_out]
set_output_delay {*}$outside -min 0.0 [get_ports $core_scan_out]
set_input_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_in[23]}]
set_input_delay {*}$register_outside -min 0.0 [get_ports {scan_in[23]}]
set_output_delay {*}$register_outside -max $register_scan_budget [get_ports {scan_out[23]}]
set_output_delay {*}$register_outside -min 0.0 [get_ports {scan_out[23]}]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]

# scan_en and test_mode change only at the tester's shift rate, so their
# paths get one shift period.
set_max_delay 40.0 -from [get_ports {scan_en test_mode}]

# resets
# The delays count from the clock edge at the pin, because the bounds below
# ignore clock latency.
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock axil_clk 0.0 [get_ports axil_rst_n]

# Each reset port is asynchronous to its clock on the way to the first stage
# of its domain's two-flop synchronizer, so that wire stays bounded by one
# core period instead of being cut.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_core.stage1_reg/D]
set_max_delay $core_period -ignore_clock_latency -from [get_ports axil_rst_n] -to [get_pins u_reset_axil.stage1_reg/D]
# The synchronizers resolve any arrival, so those two paths have no hold
# check. In test mode each port also reaches every clear pin of its domain
# through the synchronizer's bypass, and those paths stay timed, which gives
# the views their recovery and removal arcs.
set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_core.stage1_reg/D]
set_false_path -hold -from [get_ports axil_rst_n] -to [get_pins u_reset_axil.stage1_reg/D]

