source flow/open.tcl
set_thread_count 3

# inputs from the environment, with the corner in CORNER as in the flow
proc setting {name default} {
    return [expr {[info exists ::env($name)] ? $::env($name) : $default}]
}
set database [setting TARGETS_ODB $out/detail_place.odb]
set floorplan_database [setting TARGETS_FLOORPLAN_ODB $out/floorplan.odb]
set spef [setting TARGETS_SPEF_$corner [setting TARGETS_SPEF ""]]
set sdc [setting TARGETS_SDC $sdc]
set mode [setting TARGETS_MODE func]
set work build/checks/targets
file mkdir $work

proc stop {message} {
    puts "TARGETS FAIL: $message"
    exit 1
}

set rows {}
set failures 0
proc row {item value source result} {
    if {$result eq "FAIL"} {
        incr ::failures
    }
    lappend ::rows [list $item $value $source $result]
}

proc number {value what} {
    if {![string is double -strict $value]} {
        stop "$what is not a number: '$value'"
    }
    return $value
}

foreach file [list $database $floorplan_database $sdc] {
    if {![file exists $file]} {
        stop "$file is missing"
    }
}
if {$spef ne "" && ![file exists $spef]} {
    stop "$spef is missing"
}
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    stop "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# outline and utilization
proc area {master} {
    global dbu
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc cell_areas {block} {
    set cells 0.0
    set macros 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set macros [expr {$macros + [area $master]}]
        } elseif {![$master isFiller]} {
            set cells [expr {$cells + [area $master]}]
        }
    }
    return [list $cells $macros]
}

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {$core_area <= 0} {
    stop "$database has no core area"
}

# The synthesized netlist is the floorplan database, where the flow has
# already removed the synthesis buffers.
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $floorplan_database
set floorplan_block [[$floorplan_db getChip] getBlock]
lassign [cell_areas $floorplan_block] synth_area
lassign [cell_areas $block] placed_area macro_area
if {$synth_area <= 0 || $macro_area <= 0} {
    stop "no standard cells or no macros found"
}
set utilization [expr {100.0 * ($synth_area + $macro_area) / $core_area}]
row utilization [format "%.2f%% (%.0f + %.0f um2 over %.0f um2)" $utilization $synth_area $macro_area $core_area] \
    "$floorplan_database, $database" [expr {abs($utilization - 53.0) <= 1.0 ? "PASS" : "FAIL"}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]
row "placed utilization" [format "%.2f%% (%.0f + %.0f um2)" $placed $placed_area $macro_area] $database reported

set die [$block getDieArea]
set width [expr {double([$die dx]) / $dbu}]
set height [expr {double([$die dy]) / $dbu}]
set ratio [expr {max($width, $height) / min($width, $height)}]
set axis [expr {$width > $height ? "east-west" : "north-south"}]
row "aspect ratio" [format "%.3f:1, %.1f x %.1f um, long axis %s" $ratio $width $height $axis] $database \
    [expr {$ratio >= 1.3 && $ratio <= 1.5 && $axis eq "east-west" ? "PASS" : "FAIL"}]

# The tree builder leaves some buffers with an open output as dummy loads.
proc output_nets {inst} {
    set nets {}
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        set net [sta::Pin_net $output]
        if {$net ne "NULL"} {
            lappend nets $net
        }
    }
    return $nets
}

# clock networks, followed through buffers, inverters and clock gates
proc clock_network {port} {
    set network [dict create buffers 0 gates 0 fanout 0 registers {} macros {} others {}]
    set nets [get_nets -quiet $port]
    if {[llength $nets] != 1 || [get_full_name [get_ports -quiet -of_objects $nets]] ne $port} {
        stop "no net of the port $port"
    }
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        set diodes 0
        foreach pin $loads {
            if {[get_property [get_cells -of_objects $pin] ref_name] eq "sg13g2_antennanp"} {
                incr diodes
            }
        }
        dict set network fanout [expr {max([dict get $network fanout], [llength $loads] - $diodes)}]
        foreach pin $loads {
            set inst [get_cells -of_objects $pin]
            if {[get_property $inst ref_name] eq "sg13g2_antennanp"} continue
            if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
                dict incr network buffers
            } elseif {[get_property $inst is_clock_gate]} {
                dict incr network gates
            } elseif {[get_property $inst ref_name] in $::macro_cells} {
                dict lappend network macros $pin
                continue
            } elseif {[get_property $pin is_register_clock]} {
                dict lappend network registers $pin
                continue
            } else {
                dict lappend network others $pin
                continue
            }
            lappend nets {*}[output_nets $inst]
        }
    }
    return $network
}

set tree_built 1
foreach clock {clk axil_clk} {
    set network [clock_network $clock]
    dict set networks $clock $network
    if {[llength [dict get $network registers]] == 0} {
        stop "no register is clocked from $clock"
    }
    if {[dict get $network buffers] == 0} {
        set tree_built 0
    }
}

