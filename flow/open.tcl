source flow/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
    read_lef $lef
}

# One corner a session, except for timing repair, which names the slow
# corner first in CORNERS.
if {[info exists ::env(CORNERS)]} {
    define_corners {*}$::env(CORNERS)
    foreach corner $::env(CORNERS) {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
    set corner [lindex $::env(CORNERS) 0]
} else {
    set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
}

# a constraint that matches nothing stops the flow
proc read_constraints {} {
    utl::redirectStringBegin
    read_sdc $::sdc
    set messages [utl::redirectStringEnd]
    puts -nonewline $messages
    if {[regexp {not found|no valid objects} $messages]} {
        error "$::sdc names objects that do not exist"
    }
}

# an unconnected supply pin stops the flow
proc check_supplies {} {
    set open 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr open
            }
        }
    }
    if {$open} {
        error "$open supply pins are not connected"
    }
}

# Sign-off extracts with the kit's rules and the technology LEF's via
# resistances, and scales the capacitance for the slow and the fast corner.
# The platform's wire models are scaled alike for each corner that the
# session holds, and its vias take the LEF's resistance.
proc read_wire_models {} {
    set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : [list $::corner]}]
    set source [open $::platform/setRC.tcl]
    set lines [split [read $source] "\n"]
    close $source
    foreach at $corners {
        lassign [dict get $::rc_scale $at] resistance_scale capacitance_scale
        foreach line $lines {
            if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s+(.*)$} $line - command words]} continue
            set via [lsearch -exact $words -via]
            if {$via >= 0} {
                # per cut, in kilohm
                set ohms [[[ord::get_db_tech] findLayer [lindex $words $via+1]] getResistance]
                lset words [lsearch -exact $words -resistance]+1 [expr {$ohms / 1000.0}]
            }
            foreach option {-resistance -capacitance} scale [list $resistance_scale $capacitance_scale] {
                set index [lsearch -exact $words $option]
                if {$index >= 0} {
                    lset words $index+1 [expr {[lindex $words $index+1] * $scale}]
                }
            }
            if {[info exists ::env(CORNERS)]} {
                lappend words -corner $at
            }
            $command {*}$words
        }
    }
}

# The extracted parasitics of this session, scaled to a corner. adjust_rc
# scales the values as extracted, whatever factor an earlier call applied.
proc scale_extraction {at} {
    lassign [dict get $::rc_scale $at] resistance_scale capacitance_scale
    adjust_rc -res_factor $resistance_scale -cc_factor $capacitance_scale -gndc_factor $capacitance_scale
}

# one extraction, written as PREFIX_CORNER.spef for each corner
proc write_corner_extractions {corners prefix} {
    extract_parasitics -ext_model_file $::extraction_rules
    foreach at $corners {
        scale_extraction $at
        write_spef ${prefix}_$at.spef
    }
}

# Sinks are split into groups by halving the longer side of their spread,
# so that every group is compact and the groups are of one size.
proc split_sinks {sinks groups} {
    if {$groups <= 1} {
        return [list $sinks]
    }
    set points {}
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] - x y
        lappend points [list $iterm $x $y]
    }
    set xs [lmap point $points {lindex $point 1}]
    set ys [lmap point $points {lindex $point 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set points [lsort -integer -index [expr {$wide ? 1 : 2}] $points]
    set first [expr {$groups / 2}]
    set cut [expr {round([llength $points] * double($first) / $groups)}]
    set sinks [lmap point $points {lindex $point 0}]
    return [concat [split_sinks [lrange $sinks 0 [expr {$cut - 1}]] $first] \
        [split_sinks [lrange $sinks $cut end] [expr {$groups - $first}]]]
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
