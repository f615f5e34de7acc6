set block [ord::get_db_block]

proc location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc net_of {inst pin} {
    set term [$inst findITerm $pin]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_$pin"]
        $term connect $net
    }
    return $net
}

# SCAN FLOPS BY DOMAIN
set reg_flops {}
foreach cell [all_registers -clock [get_clocks reg_clk] -cells] {
    dict set reg_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set core_flops {}
set other {}
set reg_list {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[dict exists $reg_flops [$inst getName]]} {
        lappend reg_list [list {*}[location $inst] $inst]
    } else {
        lappend core_flops [list {*}[location $inst] $inst]
    }
}
set core_names {}
foreach cell [all_registers -clock [get_clocks core_clk] -cells] {
    dict set core_names [[sta::sta_to_db_inst $cell] getName] 1
}
foreach entry $core_flops {
    if {![dict exists $core_names [[lindex $entry 2] getName]]} {
        lappend other [[lindex $entry 2] getName]
    }
}
if {[llength $other]} {
    error "scan flops on neither core_clk nor reg_clk: [lrange $other 0 9]"
}

# STRIPS
# Chain i takes the i-th strip of core_clk flops from the west, up its west half and down its east half, so both
# ends lie at the south edge next to scan_in[i] and scan_out[i]. The reg_clk flops lead the chain whose strip
# holds them, through a lockup latch, and that strip takes fewer core_clk flops.
set total [expr {[llength $core_flops] + [llength $reg_list]}]
set core_flops [lsort -integer -index 0 $core_flops]
set reg_x 0
foreach entry $reg_list {
    set reg_x [expr {$reg_x + [lindex $entry 0]}]
}
set reg_chain -1
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend lengths [expr {$total / $scan_chains + ($chain < $total % $scan_chains)}]
}
if {[llength $reg_list]} {
    set reg_x [expr {$reg_x / [llength $reg_list]}]
    set start 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set end [expr {$start + [lindex $lengths $chain] - 1}]
        if {$chain == $scan_chains - 1 || [lindex $core_flops $end 0] >= $reg_x} {
            set reg_chain $chain
            break
        }
        set start [expr {$end + 1}]
    }
}

set start 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set count [lindex $lengths $chain]
    if {$chain == $reg_chain} {
        set count [expr {$count - [llength $reg_list]}]
    }
    set strip [lrange $core_flops $start [expr {$start + $count - 1}]]
    set start [expr {$start + $count}]
    set half [expr {[llength $strip] / 2}]
    set west [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
    set order [lmap entry [concat $west $east] { lindex $entry 2 }]
    if {$chain == $reg_chain} {
        set order [concat [lmap entry [lsort -integer -index 1 $reg_list] { lindex $entry 2 }] [list LOCKUP] $order]
    }
    lappend chains $order
}

# STITCH
set latch_master [[ord::get_db] findMaster $lockup_latch]
set scan_out_master [[ord::get_db] findMaster $scan_out_gate]
set chain 0
set sizes {}
foreach order $chains {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_term connect $net
    }
    set previous ""
    set flops 0
    foreach inst $order {
        if {$inst eq "LOCKUP"} {
            # The latch opens while reg_clk is low, so the core_clk flop after it sees a half period of hold.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            lassign [location $previous] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            set net [net_of $latch Q]
            continue
        }
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $net
        set net [net_of $inst QN]
        set previous $inst
        incr flops
    }
    # The last flop of a chain holds data without a reset, so scan_out is gated with test_mode to stay
    # low in functional mode.
    set gate [odb::dbInst_create $block $scan_out_master "scan_out_gate_$chain"]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [[$block findBTerm test_mode] getNet]
    lassign [location $previous] x y
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set net [odb::dbNet_create $block "scan_out_gated_$chain"]
    [$gate findITerm Y] connect $net

    set out_term [$block findBTerm "scan_out\[$chain\]"]
    set old [$out_term getNet]
    $out_term disconnect
    $out_term connect $net
    if {$old ne "NULL"} {
        foreach term [$old getITerms] {
            set inst [$term getInst]
            if {[string match TIE* [[$inst getMaster] getName]]} {
                odb::dbInst_destroy $inst
            }
        }
        if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
            odb::dbNet_destroy $old
        }
    }
    lappend sizes $flops
    incr chain
}
global_connect

set longest [tcl::mathfunc::max {*}$sizes]
set shortest [tcl::mathfunc::min {*}$sizes]
puts "SCAN chains $sizes, reg_clk flops [llength $reg_list] on chain $reg_chain"
if {($longest - $shortest) > $scan_balance * $total / $scan_chains} {
    error "scan chains differ by [expr {$longest - $shortest}] flops"
}
