source flow/open.tcl
source eco/common.tcl
read_db $::env(ECO_BASE)
set ::clock_tree_built 1
read_constraints
read_wire_models
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_layers -clock $clock_route_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_arguments [list -verbose 1]

# names as the database keeps them, with escaped bus indices
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}
proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [db_name $name]]
    }
    if {$inst eq "NULL"} {
        error "eco: instance $name not found"
    }
    return $inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_[string tolower $pin]"]
        $iterm connect $net
    }
    return $net
}

set new_cells {}
set ties 0
proc source_net {source} {
    lassign $source kind name pin
    switch $kind {
        db {
            if {$name eq "port"} {
                return [[$::block findBTerm $pin] getNet]
            }
            return [output_net [find_inst $name] $pin]
        }
        new {
            return [output_net [find_inst $name] $pin]
        }
        const {
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] eco_tie_$::ties]
            incr ::ties
            lappend ::new_cells $tie
            return [output_net $tie [expr {$name ? "L_HI" : "L_LO"}]]
        }
    }
    error "eco: unknown source $source"
}

set twins {}
proc eco_register {name master anchor twin} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] [db_name $name]]
    if {[llength $anchor] == 2} {
        $inst setLocation {*}$anchor
    }
    if {$twin ne ""} {
        dict set ::twins $inst [find_inst $twin]
    }
    lappend ::new_cells $inst
    lappend ::new_registers $inst
    # the register's output takes the register's name, as synthesis gives it
    set net [odb::dbNet_create $::block [db_name [regsub {_reg$} $name ""]]]
    [$inst findITerm Q] connect $net
}
proc eco_cell {name master origin} {
    lappend ::new_cells [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
}
set reconnected 0
proc eco_connect {name pin source} {
    set iterm [[find_inst $name] findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        incr ::reconnected
    }
    set net [source_net $source]
    $iterm connect $net
}
set attachments {}
proc eco_attach {name pin candidates} {
    lappend ::attachments [list [find_inst $name] $pin $candidates]
}

set new_registers {}
set loads_before {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set loads_before [[$iterm getNet] getName] 1
        }
    }
}

set masters_before [masters]
set pins_before [net_pins]
set unrouted_before {}
foreach name [unrouted] {
    dict set unrouted_before $name 1
}
eco_note "[dict size $unrouted_before] nets of release 1.1 have no wires"
source $::env(ECO_EDITS)
eco_note "[llength $new_cells] cells and registers added, $reconnected inputs reconnected"

# Gates whose outputs lost every load are removed, repeatedly. Cells that
# had no load before (spares, the tree's dummy loads) are left alone.
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne "sg13g2_antennanp"} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}
set removed {}
while {1} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isDoNotTouch]} continue
        set outputs [lmap iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set iterm
        }]
        if {![llength $outputs]} continue
        set live 0
        foreach iterm $outputs {
            set net [$iterm getNet]
            if {![dict exists $loads_before [$net getName]] || [sinks $net]} {
                set live 1
            }
        }
        if {!$live && [$master getName] ne "sg13g2_slgcp_1" && ![string match *dfrbp* [$master getName]]} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
        lappend removed "[$inst getName] [[$inst getMaster] getName]"
        odb::dbInst_destroy $inst
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[[[$iterm getInst] getMaster] getName] eq "sg13g2_antennanp"} {
                    lappend removed "[[$iterm getInst] getName] sg13g2_antennanp"
                    odb::dbInst_destroy [$iterm getInst]
                }
            }
            odb::dbNet_destroy $net
        }
    }
}
eco_note "[llength $removed] dead cells removed"
set report [open $out/reports/eco_cells.txt w]
foreach line $removed {
    puts $report "removed $line"
}
foreach inst $new_cells {
    puts $report "added [$inst getName] [[$inst getMaster] getName]"
}
close $report
set removed_reported [llength $removed]

