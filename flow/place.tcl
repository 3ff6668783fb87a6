source flow/open.tcl
read_db $out/pdn.odb
read_constraints
read_wire_models
set_dont_use $flow_dont_use
set_routing_layers -signal $route_layers
dict for {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

global_placement -density $place_density -routability_driven -timing_driven

# spare clusters, then scan chains by location, the spare flops included
source flow/spares.tcl
source flow/scan_chains.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports
repair_design

# The core reset reaches some 9,300 clear pins and the gates that reset
# about 300 registers through their data inputs. Repair buffers such a net
# into weak chains (1.3 ns slews on 0.4 pF), so its tree is built here
# instead: the clear pins in compact groups behind leaf buffers, the leaves
# in groups of eight behind the next level, up to the root. The data-input
# gates take a single-cycle path and stay on the root net.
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
set block [ord::get_db_block]
set reset_root [[[$block findInst u_pixel_in.en_reg] findITerm RESET_B] getNet]
while {[is_buffer [[net_driver $reset_root] getInst]]} {
    set reset_root [[[[net_driver $reset_root] getInst] findITerm A] getNet]
}
set data_resets {}
set clear_pins {}
set old_buffers {}
set queue [list $reset_root]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend queue [[$inst findITerm X] getNet]
            lappend old_buffers $inst
        } elseif {[[$iterm getMTerm] getName] eq "RESET_B"} {
            lappend clear_pins $iterm
        } else {
            lappend data_resets $iterm
        }
    }
}
if {[llength $clear_pins] < 9000} {
    error "the core reset tree reaches only [llength $clear_pins] clear pins"
}
foreach iterm [concat $clear_pins $data_resets] {
    $iterm disconnect
}
foreach inst $old_buffers {
    set output [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
        odb::dbNet_destroy $output
    }
}
foreach iterm $data_resets {
    $iterm connect $reset_root
}

set leaf_master [[ord::get_db] findMaster sg13g2_buf_4]
set node_master [[ord::get_db] findMaster sg13g2_buf_8]
set inputs $clear_pins
set fanout $reset_leaf_fanout
set level 0
set built 0
while {1} {
    set groups [split_sinks $inputs [expr {int(ceil([llength $inputs] / double($fanout)))}]]
    set inputs {}
    foreach group $groups {
        set buffer [odb::dbInst_create $block [expr {$level ? $node_master : $leaf_master}] reset_tree_$built]
        $buffer setLocation {*}[centre $group]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block reset_tree_${built}_out]
        [$buffer findITerm X] connect $net
        foreach iterm $group {
            $iterm connect $net
        }
        lappend inputs [$buffer findITerm A]
        incr built
    }
    set fanout 8
    incr level
    if {[llength $inputs] <= 8} break
}
foreach iterm $inputs {
    $iterm connect $reset_root
}
puts "core reset tree from [$reset_root getName]: [llength $clear_pins] clear pins through $built buffers in $level levels, [llength $data_resets] data-input reset gates on the root"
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
