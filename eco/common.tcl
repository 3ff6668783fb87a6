# a line of the stage's log, with the minutes since the session started
set eco_start [clock seconds]
proc eco_note {text} {
    puts [format "eco: %5.1f min: %s" [expr {([clock seconds] - $::eco_start) / 60.0}] $text]
}

proc masters {} {
    set result {}
    foreach inst [$::block getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}

# Cells that are new or resized since MASTERS (a masters result) are
# legalised with every other cell locked. The decap placed before routing
# (decap_*, fixed) gives way within 25 um of each of them, so that they find
# sites nearby; the final fill puts decap back into what stays free.
set decap_removed {}
proc make_room {movers} {
    set dbu [$::block getDbUnitsPerMicron]
    set margin [expr {25 * $dbu}]
    set bin [expr {40 * $dbu}]
    set decaps {}
    foreach inst [$::block getInsts] {
        if {[string match decap_* [$inst getName]] && [$inst isFixed]} {
            set box [$inst getBBox]
            dict lappend decaps "[expr {[$box xMin] / $bin}] [expr {[$box yMin] / $bin}]" $inst
        }
    }
    set gone {}
    foreach inst $movers {
        set box [$inst getBBox]
        set x0 [expr {[$box xMin] - $margin}]
        set x1 [expr {[$box xMax] + $margin}]
        set y0 [expr {[$box yMin] - $margin}]
        set y1 [expr {[$box yMax] + $margin}]
        for {set bx [expr {$x0 / $bin - 1}]} {$bx <= $x1 / $bin} {incr bx} {
            for {set by [expr {$y0 / $bin - 1}]} {$by <= $y1 / $bin} {incr by} {
                if {![dict exists $decaps "$bx $by"]} continue
                foreach decap [dict get $decaps "$bx $by"] {
                    if {[dict exists $gone $decap]} continue
                    set other [$decap getBBox]
                    if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
                        dict set gone $decap 1
                    }
                }
            }
        }
    }
    foreach decap [dict keys $gone] {
        lappend ::decap_removed [$decap getName]
        odb::dbInst_destroy $decap
    }
    eco_note "[dict size $gone] decap cells taken out to make room"
}

proc legalise {masters} {
    set movers {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        } else {
            lappend movers $inst
        }
    }
    make_room $movers
    set start {}
    set orients {}
    foreach inst $movers {
        dict set start $inst [$inst getLocation]
        dict set orients $inst [$inst getOrient]
    }
    detailed_placement
    # A cell of the database that repair sized up and that finds no free
    # site within 20 um keeps its old size and place: the legaliser took
    # one register sized up by repair 166.6 um away, which cost more than
    # the size gained.
    set dbu [$::block getDbUnitsPerMicron]
    set kept 0
    dict for {inst place} $start {
        set name [$inst getName]
        if {![dict exists $masters $name]} continue
        lassign $place x0 y0
        lassign [$inst getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) <= 20 * $dbu} continue
        $inst swapMaster [[ord::get_db] findMaster [dict get $masters $name]]
        # with its orientation too: a cell flipped by the legaliser and put
        # back in its old row meets the rails the wrong way round, which on
        # try f shorted VDD to VSS on Metal1 and cut 97 supply pins off
        $inst setOrient [dict get $orients $inst]
        $inst setLocation $x0 $y0
        $inst setPlacementStatus LOCKED
        dict unset start $inst
        incr kept
    }
    if {$kept} {
        eco_note "$kept resized cells found no site within 20 um and keep their size and place"
        detailed_placement
    }
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    # how far the legaliser took each cell from where it started
    set far 0
    set worst 0
    set worst_name ""
    dict for {inst place} $start {
        lassign $place x0 y0
        lassign [$inst getLocation] x1 y1
        set distance [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$distance > 20} {
            incr far
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_name [$inst getName]
        }
    }
    eco_note "[dict size $start] cells legalised, $far moved over 20 um, the farthest $worst_name by [format %.1f $worst] um"
}

# pins, masters and places of every net: a net whose signature changes
# is routed again
proc net_pins {} {
    set result {}
    foreach net [$::block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
        }
        dict set result [$net getName] [lsort $pins]
    }
    return $result
}

# signal nets with two pins or more and no wire
proc unrouted {} {
    set result {}
    foreach net [$::block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
            lappend result [$net getName]
        }
    }
    return $result
}

# Each changed net loses its wire, and the global router, run on the whole
# design, routes exactly the nets that have no wire, with the macros and the
# layer adjustments of the base flow. Its incremental session, started on a
# database read back, routed none of the nets made before it (688 were left
# without wires, and the session reported 0 nets to reroute for them), and
# the nets that it did route left the detailed router with shorts against
# the macro grid's Metal5 straps over the record SRAMs, which 64 passes did
# not clear.
proc route_nets {names antennas} {
    set count 0
    foreach name $names {
        set net [$::block findNet $name]
        if {$net eq "NULL"} continue
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr count
    }
    eco_note "$count changed nets to route, [llength [unrouted]] signal nets without wires"
    global_route -congestion_iterations 25 -verbose
    detailed_route {*}$::route_arguments -output_drc $::reports/eco_drc.rpt
    set rounds 0
    while {$antennas && [check_antennas -report_file $::reports/eco_antennas.rpt] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -iterations 5
        detailed_route {*}$::route_arguments -output_drc $::reports/eco_drc.rpt
        incr rounds
    }
}

# Routes every net whose pins changed since BEFORE (a net_pins result),
# then once more any net that the router left without a wire. A net that
# release 1.1 left without a wire (UNROUTED_BEFORE) does not count.
proc new_opens {} {
    return [lmap name [unrouted] {
        if {[dict exists $::unrouted_before $name]} continue
        set name
    }]
}
proc route {before antennas} {
    set changed {}
    dict for {name pins} [net_pins] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            lappend changed $name
        }
    }
    route_nets $changed $antennas
    set open [new_opens]
    if {[llength $open]} {
        eco_note "[llength $open] nets left without wires, routed again: [lrange $open 0 9]"
        route_nets $open $antennas
        set open [new_opens]
        if {[llength $open]} {
            error "eco: [llength $open] nets have no wires: [lrange $open 0 9]"
        }
    }
}
