source [file join [file dirname [info script]] setup.tcl]

# An ECO round on the routed database. ECO_EDITS names a script of edits; without it the round repairs timing.
# ECO_SPEF_SS and ECO_SPEF_FF may name the sign-off's parasitics, which then replace the flow's extraction.
set ::clock_tree_built 1
load_stage routed
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# PARASITICS
set spef_read 0
foreach corner {ss ff} {
    set name ECO_SPEF_[string toupper $corner]
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        read_spef -corner $corner $::env($name)
        incr spef_read
    }
}
if {!$spef_read} {
    extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
}
report_stage eco_before

# EDITS
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental
if {[info exists ::env(ECO_EDITS)] && $::env(ECO_EDITS) ne ""} {
    source $::env(ECO_EDITS)
} else {
    repair_timing -setup -setup_margin $setup_margin_ps
    repair_eco_hold
    # Timing-driven placement can leave a buffer on an input port, which buffer_ports then passes by and a later
    # repair removes, so the port meets logic directly. Such a port gets its buffer here, after the repairs.
    buffer_ports -inputs -buffer_cell BUFx4_ASAP7_75t_R
}

# Cells that stayed are locked, so that legalizing moves only new and resized ones.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    } else {
        lappend changed $inst
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
    }
}

# ROUTES
# Wires of nets whose pins changed or moved are removed and routed again.
set nets {}
foreach inst $changed {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $build/reports/eco_drc.rpt
global_connect
puts "ECO [llength $changed] cells new or changed, [dict size $nets] nets routed again"

save_stage eco
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
report_stage eco
