# Clock slew of the ECO's routed database at the typical corner, where
# sign-off limits it, in a session that holds that corner alone, as
# sign-off's does (a session with several corners reads the slowest).
# Reads ECO_EXTRACT_ODB and ECO_CLOCK_SPEF, and writes to ECO_CLOCK_OUT a Tcl
# list of the clock pins of registers, clock gates and macros whose slew
# exceeds ECO_CLOCK_SLEW ns, each as {instance pin slew net}, worst first.
source flow/open.tcl
read_db $::env(ECO_EXTRACT_ODB)
set ::clock_tree_built 1
read_constraints
read_spef $::env(ECO_CLOCK_SPEF)
set limit $::env(ECO_CLOCK_SLEW)
set over {}
set sinks 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        # buffers, inverters and diodes of the tree are no sinks
        if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master] || $master eq "sg13g2_antennanp"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            error "eco: no timing pin for [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr sinks
        set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        if {$slew > $limit} {
            lappend over [list [$inst getName] [[$iterm getMTerm] getName] $slew [$net getName]]
        }
    }
}
if {$sinks < 1000} {
    error "eco: only $sinks clock sinks found"
}
set over [lsort -real -decreasing -index 2 $over]
set file [open $::env(ECO_CLOCK_OUT) w]
puts $file "# written by eco/clock_slew.tcl: $sinks clock sinks, [llength $over] over $limit ns at the typical corner"
puts $file [list set clock_sinks $sinks]
puts $file [list set clock_over $over]
close $file
puts "clock slew: $sinks sinks, [llength $over] over $limit ns"