# constraints and parasitics as in the flow's timing step, with propagated
# clocks and port budgets against them once the trees exist
set ::SIGNOFF_MODE $mode
if {$tree_built} {
    set ::clock_tree_built 1
}
read_constraints
if {$tree_built} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
    set parasitics "parasitics from $spef"
} else {
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}

# skew and insertion delay at the sinks, registers and macros apart
proc spread {pins} {
    set arrivals {}
    foreach pin $pins {
        lappend arrivals [number [get_property $pin arrival_max_rise] "clock arrival at [get_full_name $pin]"]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    return [format "insertion %.3f to %.3f ns, skew %.3f ns, %d pins" $low $high [expr {$high - $low}] [llength $pins]]
}

foreach clock {clk axil_clk} {
    set network [dict get $networks $clock]
    if {!$tree_built} {
        row "$clock tree" [format "no clock tree (%d gates, largest fanout %d)" \
            [dict get $network gates] [dict get $network fanout]] $database FAIL
        continue
    }
    row "$clock tree" [format "%d buffers, %d gates, largest fanout %d" [dict get $network buffers] \
        [dict get $network gates] [dict get $network fanout]] $database \
        [expr {[llength [dict get $network others]] ? "FAIL" : "reported"}]
    row "$clock registers" [spread [dict get $network registers]] $database reported
    if {[llength [dict get $network macros]]} {
        row "$clock macros" [spread [dict get $network macros]] $database reported
    }
}

# worst slack of the path ends, and whether any is not a plain check
proc path_ends {kind check arguments} {
    set ends [find_timing_paths {*}$arguments -path_delay $check -group_path_count 100000 \
        -endpoint_path_count 1 -unconstrained]
    if {[llength $ends] >= 100000} {
        stop "$kind has too many path ends to list"
    }
    set worst ""
    set irregular 0
    set count 0
    foreach end $ends {
        # the scan hop from a register into the next flop of its chain is no part of the paths judged here
        if {[get_property [get_property $end endpoint] name] in {SCD SCE}} continue
        incr count
        if {[$end is_unconstrained] || [$end is_path_delay] || ![$end is_check]} {
            incr irregular
            continue
        }
        set slack [number [get_property $end slack] "$kind slack"]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst eq ""} {
        stop "$kind has no constrained path ends"
    }
    return [list $worst $count $irregular]
}

proc names {objects} {
    set found {}
    foreach object $objects {
        dict set found [get_full_name $object] 1
    }
    return $found
}

# Exceptions are taken from the constraints as the timer holds them. One
# touches a set of paths when each of its -from, -through and -to lists
# names some object of those paths.
write_sdc $work/$corner.sdc
set exceptions {}
namespace eval exception {
    foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay} {
        proc $command {args} "lappend ::exceptions \[list $command \$args\]"
    }
    foreach kind {cells pins ports nets clocks} {
        proc get_$kind {args} "lmap name \[lindex \$args end\] {string cat $kind : \$name}"
    }
}
set command ""
set source [open $work/$corner.sdc]
while {[gets $source line] >= 0} {
    append command $line
    if {[string index $command end] eq "\\"} {
        set command [string range $command 0 end-1]
        continue
    }
    if {[regexp {^set_(false_path|multicycle_path|max_delay|min_delay)\s} $command]} {
        namespace eval exception $command
    }
    set command ""
}
close $source

proc touches {exception from through to} {
    set points {}
    set arguments [lindex $exception 1]
    for {set index 0} {$index < [llength $arguments]} {incr index} {
        set argument [lindex $arguments $index]
        if {[regexp {^-(rise_|fall_)?(from|through|to)$} $argument -> edge point]} {
            lappend points $point [lindex $arguments [incr index]]
        }
    }
    if {![llength $points]} {
        return 1
    }
    foreach {point objects} $points {
        set hit 0
        foreach object $objects {
            regexp {^([a-z]+):(.*)$} $object -> kind name
            if {[dict exists [set $point] $kind $name]} {
                set hit 1
            }
        }
        if {!$hit} {
            return 0
        }
    }
    return 1
}

proc exception_sets {from_pins cone_pins to_pins clocks} {
    set sets {}
    foreach {point pins} [list from $from_pins to $to_pins] {
        dict set sets $point pins [names $pins]
        dict set sets $point ports [names $pins]
        dict set sets $point cells [names [get_cells -quiet -of_objects $pins]]
        dict set sets $point clocks [names $clocks]
    }
    dict set sets through pins [names $cone_pins]
    dict set sets through cells [names [get_cells -quiet -of_objects $cone_pins]]
    dict set sets through nets [names [get_nets -quiet -of_objects $cone_pins]]
    dict set sets through ports [names [get_ports -quiet -of_objects [get_nets -quiet -of_objects $cone_pins]]]
    return $sets
}

proc touching {sets} {
    set found {}
    foreach exception $::exceptions {
        if {[touches $exception [dict get $sets from] [dict get $sets through] [dict get $sets to]]} {
            lappend found [lindex $exception 0]
        }
    }
    return $found
}

