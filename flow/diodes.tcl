# Every macro input, and every gate that a macro output drives, gets an
# sg13g2_antennanp of its own. The router's antenna model sees neither the
# macros' own wires and gates nor which metal joins a driver to a gate, and
# on the GDS a driver protects a gate only from the metal that joins them.
# A tie cell's output diffusion (0.30 or 0.39 um2) protects the gate as a
# diode does, so a tied input within reach of its tie needs none. A target
# keeps a diode already on its net within reach, so the procedure can run
# again after any edit.
#
# A diode's wire loads the net it protects, so each new diode takes the free
# sites nearest to its target, and a macro diode that protects no target any
# more (its gate moved to another net, or a nearer diode took its place) is
# removed with its wire, which the router then lays again without the stub.

# Free sites of each row, as gaps {x0 x1 origin site orient} in database
# units sorted by x0, in ::diode_gaps(row) with their x0 in
# ::diode_starts(row); ::diode_rows lists the rows' lower edges in order.
# Decap cells count as free: a diode that takes their sites replaces them,
# since near the macro pins the logic leaves few sites free.
proc diode_site_gaps {} {
    global halo diode_gaps diode_starts diode_rows diode_decaps
    array unset diode_gaps
    array unset diode_starts
    array unset diode_decaps
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth] [$box yMax]]
    }
    set diode_rows [lsort -integer [dict keys $rows]]
    # occupied spans of each row: placed cells, the macros with their halo,
    # and hard blockages
    set spans {}
    set grow [expr {round($halo * $dbu)}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
        set box [$inst getBBox]
        if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
            lappend diode_decaps([$box yMin]) [list [$box xMin] [$box xMax] [$inst getName]]
            continue
        }
        set g [expr {[[$inst getMaster] isBlock] ? $grow : 0}]
        lappend boxes [list [expr {[$box xMin] - $g}] [expr {[$box yMin] - $g}] [expr {[$box xMax] + $g}] [expr {[$box yMax] + $g}]]
    }
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set i [expr {max([lsearch -sorted -integer -bisect $diode_rows $y0], 0)}]
        for {} {$i < [llength $diode_rows]} {incr i} {
            set edge [lindex $diode_rows $i]
            if {$edge >= $y1} break
            if {[lindex [dict get $rows $edge] 0 4] <= $y0} continue
            dict lappend spans $edge [list $x0 $x1]
        }
    }
    # gaps: each row's extent less its occupied spans
    dict for {edge segments} $rows {
        set taken [expr {[dict exists $spans $edge] ? [lsort -integer -index 0 [dict get $spans $edge]] : {}}]
        set list {}
        foreach segment [lsort -integer -index 0 $segments] {
            lassign $segment row_x0 row_x1 orient site
            set x $row_x0
            foreach span $taken {
                lassign $span x0 x1
                if {$x1 <= $x} continue
                if {$x0 >= $row_x1} break
                if {$x0 > $x} {
                    lappend list [list $x $x0 $row_x0 $site $orient]
                }
                set x $x1
            }
            if {$x < $row_x1} {
                lappend list [list $x $row_x1 $row_x0 $site $orient]
            }
        }
        set diode_gaps($edge) $list
        set diode_starts($edge) [lmap gap $list {lindex $gap 0}]
    }
}

# The legal place of width w nearest to (x, y) within limit (Manhattan,
# database units), as {x y orient}, taken out of the gaps; empty if none.
proc diode_take_site {x y w limit} {
    global diode_gaps diode_starts diode_rows diode_decaps
    set best {}
    set best_distance [expr {$limit + 1}]
    # rows outward from y, nearer first
    set below [lsearch -sorted -integer -bisect $diode_rows $y]
    set above [expr {$below + 1}]
    while 1 {
        set dy_below [expr {$below >= 0 ? abs($y - [lindex $diode_rows $below]) : $best_distance}]
        set dy_above [expr {$above < [llength $diode_rows] ? abs([lindex $diode_rows $above] - $y) : $best_distance}]
        if {min($dy_below, $dy_above) >= $best_distance} break
        if {$dy_below <= $dy_above} {
            set edge [lindex $diode_rows $below]
            set dy $dy_below
            incr below -1
        } else {
            set edge [lindex $diode_rows $above]
            set dy $dy_above
            incr above
        }
        set list $diode_gaps($edge)
        set k [lsearch -sorted -integer -bisect $diode_starts($edge) $x]
        # gaps to the right of x (and the one holding it), then to the left
        foreach {from step} [list [expr {max($k, 0)}] 1 [expr {$k - 1}] -1] {
            for {set j $from} {$j >= 0 && $j < [llength $list]} {incr j $step} {
                lassign [lindex $list $j] g0 g1 origin site orient
                if {($step > 0 && $g0 - $x + $dy >= $best_distance) || ($step < 0 && $x - $g1 + $dy >= $best_distance)} break
                set left [expr {$origin + (($g0 - $origin + $site - 1) / $site) * $site}]
                set right [expr {$origin + (($g1 - $w - $origin) / $site) * $site}]
                if {$right < $left} continue
                set px [expr {$origin + ((min(max($x, $left), $right) - $origin) / $site) * $site}]
                if {$px < $left} {
                    set px $left
                }
                set distance [expr {abs($px - $x) + $dy}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $edge $j $px]
                }
            }
        }
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best edge j px
    lassign [lindex $diode_gaps($edge) $j] g0 g1 origin site orient
    set parts {}
    if {$px > $g0} {
        lappend parts [list $g0 $px $origin $site $orient]
    }
    if {$px + $w < $g1} {
        lappend parts [list [expr {$px + $w}] $g1 $origin $site $orient]
    }
    set diode_gaps($edge) [lreplace $diode_gaps($edge) $j $j {*}$parts]
    set diode_starts($edge) [lmap gap $diode_gaps($edge) {lindex $gap 0}]
    # decap cells under the new place give way
    if {[info exists diode_decaps($edge)]} {
        set kept {}
        foreach decap $diode_decaps($edge) {
            lassign $decap d0 d1 name
            if {$d1 > $px && $d0 < $px + $w} {
                odb::dbInst_destroy [[ord::get_db_block] findInst $name]
                incr ::diode_decaps_removed
            } else {
                lappend kept $decap
            }
        }
        set diode_decaps($edge) $kept
    }
    return [list $px $edge $orient]
}

