set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set scene [sta::cmd_scene]
set bin [expr {round($decap_bin * $dbu)}]

proc bin_of {x y} {
    return [list [expr {($x - [$::core xMin]) / $::bin}] [expr {($y - [$::core yMin]) / $::bin}]]
}

# occupied spans by row
set spans {}
set logic_area {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    if {[string match sg13g2_tap* [$master getName]]} continue
    set key [bin_of [$box xMin] [$box yMin]]
    dict incr logic_area $key [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}

# free gaps by row, in whole sites
set gaps {}
set free_sites {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set y [$box yMin]
    set x [$box xMin]
    set occupied [lsort -integer -index 0 [expr {[dict exists $spans $y] ? [dict get $spans $y] : {}}]]
    lappend occupied [list [$box xMax] [$box xMax]]
    foreach span $occupied {
        lassign $span start end
        if {$end <= [$box xMin] || $start >= [$box xMax] + 1} continue
        set sites [expr {(min($start, [$box xMax]) - $x) / $site_width}]
        if {$sites >= $decap_min_sites} {
            set key [bin_of $x $y]
            lappend gaps [list $x $y $sites [$row getOrient] $site_width $key]
            dict incr free_sites $key $sites
        }
        set x [expr {max($x, $end)}]
    }
}

# Bins on a path with little setup slack, and their neighbours, keep more
# of their free sites for repair.
set critical {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $decap_critical_paths -endpoint_path_count 1 -slack_max $decap_critical_slack] {
    foreach point [get_property $path_end points] {
        set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
        if {$inst eq "NULL"} continue
        lassign [bin_of {*}[$inst getLocation]] column row
        foreach dx {-1 0 1} {
            foreach dy {-1 0 1} {
                dict set critical [list [expr {$column + $dx}] [expr {$row + $dy}]] 1
            }
        }
    }
}
set budget {}
dict for {key sites} $free_sites {
    set share [expr {[dict exists $critical $key] ? $decap_critical_free_share : $decap_free_share}]
    dict set budget $key [expr {int($sites * (1.0 - $share))}]
}

# A gap is filled from one end, large cells first, and what is left of it
# stays free.
set site_master [[lindex [$block getRows] 0] getSite]
set decap_masters {}
foreach {name capacitance} $decap_cells {
    set master [[ord::get_db] findMaster $name]
    lappend decap_masters [list $master [expr {[$master getWidth] / [$site_master getWidth]}] $capacitance]
}
set placed 0
set placed_capacitance 0.0
set placed_sites 0
proc fill_gap {index limit from_right} {
    global gaps budget decap_masters block placed placed_capacitance placed_sites
    lassign [lindex $gaps $index] x y sites orient site_width key
    set limit [expr {min($limit, $sites, [dict get $budget $key])}]
    set used 0
    foreach entry $decap_masters {
        lassign $entry master width capacitance
        while {$used + $width <= $limit} {
            set inst [odb::dbInst_create $block $master decap_$placed]
            set offset [expr {$from_right ? $sites - $used - $width : $used}]
            $inst setOrient $orient
            $inst setLocation [expr {$x + $offset * $site_width}] $y
            $inst setPlacementStatus FIRM
            incr placed
            incr used $width
            set placed_capacitance [expr {$placed_capacitance + $capacitance}]
        }
    }
    dict incr budget $key -$used
    incr placed_sites $used
    set sites [expr {$sites - $used}]
    if {!$from_right} {
        set x [expr {$x + $used * $site_width}]
    }
    lset gaps $index [list $x $y $sites $orient $site_width $key]
    return $used
}

# beside the clock drivers, in proportion to the capacitance each switches
set clock_drivers {}
set clock_capacitance 0.0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set capacitance [expr {[[get_nets [$net getName]] capacitance $scene max] * 1e12}]
        set clock_capacitance [expr {$clock_capacitance + $capacitance}]
        lappend clock_drivers [list [$iterm getInst] $capacitance]
    }
}
set rows_by_y {}
foreach index [lsearch -all -regexp $gaps .] {
    dict lappend rows_by_y [lindex $gaps $index 1] $index
}
set row_height [$site_master getHeight]
set reach [expr {round($decap_clock_reach * $dbu)}]
set clock_sites_per_pf [expr {1.0 / ([lindex $decap_masters 0 2] / [lindex $decap_masters 0 1])}]
foreach driver $clock_drivers {
    lassign $driver inst capacitance
    lassign [$inst getLocation] driver_x driver_y
    set wanted [expr {int(ceil($decap_clock_ratio * $capacitance * $clock_sites_per_pf))}]
    set nearby {}
    foreach dy {0 1 -1 2 -2} {
        set y [expr {$driver_y + $dy * $row_height}]
        if {![dict exists $rows_by_y $y]} continue
        foreach index [dict get $rows_by_y $y] {
            lassign [lindex $gaps $index] x - sites - site_width
            set right [expr {$x + $sites * $site_width}]
            set distance [expr {$x > $driver_x ? $x - $driver_x : ($right < $driver_x ? $driver_x - $right : 0)}]
            if {$distance <= $reach && $sites > 0} {
                lappend nearby [list $index [expr {$distance + abs($dy) * $row_height}] [expr {$right < $driver_x}]]
            }
        }
    }
    foreach candidate [lsort -integer -index 1 $nearby] {
        if {$wanted <= 0} break
        lassign $candidate index - from_right
        incr wanted -[fill_gap $index $wanted $from_right]
    }
}
set clock_decap $placed_capacitance

# then the densest logic, smallest gaps first, up to the total
set target [expr {$decap_total_ratio * $clock_capacitance}]
set bins {}
dict for {key area} $logic_area {
    if {[dict exists $free_sites $key]} {
        lappend bins [list $key $area]
    }
}
set gaps_by_bin {}
foreach index [lsearch -all -regexp $gaps .] {
    dict lappend gaps_by_bin [lindex $gaps $index 5] $index
}
foreach entry [lsort -real -decreasing -index 1 $bins] {
    if {$placed_capacitance >= $target} break
    set key [lindex $entry 0]
    set order [lmap index [dict get $gaps_by_bin $key] {list $index [lindex $gaps $index 2]}]
    foreach candidate [lsort -integer -index 1 $order] {
        if {$placed_capacitance >= $target || [dict get $budget $key] <= 0} break
        fill_gap [lindex $candidate 0] 1000000 0
    }
}

set free_total 0
dict for {key sites} $free_sites {
    incr free_total $sites
}
puts [format "decap: %d cells, %.0f pF (%.0f pF beside %d clock drivers), on %.1f%% of the free sites; clock nets %.0f pF; %d of %d bins on critical paths" \
    $placed $placed_capacitance $clock_decap [llength $clock_drivers] [expr {100.0 * $placed_sites / $free_total}] \
    $clock_capacitance [llength [dict keys $critical]] [dict size $free_sites]]