# New cells start at the centre of what they connect to, new cells
# included, and the legaliser moves them to free sites.
# Placed pins count where they are (a macro's pin on its edge, not the
# macro's origin); pins of unplaced new cells count at the cell's place.
proc neighbours {inst} {
    set result {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pins [$net getITerms]
        if {[llength $pins] > 24} continue
        foreach other $pins {
            if {[$other getInst] ne $inst} {
                lappend result $other
            }
        }
    }
    return $result
}
proc pin_place {iterm placed} {
    set inst [$iterm getInst]
    if {[$inst isPlaced]} {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            return [list $x $y]
        }
    }
    if {[dict exists $placed $inst]} {
        return [dict get $placed $inst]
    }
    return {}
}
proc tcl::mathfunc::avg {args} {
    return [expr {[tcl::mathop::+ {*}$args] / double([llength $args])}]
}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
        dict set placed $inst [$inst getLocation]
    }
}
set floating [lmap inst $new_cells {
    if {[dict exists $placed $inst]} continue
    set inst
}]
for {set pass 0} {$pass < 12} {incr pass} {
    foreach inst $floating {
        set xs {}
        set ys {}
        foreach other [neighbours $inst] {
            set place [pin_place $other $placed]
            if {[llength $place] == 2} {
                lassign $place x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set placed $inst [list [expr {round([tcl::mathfunc::avg {*}$xs])}] [expr {round([tcl::mathfunc::avg {*}$ys])}]]
        }
    }
}
foreach inst $new_cells {
    if {![dict exists $placed $inst]} {
        error "eco: no place found for [$inst getName]"
    }
    $inst setLocation {*}[dict get $placed $inst]
    $inst setPlacementStatus PLACED
}

# Register clones. The adder's selects, use_previous_first and
# use_previous_second, each drive 64 mux inputs in two rows 400 um apart
# and 800 um long, on both sides of u_ram_hi. In R18 the buffer tree of
# use_previous_first took 1.12 ns from its register to the muxes (eight
# sg13g2_buf_16 in series), and the path on to carry_low_sum missed setup
# by 0.49 ns at sign-off; repair with a 0.5 ns margin on try e's final
# database stopped 0.13 ns short with the tree in place. Each select
# register is cloned: its buffer tree is taken out, its loads are split
# into compact groups of up to 16, and each group is driven by a copy of
# the register at its centre, with the same data input, on a leaf and a
# reset net of its own tree. The group nearest the register stays on it.
# Scan inputs stay on the register, so that the chains are unchanged.
set clone_group 16
set clones {}
set clone_inverters 0
# Sinks are split into bands where their rows lie more than 100 um apart
# (the record SRAMs lie between the datapath's rows), and each band into
# compact groups of up to SIZE. Splitting the whole spread at once cut it
# across the rows: on try f a clone below u_ram_hi drove loads above it,
# whose net the router took round the macro (0.233 pF against the estimate's
# straight line, 1.4 ns in its register and 1.0 ns in the next buffer).
proc split_banded {sinks size} {
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] - x y
        lappend points [list $iterm $y]
    }
    set gap [expr {100 * [$::block getDbUnitsPerMicron]}]
    set bands {}
    set band {}
    set last ""
    foreach point [lsort -integer -index 1 $points] {
        lassign $point iterm y
        if {$last ne "" && $y - $last > $gap} {
            lappend bands $band
            set band {}
        }
        lappend band $iterm
        set last $y
    }
    lappend bands $band
    set groups {}
    foreach band $bands {
        foreach group [split_sinks $band [expr {int(ceil([llength $band] / double($size)))}]] {
            lappend groups $group
        }
    }
    return $groups
}
# banded groups of up to SIZE, halved until each lies within REACH um of
# its centre
proc split_compact {sinks size reach} {
    set limit [expr {$reach * [$::block getDbUnitsPerMicron]}]
    set result {}
    set queue [split_banded $sinks $size]
    while {[llength $queue]} {
        set queue [lassign $queue group]
        lassign [centre $group] x y
        set spread 0
        foreach iterm $group {
            lassign [$iterm getAvgXY] - pin_x pin_y
            set spread [expr {max($spread, abs($pin_x - $x) + abs($pin_y - $y))}]
        }
        if {$spread <= $limit || [llength $group] == 1} {
            lappend result $group
        } else {
            lappend queue {*}[split_sinks $group 2]
        }
    }
    return $result
}
proc attachment_like {net pin} {
    foreach attachment $::attachments {
        lassign $attachment - other candidates
        if {$other ne $pin} continue
        foreach {name output} $candidates {
            if {$name eq "port"} continue
            if {[[[find_inst $name] findITerm $output] getNet] eq $net} {
                return $candidates
            }
        }
    }
    error "eco: no new register's $pin shares the tree of [$net getName]"
}
proc own_attachment {inst pin} {
    foreach attachment $::attachments {
        lassign $attachment other other_pin candidates
        if {$other eq $inst && $other_pin eq $pin} {
            return $candidates
        }
    }
    error "eco: [$inst getName]/$pin has no attachment"
}
proc clone_register {name} {
    set inst [find_inst $name]
    set q [[$inst findITerm Q] getNet]
    set buffers {}
    set sinks {}
    set inverted {}
    set scan {}
    # the tree's buffers and inverters, with the sense of each net
    set queue [list $q 0]
    while {[llength $queue]} {
        set queue [lassign $queue net sense]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend buffers $load
                lappend queue [[$load findITerm X] getNet] $sense
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend buffers $load
                lappend queue [[$load findITerm Y] getNet] [expr {!$sense}]
            } elseif {$master eq "sg13g2_antennanp"} {
                lappend buffers $load
            } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
                if {$sense} {
                    error "eco: [$load getName]/SCD takes $name inverted"
                }
                lappend scan $iterm
            } else {
                lappend sinks $iterm
                if {$sense} {
                    dict set inverted $iterm 1
                }
            }
        }
    }
    foreach iterm [concat $sinks $scan] {
        $iterm disconnect
    }
    foreach load $buffers {
        lappend ::removed "[$load getName] [[$load getMaster] getName]"
        set output [$load findITerm X]
        if {$output eq "NULL"} {
            set output [$load findITerm Y]
        }
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
        odb::dbInst_destroy $load
        if {$net ne "NULL" && $net ne $q} {
            odb::dbNet_destroy $net
        }
    }
    foreach iterm $scan {
        $iterm connect $q
    }
    set groups [split_banded $sinks $::clone_group]
    lassign [$inst getLocation] x y
    set home 0
    set home_distance -1
    set index 0
    foreach group $groups {
        lassign [centre $group] group_x group_y
        set distance [expr {abs($group_x - $x) + abs($group_y - $y)}]
        if {$home_distance < 0 || $distance < $home_distance} {
            set home $index
            set home_distance $distance
        }
        incr index
    }
    if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        # a register of the patch, not yet on its trees: its own candidates
        set clock [own_attachment $inst CLK]
        set reset [own_attachment $inst RESET_B]
    } else {
        set clock [attachment_like [[$inst findITerm CLK] getNet] CLK]
        set reset [attachment_like [[$inst findITerm RESET_B] getNet] RESET_B]
    }
    set data [[$inst findITerm D] getNet]
    set index 0
    set copies 0
    foreach group $groups {
        if {$index == $home} {
            set net $q
        } else {
            incr copies
            set base [regsub {_reg$} $name ""]
            set copy [odb::dbInst_create $::block [$inst getMaster] [db_name ${base}_clone${copies}_reg]]
            $copy setLocation {*}[centre $group]
            $copy setPlacementStatus PLACED
            lappend ::new_cells $copy
            lappend ::new_registers $copy
            lappend ::clones [$copy getName]
            [$copy findITerm D] connect $data
            set net [odb::dbNet_create $::block [db_name ${base}_clone${copies}]]
            [$copy findITerm Q] connect $net
            lappend ::attachments [list $copy CLK $clock] [list $copy RESET_B $reset]
        }
        # loads that took the select inverted get an inverter of their own
        # beside the group's register
        set negative [lmap iterm $group {expr {[dict exists $inverted $iterm] ? $iterm : [continue]}}]
        if {[llength $negative]} {
            set base [regsub {_reg$} $name ""]
            set inverter [odb::dbInst_create $::block [[ord::get_db] findMaster sg13g2_inv_2] [db_name ${base}_inv$index]]
            $inverter setLocation {*}[centre $negative]
            $inverter setPlacementStatus PLACED
            lappend ::new_cells $inverter
            [$inverter findITerm A] connect $net
            set inverted_net [odb::dbNet_create $::block [db_name ${base}_inv${index}_out]]
            [$inverter findITerm Y] connect $inverted_net
            foreach iterm $negative {
                $iterm connect $inverted_net
            }
            incr ::clone_inverters
        }
        foreach iterm $group {
            if {![dict exists $inverted $iterm]} {
                $iterm connect $net
            }
        }
        incr index
    }
    eco_note "$name: [llength $buffers] buffers, inverters and diodes of its tree removed, [llength $sinks] loads ([dict size $inverted] inverted) in [llength $groups] groups, $copies clones"
}
foreach name {u_record_engine.use_read_reg u_record_engine.use_previous_first_reg u_record_engine.use_previous_second_reg
               u_record_engine.use_older_first_reg u_record_engine.use_older_second_reg
               u_record_engine.add_flush_first_reg u_record_engine.add_flush_second_reg
               u_record_engine.add_sum_first_reg u_record_engine.add_sum_second_reg} {
    clone_register $name
}
set early_registers {}
foreach name [concat $clones {u_record_engine.use_older_first_reg u_record_engine.use_older_second_reg}] {
    dict set early_registers [find_inst $name] 1
}
set report [open $out/reports/eco_cells.txt a]
foreach line [lrange $removed $removed_reported end] {
    puts $report "removed $line"
}
foreach name $clones {
    puts $report "added $name clone"
}
close $report

