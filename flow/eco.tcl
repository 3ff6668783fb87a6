set ::clock_tree_built 1
read_constraints
read_wire_models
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
    return
}

# One extraction, scaled as sign-off scales it for each corner in turn.
# adjust_rc keeps the last factor for the next extraction in the session
# and scales that one relative to it, so the factor goes back to 1 first.
# Without that, the second extraction of R24's stage read every corner at
# 1/0.88 of sign-off's capacitance.
# The placement estimate goes in first and the extraction replaces it on
# every routed net, so that repair estimates the nets it changes on Steiner
# trees. With the incremental router's routes as the estimate, repair read
# nets whose pins an edit had moved without their wire (EST-0026), and
# repair_design stopped on one such net (RSZ-0074, R31).
proc extract_corners {} {
    global out
    estimate_parasitics -placement
    adjust_rc -res_factor 1.0 -cc_factor 1.0 -gndc_factor 1.0
    write_corner_extractions $::env(CORNERS) $out/eco
    foreach at $::env(CORNERS) {
        read_spef -corner $at $out/eco_$at.spef
    }
}
define_process_corner -ext_model_index 0 X
extract_corners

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

# An edit starts from the routed state and ends routed again. Only new and
# resized cells move, and nets whose pins changed or moved are routed
# again. Their old wires stay, and the router takes them up where they now
# meet another net.
proc begin_edit {} {
    global before masters block
    set before [net_pins]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
}

proc finish_edit {} {
    global before masters block route_arguments reports out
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
    set changed 0
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            incr changed
        }
    }
    puts "eco: $changed nets changed"
    global_route -end_incremental
    detailed_route {*}$route_arguments -output_drc $reports/eco_drc.rpt

    set rounds 0
    while {[check_antennas -report_file $reports/eco_antennas.rpt] && $rounds < 2} {
        repair_antennas sg13g2_antennanp -iterations 5
        detailed_route {*}$route_arguments -output_drc $reports/eco_drc.rpt
        incr rounds
    }

    # The database is written here, after routing: an extraction drops the
    # router's min-area patches from every wire, and the stage ends on one.
    # R32 wrote it after the closing extraction, and sign-off's routing
    # check found 16,550 Metal2 min-area faults.
    global_connect
    check_supplies
    write_db $out/eco.odb
    set ::eco_written 1
}
set eco_written 0

begin_edit

# Pins over a limit at one corner, on the extracted wires: a design-wide
# limit is set for the report alone and lifted again, so that the Liberty
# limits rule repair.
proc pins_over {check limit at} {
    set_max_$check $limit [current_design]
    utl::redirectStringBegin
    report_check_types -max_[expr {$check eq "transition" ? "slew" : "capacitance"}] -violators -scenes $at
    set text [utl::redirectStringEnd]
    set_max_$check 1000 [current_design]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line - pin]} {
            lappend pins $pin
        }
    }
    return $pins
}

# an instance pin by its full name, or NULL
proc db_pin {name} {
    set slash [string last / $name]
    if {$slash < 0} {
        return NULL
    }
    set inst_name [string range $name 0 [expr {$slash - 1}]]
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} {
        # the netlist's escaped bus indices
        set inst [$::block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}

# Leaf clock nets whose register pins pass 130 ps at the typical corner,
# against sign-off's 150 ps, are split into compact groups of registers, each
# behind a buffer at its centre. In R10 such leaves spanned up to 840 um
# between the tree's last buffers in the record channel and their registers.
set clock_slew_limit 0.13
set leaf_span 100.0
proc span {iterms} {
    set xs {}
    set ys {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double([$::block getDbUnitsPerMicron])}]
}
proc split_by_span {sinks limit} {
    if {[llength $sinks] <= 1 || [span $sinks] <= $limit} {
        return [list $sinks]
    }
    set result {}
    foreach half [split_sinks $sinks 2] {
        lappend result {*}[split_by_span $half $limit]
    }
    return $result
}
set slow_leaves {}
foreach name [pins_over transition $clock_slew_limit typical] {
    if {![string match */CLK $name]} continue
    set iterm [db_pin $name]
    if {$iterm eq "NULL"} {
        error "eco: clock pin $name not found"
    }
    set net [$iterm getNet]
    if {[$net getSigType] eq "CLOCK"} {
        dict set slow_leaves [$net getName] 1
    }
}
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set leaf_buffers 0
foreach name [dict keys $slow_leaves] {
    set net [$block findNet $name]
    set sinks [lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }]
    foreach group [split_by_span $sinks $leaf_span] {
        set buffer [odb::dbInst_create $block $leaf_master eco_clock_$leaf_buffers]
        $buffer setLocation {*}[centre $group]
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $block eco_clock_${leaf_buffers}_out]
        $output setSigType CLOCK
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        incr leaf_buffers
    }
    puts "eco: leaf clock net $name split for slew"
}
puts "eco: [dict size $slow_leaves] leaf clock nets split by $leaf_buffers buffers"

