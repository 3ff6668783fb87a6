source flow/open.tcl
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "detail_place"}]
read_db $out/$stage.odb
read_wire_models

# wires as the stage knows them
switch $stage {
    detail_place {
        set state "placed, ideal clocks, estimated wires"
        read_constraints
        estimate_parasitics -placement
    }
    cts {
        set state "clock tree, estimated wires"
        set ::clock_tree_built 1
        read_constraints
        estimate_parasitics -placement
    }
    route {
        set state "global route, estimated wires"
        set ::clock_tree_built 1
        read_constraints
        estimate_parasitics -global_routing
    }
    default {
        set state "routed, extracted, scaled to the corner"
        set ::clock_tree_built 1
        read_constraints
        define_process_corner -ext_model_index 0 X
        # the timer takes the extraction only through a SPEF
        write_corner_extractions [list $corner] $out/$stage
        read_spef $out/${stage}_$corner.spef
    }
}

# the slow corner judges setup and the fast corner hold
set check [expr {$corner eq "fast" ? "min" : "max"}]
set file $reports/[expr {$stage eq "detail_place" ? "timing_$corner.rpt" : "timing_${stage}_$corner.rpt"}]
set report_file [open $file w]
puts $report_file "corner $corner, $state"
puts $report_file [format "wns %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
if {$check eq "max"} {
    puts $report_file [format "tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
} else {
    set failing 0
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        incr failing
    }
    puts $report_file "hold failing endpoints $failing"
}

# size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match sg13g2_buf_* [$master getName]]} {
        incr buffers
    }
}
puts $report_file "cells $cells, of which $buffers buffers"
puts $report_file [format "cell area %.0f um2" $cell_area]
close $report_file

utl::redirectFileAppendBegin $file
report_design_area
if {$stage ne "detail_place"} {
    report_clock_skew
    report_check_types -max_slew -max_capacitance -max_fanout -violators
}
utl::redirectFileEnd
report_checks -path_delay $check -group_path_count 20 -format end >> $file
report_checks -path_delay $check -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
