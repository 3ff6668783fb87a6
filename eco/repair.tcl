# Timing repair on the extracted wires, in the routing session of
# eco/functional.tcl. A round extracts, repairs setup and hold, legalises
# and routes the changed nets with antenna repair; a further round, up to
# five, runs only if the extraction after the last still reads a miss.
# Then fill.

# one extraction, scaled as sign-off scales it for each corner in turn, in
# a session of its own (eco/extract.tcl) on the database as routed, since
# extract_parasitics drops the router's patch wires from the database that
# it reads
proc extract_corners {tag} {
    global out
    write_db $out/eco_extract.odb
    # each round's routed database is kept, for the comparison of its
    # extracted and estimated paths
    file copy -force $out/eco_extract.odb $out/eco_extract_$tag.odb
    foreach at $::env(CORNERS) {
        file delete -force $out/eco_$at.spef
    }
    set ::env(ECO_EXTRACT_ODB) $out/eco_extract.odb
    set ::env(ECO_EXTRACT_CORNERS) $::env(CORNERS)
    set corners $::env(CORNERS)
    unset ::env(CORNERS)
    set status [catch {exec openroad -exit -no_init eco/extract.tcl > $out/logs/eco_extract.log 2>@1} result]
    set ::env(CORNERS) $corners
    if {$status} {
        error "eco: extraction failed ($result), see $out/logs/eco_extract.log"
    }
    foreach at $::env(CORNERS) {
        if {![file exists $out/eco_$at.spef]} {
            error "eco: extraction wrote no $out/eco_$at.spef"
        }
    }
    # The resizer's estimator keeps the nets changed since its last repair
    # as pending and stops the next repair on them (EST-0104): estimating
    # every net first clears them, and the extraction then replaces every
    # estimate.
    estimate_parasitics -placement
    foreach at $::env(CORNERS) {
        read_spef -corner $at $out/eco_$at.spef
    }
    # The resizer keeps a parasitics source of its own, which read_spef
    # leaves unset: it then times the nets that it changes with the
    # wire-load model (EST-0027). With the placement source, a net that it
    # changes is estimated from its Steiner tree and every other net keeps
    # its extracted wires.
    est::set_parasitics_src placement
}

# Clock slew at the typical corner, where sign-off limits it to 150 ps,
# read on the database and the typical extraction of extract_corners in a
# session that holds that corner alone (eco/clock_slew.tcl). The pins over
# clock_slew_aim are returned, each as {instance pin slew net}.
set clock_slew_aim 0.140
proc clock_check {} {
    global out
    if {"typical" ni $::env(CORNERS)} {
        error "eco: the clock slew check needs the typical corner in CORNERS"
    }
    set saved {}
    foreach name {CORNERS CORNER ECO_EXTRACT_ODB ECO_CLOCK_SPEF ECO_CLOCK_SLEW ECO_CLOCK_OUT} {
        if {[info exists ::env($name)]} {
            dict set saved $name $::env($name)
            unset ::env($name)
        }
    }
    set ::env(CORNER) typical
    set ::env(ECO_EXTRACT_ODB) $out/eco_extract.odb
    set ::env(ECO_CLOCK_SPEF) $out/eco_typical.spef
    set ::env(ECO_CLOCK_SLEW) $::clock_slew_aim
    set ::env(ECO_CLOCK_OUT) $out/eco_clock_slew.tcl
    file delete -force $out/eco_clock_slew.tcl
    set status [catch {exec openroad -exit -no_init eco/clock_slew.tcl > $out/logs/eco_clock_slew.log 2>@1} result]
    foreach name {CORNER ECO_EXTRACT_ODB ECO_CLOCK_SPEF ECO_CLOCK_SLEW ECO_CLOCK_OUT} {
        unset ::env($name)
    }
    dict for {name value} $saved {
        set ::env($name) $value
    }
    if {$status || ![file exists $out/eco_clock_slew.tcl]} {
        error "eco: clock slew check failed ($result), see $out/logs/eco_clock_slew.log"
    }
    source $out/eco_clock_slew.tcl
    if {[llength $clock_over]} {
        lassign [lindex $clock_over 0] inst pin slew net
        eco_note "clock slew at the typical corner: [llength $clock_over] of $clock_sinks clock pins over [format %.0f [expr {$::clock_slew_aim * 1000}]] ps, the worst $inst/$pin at [format %.1f [expr {$slew * 1000}]] ps on $net"
    } else {
        eco_note "clock slew at the typical corner: none of $clock_sinks clock pins over [format %.0f [expr {$::clock_slew_aim * 1000}]] ps"
    }
    return $clock_over
}

# worst setup and hold slack over the session's corners, reported, and the
# clock pins over the slew aimed at
proc measure {label tag} {
    extract_corners $tag
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    eco_note "$label: worst setup slack [format %.3f $setup] ns, hold [format %.3f $hold] ns"
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [list $setup $hold [clock_check]]
}

