source flow/open.tcl

read_verilog $out/synth.v
link_design $design

# ABC's buffers go before the outline is sized, and repair rebuilds what is needed
remove_buffers

# outline from cell and macro area
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

foreach lib [[ord::get_db] getLibs] {
    set site_master [$lib findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
# The outline was frozen with the RTL, from the frozen netlist at 53%, and
# the chip's floorplan holds it, so a later change to the RTL keeps it and
# moves the utilization instead (53.6% with the record engine's correction).
set core_width 2010.24
set core_height 1436.40
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# The platform's tracks miss the cell pins, so every routing layer gets the
# cell grid: 0.48 um across and 0.42 um up.
foreach layer $signal_layers {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks $supply_layer -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# macros by query
proc pin_edge {master} {
    set low inf
    set high -inf
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set box [$mterm getBBox]
        set low [expr {min($low, [$box yMin])}]
        set high [expr {max($high, [$box yMax])}]
    }
    set middle [expr {[$master getHeight] / 2}]
    if {$high < $middle} {
        return south
    }
    if {$low > $middle} {
        return north
    }
    error "[$master getName] has signal pins on both edges"
}

proc place_facing {inst x y facing} {
    set orient [expr {[pin_edge [$inst getMaster]] eq $facing ? "R0" : "MX"}]
    set grid $::manufacturing_grid
    set x [expr {$grid * round($x / $grid)}]
    set y [expr {$grid * round($y / $grid)}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}

set row_store {}
set record {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^u_row_store\.u_ram(\d)\.u_macro$} $name -> index]} {
        dict set row_store $index $inst
    } elseif {[regexp {^u_record_engine\.u_ram_(lo|hi)\.u_macro$} $name -> half]} {
        dict set record $half $inst
    }
}
if {[dict size $row_store] != 6 || [dict size $record] != 2} {
    error "expected six row-store and two record macros, found [dict keys $row_store] and [dict keys $record]"
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# row store along the north and south edges, west first, pins towards the band
set x $core_left
foreach index {0 1 2} {
    set master [[dict get $row_store $index] getMaster]
    set height [expr {double([$master getHeight]) / $dbu}]
    place_facing [dict get $row_store $index] $x [expr {$core_top - $height}] south
    set x [expr {$x + double([$master getWidth]) / $dbu + 2 * $halo}]
}
set x $core_left
foreach index {3 4 5} {
    if {$index == 5} {
        set x [expr {$x + $south_gap}]
    }
    set master [[dict get $row_store $index] getMaster]
    place_facing [dict get $row_store $index] $x $core_bottom north
    set x [expr {$x + double([$master getWidth]) / $dbu + 2 * $halo}]
}

# Record pair at the east end of the band, pins facing across the channel.
# Signals cannot cross the macros upright, so a corridor stays open between
# the pair and the east edge.
set master [[dict get $record lo] getMaster]
set record_width [expr {double([$master getWidth]) / $dbu}]
set record_height [expr {double([$master getHeight]) / $dbu}]
set record_left [expr {$core_right - $record_east_gap - $record_width}]
set middle [expr {$core_bottom + $row_height * round(($core_top - $core_bottom) / 2 / $row_height)}]
set channel_bottom [expr {$middle - $record_channel / 2}]
set channel_top [expr {$middle + $record_channel / 2}]
place_facing [dict get $record lo] $record_left $channel_top south
place_facing [dict get $record hi] $record_left [expr {$channel_bottom - $record_height}] north

# halos keep the placer off the macro edges, as the cut rows keep the legalizer
foreach inst [concat [dict values $row_store] [dict values $record]] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {max($core_left, double([$box xMin]) / $dbu - $halo)}] [expr {max($core_bottom, double([$box yMin]) / $dbu - $halo)}] \
        [expr {min($core_right, double([$box xMax]) / $dbu + $halo)}] [expr {min($core_top, double([$box yMax]) / $dbu + $halo)}]]
}

# The placer would fill the channel mouths with logic and starve the
# record engine's routes, so they get soft blockages.
create_blockage -soft -region [list [expr {$record_left - $mouth_depth}] $channel_bottom [expr {$record_left + $mouth_depth}] $channel_top]
create_blockage -soft -region [list [expr {$record_left + $record_width - $mouth_depth}] $channel_bottom $core_right $channel_top]

cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width

source flow/pins.tcl

set report_file [open $reports/floorplan.rpt w]
puts $report_file [format "cell area %.1f um2 after buffer removal" $cell_area]
puts $report_file [format "macro area %.1f um2" $macro_area]
puts $report_file [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts $report_file [format "utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report_file

write_db $out/floorplan.odb
