source flow/settings.tcl

# CHECK_FLOORPLAN_ODB and CHECK_PLACED_ODB point the check at other databases
set floorplan_odb [expr {[info exists ::env(CHECK_FLOORPLAN_ODB)] ? $::env(CHECK_FLOORPLAN_ODB) : "$out/floorplan.odb"}]
set placed_odb [expr {[info exists ::env(CHECK_PLACED_ODB)] ? $::env(CHECK_PLACED_ODB) : "$out/place.odb"}]

set failures 0
proc result {item passed detail} {
    puts [format "%s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $item $detail]
    if {!$passed} {
        incr ::failures
    }
}

proc open_block {path} {
    if {![file exists $path]} {
        return NULL
    }
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc microns {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc box_of {block object} {
    set box [expr {[string match *Rect* $object] ? $object : [$object getBBox]}]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {microns $block $value}]
}

set floorplan [open_block $floorplan_odb]
set placed [open_block $placed_odb]
result databases [expr {$floorplan ne "NULL" && $placed ne "NULL"}] "$floorplan_odb, $placed_odb"
if {$floorplan eq "NULL" || $placed eq "NULL"} {
    exit 1
}

# Utilization is the standard-cell area of the synthesized netlist (after
# the synthesis buffers are removed) plus the macro area, over the core
# area, as the floorplan database holds it.
set area 0.0
foreach inst [$floorplan getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns $floorplan [$master getWidth]] * [microns $floorplan [$master getHeight]]}]
}
lassign [box_of $floorplan [$floorplan getCoreArea]] left bottom right top
set percent [expr {100.0 * $area / (($right - $left) * ($top - $bottom))}]
set target [expr {100.0 * $utilization}]
result utilization [expr {abs($percent - $target) <= 1.0}] [format "%.2f%% of the core, target %.0f%% +-1" $percent $target]

# outline
lassign [box_of $placed [$placed getDieArea]] die_left die_bottom die_right die_top
set width [expr {$die_right - $die_left}]
set height [expr {$die_top - $die_bottom}]
set ratio [expr {$width / $height}]
result aspect [expr {$ratio >= 1.3 && $ratio <= 1.5}] [format "%.1f x %.1f um, %.3f:1, east-west" $width $height $ratio]

# macros
lassign [box_of $placed [$placed getCoreArea]] core_left core_bottom core_right core_top
set macros {}
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
set planned {
    u_row_store.u_ram0.u_macro {north south}
    u_row_store.u_ram1.u_macro {north south}
    u_row_store.u_ram2.u_macro {north south}
    u_row_store.u_ram3.u_macro {south north}
    u_row_store.u_ram4.u_macro {south north}
    u_row_store.u_ram5.u_macro {south north}
    u_record_engine.u_ram_lo.u_macro {east south}
    u_record_engine.u_ram_hi.u_macro {east north}
}
result macro_count [expr {[dict size $macros] == 8 && [lsort [dict keys $macros]] eq [lsort [dict keys $planned]]}] "[dict size $macros] macros"

# the edge that a macro's signal pins face, as placed
proc pins_face {inst} {
    set master [$inst getMaster]
    set low inf
    set high -inf
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set lower [expr {$high < [$master getHeight] / 2}]
    switch [$inst getOrient] {
        R0 - MY {
            return [expr {$lower ? "south" : "north"}]
        }
        MX - R180 {
            return [expr {$lower ? "north" : "south"}]
        }
    }
    return [$inst getOrient]
}

set grid [expr {round($manufacturing_grid * [$placed getDbUnitsPerMicron])}]
dict for {name plan} $planned {
    if {![dict exists $macros $name]} {
        result macro $name 0 "missing"
        continue
    }
    set inst [dict get $macros $name]
    lassign $plan edge facing
    lassign [box_of $placed $inst] x0 y0 x1 y1
    set where [expr {$edge eq "north" ? abs($y1 - $core_top) < 0.01 : $edge eq "south" ? abs($y0 - $core_bottom) < 0.01 : abs($x1 - $core_right + $record_east_gap) < 0.01}]
    lassign [$inst getLocation] x y
    set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
    set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
    set face [pins_face $inst]
    result macro [expr {$face eq $facing && $where && $on_grid && $fixed}] \
        [format "%s %s at (%.3f, %.3f), pins face %s (planned %s), %s its %s line, %s, %s" $name [$inst getOrient] $x0 $y0 \
            $face $facing [expr {$where ? "at" : "off"}] $edge [expr {$on_grid ? "on grid" : "off grid"}] [$inst getPlacementStatus]]
}

