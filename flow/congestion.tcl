source flow/open.tcl
read_db $out/detail_place.odb

set_routing_layers -signal $route_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeFileBegin $reports/congestion.rpt
global_route -allow_congestion -verbose
utl::teeFileEnd
