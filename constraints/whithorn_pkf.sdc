# Sign-off names the mode. The flow names none and leaves scan_en free, so
# that shift paths get repaired along with the functional ones.
set mode [expr {[info exists ::SIGNOFF_MODE] ? $::SIGNOFF_MODE : "flow"}]
if {$mode ni {flow func scan_shift}} {
    error "unknown mode $mode"
}

# clocks
if {$mode eq "scan_shift"} {
    set core_period 40.0
    set register_period 40.0
} else {
    set core_period 7.2727
    set register_period 14.5454
}

create_clock -name clk -period $core_period [get_ports clk]

# axil_clk is clk divided by two outside the block, with its rising edges on
# every second rising edge of clk, so both clocks share an origin and are
# timed together.
create_clock -name axil_clk -period $register_period [get_ports axil_clk]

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

# test mode
if {$mode eq "func"} {
    # In functional mode every scan flop takes its functional input.
    set_case_analysis 0 [get_ports scan_en]
    # In functional mode the reset synchronizers drive the resets.
    set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "scan_shift"} {
    # In shift mode every scan flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # In shift mode the tester drives the resets through the synchronizer bypass.
    set_case_analysis 1 [get_ports test_mode]
} else {
    # The flow holds test_mode as functional mode does. It selects only the
    # reset bypass, whose paths need the shift period and the tester's reset
    # window, so sign-off's scan_shift mode times them.
    set_case_analysis 0 [get_ports test_mode]
}

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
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
set core_scan_in [get_ports $core_scan_in]
set core_scan_out [get_ports $core_scan_out]
set register_scan_in [get_ports {scan_in[23]}]
set register_scan_out [get_ports {scan_out[23]}]
set_input_delay {*}$outside -max $scan_budget $core_scan_in
set_input_delay {*}$outside -min 0.0 $core_scan_in
set_output_delay {*}$outside -max $scan_budget $core_scan_out
set_output_delay {*}$outside -min 0.0 $core_scan_out
set_input_delay {*}$register_outside -max $register_scan_budget $register_scan_in
set_input_delay {*}$register_outside -min 0.0 $register_scan_in
set_output_delay {*}$register_outside -max $register_scan_budget $register_scan_out
set_output_delay {*}$register_outside -min 0.0 $register_scan_out
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_en test_mode}]
if {$mode eq "flow"} {
    # scan_en changes only at the tester's shift rate, so in the flow, where
    # it is free, its paths get one shift period
    set_max_delay 40.0 -from [get_ports scan_en]
}

# resets
if {$mode eq "scan_shift"} {
    # The tester drives both resets straight to the clear pins and changes
    # them only in the middle half of the shift period, from a quarter to
    # three quarters of it after the mean clock arrival, as the scan ports
    # count, so recovery and removal are checked at every clear pin against
    # that window.
    set reset_earliest [expr {0.25 * $core_period}]
    set reset_latest [expr {0.75 * $core_period}]
    set_input_delay {*}$outside -min $reset_earliest [get_ports rst_n]
    set_input_delay {*}$outside -max $reset_latest [get_ports rst_n]
    set_input_delay {*}$register_outside -min $reset_earliest [get_ports axil_rst_n]
    set_input_delay {*}$register_outside -max $reset_latest [get_ports axil_rst_n]
} else {
    # Otherwise each reset port reaches only the first stage of its
    # domain's two-flop synchronizer. The delays count from the clock edge
    # at the pin, because the bounds below ignore clock latency.
    set_input_delay -clock clk 0.0 [get_ports rst_n]
    set_input_delay -clock axil_clk 0.0 [get_ports axil_rst_n]

    # rst_n is asynchronous to clk. Its wire to the core synchronizer's
    # first stage stays bounded by one core period instead of being cut.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to [get_pins u_reset_core.stage1_reg/D]
    # The synchronizer resolves any arrival of rst_n, so that path has no hold check.
    set_false_path -hold -from [get_ports rst_n] -to [get_pins u_reset_core.stage1_reg/D]

    # axil_rst_n is asynchronous to axil_clk, and its wire to the register
    # file synchronizer's first stage is bounded the same way.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports axil_rst_n] -to [get_pins u_reset_axil.stage1_reg/D]
    # The synchronizer resolves any arrival of axil_rst_n, so that path has no hold check.
    set_false_path -hold -from [get_ports axil_rst_n] -to [get_pins u_reset_axil.stage1_reg/D]
}
