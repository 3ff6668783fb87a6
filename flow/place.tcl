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
