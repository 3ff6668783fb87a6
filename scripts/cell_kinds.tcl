# Counts the cells of a database by kind, with their area, for the run
# records' comparison of builds. Reads the database named by ODB and prints
# one line a kind and the core and row areas.
#
#   ODB=build/whithorn_pkf/final.odb openroad -exit -no_init scripts/cell_kinds.tcl
#
# Kinds, in the order of the test:
#   spare       an instance named spare_<cluster>_<index> (flow/spares.tcl)
#   macro       a block master (the SRAMs)
#   fill        sg13g2_fill_*
#   decap       sg13g2_decap_*
#   diode       sg13g2_antennanp
#   tie         sg13g2_tielo, sg13g2_tiehi
#   clock gate  sg13g2_lgcp_*, sg13g2_slgcp_*
#   clock buffer a buffer or inverter reached from the clk or axil_clk port
#               through buffers, inverters and clock gates only
#   flop        a master with a CLK pin that is not a clock gate
#   hold delay  sg13g2_dlygate*
#   buffer      any other sg13g2_buf_* (inverters count as logic)
#   logic       the rest
# There are no tap cells: the kit's cells carry their own well ties.

if {![info exists ::env(ODB)]} {
    puts stderr "cell_kinds: ODB is not set"
    exit 1
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc is_buffer {name} {
    return [string match {sg13g2_buf_*} $name]
}
proc is_repeater {name} {
    return [expr {[is_buffer $name] || [string match {sg13g2_inv_*} $name]}]
}
proc is_gate {name} {
    return [expr {[string match {sg13g2_lgcp_*} $name] || [string match {sg13g2_slgcp_*} $name]}]
}

# clock tree: breadth first from the clock ports
array set clock_cell {}
set queue {}
foreach port {clk axil_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        puts stderr "cell_kinds: no port $port"
        exit 1
    }
    lappend queue [$bterm getNet]
}
array set seen {}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[info exists seen([$net getName])]} continue
    set seen([$net getName]) 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]]} continue
        if {[is_repeater $master] || ([is_gate $master] && [[$iterm getMTerm] getName] eq "CLK")} {
            set clock_cell([$inst getName]) 1
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
}

set kinds {logic buffer {clock buffer} {clock gate} flop {hold delay} tie diode spare decap fill macro}
foreach kind $kinds {
    set count($kind) 0
    set area($kind) 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
    if {[string match spare_* [$inst getName]]} {
        set kind spare
    } elseif {[$master isBlock]} {
        set kind macro
    } elseif {[string match sg13g2_fill_* $name]} {
        set kind fill
    } elseif {[string match sg13g2_decap_* $name]} {
        set kind decap
    } elseif {[string match sg13g2_antenna* $name]} {
        set kind diode
    } elseif {$name in {sg13g2_tielo sg13g2_tiehi}} {
        set kind tie
    } elseif {[is_gate $name]} {
        set kind {clock gate}
    } elseif {[info exists clock_cell([$inst getName])]} {
        set kind {clock buffer}
    } elseif {[$master findMTerm CLK] ne "NULL"} {
        set kind flop
    } elseif {[string match sg13g2_dlygate* $name]} {
        set kind {hold delay}
    } elseif {[is_buffer $name]} {
        set kind buffer
    } else {
        set kind logic
    }
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
}

puts [format "%-14s %8s %14s" kind cells area_um2]
foreach kind $kinds {
    puts [format "%-14s %8d %14.1f" $kind $count($kind) $area($kind)]
}
set core [$block getCoreArea]
puts [format "%-14s %8s %14.1f" core {} [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]]
set rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set rows [expr {$rows + [$box dx] * double([$box dy]) / $dbu / $dbu}]
}
puts [format "%-14s %8s %14.1f" rows {} $rows]