# row order, south gap and record channel
proc macro_box {name} {
    return [box_of $::placed [dict get $::macros $name]]
}
if {[dict size $macros] == 8} {
    set north [lmap index {0 1 2} {lindex [macro_box u_row_store.u_ram$index.u_macro] 0}]
    set south [lmap index {3 4 5} {lindex [macro_box u_row_store.u_ram$index.u_macro] 0}]
    set west [expr {abs([lindex $north 0] - $core_left) < 0.01 && abs([lindex $south 0] - $core_left) < 0.01}]
    result row_order [expr {$west && $north eq [lsort -real $north] && $south eq [lsort -real $south]}] "RS0 to RS2 and RS3 to RS5 from the west corner"
    set gap [expr {[lindex [macro_box u_row_store.u_ram5.u_macro] 0] - [lindex [macro_box u_row_store.u_ram4.u_macro] 2] - 2 * $halo}]
    result south_gap [expr {$gap >= $south_gap - 0.01}] [format "%.2f um free between the halos of RS4 and RS5" $gap]
    lassign [macro_box u_record_engine.u_ram_lo.u_macro] - channel_top
    lassign [macro_box u_record_engine.u_ram_hi.u_macro] - - - channel_bottom
    set channel [expr {$channel_top - $channel_bottom}]
    result record_channel [expr {abs($channel - $record_channel) <= 10.0}] [format "%.2f um between the pin edges of REC0 and REC1" $channel]
}

# no cell inside a halo
set intruders {}
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [box_of $placed $inst] x0 y0 x1 y1
    dict for {name macro} $macros {
        lassign [box_of $placed $macro] m0 n0 m1 n1
        if {$x1 > $m0 - $halo && $x0 < $m1 + $halo && $y1 > $n0 - $halo && $y0 < $n1 + $halo} {
            lappend intruders [$inst getName]
        }
    }
}
result halos [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $halo um of a macro [lrange $intruders 0 4]"

# pin sides
proc pin_side {block bterm} {
    lassign [box_of $block $bterm] x0 y0 x1 y1
    lassign [box_of $block [$block getDieArea]] left bottom right top
    set distances [list west [expr {$x0 - $left}] east [expr {$right - $x1}] south [expr {$y0 - $bottom}] north [expr {$top - $y1}]]
    set side [lindex [lsort -real -stride 2 -index 1 $distances] 0]
    return [list $side [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
if {[dict size $macros] == 8} {
    lassign [macro_box u_row_store.u_ram2.u_macro] - - north_row_right
    lassign [macro_box u_row_store.u_ram4.u_macro] - - gap_left
    lassign [macro_box u_row_store.u_ram5.u_macro] gap_right - south_row_right
    lassign [macro_box u_record_engine.u_ram_hi.u_macro] - record_bottom
    set groups [list \
        {^s_axis_} west {1} \
        {^m_axis_} east [list {$y < $record_bottom}] \
        {^m_peak_} east [list {$y > $channel_bottom && $y < $channel_top}] \
        {^(s_axil_|axil_clk$|axil_rst_n$)} north [list {$x > $north_row_right}] \
        {^(clk|rst_n)$} south [list {$x > $gap_left + $halo && $x < $gap_right - $halo}] \
        {^(test_mode|scan_en|scan_in|scan_out)} south [list {$x > $south_row_right}]]
    set placed_pins 0
    set wrong {}
    set layers {}
    foreach bterm [$placed getBTerms] {
        set name [$bterm getName]
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        incr placed_pins
        set expected ""
        foreach {pattern side rule} $groups {
            if {[regexp $pattern $name]} {
                set expected $side
                break
            }
        }
        lassign [pin_side $placed $bterm] side x y
        if {$expected eq "" || $side ne $expected || ![expr [lindex $rule 0]]} {
            lappend wrong "$name ($side)"
        }
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        }
    }
    result pin_sides [expr {[llength $wrong] == 0 && $placed_pins > 0}] "$placed_pins signal pins, [llength $wrong] off their side [lrange $wrong 0 4]"
    set pin_layers [lsort [dict keys $layers]]
    result pin_layers [expr {[llength $pin_layers] > 0 && [llength [lsearch -all -inline -not -regexp $pin_layers {^Metal[2-5]$}]] == 0}] "signal pins on $pin_layers"
}

# routing layers
set signal_ok [expr {$signal_layers eq {Metal1 Metal2 Metal3 Metal4 Metal5} && [lindex [split $route_layers -] end] eq "Metal5" && $supply_layer eq "TopMetal1"}]
result routing_layers $signal_ok "tracks on $signal_layers, routing on $route_layers, supply on $supply_layer"
set supply_layers {}
set supply_pins {}
foreach net [$placed getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set supply_layers [[$box getTechLayer] getName] 1
        }
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict set supply_pins [[$box getTechLayer] getName] 1
            }
        }
    }
}
set top_layers [lsort [dict keys $supply_layers]]
result supply_layers [expr {"TopMetal2" ni $top_layers && "TopMetal1" in $top_layers && [lsort [dict keys $supply_pins]] eq "TopMetal1"}] \
    "grid on $top_layers, supply pins on [lsort [dict keys $supply_pins]]"
