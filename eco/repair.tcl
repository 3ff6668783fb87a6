# one extraction, scaled as sign-off scales it for each corner in turn
proc extract_corners {} {
    global out rc_scale extraction_rules
    extract_parasitics -ext_model_file $extraction_rules
    set applied {1.0 1.0}
    foreach at $::env(CORNERS) {
        lassign [dict get $rc_scale $at] resistance capacitance
        adjust_rc -res_factor [expr {$resistance / [lindex $applied 0]}] \
            -cc_factor [expr {$capacitance / [lindex $applied 1]}] -gndc_factor [expr {$capacitance / [lindex $applied 1]}]
        set applied [list $resistance $capacitance]
        write_spef $out/eco_$at.spef
    }
    foreach at $::env(CORNERS) {
        read_spef -corner $at $out/eco_$at.spef
    }
}
define_process_corner -ext_model_index 0 X
extract_corners
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end

# pins and places of every net, to find the nets that repair touches
proc net_pins {} {
    set result {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation]"
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}
set before [llength [$block getInsts]]
set masters_repair [masters]
set pins_repair [net_pins]
global_route -start_incremental

# Timing repair may size cells and add buffers, but removes and clones
# none, so that every cell of release 1.1 stays. A resized cell may move
# when it is legalised.
set_dont_use $flow_dont_use
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin 0.03 -verbose
legalise $masters_repair
dict for {name pins} [net_pins] {
    if {![dict exists $pins_repair $name] || [dict get $pins_repair $name] ne $pins} {
        touch [$block findNet $name]
    }
}
route
puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies
check_placement -verbose

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v
source flow/scan_report.tcl