# enable
set enable [get_cells -quiet u_pixel_in.en_reg]
if {[llength $enable] != 1} {
    stop "the enable register u_pixel_in.en_reg is not in $database"
}
set enable_q [get_pins -of_objects $enable -filter "direction == output"]
set enable_clock {}
foreach pin [get_pins -of_objects $enable] {
    if {[get_property $pin is_register_clock]} {
        lappend enable_clock $pin
    }
}
if {[llength $enable_q] != 1 || [llength $enable_clock] != 1} {
    stop "u_pixel_in.en_reg has no single Q and clock pin"
}

set sinks 0
set scan_sinks 0
set tree 0
set nets [get_nets -of_objects $enable_q]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
            incr tree
            lappend nets {*}[output_nets $inst]
        } else {
            incr sinks
            if {[get_property $pin name] in {SCD SCE}} {
                incr scan_sinks
            }
        }
    }
}
row "en load" [format "%d sink pins through %d buffers (%d of them scan inputs)" $sinks $tree $scan_sinks] \
    $database reported

foreach check {max min} name {setup hold} {
    lassign [path_ends "en $name" $check [list -from $enable]] worst count irregular
    row "en $name" [format "%.3f ns worst slack, %d path ends" $worst $count] $database \
        [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$irregular} {
        row "en $name ends" "$irregular path ends are not plain checks" $database FAIL
    }
}

set enable_cone [get_fanout -from $enable_q -flat]
set enable_ends [get_fanout -from $enable_q -flat -endpoints_only]
set found [touching [exception_sets [concat $enable_clock $enable_q] $enable_cone $enable_ends [get_clocks clk]]]
row "en exceptions" [expr {[llength $found] ? "touched by [join $found {, }]" : "none"}] "$sdc, $database" \
    [expr {[llength $found] ? "FAIL" : "PASS"}]

# merge broadcast
set table [get_cells -quiet u_labeler.u_merge_table.table_root*_reg]
set allocated [get_cells -quiet u_labeler.u_merge_table.allocated*_reg]
set labels [llength $allocated]
set table_bits [llength $table]
if {$labels == 0 || $table_bits == 0 || $table_bits != $labels * int(ceil(log($labels) / log(2)))} {
    stop "$table_bits table_root and $labels allocated registers do not make a merge table"
}
set label_bits [expr {$table_bits / $labels}]
set table_inputs [get_pins -of_objects $table -filter "name == D"]
if {[llength $table_inputs] != $table_bits} {
    stop "not every table_root register has a D pin"
}

# the second root of the label step is the north-east root, whose compare reaches every entry
set north_east [get_pins -quiet u_labeler.north_east_root*_reg/Q]
if {[llength $north_east] != $label_bits} {
    stop "[llength $north_east] north-east root registers, $label_bits expected"
}
set reached {}
foreach pin [get_fanout -from $north_east -flat -endpoints_only] {
    if {[regexp {u_merge_table\.table_root\[([0-9]+)\]_reg/D$} [get_full_name $pin] -> bit]} {
        dict set reached [expr {$bit / $label_bits}] 1
    }
}
row "broadcast load" [format "%d of %d table entries, %d root bits" [dict size $reached] $labels $table_bits] \
    $database [expr {[dict size $reached] == $labels ? "reported" : "FAIL"}]

foreach check {max min} name {setup hold} {
    lassign [path_ends "broadcast $name" $check [list -to $table_inputs]] worst count irregular
    row "broadcast $name" [format "%.3f ns worst slack, %d path ends" $worst $count] $database \
        [expr {$worst >= 0 ? "PASS" : "FAIL"}]
    if {$irregular} {
        row "broadcast $name ends" "$irregular path ends are not plain checks" $database FAIL
    }
}

set table_cone [get_fanin -to $table_inputs -flat]
set table_starts [get_fanin -to $table_inputs -flat -startpoints_only]
set found [touching [exception_sets $table_starts $table_cone $table_inputs [get_clocks clk]]]
row "broadcast exceptions" [expr {[llength $found] ? "touched by [join $found {, }]" : "none"}] "$sdc, $database" \
    [expr {[llength $found] ? "FAIL" : "PASS"}]

# table for the run record
puts ""
puts "Targets at the $corner corner, mode $mode, [expr {$tree_built ? "propagated clocks" : "ideal clocks"}], $parasitics"
puts ""
set widths {0 0 0 0}
set header {Item Value Database Result}
foreach line [concat [list $header] $rows] {
    set widths [lmap width $widths cell $line {expr {max($width, [string length $cell])}}]
}
set rule [join [lmap width $widths {string repeat = $width}] "  "]
puts $rule
puts [string trimright [join [lmap width $widths cell $header {format "%-*s" $width $cell}] "  "]]
puts $rule
foreach line $rows {
    puts [string trimright [join [lmap width $widths cell $line {format "%-*s" $width $cell}] "  "]]
}
puts $rule
puts ""
if {$failures} {
    puts "TARGETS FAIL at the $corner corner, $failures items"
    exit 1
}
puts "TARGETS PASS at the $corner corner"