set signal_top {}
foreach net [$placed getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        set layer [[$shape getTechLayer] getName]
        if {[string match Top* $layer]} {
            lappend signal_top [$net getName]
        }
    }
}
result signal_top [expr {[llength $signal_top] == 0}] "[llength $signal_top] signal nets on TopMetal1 or TopMetal2"

# scan chains
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

proc is_buffer {inst} {
    return [regexp {^sg13g2_buf_} [[$inst getMaster] getName]]
}

proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return none
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_buffer $inst] || [regexp {^sg13g2_inv_} [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return none
        }
    }
    return none
}

# the scan inputs and scan_out ports that a net reaches through buffers
proc scan_loads {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SCD"} {
                lappend found $inst
            } elseif {$pin eq "A" && [is_buffer $inst]} {
                set next [[$inst findITerm X] getNet]
                if {$next ne "NULL"} {
                    lappend nets $next
                }
            }
        }
    }
    return $found
}

set first_stages {}
set flops 0
foreach inst [$placed getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    incr flops
    set d [[$inst findITerm D] getNet]
    if {$d eq "NULL"} continue
    foreach bterm [$d getBTerms] {
        if {[$bterm getName] in $scan_reset_ports} {
            lappend first_stages $inst
        }
    }
}

set chains 0
set lengths {}
set problems {}
set stitched 0
for {set index 0} {$index < $scan_chains} {incr index} {
    set bterm [$placed findBTerm scan_in\[$index\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        lappend problems "scan_in\[$index\] missing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set domains {}
    set last NULL
    while {1} {
        set loads [scan_loads $net]
        if {[llength $loads] != 1} {
            lappend problems "chain $index branches or breaks after $length flops"
            break
        }
        set load [lindex $loads 0]
        if {[string match scan_out* $load]} {
            if {$load ne "scan_out\[$index\]"} {
                lappend problems "chain $index ends at $load"
            }
            break
        }
        incr length
        set last $load
        dict set domains [clock_port [[$load findITerm CLK] getNet]] 1
        set net [[$load findITerm Q] getNet]
        if {$net eq "NULL" || $length > $flops} {
            lappend problems "chain $index breaks after $length flops"
            break
        }
    }
    incr stitched $length
    lappend lengths $length
    if {$length > 0} {
        incr chains
    }
    if {$length > $scan_max_length} {
        lappend problems "chain $index has $length flops"
    }
    if {[dict size $domains] > 1 || "none" in [dict keys $domains]} {
        lappend problems "chain $index mixes [dict keys $domains]"
    }
    if {$last ne "NULL" && $last in $first_stages} {
        lappend problems "chain $index ends on [$last getName]"
    }
}
result scan_chains [expr {$chains == $scan_chains && [llength $problems] == 0}] "$chains chains"
result scan_length [expr {[llength $lengths] > 0 && [tcl::mathfunc::max {*}$lengths] <= $scan_max_length}] \
    "longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}] of at most $scan_max_length flops"
result scan_coverage [expr {$stitched == $flops && $flops > 0}] "$stitched of $flops scan flops on chains"
result scan_domains [expr {[llength [lsearch -all -regexp $problems {mixes|ends on}]] == 0 && $chains > 0}] \
    "[llength $problems] problems [lrange $problems 0 4]"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
