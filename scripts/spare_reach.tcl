# Reach of the spare clusters (flow/spares.tcl) in a placed database, for
# the specification and the integration notes. Reads the database named by
# ODB and prints:
#   - every cluster's centre (the mean of its cells' centres) and cell count;
#   - the farthest row point from its nearest cluster, rows sampled every
#     20 um, in Manhattan distance;
#   - for each unit (the first part of a flop's name), its flops, the mean
#     and farthest distance of a flop from its nearest cluster, and the
#     clusters within 200 um of at least one of its flops.
#
#   ODB=build/whithorn_pkf/final.odb openroad -exit -no_init scripts/spare_reach.tcl
#
# A database without spare cells is an error.

if {![info exists ::env(ODB)]} {
    puts stderr "spare_reach: ODB is not set"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

array set sum_x {}
array set sum_y {}
array set cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_([0-9]+)_[0-9]+$} [$inst getName] -> cluster]} continue
    set box [$inst getBBox]
    if {![info exists cells($cluster)]} {
        set cells($cluster) 0
        set sum_x($cluster) 0.0
        set sum_y($cluster) 0.0
    }
    incr cells($cluster)
    set sum_x($cluster) [expr {$sum_x($cluster) + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set sum_y($cluster) [expr {$sum_y($cluster) + ([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
if {[array size cells] == 0} {
    puts stderr "spare_reach: no spare cells in $::env(ODB)"
    exit 1
}
set centres {}
foreach cluster [lsort -integer [array names cells]] {
    set x [expr {$sum_x($cluster) / $cells($cluster)}]
    set y [expr {$sum_y($cluster) / $cells($cluster)}]
    lappend centres [list $cluster $x $y]
    puts [format "cluster %3d  x %8.2f  y %8.2f  cells %d" $cluster $x $y $cells($cluster)]
}
puts "clusters [llength $centres]"

proc nearest {x y} {
    set best {}
    foreach centre $::centres {
        lassign $centre cluster cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best 1]} {
            set best [list $cluster $distance]
        }
    }
    return $best
}

set farthest {0 0 0}
foreach row [$block getRows] {
    set box [$row getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set x_end [expr {[$box xMax] / double($dbu)}]
    for {set x [expr {[$box xMin] / double($dbu)}]} {$x <= $x_end} {set x [expr {$x + 20.0}]} {
        set distance [lindex [nearest $x $y] 1]
        if {$distance > [lindex $farthest 0]} {
            set farthest [list $distance $x $y]
        }
    }
}
puts [format "farthest row point %.1f um at x %.1f y %.1f" {*}$farthest]

array set unit_flops {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match spare_* $name]} continue
    set master [$inst getMaster]
    if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GATE] ne "NULL"} continue
    set unit [lindex [split $name .] 0]
    if {$unit eq $name} { set unit (top) }
    set box [$inst getBBox]
    lappend unit_flops($unit) [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}
puts [format "%-16s %6s %9s %9s %9s" unit flops mean_um max_um clusters_200um]
foreach unit [lsort [array names unit_flops]] {
    set total 0.0
    set worst 0.0
    array unset near
    foreach flop $unit_flops($unit) {
        lassign $flop x y
        set distance [lindex [nearest $x $y] 1]
        set total [expr {$total + $distance}]
        set worst [expr {max($worst, $distance)}]
        foreach centre $centres {
            lassign $centre cluster cx cy
            if {abs($cx - $x) + abs($cy - $y) <= 200.0} {
                set near($cluster) 1
            }
        }
    }
    set count [llength $unit_flops($unit)]
    puts [format "%-16s %6d %9.1f %9.1f %9d" $unit $count [expr {$total / $count}] $worst [array size near]]
}