# The fill of the final stage gives way to the new cells and is put back
# once the layout is routed.
set fill {}
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} {
        lappend fill $inst
    }
}
foreach inst $fill {
    odb::dbInst_destroy $inst
}
eco_note "[llength $fill] fill cells taken out"

# The new cells are legalised before their clocks are chosen, so that the
# leaves and their groups follow the places that the cells keep: on try i
# the legaliser took copies of the selects up to 300 um from the early leaf
# chosen at their first places, and 13 clock pins reached 216 ps of slew.
global_connect
legalise $masters_before
set masters_placed [masters]

# Clock and reset of each new register: the nearest net of its tree that
# feeds sinks only and has room under the fanout limit of 8. Diodes count,
# and one place stays free for a diode that antenna repair may add: a leaf
# of release 1.1 with four registers and a diode took four more registers
# and then drove nine pins. Where every net is that full, one with seven
# pins takes the register.
proc loads {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return [expr {$count + [llength [$net getBTerms]]}]
}
proc leaf {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
                return 0
            }
        }
    }
    return 1
}
# A clock leaf takes a new register only within 60 um of the leaf's
# driver. In R18, where the nearest leaf with room was taken at any
# distance, 62 registers went more than 60 um from their leaf's driver (up
# to 919 um), and 65 clock pins had slews of up to 347 ps against 150 ps.
# Registers with no such leaf get new leaves of their own below.
set leaf_reach 60
# Early leaves. The adder's selects launch from the register tree, whose
# leaves reach the registers about 0.3 ns later than the record engine's
# clock gates reach the adder's capture registers (2.8 against 2.5 ns at
# the slow corner on try f, as placed): the paths from the selects lose that
# difference. The selects' copies and the patch's two selects therefore
# take new leaves on a net of their tree that, with a leaf's delay (taken
# as 0.25 ns), reaches them at most 0.35 ns before the capture register's
# clock and not later, if its driver lies within 150 um of the group; of
# those, the latest is taken. Hold repair mends the short paths. Registers with
# no such net go to the leaves below like the others.
set early_leaves 0
set early_done {}
set early_pins {}
foreach attachment $attachments {
    lassign $attachment inst pin candidates
    if {$pin eq "CLK" && [dict exists $early_registers $inst]} {
        dict lappend early_pins $candidates [$inst findITerm $pin]
    }
}
if {[dict size $early_pins]} {
    estimate_parasitics -placement
    set capture [get_property [get_pins u_record_engine.carry_low_reg/CLK] arrival_max_rise]
    set leaf_delay 0.25
    dict for {candidates iterms} $early_pins {
        set leaf_master ""
        set trunks {}
        foreach {name output} $candidates {
            if {$name eq "port"} continue
            set driver [find_inst $name]
            set net [[$driver findITerm $output] getNet]
            if {$net eq "NULL"} continue
            if {[leaf $net]} {
                set leaf_master [$driver getMaster]
            } else {
                lappend trunks [list $net $driver $output]
            }
        }
        if {$leaf_master eq ""} continue
        # only nets driven as strongly as a leaf
        set trunks [lmap trunk $trunks {
            lassign $trunk net driver output
            if {[[$driver getMaster] getWidth] < [$leaf_master getWidth]} continue
            list $net $driver [get_property [get_pins [$driver getName]/$output] arrival_max_rise]
        }]
        foreach group [split_compact $iterms 7 80] {
            lassign [centre $group] x y
            set chosen ""
            foreach trunk $trunks {
                lassign $trunk net driver arrival
                if {[loads $net] >= 7 || $arrival + $leaf_delay > $capture + 0.02 || $arrival + $leaf_delay < $capture - 0.35} continue
                lassign [$driver getLocation] driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$distance > 150 * $dbu} continue
                if {$chosen eq "" || $arrival > $chosen_arrival} {
                    set chosen $trunk
                    set chosen_arrival $arrival
                    set chosen_distance $distance
                }
            }
            if {$chosen eq ""} {
                eco_note "no early leaf within 150 um for [llength $group] registers at ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
                continue
            }
            lassign $chosen net driver arrival
            set buffer [odb::dbInst_create $block $leaf_master eco_leaf_early_$early_leaves]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            lappend new_cells $buffer
            set output [odb::dbNet_create $block eco_leaf_early_${early_leaves}_out]
            $output setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
            foreach iterm $group {
                $iterm connect $output
                dict set early_done [$iterm getInst] 1
            }
            eco_note "eco_leaf_early_$early_leaves for [llength $group] registers on [$net getName] (arrival [format %.3f $arrival] ns, capture [format %.3f $capture] ns), [expr {$chosen_distance / $dbu}] um from its driver"
            incr early_leaves
        }
    }
}

