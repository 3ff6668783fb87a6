source flow/open.tcl
read_db $out/pdn.odb
read_constraints
source $platform/setRC.tcl
set_dont_use $flow_dont_use
set_routing_layers -signal $route_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# first placement without pins, then pins next to their logic
global_placement -skip_io -density $place_density
source flow/pins.tcl
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical

global_placement -density $place_density -routability_driven -timing_driven

# scan chains by location
source flow/scan_chains.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# The core reset reaches some 9,400 clear pins and the gates that reset about
# 300 registers through their data inputs. Placement and repair hang those
# gates deep in the clear pins' buffer tree, but their reset is a
# single-cycle path, so they are moved to the root of the tree.
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}
proc is_buffer {inst} {
    return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}
set reset_root [[[ord::get_db_block] findInst u_pixel_in.en_reg] findITerm RESET_B]
set reset_root [$reset_root getNet]
while {[is_buffer [[net_driver $reset_root] getInst]]} {
    set reset_root [[[[net_driver $reset_root] getInst] findITerm A] getNet]
}
set data_resets {}
set clear_pins 0
set queue [list $reset_root]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend queue [[$inst findITerm X] getNet]
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
            incr clear_pins
        } elseif {$net ne $reset_root} {
            lappend data_resets $iterm
        }
    }
}
puts "core reset tree from [$reset_root getName]: $clear_pins clear pins, [llength $data_resets] data-input reset gates moved to the root"
if {$clear_pins < 9000} {
    error "the core reset tree reaches only $clear_pins clear pins"
}
foreach iterm $data_resets {
    $iterm disconnect
    $iterm connect $reset_root
}
repair_design
repair_tie_fanout -separation 0 [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout -separation 0 [lindex $tie_low 0]/[lindex $tie_low 1]

# Repair puts buffers and ties anywhere, so the stage ends legal for the
# checks that read this database.
detailed_placement
global_connect
check_supplies

# every endpoint timed and every register clocked
utl::redirectStringBegin
check_setup -unconstrained_endpoints -no_clock -loops
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[string length [string trim $messages]]} {
    error "the constraints leave paths untimed"
}

report_design_area
write_db $out/place.odb
