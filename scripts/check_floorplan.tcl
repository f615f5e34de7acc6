source [file join [file dirname [info script]] .. flow setup.tcl]

set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
    set stage $::env(CHECK_STAGE)
}
load_stage $stage
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    puts "CASE $::env(CHECK_CASE)"
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc result {ok name detail} {
    global failures
    if {$ok} {
        puts [format "PASS  %-24s %s" $name $detail]
    } else {
        puts [format "FAIL  %-24s %s" $name $detail]
        incr failures
    }
}

proc um {value} {
    expr {$value / double($::dbu)}
}

# OUTLINE
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set ratio [expr {$core_width / $core_height}]
result [expr {abs($ratio - 4.0 / 3.0) < 0.01 * 4.0 / 3.0}] outline [format "core %.2f x %.2f um, ratio %.3f" $core_width $core_height $ratio]

# UTILIZATION
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization_now [expr {$used / ($core_width * $core_height)}]
result [expr {abs($utilization_now - $utilization) <= 0.02}] utilization [format "%.1f %% against %.0f %%" [expr {100 * $utilization_now}] [expr {100 * $utilization}]]

# MACROS
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [regsub {[./]u_macro$} [$inst getName] {}] $inst
    }
}
result [expr {[dict size $macros] == 10}] macro_count "[dict size $macros] macros"

set previous_east -1
foreach pair $macro_pairs {
    lassign $pair west_name east_name
    if {![dict exists $macros $west_name] || ![dict exists $macros $east_name]} {
        result 0 "pair $west_name" "missing macro"
        continue
    }
    set west [dict get $macros $west_name]
    set east [dict get $macros $east_name]
    set west_box [$west getBBox]
    set east_box [$east getBBox]
    set channel [um [expr {[$east_box xMin] - [$west_box xMax]}]]
    set facing [expr {[$west getOrient] eq "R180" && [$east getOrient] eq "MX"}]
    result $facing "orient $west_name" "[$west getOrient] and [$east getOrient], want R180 and MX"
    result [expr {abs($channel - $channel_um) < 0.1}] "channel $west_name" [format "%.2f um, want %.2f" $channel $channel_um]
    result [expr {[$west_box yMin] == [$east_box yMin]}] "level $west_name" "pair shares one row"
    set north [expr {[um [expr {[$core yMax] - [$west_box yMax]}]] < 0.1}]
    set below [expr {$west_name eq [lindex $macro_pairs end 0] && !$north}]
    result [expr {$north || $below}] "row $west_name" [format "top at %.2f um, core top %.2f" [um [$west_box yMax]] [um [$core yMax]]]
    if {$north} {
        result [expr {[$west_box xMin] > $previous_east}] "order $west_name" "west to east"
        set previous_east [$east_box xMax]
    }
}

foreach {name macro} $macros {
    set box [$macro getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    set fixed [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}]
    result [expr {$inside && $fixed}] "macro $name" "inside the core and fixed"
}

# KEEP-OUTS
set halo [expr {round($macro_halo_um * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach {name macro} $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
            [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] keep_outs "$intruders cells inside a macro halo of $macro_halo_um um"

# PIN SIDES
set misplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set side south
    foreach pattern $west_ports {
        if {[string match $pattern $name]} { set side west }
    }
    foreach pattern $east_ports {
        if {[string match $pattern $name]} { set side east }
    }
    set ok [dict get {west 0 east 0 south 0} $side]
    switch $side {
        west { set ok [expr {$x < 1.0}] }
        east { set ok [expr {$x > [um [$die xMax]] - 1.0}] }
        south { set ok [expr {$y < 1.0}] }
    }
    if {!$ok} {
        lappend misplaced "$name ($side)"
    }
}
result [expr {[llength $misplaced] == 0}] pin_sides "[llength $misplaced] off their edge [lrange $misplaced 0 4]"
set clock_box [[$block findBTerm core_clk] getBBox]
set clock_x [um [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
result [expr {abs($clock_x - [um [$die xMax]] / 2) < 5.0}] core_clk [format "at %.2f um of %.2f" $clock_x [um [$die xMax]]]

# ROUTING LAYERS
set top_signal [lindex [split $signal_layers -] 1]
set top_clock [lindex [split $clock_layers -] 1]
result [expr {$top_signal eq "M7" && $top_clock eq "M7"}] signal_layers "signals $signal_layers, clocks $clock_layers"
set high_pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9}} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {[$shape isVia]} continue
        if {[[$shape getTechLayer] getName] in {M8 M9}} {
            incr high_wires
        }
    }
}
result [expr {[llength $high_pins] == 0 && $high_wires == 0}] power_layers "[llength $high_pins] signal pins and $high_wires signal wires on M8 or M9"
set power_layers {}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            dict set power_layers [[$box getTechLayer] getName] 1
        }
    }
}
result [expr {[dict exists $power_layers M8] && [dict exists $power_layers M9]}] power_mesh "supply layers [lsort [dict keys $power_layers]]"