set orphans {}
foreach attachment $attachments {
    lassign $attachment inst pin candidates
    if {$pin eq "CLK" && [dict exists $early_done $inst]} {
        continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    # A register with a twin takes the twin's leaf or reset net where it has
    # room and the register starts within 40 um of the twin.
    # The net must be one of the candidates, which carry the same clock or
    # reset as the register's own.
    if {[dict exists $twins $inst]} {
        set net [[[dict get $twins $inst] findITerm $pin] getNet]
        set allowed 0
        foreach {name output} $candidates {
            if {$name ne "port" && [[[find_inst $name] findITerm $output] getNet] eq $net} {
                set allowed 1
            }
        }
        lassign [[dict get $twins $inst] getLocation] twin_x twin_y
        set near [expr {abs($twin_x - $x) + abs($twin_y - $y) < 40 * $dbu}]
        # a leaf, as below, only within reach of its driver: on try f the
        # leaves of the gated trees, whose buffers lie north of u_ram_hi,
        # took the twins' copies south of it, and 30 clock pins reached 222 ps
        set reach 1
        if {$pin eq "CLK"} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lassign [[$iterm getInst] getLocation] driver_x driver_y
                    set reach [expr {abs($driver_x - $x) + abs($driver_y - $y) <= $leaf_reach * $dbu}]
                }
            }
        }
        if {$allowed && $near && $reach && [loads $net] < 7 && ($pin ne "CLK" || [leaf $net])} {
            [$inst findITerm $pin] connect $net
            eco_note "[$inst getName]/$pin on [$net getName], the net of its twin"
            continue
        }
    }
    # Where every net is that full, one with exactly seven pins takes the
    # register and has no room left for a diode.
    foreach limit {7 8} {
        foreach {name output} $candidates {
            if {$name eq "port"} continue
            set driver [find_inst $name]
            set net [[$driver findITerm $output] getNet]
            if {$net eq "NULL" || [loads $net] >= $limit} continue
            if {$pin eq "CLK" && ![leaf $net]} continue
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$pin eq "CLK" && $distance > $leaf_reach * $dbu} continue
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best ne ""} break
    }
    if {$best eq "" && $pin eq "CLK"} {
        dict lappend orphans $candidates [$inst findITerm $pin]
        continue
    }
    if {$best eq ""} {
        error "eco: no net with room for [$inst getName]/$pin"
    }
    [$inst findITerm $pin] connect $best
    eco_note "[$inst getName]/$pin on [$best getName], [expr {$best_distance / $dbu}] um from its driver"
}

