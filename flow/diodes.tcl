# Every macro input, and every gate that a macro output drives, gets an
# sg13g2_antennanp of its own. The router's antenna model sees neither the
# macros' own wires and gates nor which metal joins a driver to a gate, and
# on the GDS a driver protects a gate only from the metal that joins them.
# A tie cell's output diffusion (0.30 or 0.39 um2) protects the gate as a
# diode does, so a tied input within reach of its tie needs none. A target
# keeps a diode already on its net within reach, so the procedure can run
# again after any edit.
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

    set protection {sg13g2_antennanp sg13g2_tielo sg13g2_tiehi}
    set used {}
    set added 0
    set index 0
    foreach target $targets {
        lassign $target iterm x y place_x place_y
        set net [$iterm getNet]
        set found 0
        foreach other [$net getITerms] {
            set diode [$other getInst]
            if {[[$diode getMaster] getName] ni $protection || [dict exists $used [$diode getName]]} continue
            lassign [$diode getLocation] diode_x diode_y
            if {abs($diode_x - $x) + abs($diode_y - $y) <= $reach} {
                dict set used [$diode getName] 1
                set found 1
                break
            }
        }
        if {$found} continue

        while {[$block findInst macro_diode_$index] ne "NULL"} {
            incr index
        }
        set name macro_diode_$index
        set diode [odb::dbInst_create $block $master $name]
        $diode setLocation [expr {int($place_x)}] [expr {int($place_y)}]
        $diode setPlacementStatus PLACED
        [$diode findITerm A] connect $net
        dict set used $name 1
        incr added
    }
    puts "diodes: [llength $targets] macro inputs and driven gates, [expr {[llength $targets] - $added}] protected already, $added diodes added"
    return $added
}
