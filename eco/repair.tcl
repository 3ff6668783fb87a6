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

# worst setup and hold slack over the session's corners, reported
proc measure {label tag} {
    extract_corners $tag
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    eco_note "$label: worst setup slack [format %.3f $setup] ns, hold [format %.3f $hold] ns"
    report_checks -path_delay max -group_path_count 3 -format end
    report_checks -path_delay min -group_path_count 3 -format end
    report_check_types -max_slew -max_capacitance -max_fanout -violators
    return [list $setup $hold]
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
lassign [measure "routed" routed] setup hold
for {set round 1} {$round <= 5} {incr round} {
    if {$round > 1 && $setup >= 0 && $hold >= 0} break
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
    lassign [measure "repair round $round" round$round] setup hold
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
