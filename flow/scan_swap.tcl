set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# EXCLUSIONS
# TAP flops and the first stage of every synchronizer stay plain.
set excluded {}
foreach clock $scan_exclude_clocks {
    foreach cell [all_registers -clock [get_clocks $clock] -cells] {
        dict set excluded [[sta::sta_to_db_inst $cell] getName] clock
    }
}
foreach inst [$block getInsts] {
    foreach pattern $scan_exclude_names {
        if {[string match $pattern [$inst getName]]} {
            dict set excluded [$inst getName] synchronizer
        }
    }
}

# SWAP
# ASAP7 has no pin-compatible scan twin, so each flop is rebuilt under its own name as SDFH with the same size and Vt.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master_name -> size vt]} continue
    set name [$inst getName]
    if {[dict exists $excluded $name]} {
        incr kept
        continue
    }
    set scan_master [[ord::get_db] findMaster SDFHx${size}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# CLOCK GATE TEST ENABLES
# Gates that synthesis inferred have their test enable tied low, so they are tied to scan_en instead.
set rewired 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable} continue
    set driver_cells {}
    if {$net ne "NULL"} {
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                lappend driver_cells [[[$other getInst] getMaster] getName]
            }
        }
    }
    if {$net eq "NULL" || ([llength $driver_cells] == 1 && [string match TIELO* [lindex $driver_cells 0]])} {
        $pin disconnect
        $pin connect $scan_enable
        incr rewired
    }
}

# Tie cells left without a load go.
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    set out [lindex [lmap term [$inst getITerms] { if {[$term isOutputSignal]} { set term } else continue }] 0]
    set net [$out getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
    }
}
global_connect

puts "SCAN swapped $swapped flops, kept $kept plain ([llength [dict keys $excluded]] excluded by clock or name), rewired $rewired gate test enables"
