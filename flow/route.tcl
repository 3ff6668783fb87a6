source flow/open.tcl
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_dont_use $flow_dont_use

# The router gets more of each layer than placement planned with, because
# the clock tree and the hold buffers crowd the band around the record macros.
set_routing_layers -signal $route_layers
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1

# Overflow left after the router's own iterations is reported here and
# stops nothing, so that the detailed router can show where it remains.
utl::teeFileBegin $reports/route_congestion.rpt
global_route -congestion_iterations 25 -allow_congestion -congestion_report_file $reports/route_congestion.drc -verbose
utl::teeFileEnd

# Antennas are judged here and repaired after detailed routing, because
# each repair on a congested global route reruns all of its iterations.
check_antennas -report_file $reports/route_antennas.rpt
global_connect
check_supplies
check_placement -verbose

write_db $out/route.odb
