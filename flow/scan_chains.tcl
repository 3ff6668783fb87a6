set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return NULL
}

# the clock port behind a net, through clock gates and buffers
proc clock_port {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master [$inst getName]"
        }
    }
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# a tie or buffer left driving nothing goes
proc release {net} {
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set next NULL
        if {[string match sg13g2_buf_* $master]} {
            set next [[$inst findITerm A] getNet]
        } elseif {![string match sg13g2_tie* $master]} {
            return
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $next
    }
}

# scan flops by domain
set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    dict lappend domains [clock_port [[$inst findITerm CLK] getNet]] $inst
    foreach bterm [[[$inst findITerm D] getNet] getBTerms] {
        if {[$bterm getName] in $scan_reset_ports} {
            lappend first_stages $inst
        }
    }
}
if {[lsort [dict keys $domains]] ne {axil_clk clk}} {
    error "scan flops are clocked from [dict keys $domains], expected clk and axil_clk"
}

# A synchronizer's first stage is always followed by its second stage, so
# that no chain ends on it and its output feeds no other flop.
set second_stage {}
foreach inst $first_stages {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "D"} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1} {
        error "synchronizer stage [$inst getName] feeds [llength $loads] flops"
    }
    dict set second_stage $inst [lindex $loads 0]
}
set followers [dict values $second_stage]

# chains per domain
set register_count [llength [dict get $domains axil_clk]]
if {$register_count > $scan_max_length} {
    error "$register_count axil_clk flops do not fit one chain"
}
set chains {}
dict set chains axil_clk [list $scan_axil_chain]
set core_chains {}
for {set index 0} {$index < $scan_chains} {incr index} {
    if {$index != $scan_axil_chain} {
        lappend core_chains $index
    }
}
dict set chains clk $core_chains

# Each domain is cut into upright stripes of equal count. A chain climbs the
# west half of its stripe and comes down the east half, so both of its ends
# lie on the south side near the test pins.
set report {}
foreach domain {clk axil_clk} {
    set units {}
    foreach inst [dict get $domains $domain] {
        if {$inst in $followers} continue
        set members [list $inst]
        if {[dict exists $second_stage $inst]} {
            lappend members [dict get $second_stage $inst]
        }
        lassign [$inst getLocation] x y
        lappend units [list $x $y $members]
    }
    set units [lsort -integer -index 0 $units]
    set indices [dict get $chains $domain]
    set count [llength $indices]
    set start 0
    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set end [expr {round(double($stripe + 1) * [llength $units] / $count)}]
        set slice [lrange $units $start [expr {$end - 1}]]
        set start $end
        set half [expr {[llength $slice] / 2}]
        set climb [lsort -integer -index 1 [lrange $slice 0 [expr {$half - 1}]]]
        set descend [lsort -integer -decreasing -index 1 [lrange $slice $half end]]
        set order {}
        foreach unit [concat $climb $descend] {
            lappend order {*}[lindex $unit 2]
        }

        set index [lindex $indices $stripe]
        if {[llength $order] > $scan_max_length} {
            error "chain $index has [llength $order] flops"
        }
        if {[lindex $order end] in $first_stages} {
            error "chain $index ends on a synchronizer's first stage"
        }

        # stitch
        set net [port_net scan_in\[$index\]]
        set enable [port_net scan_en]
        foreach inst $order {
            [$inst findITerm SCD] connect $net
            [$inst findITerm SCE] connect $enable
            set net [net_of [$inst findITerm Q] [$inst getName]_q]
        }
        set port [$block findBTerm scan_out\[$index\]]
        set old [$port getNet]
        $port disconnect
        $port connect $net
        if {$old ne "NULL"} {
            if {[$old getName] eq [$port getName]} {
                $old rename scan_constant_$index
            }
            release $old
        }
        lappend report [format "%2d %-8s %4d %s %s" $index $domain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
    }
}

set report_file [open $reports/scan_chains.rpt w]
puts $report_file "chain domain length first last"
puts $report_file [join [lsort $report] \n]
close $report_file