# A macro output whose net passes 85% of its capacitance limit at the slow
# corner gets a buffer just outside the halo, which carries the long wire.
set macro_cap_limit [expr {0.064 * 0.85}]
set macro_buffers 0
foreach name [pins_over capacitance $macro_cap_limit slow] {
    set iterm [db_pin $name]
    if {$iterm eq "NULL" || ![[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    set loads [lmap load [$net getITerms] {
        if {$load eq $iterm} continue
        get_pins [[$load getInst] getName]/[[$load getMTerm] getName]
    }]
    set box [[$iterm getInst] getBBox]
    lassign [$iterm getAvgXY] - x y
    set dbu [$block getDbUnitsPerMicron]
    set gap [expr {$halo + 2.0}]
    set buffer_y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] / double($dbu) - $gap : [$box yMax] / double($dbu) + $gap}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets [$net getName]] -load_pins $loads \
        -location [list [expr {$x / double($dbu)}] $buffer_y] -buffer_name eco_macro_$macro_buffers -net_name eco_macro_${macro_buffers}_out
    incr macro_buffers
    puts "eco: macro output $name buffered at the halo"
}
puts "eco: $macro_buffers macro outputs buffered"

# The new clock and macro nets are routed and extracted before timing
# repair, which would otherwise read them without wires. In R11's first
# pass, repair on unrouted leaves left setup at -0.043 ns and hold at
# -0.026 ns on the split registers.
if {$leaf_buffers || $macro_buffers} {
    finish_edit
    extract_corners
    begin_edit
}

# Slew, capacitance and setup on the extracted wires. Setup keeps a margin
# for the hold cells and the routing of the changed nets that follow: in
# R25 they took 0.106 ns from the write data of u_ram_hi, which the stage
# had left at +0.025 ns and sign-off read at -0.081 ns.
set_dont_use $flow_dont_use
repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
repair_timing -setup -setup_margin 0.15 -verbose

# Hold is repaired at every corner. What repair leaves gets delay cells at
# its endpoint pins, one a round, unless the endpoint's setup slack at the
# slow corner could not take the delay.
set hold_margin 0.03
repair_timing -hold -hold_margin $hold_margin -verbose
set delay_cell sg13g2_dlygate4sd1_1
set setup_reserve 0.4
set inserted 0
set skipped {}
for {set round 0} {$round < 4} {incr round} {
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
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

# new buffers and delay cells at the macros need diodes of their own
source flow/diodes.tcl
macro_diodes
global_connect

finish_edit

# Routing the changed nets can take back what setup repair gained (R28:
# +0.177 ns repaired, -0.187 ns routed), so while the slow corner holds
# less than half the margin, repair runs once more on a new extraction.
extract_corners
set routed_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts [format "eco: %.3f ns setup slack once routed" $routed_slack]
if {$routed_slack < 0.075} {
    begin_edit
    repair_timing -setup -setup_margin 0.15 -verbose
    repair_timing -hold -hold_margin $hold_margin -verbose
    macro_diodes
    global_connect
    finish_edit
}

# Slew and capacitance come last. The hold cells, the diodes and the second
# round add load after the first repair_design (R29 ended 0.0046 ns of
# slew and 4.6 fF over two SRAM pins' limits), so repair runs again on the
# extraction of the routed result, with the diodes that its buffers need,
# until it finds nothing more to repair.
proc cells_changed {} {
    global masters block
    set count 0
    set kept 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr count
        } else {
            incr kept
            if {[dict get $masters $name] ne [[$inst getMaster] getName]} {
                incr count
            }
        }
    }
    return [expr {$count + [dict size $masters] - $kept}]
}
set electrical_rounds 4
for {set round 1} {1} {incr round} {
    extract_corners
    begin_edit
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    macro_diodes
    set changed [cells_changed]
    puts "eco: electrical round $round, $changed cells added, removed or resized"
    if {!$changed} {
        global_route -end_incremental
        break
    }
    global_connect
    finish_edit
    if {$round == $electrical_rounds} {
        extract_corners
        puts "eco: electrical repair still changing cells after $round rounds"
        break
    }
}
puts "eco: pins over their slew or capacitance limit on the final extraction:"
report_check_types -max_slew -max_capacitance -violators

# checks of the database as the last routing wrote it; nothing has changed
# it since
check_antennas -report_file $reports/eco_antennas.rpt
check_placement -verbose
if {!$eco_written} {
    error "eco: the stage routed nothing and wrote no database"
}
