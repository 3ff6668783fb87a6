source flow/open.tcl
read_db $out/detail_place.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $flow_dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The macros' clock pins and the enable register stay off the tree and are
# tapped from it afterwards at the depth they need.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name {A_CLK B_CLK} {
        set iterm [$inst findITerm $name]
        dict lappend macro_clocks [$inst getName] $iterm
        $iterm disconnect
    }
}
set enable_clock [[$block findInst u_pixel_in.en_reg] findITerm CLK]
$enable_clock disconnect

# tree
# Liberty's fanout limit of 8 binds the clock nets as well.
clock_tree_synthesis \
    -root_buf sg13g2_buf_16 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable \
    -sink_clustering_size 8 \
    -sink_clustering_max_diameter 50 \
    -distance_between_buffers 100 \
    -repair_clock_nets \
    -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# late clock arrival of a pin at a corner, the first by default, in ns
proc arrival {pin {at ""}} {
    if {$at eq ""} {
        set at $::corner
    }
    sta::worst_slack_cmd max
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set times {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
        lassign $key clock corner edge
        if {$corner in [list $at default] && $edge eq "rise"} {
            lappend times $time
        }
    }
    return [expr {1e9 * [tcl::mathfunc::max {*}$times]}]
}

# mean late latency of a clock's flops at a corner, in ns, by name pattern
proc mean_latency {clock {pattern *} {at ""}} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[string match $pattern $name] && [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend times [arrival $name $at]
        }
    }
    if {![llength $times]} {
        error "no $clock registers match $pattern"
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# earliest late latency of a clock's flops at a corner, in ns, by name pattern
proc earliest_latency {clock pattern at} {
    set times {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set name [get_full_name $pin]
        if {[string match $pattern $name] && [string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
            lappend times [arrival $name $at]
        }
    }
    return [tcl::mathfunc::min {*}$times]
}

# the ungated nets of a clock tree, with the pin that drives each
proc tree_nets {port} {
    set found {}
    set queue [list [[[ord::get_db_block] findBTerm $port] getNet] $port]
    while {[llength $queue]} {
        set queue [lassign $queue net driver]
        dict set found $net $driver
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
            set next [[$inst findITerm X] getNet]
            if {$next ne "NULL"} {
                lappend queue $next [$inst getName]/X
            }
        }
    }
    return $found
}

proc loads {net} {
    return [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
}

proc centre {iterms} {
    set x 0.0
    set y 0.0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] - pin_x pin_y
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
    }
    return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

# A tap is a buffer at the sinks, fed from the ungated net whose arrival,
# plus the buffer and the wire to it, comes nearest the target at every
# corner of the session. The branches of the tree scale apart between the
# corners, so a tap chosen at the slow corner alone can land late at the
# fast one. The wire is judged by its Elmore delay at the platform's
# resistance and capacitance.
set tap_corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : $corner}]
set tap_cell sg13g2_buf_8
set tap_delays {}
proc wire_delay {length} {
    return [expr {1.8e-7 * $length * $length + 8.7e-5 * $length}]
}

# arrivals and place of each ungated net's driver, taken once a round
proc measure_tree {} {
    global block tap_corners
    set found {}
    dict for {net driver} [tree_nets clk] {
        if {$driver eq "clk" || [string match *clock_tap/X $driver] || [loads $net] >= 8} continue
        lassign [[$block findInst [file dirname $driver]] getLocation] x y
        dict set found $net [list [lmap at $tap_corners {arrival $driver $at}] $x $y]
    }
    return $found
}

# targets and tap delays are lists, one a corner
proc feed_tap {buffer targets} {
    global dbu tap_delays tree tap_corners
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    set delays [expr {[dict exists $tap_delays [$buffer getName]] ? [dict get $tap_delays [$buffer getName]] : [lmap target $targets {expr {0.25 * $target / [lindex $targets 0]}}]}]
    lassign [$buffer getLocation] x y
    set best {}
    dict for {net entry} $tree {
        lassign $entry earlies driver_x driver_y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        set miss 0.0
        foreach early $earlies delay $delays target $targets {
            set miss [expr {max($miss, abs($early + $delay + [wire_delay $distance] - $target))}]
        }
        lappend best [list [expr {$miss + 1e-4 * $distance}] $net]
    }
    set net [lindex [lsort -real -index 0 $best] 0 1]
    $input connect $net
    if {[loads $net] >= 8} {
        dict unset tree $net
    }
}

proc tap {name iterms x y targets} {
    global block tap_cell
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $tap_cell] $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    feed_tap $buffer $targets
    return $buffer
}

# The macros are clocked ahead of the earliest of their wrapper's registers,
# which gives the read paths room and covers the macros' input hold. The
# lead is 0.5 ns at the slow corner and shrinks with the latency at the
# others.
set macro_lead 0.5
set tree [measure_tree]
set scale [lmap at $tap_corners {expr {[mean_latency clk * $at] / [mean_latency clk * [lindex $tap_corners 0]]}}]
set taps {}
dict for {name iterms} $macro_clocks {
    set wrapper [file rootname $name]
    set targets [lmap at $tap_corners factor $scale {expr {[earliest_latency clk $wrapper.* $at] - $macro_lead * $factor}}]
    set macro [$block findInst $name]
    set box [$macro getBBox]
    lassign [centre $iterms] x y
    set gap [expr {round(($halo + 2.0) * $dbu)}]
    set y [expr {$y < ([$box yMin] + [$box yMax]) / 2 ? [$box yMin] - $gap : [$box yMax] + $gap}]
    set buffer [tap ${wrapper}.clock_tap $iterms $x $y $targets]
    dict set taps [$buffer getName] [list $targets $name/A_CLK]
}

