# Routing, timing repair and fill of the ECO, in a session of its own on
# the database that eco/functional.tcl placed, so that the timer is built
# from the finished netlist, the new clock leaves included. Routing and
# repair share this session: read back from a database that its detailed
# routing saved, the router pairs points of its own short steps onto port
# and macro pins into a diagonal and stops (DRT-1010).
source flow/open.tcl
source eco/common.tcl
read_db $out/eco_placed.odb
set ::clock_tree_built 1
read_constraints
read_wire_models
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $route_layers -clock $clock_route_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
set route_arguments [list -verbose 1]
# pins_before and unrouted_before, from before the patch's edits
source $out/eco_state.tcl
eco_note "placed database read, [dict size $pins_before] nets from before the edits"

# Antennas are left to the routing after the repair on extracted wires.
route $pins_before 0
write_db $out/eco_routed.odb
source eco/repair.tcl
