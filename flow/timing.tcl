source flow/open.tcl
read_db $out/detail_place.odb
read_constraints
source $platform/setRC.tcl
estimate_parasitics -placement

# the slow corner judges setup and the fast corner hold
set check [expr {$corner eq "fast" ? "min" : "max"}]
set file $reports/timing_$corner.rpt
set report_file [open $file w]
puts $report_file "corner $corner, placed, ideal clocks, estimated wires"
puts $report_file [format "wns %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd $check]]]
if {$check eq "max"} {
    puts $report_file [format "tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
}

# size
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set buffers 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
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
utl::redirectFileEnd
report_checks -path_delay $check -group_path_count 20 -format end >> $file
report_checks -path_delay $check -group_path_count 5 -fields {slew cap fanout} -digits 3 >> $file
