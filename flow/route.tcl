source flow/open.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints
read_wire_models
set_dont_use $flow_dont_use

# An SRAM output drives its loads through the halo, and sign-off's extraction
# read up to 88 fF on such nets against the pins' 64 fF limit (R10, before
# the ECO stage) where the estimates had stayed under it. Every macro output
# whose farthest load lies beyond macro_output_reach gets a buffer just
# outside the halo, which carries the long wire. Timing repair may not
# remove these buffers.
set macro_output_reach 150.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macro_output_buffers {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} continue
        lassign [$iterm getAvgXY] - x y
        set reach 0
        set loads {}
        foreach load [$net getITerms] {
            if {$load eq $iterm} continue
            lassign [[$load getInst] getLocation] load_x load_y
            set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
            lappend loads [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]]
        }
        if {$reach <= $macro_output_reach * $dbu} continue
        set gap [expr {$halo + 2.0}]
        set buffer_y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] / double($dbu) - $gap : [$box yMax] / double($dbu) + $gap}]
        set name macro_out_[llength $macro_output_buffers]
        set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $loads \
            -location [list [expr {$x / double($dbu)}] $buffer_y] -buffer_name $name -net_name ${name}_out]
        lappend macro_output_buffers [get_full_name $buffer]
    }
}
puts "[llength $macro_output_buffers] macro outputs buffered at the halo"
detailed_placement
set_dont_touch [get_cells $macro_output_buffers]

# The adjustments that placement planned with keep Metal2 and Metal3 loose,
# which shortens detailed routing.
set_routing_layers -signal $route_layers -clock $clock_route_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeFileBegin $reports/route_congestion.rpt
global_route -congestion_iterations 25 -congestion_report_file $reports/route_congestion.drc -verbose
utl::teeFileEnd

# Repair on the routed guides, since detours around the macros and the
# routed clock nets move both data and clock arrivals from the estimates.
# Each change is routed incrementally.
set hold_margin 0.08
# Detailed routing lengthened one 380 um net of the record channel by 60%,
# to 0.26 pF behind an o21ai_1 (R08), so longer nets get a buffer.
set max_wire_length 400
estimate_parasitics -global_routing
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing -setup -verbose
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells

# The hold cells cost some setup, and setup repair rebuffers nets past the
# fanout limit, so each repair runs once more.
repair_timing -setup -verbose
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin -max_wire_length $max_wire_length
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -verbose
set_dont_use $hold_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental

# Diodes go in on the global route, so the detailed router places their
# wires with the rest.
source flow/diodes.tcl
global_route -start_incremental
macro_diodes
global_connect
detailed_placement
global_route -end_incremental

repair_antennas sg13g2_antennanp -iterations 5 -ratio_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_antennas -report_file $reports/route_antennas.rpt

# Decap goes in where the charge is drawn while those sites are still free,
# and before detailed routing, so that the router sees it.
source flow/decap.tcl

unset_dont_touch [get_cells $macro_output_buffers]
global_connect
check_supplies
check_placement -verbose

write_db $out/route.odb