proc macro_diodes {} {
    global halo
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set reach [expr {($halo + 80.0) * $dbu}]
    set gap [expr {($halo + 2.0) * $dbu}]

    # targets: pin, the point it is judged from, where a new diode goes
    set targets {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2}]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            if {[$iterm isInputSignal]} {
                lassign [$iterm getAvgXY] - x y
                set place_y [expr {$y < $middle ? [$box yMin] - $gap - [$master getHeight] : [$box yMax] + $gap}]
                lappend targets [list $iterm $x $y $x $place_y]
            } elseif {[$iterm isOutputSignal]} {
                foreach load [$net getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {![$load isInputSignal] || [$load_master isBlock] || [$load_master getName] eq "sg13g2_antennanp"} continue
                    lassign [[$load getInst] getLocation] x y
                    lappend targets [list $load $x $y [expr {$x + [$load_master getWidth]}] $y]
                }
            }
        }
    }

    # A target keeps the diode made for it while both stay on one net, and
    # otherwise takes the nearest protection on its net within reach.
    set protection {sg13g2_antennanp sg13g2_tielo sg13g2_tiehi}
    set used {}
    set open {}
    foreach target $targets {
        set iterm [lindex $target 0]
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set found 0
        foreach other [[$iterm getNet] getITerms] {
            set diode [$other getInst]
            if {![string match macro_diode_* [$diode getName]] || [dict exists $used [$diode getName]]} continue
            set property [odb::dbStringProperty_find $diode macro_diode_target]
            if {$property ne "NULL" && [$property getValue] eq $name} {
                dict set used [$diode getName] 1
                set found 1
                break
            }
        }
        if {!$found} {
            lappend open $target
        }
    }
    set needed {}
    foreach target $open {
        lassign $target iterm x y
        set nearest {}
        set nearest_distance [expr {$reach + 1}]
        foreach other [[$iterm getNet] getITerms] {
            set diode [$other getInst]
            if {[[$diode getMaster] getName] ni $protection || [dict exists $used [$diode getName]]} continue
            lassign [$diode getLocation] diode_x diode_y
            set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
            if {$distance < $nearest_distance} {
                set nearest [$diode getName]
                set nearest_distance $distance
            }
        }
        if {$nearest ne ""} {
            dict set used $nearest 1
        } else {
            lappend needed $target
        }
    }

    # macro diodes that protect no target
    set removed 0
    set rewired {}
    foreach inst [$block getInsts] {
        if {![string match macro_diode_* [$inst getName]] || [dict exists $used [$inst getName]]} continue
        set net [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        incr removed
        if {$net ne "NULL"} {
            dict set rewired [$net getName] $net
        }
    }
    dict for {name net} $rewired {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }

    set added 0
    set unseated 0
    set beyond 0
    set index 0
    set ::diode_decaps_removed 0
    if {[llength $needed]} {
        diode_site_gaps
    }
    foreach target $needed {
        lassign $target iterm x y place_x place_y
        while {[$block findInst macro_diode_$index] ne "NULL"} {
            incr index
        }
        set name macro_diode_$index
        set diode [odb::dbInst_create $block $master $name]
        # Where the logic leaves no site within reach, as below the record
        # SRAMs, the nearest site beyond it serves.
        set site [diode_take_site [expr {int($place_x)}] [expr {int($place_y)}] [$master getWidth] [expr {2 * $reach}]]
        if {$site ne ""} {
            lassign $site site_x site_y orient
            $diode setOrient $orient
            $diode setLocation $site_x $site_y
            if {abs($site_x - $x) + abs($site_y - $y) > $reach} {
                incr beyond
            }
        } else {
            $diode setLocation [expr {int($place_x)}] [expr {int($place_y)}]
            incr unseated
        }
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect [$iterm getNet]
        odb::dbStringProperty_create $diode macro_diode_target [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        dict set used $name 1
        incr added
    }
    puts "diodes: [llength $targets] macro inputs and driven gates, [expr {[llength $targets] - $added}] protected already, $added diodes added ($beyond beyond reach, $unseated left to the legalizer, $::diode_decaps_removed decap cells replaced), $removed unused diodes removed"
    return [expr {$added + $removed}]
}
