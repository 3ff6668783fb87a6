# Total capacitance of the block's nets, wires and pins, split into clock
# nets and the rest, for the decap estimate in the specification. Reads the
# database named by ODB with the Liberty of CORNER (typical by default) and,
# when SPEF is set, that extraction; without it the platform's wire models
# of the corner are used.
#
#   ODB=build/whithorn_pkf/final.odb SPEF=.../typ.spef \
#       openroad -exit -no_init scripts/net_capacitance.tcl
#
# A clock net is one that the database marks CLOCK (the tree's nets). Supply
# nets and nets without a driver are left out. A net whose capacitance
# cannot be read stops the script.

if {![info exists ::env(CORNER)]} {
    set ::env(CORNER) typical
}
source flow/open.tcl
set_thread_count 1

foreach name {ODB} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts stderr "net_capacitance: $name is not set or names no file"
        exit 1
    }
}
read_db $::env(ODB)
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
        puts stderr "net_capacitance: $::env(SPEF) is missing"
        exit 1
    }
    read_spef $::env(SPEF)
    set source "extraction $::env(SPEF)"
} else {
    read_wire_models
    estimate_parasitics -placement
    set source "placement estimate"
}
set scene [sta::cmd_scene]

set total(clock) 0.0
set total(other) 0.0
set nets(clock) 0
set nets(other) 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set driven 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driven 1 }
    }
    if {!$driven && [llength [$net getBTerms]] == 0} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
        puts stderr "net_capacitance: no timing net for [$net getName]"
        exit 1
    }
    set capacitance [$sta_net capacitance $scene max]
    if {![string is double -strict $capacitance]} {
        puts stderr "net_capacitance: no capacitance for [$net getName]"
        exit 1
    }
    set kind [expr {[$net getSigType] eq "CLOCK" ? "clock" : "other"}]
    set total($kind) [expr {$total($kind) + $capacitance * 1e12}]
    incr nets($kind)
}
puts "net capacitance at corner $corner, $source"
foreach kind {clock other} {
    puts [format "%-6s nets %6d  %9.1f pF" $kind $nets($kind) $total($kind)]
}