# SCAN CHAINS
set reg_flops {}
foreach cell [all_registers -clock [get_clocks reg_clk] -cells] {
    dict set reg_flops [[sta::sta_to_db_inst $cell] getName] 1
}
set tck_flops {}
foreach cell [all_registers -clock [get_clocks tck] -cells] {
    dict set tck_flops [[sta::sta_to_db_inst $cell] getName] 1
}
# The next element of a chain behind a net: a scan input, a lockup latch or the chain's output port, reached
# directly, through buffers and inverters that repair may have put in, or through the test_mode gate at its end.
proc chain_step {net out_net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        if {$net eq $out_net} {
            return [list out ""]
        }
        foreach term [$net getITerms] {
            set inst [$term getInst]
            set master [[$inst getMaster] getName]
            set pin [[$term getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return [list flop $inst]
            }
            if {[string match DLL* $master] && $pin eq "D"} {
                return [list latch $inst]
            }
            set end_gate [expr {[string match scan_out_gate_* [$inst getName]] && $pin eq "A"}]
            if {([regexp {^(BUF|INV|HB|CKINV)} $master] || $end_gate) && [$term isInputSignal]} {
                foreach other [$inst getITerms] {
                    if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                        lappend nets [$other getNet]
                    }
                }
            }
        }
    }
    return [list none ""]
}

set lengths {}
set on_chain {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$in_term eq "NULL" || $out_term eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
    }
    set out_net [$out_term getNet]
    set net [$in_term getNet]
    set count 0
    set domain ""
    set crossings 0
    while {$net ne "NULL" && $net ne $out_net && $count < 100000} {
        lassign [chain_step $net $out_net] kind inst
        set next "NULL"
        switch $kind {
            flop {
                set name [$inst getName]
                set flop_domain [expr {[dict exists $reg_flops $name] ? "reg_clk" : "core_clk"}]
                if {[dict exists $tck_flops $name]} {
                    lappend chain_faults "TAP flop $name on chain $chain"
                }
                if {$domain ne "" && $flop_domain ne $domain} {
                    lappend chain_faults "chain $chain changes from $domain to $flop_domain at $name without a latch"
                }
                set domain $flop_domain
                dict set on_chain $name $chain
                incr count
                set next [[$inst findITerm QN] getNet]
            }
            latch {
                if {$domain ne "reg_clk"} {
                    lappend chain_faults "lockup latch [$inst getName] not after reg_clk flops"
                }
                set domain core_clk
                set next [[$inst findITerm Q] getNet]
            }
            out {
                set next $out_net
            }
        }
        set net $next
    }
    if {$net ne $out_net} {
        lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $count
}
set flops 0
set missing 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr flops
        if {![dict exists $on_chain [$inst getName]]} {
            incr missing
        }
    }
}
result [expr {[llength $lengths] == $scan_chains}] chain_count "[llength $lengths] chains of $scan_chains"
if {[llength $lengths]} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set mean [expr {double($flops) / $scan_chains}]
    result [expr {$mean > 0 && ($longest - $shortest) <= $scan_balance * $mean}] chain_balance "lengths $shortest to $longest, mean [format %.1f $mean]"
}
result [expr {$missing == 0}] chain_cover "$missing of $flops scan flops on no chain"
result [expr {[llength $chain_faults] == 0}] chain_domains "[llength $chain_faults] faults [lrange $chain_faults 0 3]"

puts "CHECK [expr {$failures ? "FAIL" : "PASS"}] $failures failed"
if {$failures} {
    exit 1
}
