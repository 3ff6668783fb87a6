# nets whose pins change lose their wires before routing, as an old wire
# still reaches a pin that another net now owns
set touched {}
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] 1
    }
}

proc masters {} {
    set result {}
    foreach inst [$::block getInsts] {
        dict set result [$inst getName] [[$inst getMaster] getName]
    }
    return $result
}

proc legalise {masters} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
}

proc route {} {
    set cleared 0
    dict for {name -} $::touched {
        set net [$::block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
    }
    puts "eco: wires of $cleared changed nets taken up"
    set ::touched {}
    global_route -end_incremental
    detailed_route {*}$::route_arguments -output_drc $::reports/eco_drc.rpt
    set rounds 0
    while {[check_antennas -report_file $::reports/eco_antennas.rpt] && $rounds < 3} {
        repair_antennas sg13g2_antennanp -iterations 5
        detailed_route {*}$::route_arguments -output_drc $::reports/eco_drc.rpt
        incr rounds
    }
}