# A clock leaf with a pin over the slew aimed at is split: its slow pins,
# and its other pins within 60 um of one of them, go behind a new buffer of
# the leaf's master at their centre, which the leaf drives. Release 1.1's leaves that
# cross u_ram_hi, from their buffers in the channel to registers south of
# it, read up to 140 ps at the typical corner; on R20's first layout three
# of them read 150 to 188 ps at sign-off: one that the router took again,
# longer, round the macro for a new register beside its buffer, and two
# whose wires were unchanged and whose capacitance the patch's new wires
# beside them raised by 13 and 19%.
set clock_splits 0
proc split_slow_leaves {over} {
    set dbu [$::block getDbUnitsPerMicron]
    set reach [expr {60 * $dbu}]
    set slow {}
    foreach item $over {
        lassign $item name pin slew net
        set inst [$::block findInst $name]
        if {$inst eq "NULL"} {
            error "eco: instance $name of the clock slew check not found"
        }
        dict lappend slow $net [$inst findITerm $pin]
    }
    dict for {name iterms} $slow {
        set net [$::block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
            error "eco: clock net $name, with pins over the slew aimed at, has no buffer as its driver"
        }
        set group {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} continue
            lassign [[$iterm getInst] getLocation] sink_x sink_y
            foreach other $iterms {
                lassign [[$other getInst] getLocation] x y
                if {abs($sink_x - $x) + abs($sink_y - $y) <= $reach} {
                    lappend group $iterm
                    break
                }
            }
        }
        lassign [centre $group] x y
        set buffer [odb::dbInst_create $::block [$driver getMaster] eco_leaf_split_$::clock_splits]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set output [odb::dbNet_create $::block eco_leaf_split_${::clock_splits}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $output
        set names {}
        foreach iterm $group {
            $iterm connect $output
            lappend names [[$iterm getInst] getName]
        }
        eco_note "eco_leaf_split_$::clock_splits ([[$driver getMaster] getName]) on $name for [llength $group] pins at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um: $names"
        set report [open $::reports/eco_cells.txt a]
        puts $report "added eco_leaf_split_$::clock_splits clock split of $name: $names"
        close $report
        incr ::clock_splits
    }
}

# On a routed design repair_timing switches the resizer to estimates from
# the global router's incremental routes, which stop this session with
# signal 11 (in GlobalRouter::addDirtyNet, from a pin swap, on R17's
# database). While it runs here, the design counts as not routed, so that
# the resizer keeps the extracted wires and the placement source above.
proc repair_timing_extracted {args} {
    rename ::design_is_routed ::eco_design_is_routed
    proc ::design_is_routed {args} {
        return 0
    }
    set status [catch {repair_timing {*}$args} result options]
    rename ::design_is_routed {}
    rename ::eco_design_is_routed ::design_is_routed
    return -options $options $result
}

# Timing repair may size cells and add buffers, but removes and clones
# none, so that every cell of release 1.1 stays. A resized cell may move
# when it is legalised.
set_dont_use $flow_dont_use
# Registers and clock gates keep their size: a resized register changes
# the pins of its clock leaf, which is then routed again, and on try f such
# leaves reached 182 ps of clock slew against 150 ps. Their masters are
# barred from repair (dont_touch on the cells would bar buffers at their
# pins too, RSZ-3006).
set sequential_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isSequential]} {
            lappend sequential_masters [$master getName]
        }
    }
}
set_dont_use [concat $flow_dont_use $sequential_masters]
# Repair aims 0.5 ns above zero. On R19's try i, repair ended each round
# 0.2 to 0.3 ns above zero on its own view, and the extraction after the
# round read 0.2 to 0.7 ns lower: the legaliser moved the cells that repair
# added, and put back at their old size the four resized cells that found no
# site within 20 um in each of rounds 2 to 5, so that round 5 ended at
# -0.012 ns.
set setup_margin 0.5
# cells other than decap, which repair's legalisation takes out to make room
proc logic_count {} {
    set count 0
    foreach inst [$::block getInsts] {
        if {![string match decap_* [$inst getName]]} {
            incr count
        }
    }
    return $count
}
set before [logic_count]
lassign [measure "routed" routed] setup hold clock_over
for {set round 1} {$round <= 5} {incr round} {
    # Once setup and hold are met, slow clock leaves are split, legalised,
    # routed and extracted, and a further round repairs what the split
    # cost. Splitting earlier, before every repair round (try k and try l of
    # R20), took 8 to 27 minutes a round and left the layout to the repair
    # rounds after it. A repair on the extraction from before a split stops
    # on the changed nets (EST-0104), so the split is extracted first.
    if {$round > 1 && $setup >= 0 && $hold >= 0} {
        if {![llength $clock_over]} break
        set masters_split [masters]
        set pins_split [net_pins]
        split_slow_leaves $clock_over
        legalise $masters_split
        route $pins_split 1
        lassign [measure "clock leaves split after round [expr {$round - 1}]" split$round] setup hold clock_over
        if {$setup >= 0 && $hold >= 0 && ![llength $clock_over]} break
    }
    set masters_repair [masters]
    set pins_repair [net_pins]
    repair_design -slew_margin $electrical_margin -cap_margin $electrical_margin
    repair_timing_extracted -setup -setup_margin $setup_margin -skip_buffer_removal -skip_gate_cloning -verbose
    repair_timing_extracted -hold -hold_margin 0.03 -verbose
    # the repair's own view (extracted wires, and Steiner estimates for the
    # nets that it changed) before legalisation, and its database
    eco_note "repair round $round, as repaired: worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"
    report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/eco_repaired_$round.rpt
    write_db $out/eco_repaired_$round.odb
    legalise $masters_repair
    route $pins_repair 1
    lassign [measure "repair round $round" round$round] setup hold clock_over
}
eco_note "repair added [expr {[logic_count] - $before}] cells other than decap"
report_checks -path_delay max -fields {slew cap fanout} -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 3 > $reports/eco_hold.rpt

filler_placement {sg13g2_decap_8 sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_supplies
check_placement -verbose
set open [new_opens]
if {[llength $open]} {
    error "eco: [llength $open] nets have no wires: [lrange $open 0 9]"
}

write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $out/final.v
source flow/scan_report.tcl
