source [file join [file dirname [info script]] setup.tcl]

# A functional ECO on a final database. ECO_START is the build folder of the start layout and ECO_EDITS the script of
# database edits that the patched netlist gives. Only new cells move, and only the nets they touch are routed again.
# Spare cells for later metal-only changes go in after the dead gates are removed, so that no sweep takes them.

# SETTINGS
set spare_pitch_um 25.0
set spare_keepout_um 4.0          ;# from macro edges
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells {
    nand2 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R nand2 NAND2x1_ASAP7_75t_R
    nor2 NOR2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R nor2 NOR2x1_ASAP7_75t_R
    inv INVx1_ASAP7_75t_R inv INVx1_ASAP7_75t_R inv INVx1_ASAP7_75t_R inv INVx2_ASAP7_75t_R
    buf BUFx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R buf BUFx2_ASAP7_75t_R
    aoi21 AOI21x1_ASAP7_75t_R aoi21 AOI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R oai21 OAI21x1_ASAP7_75t_R
    aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R ao22 AO22x1_ASAP7_75t_R oa22 OA22x2_ASAP7_75t_R
    xor2 XOR2x1_ASAP7_75t_R ff DFFHQNx1_ASAP7_75t_R
}                                 ;# one cluster, about 1% of the logic cells over the grid

# START
set ::clock_tree_built 1
read_kit
read_db $::env(ECO_START)/final/$design.odb
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build/eco
file mkdir $build/reports

set start {}
foreach inst [$block getInsts] {
    dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
global_route -start_incremental

# EDITS
set touched_nets {}
set new_cells {}
set removed_cells {}

proc touch {net} {
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set ::touched_nets [$net getName] 1
    }
}

proc eco_add_cell {name master pins} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "cannot create $name of $master"
    }
    dict for {pin net_name} $pins {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} {
            error "$name/$pin: no net $net_name"
        }
        [$inst findITerm $pin] connect $net
        touch $net
    }
    lappend ::new_cells $inst
}

proc eco_reconnect {name pin net_name} {
    set inst [$::block findInst $name]
    set net [$::block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL"} {
        error "cannot reconnect $name/$pin to $net_name"
    }
    set term [$inst findITerm $pin]
    touch [$term getNet]
    $term disconnect
    $term connect $net
    touch $net
}

proc eco_remove_cell {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no cell $name to remove"
    }
    foreach term [$inst getITerms] {
        touch [$term getNet]
    }
    lappend ::removed_cells $name
    odb::dbInst_destroy $inst
}

source $::env(ECO_EDITS)

# Nets that lost every pin go too.
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        dict unset touched_nets $name
    }
}

# PLACEMENT
# Each new cell starts at the middle of the placed cells it connects to, then legalizing moves it to free sites
# there while every start cell is locked.
proc neighbours_centre {inst} {
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
            set cell [$other getInst]
            if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
            lassign [$cell getLocation] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} {
        return {}
    }
    list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
}

set waiting $new_cells
for {set pass 0} {$pass < 20 && [llength $waiting]} {incr pass} {
    set later {}
    foreach inst $waiting {
        set centre [neighbours_centre $inst]
        if {$centre eq {}} {
            lappend later $inst
            continue
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
    set waiting $later
}
if {[llength $waiting]} {
    error "[llength $waiting] new cells connect to no placed cell"
}

proc legalize_new {} {
    set locked {}
    foreach inst [$::block getInsts] {
        if {[dict exists $::start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}
legalize_new

# SPARE CELLS
# Clusters on a square grid over the standard-cell area, away from the macros. Each has one tie cell for every
# input, the flop's clock and data among them, and no output is connected.
set core [$block getCoreArea]
set keepout [expr {int($spare_keepout_um * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
            [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
    }
}
set pitch [expr {int($spare_pitch_um * $dbu)}]
set spares {}
set clusters 0
set columns [expr {([$core xMax] - [$core xMin]) / $pitch}]
set rows [expr {([$core yMax] - [$core yMin]) / $pitch}]
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set x [expr {[$core xMin] + $column * $pitch + $pitch / 2}]
        set y [expr {[$core yMin] + $row * $pitch + $pitch / 2}]
        set blocked 0
        foreach box $macro_boxes {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set blocked 1
            }
        }
        if {$blocked} continue
        incr clusters
        set tie_net [odb::dbNet_create $block spare_${column}_${row}_low]
        set tie [odb::dbInst_create $block [$db findMaster $spare_tie] spare_${column}_${row}_tie]
        [$tie findITerm L] connect $tie_net
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        lappend spares $tie
        set index 0
        foreach {kind master} $spare_cells {
            set inst [odb::dbInst_create $block [$db findMaster $master] spare_${column}_${row}_${kind}_$index]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} continue
                $term connect $tie_net
            }
            $inst setLocation [expr {$x + (($index % 6) - 2) * int(1.5 * $dbu)}] [expr {$y + (($index / 6) - 1) * int(0.27 * $dbu)}]
            $inst setPlacementStatus PLACED
            lappend spares $inst
            incr index
        }
        dict set touched_nets [$tie_net getName] 1
    }
}
legalize_new
foreach inst $spares {
    $inst setDoNotTouch 1
}
global_connect

# ROUTES
set rerouted 0
dict for {name value} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
global_route -end_incremental
detailed_route -output_drc $build/reports/functional_eco_drc.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

# RECORD
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name]} continue
    lassign [dict get $start $name] master location
    if {[string match FILLER* $name]} continue
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
    }
    if {$location ne [$inst getLocation]} {
        incr moved
    }
}
set out [open $build/eco/layout.txt w]
puts $out "cells added [llength $new_cells]"
puts $out "cells removed [llength $removed_cells]"
puts $out "cells resized $resized"
puts $out "start cells moved $moved"
puts $out "spare cells [llength $spares] in $clusters clusters"
puts $out "nets rerouted $rerouted"
foreach name [lsort [dict keys $touched_nets]] {
    puts $out "net $name"
}
close $out
puts "functional ECO: [llength $new_cells] cells added, [llength $removed_cells] removed, $moved start cells moved,\
    [llength $spares] spare cells in $clusters clusters, $rerouted nets rerouted"

# OUTPUTS
file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v
write_layout_gds $build/final/$design.gds
file copy -force $::env(ECO_START)/final/bump_sources.toml $build/final/bump_sources.toml

# TOUCHED PATHS
# The worst slack (ps, the constraints' unit) through a pin of a rerouted net, by the flow's extraction. The stage
# stops where one misses, since a repair there would also reach paths that the ECO did not touch.
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
report_stage functional_eco
set worst_setup 1e9
set worst_hold 1e9
dict for {name value} $touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach term [$net getITerms] {
        set pin [get_pins -quiet [[$term getInst] getName]/[[$term getMTerm] getName]]
        if {![llength $pin]} continue
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup < $worst_setup} { set worst_setup $setup }
        if {$hold < $worst_hold} { set worst_hold $hold }
    }
}
set out [open $build/eco/layout.txt a]
puts $out [format "touched paths: worst setup slack %.1f ps, worst hold slack %.1f ps" $worst_setup $worst_hold]
close $out
if {$worst_setup < 0 || $worst_hold < 0} {
    error "touched paths miss timing: setup $worst_setup ps, hold $worst_hold ps"
}
