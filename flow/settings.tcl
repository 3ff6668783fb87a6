set design whithorn_pkf
set out [expr {[info exists ::env(FLOW_OUT)] ? $::env(FLOW_OUT) : "build/$design"}]
set reports $out/reports

# kit
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_cells {RM_IHPSG13_2P_256x16_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
set macro_lefs {}
foreach cell $macro_cells {
    lappend macro_lefs $kit/sg13g2_sram/lef/$cell.lef
}

# the kit's fast SRAM view is characterised at -55 C and stands with the cells' -40 C corner
set corners {
    slow {cells slow_1p08V_125C macros slow_1p08V_125C}
    typical {cells typ_1p20V_25C macros typ_1p20V_25C}
    fast {cells fast_1p32V_m40C macros fast_1p32V_m55C}
}
# The cells' Liberty is the platform's, which sign-off times with, a revision
# older than the kit's own.
proc corner_libs {corner} {
    global kit platform macro_cells corners
    set views [dict get $corners $corner]
    set libs [list $platform/lib/sg13g2_stdcell_[dict get $views cells].lib]
    foreach cell $macro_cells {
        lappend libs $kit/sg13g2_sram/lib/${cell}_[dict get $views macros].lib
    }
    return $libs
}

# wire resistance and capacitance against nominal, by corner, as sign-off
# extracts them
set rc_scale {slow {1.0 1.12} typical {1.0 1.0} fast {1.0 0.88}}
set extraction_rules $platform/rcx_patterns.rules

set sdc constraints/whithorn_pkf.sdc
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# synthesis
set clock_period_ps 7272
set clock_gate_cell sg13g2_slgcp_1
# Flops map to dfrbpq_1 alone, whose scan twin is the smallest, and scan
# flops, clock gates, latches and delay cells come only from later steps.
set synth_dont_use {
    sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_dfrbp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl* sg13g2_ebufn* sg13g2_einvn*
    sg13g2_fill* sg13g2_decap*
}
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 10

# floorplan
set site CoreSite
set utilization 0.53
set core_margin {10.08 11.34}
set halo 20.0
set south_gap 40.0
set record_channel 240.0
set record_east_gap 110.0
set mouth_depth 30.0
set row_min_width 14.0
set manufacturing_grid 0.005
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set supply_layer TopMetal1

# power grid
set rail_width 0.44
set strap_width 4.0
set strap_pitch 150.0
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# placement
set place_density 0.58
set reset_leaf_fanout 12
# Repair keeps off buf_1, which it chose for nets of 0.2 pF with 1.3 ns slews.
set flow_dont_use {sg13g2_IOPad* sg13g2_buf_1 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dl*}
# Hold repair may also take the delay cells, which a buffer needs several
# of to match.
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}

# Spare clusters: a scan flop with clear, the common gates, and two buffers
# strong enough for a long ECO net, 18 cells on a 200 um grid.
set spare_pitch 200.0
set spare_cells {
    sg13g2_sdfrbpq_1 2
    sg13g2_nand2_1 2
    sg13g2_nor2_1 2
    sg13g2_inv_1 2
    sg13g2_and2_1 1
    sg13g2_or2_1 1
    sg13g2_xor2_1 1
    sg13g2_xnor2_1 1
    sg13g2_mux2_1 1
    sg13g2_a21oi_1 1
    sg13g2_o21ai_1 1
    sg13g2_a22oi_1 1
    sg13g2_buf_4 1
    sg13g2_buf_8 1
}

# scan
set scan_chains 24
set scan_max_length 600
set scan_reset_ports {rst_n axil_rst_n}
set scan_axil_chain 23

# clock tree
set clock_gate_fanout 64
set clock_buffer_distance 300

# global route
set route_layers Metal2-Metal5
# Clock nets keep to the lower-resistance layers, so their delay varies less
# with the route each takes.
set clock_route_layers Metal3-Metal5
# slew and capacitance held this far, in percent, below the limits
set electrical_margin 15
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Decap in all is decap_total_ratio times the clock nets' capacitance, so
# that the charge of a clock edge alone droops the rails by 10% at most,
# and each clock driver gets decap_clock_ratio times its own load within
# reach. Half of every bin's free sites stay free for repair, and 80% where
# a path lies within decap_critical_slack of a miss. Capacitance per cell
# is from the kit's typical model, an estimate.
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}
set decap_min_sites 4
set decap_bin 40.0
set decap_free_share 0.5
set decap_critical_free_share 0.8
set decap_critical_slack 0.15
set decap_critical_paths 2000
set decap_clock_reach 20.0
set decap_clock_ratio 3.0
set decap_total_ratio 9.0
