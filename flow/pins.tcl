# pin sides from the macros' places
proc macro_box {name} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [[$block findInst $name] getBBox]
    return [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

lassign [macro_box u_row_store.u_ram0.u_macro] - north_row_bottom
lassign [macro_box u_row_store.u_ram2.u_macro] - - north_row_right
lassign [macro_box u_row_store.u_ram4.u_macro] - - gap_left south_row_top
lassign [macro_box u_row_store.u_ram5.u_macro] gap_right - south_row_right
lassign [macro_box u_record_engine.u_ram_lo.u_macro] - channel_top
lassign [macro_box u_record_engine.u_ram_hi.u_macro] - record_bottom - channel_bottom
set die [[ord::get_db_block] getDieArea]
set die_right [expr {double([$die xMax]) / [[ord::get_db_block] getDbUnitsPerMicron]}]

proc span {from to} {
    return [format "%.2f-%.2f" $from $to]
}

set_io_pin_constraint -pin_names {s_axis_*} -region left:[span [expr {$south_row_top + $halo}] [expr {$north_row_bottom - $halo}]]
set_io_pin_constraint -pin_names {m_axis_*} -region right:[span [expr {$record_bottom - $halo - 200}] [expr {$record_bottom - $halo}]]
set_io_pin_constraint -pin_names {m_peak_*} -region right:[span $channel_bottom $channel_top]
set_io_pin_constraint -pin_names {s_axil_* axil_clk axil_rst_n} -region top:[span [expr {$north_row_right + $halo}] $die_right]
set_io_pin_constraint -pin_names {clk rst_n} -region bottom:[span [expr {$gap_left + $halo}] [expr {$gap_right - $halo}]]
set_io_pin_constraint -pin_names {test_mode scan_en scan_in* scan_out*} -region bottom:[span [expr {$south_row_right + $halo}] $die_right]
