set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Clusters sit on a square grid over the core. A point that falls on a
# macro or its halo moves to the nearest point of a row, so every row keeps
# a cluster within the grid's reach.
proc nearest_row_point {x y} {
    set best {}
    foreach row [$::block getRows] {
        set box [$row getBBox]
        set row_x [expr {min(max($x, [$box xMin]), [$box xMax])}]
        set row_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set distance [expr {abs($row_x - $x) + abs($row_y - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $row_x $row_y]
        }
    }
    return [lrange $best 1 2]
}

set pitch [expr {round($spare_pitch * $dbu)}]
set points {}
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
        lappend points [nearest_row_point $x $y]
    }
}

# cells, with inputs tied low apart from the flop's clear
set clock_net [[$block findBTerm clk] getNet]
set spares {}
set spare_flops {}
set cluster 0
foreach point $points {
    set prefix spare_${cluster}
    set low_net [odb::dbNet_create $block ${prefix}_low]
    set high_net [odb::dbNet_create $block ${prefix}_high]
    set cells [list [lindex $tie_low 0] 1 [lindex $tie_high 0] 1 {*}$spare_cells]
    set index 0
    foreach {master count} $cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${prefix}_$index]
            incr index
            $inst setLocation {*}$point
            $inst setPlacementStatus PLACED
            foreach iterm [$inst getITerms] {
                set mterm [$iterm getMTerm]
                if {[$mterm getSigType] in {POWER GROUND}} continue
                switch -glob [$mterm getName]/[$mterm getIoType] {
                    L_LO/* { $iterm connect $low_net }
                    L_HI/* { $iterm connect $high_net }
                    CLK/INPUT { $iterm connect $clock_net }
                    RESET_B/INPUT { $iterm connect $high_net }
                    SCD/INPUT - SCE/INPUT { }
                    */INPUT { $iterm connect $low_net }
                }
            }
            if {[$inst findITerm CLK] ne "NULL"} {
                lappend spare_flops $inst
            } else {
                lappend spares $inst
            }
        }
    }
    incr cluster
}

# Supplies first, because global_connect skips a cell that may not be touched.
global_connect

# Repair may neither size nor remove the gates and ties. The flops stay
# free, because the tree builder stops on a flop it may not touch.
set_dont_touch [get_cells [lmap inst $spares {$inst getName}]]
set_dont_touch [get_nets spare_*_low]
set_dont_touch [get_nets spare_*_high]

# reach: the farthest row point from its nearest cluster
set reach 0
set step [expr {round(20.0 * $dbu)}]
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    for {set x [$box xMin]} {$x <= [$box xMax]} {incr x $step} {
        set nearest {}
        foreach point $points {
            set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
            if {$nearest eq {} || $distance < $nearest} {
                set nearest $distance
            }
        }
        set reach [expr {max($reach, $nearest)}]
    }
}
puts [format "spares: %d clusters, %d gates and ties, %d flops, farthest row point %.0f um from a cluster" \
    $cluster [llength $spares] [llength $spare_flops] [expr {double($reach) / $dbu}]]
