# The signal pins were placed for release 1.1 in the regions of their edges
# that the macros leave free, next to the logic they serve, and the chip's
# floorplan holds them since. Each takes the layer and place that the
# committed LEF gives it, so that a new netlist moves no pin.
set frozen_lef views/whithorn_pkf.lef
set source [open $frozen_lef]
set lines [split [read $source] "\n"]
close $source

set pin ""
set placed 0
foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line - name]} {
        set pin $name
        continue
    }
    if {$pin eq ""} continue
    if {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
        set pin ""
        continue
    }
    regexp {^\s*LAYER\s+(\S+)} $line - layer
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line - left bottom right top]} {
        place_pin -pin_name $pin -layer $layer \
            -location [list [expr {($left + $right) / 2.0}] [expr {($bottom + $top) / 2.0}]] \
            -pin_size [list [expr {$right - $left}] [expr {$top - $bottom}]]
        incr placed
        set pin ""
    }
}

# every signal port must have found its pin
set signal_ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    error "pins: $placed pins in $frozen_lef for $signal_ports signal ports"
}
puts "pins: $placed signal pins placed from $frozen_lef"