# The enable register is clocked a little early, because its loads include
# the clock gates, which sit near the root of the tree. It stays within the
# spread of the port registers.
set enable_lead 0.25
set targets [lmap at $tap_corners factor $scale {expr {[mean_latency clk * $at] - $enable_lead * $factor}}]
lassign [[$enable_clock getInst] getLocation] x y
set buffer [tap u_pixel_in.clock_tap [list $enable_clock] $x $y $targets]
dict set taps [$buffer getName] [list $targets u_pixel_in.en_reg/CLK]

# Each tap is fed again with the delays it showed until it lands within
# 60 ps of its target at every corner.
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set tree [measure_tree]
    set moved 0
    dict for {name entry} $taps {
        lassign $entry targets pin
        set buffer [$block findInst $name]
        set worst 0.0
        foreach at $tap_corners target $targets {
            set worst [expr {max($worst, abs([arrival $pin $at] - $target))}]
        }
        if {$worst <= 0.06} continue
        set feed [[$buffer findITerm A] getNet]
        foreach iterm [$feed getITerms] {
            if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$iterm getInst]
            }
        }
        lassign [$driver getLocation] driver_x driver_y
        lassign [$buffer getLocation] x y
        set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
        dict set tap_delays $name [lmap at $tap_corners {expr {[arrival $pin $at] - [arrival [$driver getName]/X $at] - [wire_delay $distance]}}]
        feed_tap $buffer $targets
        incr moved
    }
    if {!$moved} break
}
estimate_parasitics -placement

# The register clock's tree is delayed at its root to the latency of the
# core clock at the registers that cross between the two.
set crossing {}
foreach {from to} {axil_clk clk clk axil_clk} {
    foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -group_path_count 5000 -endpoint_path_count 1] {
        set pin [get_property $path [expr {$to eq "clk" ? "endpoint" : "startpoint"}]]
        set inst [get_cells -of_objects $pin]
        if {[string match sg13g2_sdf* [get_property $inst ref_name]]} {
            dict set crossing [get_full_name $inst] 1
        }
    }
}
puts "[dict size $crossing] core registers cross to axil_clk"
proc crossing_latency {} {
    set times {}
    foreach inst [dict keys $::crossing] {
        lappend times [arrival $inst/CLK]
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
set target [crossing_latency]
set root [[$block findBTerm axil_clk] getNet]
lassign [[lindex [$root getITerms] 0] getAvgXY] - x y
set delay_cell [[ord::get_db] findMaster sg13g2_buf_4]
set stages 0
set stage_delay 0.15
while {1} {
    set missing [expr {$target - [mean_latency axil_clk]}]
    if {$missing < $stage_delay / 2} break
    set count [expr {$stages == 0 ? 4 : max(1, int($missing / $stage_delay))}]
    set before [mean_latency axil_clk]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [odb::dbInst_create $block $delay_cell axil_clk_delay_$stages]
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block axil_clk_delay_${stages}_out]
        $net setSigType CLOCK
        foreach iterm [$root getITerms] {
            $iterm disconnect
            $iterm connect $net
        }
        [$buffer findITerm A] connect $root
        [$buffer findITerm X] connect $net
        incr stages
    }
    detailed_placement
    estimate_parasitics -placement
    set stage_delay [expr {([mean_latency axil_clk] - $before) / $count}]
}
puts [format "axil_clk delayed by %d buffers to %.3f ns, crossing registers at %.3f ns" $stages [mean_latency axil_clk] $target]

detailed_placement
estimate_parasitics -placement
write_db $out/cts_tree.odb

# clock report
set report_file [open $reports/clock_tree.rpt w]
puts $report_file "corner $corner, placed, estimated wires"
puts $report_file [format "clk registers, mean latency %.3f ns" [mean_latency clk]]
puts $report_file [format "axil_clk registers, mean latency %.3f ns, after %d delay buffers" [mean_latency axil_clk] $stages]
puts $report_file [format "core registers crossing to axil_clk, mean latency %.3f ns" [crossing_latency]]
puts $report_file "tap, then target and arrival at each of $tap_corners"
dict for {name entry} $taps {
    lassign $entry targets pin
    set line [format "%-40s" $pin]
    foreach at $tap_corners target $targets {
        append line [format " %.3f %.3f" $target [arrival $pin $at]]
    }
    puts $report_file $line
}
close $report_file
utl::redirectFileAppendBegin $reports/clock_tree.rpt
report_clock_skew
utl::redirectFileEnd

set hold_margin 0.05

# Port budgets now count from the tree's mean arrival, so the constraints
# are read again before repair.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# repair
repair_design
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement

# Legalizing some thousand hold buffers moves their neighbours, so both
# repairs run once more on the legal placement.
estimate_parasitics -placement
repair_timing -setup -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $out/cts.odb