# New leaves: the clock pins of each tree that found no leaf within reach
# are split into compact groups of up to seven (room for a diode), each
# behind a new buffer of the tree's leaf master at the group's centre. The
# buffer hangs on the net of the level above the leaves whose driver is
# nearest and that has room (below seven pins), so that its latency is that
# of a leaf of the tree.
set new_leaves 0
dict for {candidates iterms} $orphans {
    # the tree's leaves, and the nets that drive the input of a leaf's
    # buffer: a net higher up (the delay chain at the root of clk, say)
    # would give the new leaf another latency
    set leaf_nets {}
    set leaf_drivers {}
    set others {}
    foreach {name output} $candidates {
        if {$name eq "port"} continue
        set driver [find_inst $name]
        set net [[$driver findITerm $output] getNet]
        if {$net eq "NULL"} continue
        if {[leaf $net]} {
            lappend leaf_nets $net
            dict set leaf_drivers $driver 1
        } else {
            lappend others [list $net $driver]
        }
    }
    set upper_nets {}
    foreach other $others {
        foreach iterm [[lindex $other 0] getITerms] {
            if {[$iterm isInputSignal] && [dict exists $leaf_drivers [$iterm getInst]]} {
                lappend upper_nets $other
                break
            }
        }
    }
    set leaf_master ""
    foreach net $leaf_nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set leaf_master [[$iterm getInst] getMaster]
            }
        }
    }
    if {$leaf_master eq "" || ![llength $upper_nets]} {
        error "eco: the tree of [[[lindex $iterms 0] getInst] getName] has no leaf or no level above its leaves"
    }
    foreach group [split_banded $iterms 7] {
        lassign [centre $group] x y
        set best ""
        foreach upper $upper_nets {
            lassign $upper net driver
            if {[loads $net] >= 7} continue
            lassign [$driver getLocation] driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
        if {$best eq ""} {
            # A tree whose upper nets are full (the update gate's two
            # clock splits drive eight leaves each) gives the group's
            # registers the nearest leaf with room, at any distance.
            foreach iterm $group {
                lassign [[$iterm getInst] getLocation] x y
                set leaf_best ""
                foreach limit {7 8} {
                    foreach net $leaf_nets {
                        if {[loads $net] >= $limit} continue
                        foreach output [$net getITerms] {
                            if {[$output isOutputSignal]} {
                                lassign [[$output getInst] getLocation] driver_x driver_y
                            }
                        }
                        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                        if {$leaf_best eq "" || $distance < $leaf_distance} {
                            set leaf_best $net
                            set leaf_distance $distance
                        }
                    }
                    if {$leaf_best ne ""} break
                }
                if {$leaf_best eq ""} {
                    error "eco: no leaf and no net above the leaves has room for [[$iterm getInst] getName]"
                }
                $iterm connect $leaf_best
                eco_note "[[$iterm getInst] getName]/CLK on [$leaf_best getName], [expr {$leaf_distance / $dbu}] um from its driver: no net above the leaves has room"
            }
            continue
        }
        set buffer [odb::dbInst_create $block $leaf_master eco_leaf_$new_leaves]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend new_cells $buffer
        set output [odb::dbNet_create $block eco_leaf_${new_leaves}_out]
        $output setSigType CLOCK
        [$buffer findITerm A] connect $best
        [$buffer findITerm X] connect $output
        foreach iterm $group {
            $iterm connect $output
        }
        eco_note "eco_leaf_$new_leaves ([$leaf_master getName]) for [llength $group] registers on [$best getName], [expr {$best_distance / $dbu}] um from its driver"
        incr new_leaves
    }
}
eco_note "$new_leaves new clock leaves"


