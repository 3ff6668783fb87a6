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
