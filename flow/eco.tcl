source flow/open.tcl
read_db $out/detail_route.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set block [ord::get_db_block]

# A net named like an instance breaks the Verilog netlist and the SPEF, so
# such nets are renamed before anything is written.
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename ${name}_out
        puts "eco: net $name renamed ${name}_out"
    }
}

# ECO_REPAIR=0 keeps the routed database as it is apart from the names
if {[info exists ::env(ECO_REPAIR)] && !$::env(ECO_REPAIR)} {
    write_db $out/eco.odb
    exit
}

# One extraction serves every corner, as the platform has one set of rules.
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out/eco.spef
    foreach timing_corner $::env(CORNERS) {
        read_spef -corner $timing_corner $::out/eco.spef
    }
}
extract

# pins, places and orientations of every net, to find the nets that an edit
# touches
proc net_pins {} {
    set result {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}
set before [net_pins]
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# slew and capacitance on the extracted wires
set_dont_use $flow_dont_use
repair_design

# Hold misses left on the global route, mostly scan paths between gated and
# free branches of the tree and paths between the two clocks, get delay cells
# at their endpoint pins, one a round. Every corner judges hold. An endpoint
# whose setup slack at the slow corner could not take the delay is left.
set hold_margin 0.03
set delay_cell sg13g2_dlygate4sd1_1
set setup_reserve 0.5
set inserted 0
set skipped {}
for {set round 0} {$round < 6} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
    }
    set fixed 0
    foreach name $endpoints {
        if {$name in $skipped} continue
        set setup [lindex [find_timing_paths -path_delay max -corner slow -to [get_pins $name]] 0]
        if {$setup ne "" && [get_property $setup slack] < $setup_reserve} {
            lappend skipped $name
            continue
        }
        set pin [get_pins $name]
        insert_buffer -buffer_cell $delay_cell -net [get_nets -of_objects $pin] -load_pins $pin \
            -buffer_name eco_hold_$inserted -net_name eco_hold_${inserted}_out
        incr inserted
        incr fixed
    }
    puts "eco: round $round, [llength $endpoints] hold endpoints, $fixed delay cells"
    if {!$fixed} break
}
puts "eco: $inserted delay cells, [llength $skipped] endpoints left for lack of setup slack"
foreach name $skipped {
    puts "eco: left $name"
}

# only new and resized cells move
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# Nets whose pins changed or moved lose their wires and are routed again.
# So do the nets of ports and macro pins, because the router cannot read back
# its own off-track steps to those pins (DRT-1010, non-orthogonal wire).
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
    set net [$block findNet $name]
    set edge_net [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
        if {[[[$iterm getInst] getMaster] isBlock]} {
            set edge_net 1
        }
    }
    if {[dict exists $before $name] && [dict get $before $name] eq $pins && !$edge_net} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco: $rerouted nets routed again"
global_route -end_incremental
set_routing_layers -signal $route_layers
detailed_route -verbose 1 -output_drc $reports/eco_drc.rpt
check_antennas -report_file $reports/eco_antennas.rpt
global_connect
check_supplies
check_placement -verbose

write_db $out/eco.odb