# Each new register goes into a scan chain just ahead of the nearest
# register of the record engine, and takes that register's scan enable.
set taken {}
set chained {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_record_engine.* $name] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1" && $inst ni $new_registers} {
        lappend chained $inst
    }
}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    foreach other $chained {
        if {[dict exists $taken $other]} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    dict set taken $best 1
    set scan_in [[$best findITerm SCD] getNet]
    [$best findITerm SCD] disconnect
    [$best findITerm SCD] connect [[$inst findITerm Q] getNet]
    [$inst findITerm SCD] connect $scan_in
    [$inst findITerm SCE] connect [[$best findITerm SCE] getNet]
}
eco_note "[llength $new_registers] registers put into the scan chains"
global_connect
check_supplies

# Only the new clock leaves move now; the fill of the final stage, taken out
# above, is put back once the layout is routed.
legalise $masters_placed

# The placed database and the nets' signatures from before the edits go to
# the routing session (eco/route.tcl). The timer of this session does not
# clock the registers behind the leaves that it inserted: on R19's try i,
# report_checks found no path from a copy on an early leaf here, while a
# new session on the database written at the same point found it, and
# repair, which ran in this session then, never saw those paths.
write_db $out/eco_placed.odb
set state [open $out/eco_state.tcl w]
puts $state "# written by eco/functional.tcl for eco/route.tcl"
puts $state [list set pins_before $pins_before]
puts $state [list set unrouted_before $unrouted_before]
close $state
eco_note "placed database written"
