source [file join [file dirname [info script]] setup.tcl]

read_kit
read_verilog $build/synth/$design.v
link_design $design
read_constraints

# OUTLINE
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set site_width 0.054
set row_height 0.27
if {$core_width_um > 0} {
    set core_width $core_width_um
    set core_height $core_height_um
} else {
    set core_area [expr {($cell_area * $cell_growth + $macro_area) / $utilization}]
    set core_width [expr {sqrt($core_area / $aspect)}]
    set core_width [expr {round($core_width / $site_width) * $site_width}]
    set core_height [expr {round($core_width * $aspect / $row_height) * $row_height}]
}
puts [format "OUTLINE cells %.0f um2, macros %.0f um2, core %.3f x %.3f um" $cell_area $macro_area $core_width $core_height]

set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr {$core_margin + $core_width}]
set core_ury [expr {$core_margin + $core_height}]
set die_urx [expr {$core_urx + $core_margin}]
set die_ury [expr {$core_ury + $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_urx $die_ury] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# MACROS
# Each pair faces its shared pin channel, and both macros are flipped so that address, control and clock pins
# lie at the bottom, next to the logic. R180 turns the west pins of the left macro east, MX keeps the right one's west.
proc macro_of {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [regexp "^${wrapper}\[./\]u_macro\$" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "no single macro under $wrapper"
    }
    return [lindex $found 0]
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

set row_width 0.0
foreach pair $macro_pairs {
    set macro [macro_of [lindex $pair 0]]
    set row_width [expr {$row_width + 2 * [[$macro getMaster] getWidth] / $dbu + $channel_um}]
}
set row_width [expr {$row_width + ([llength $macro_pairs] - 1) * $pair_gap_um}]
set pairs_in_row [llength $macro_pairs]
if {$row_width > $core_width} {
    # The likelihood pair moves below the east end of the row.
    set pairs_in_row [expr {[llength $macro_pairs] - 1}]
    set last [lindex $macro_pairs end]
    set row_width [expr {$row_width - 2 * [[[macro_of [lindex $last 0]] getMaster] getWidth] / $dbu - $channel_um - $pair_gap_um}]
}
set edge_gap [expr {($core_width - $row_width) / 2.0}]
puts [format "MACROS row %.2f um of %.2f, %d pairs in the row, %.2f um at each end" $row_width $core_width $pairs_in_row $edge_gap]

set x [expr {$core_llx + $edge_gap}]
set index 0
set placed_macros {}
foreach pair $macro_pairs {
    lassign $pair west_wrapper east_wrapper
    set west [macro_of $west_wrapper]
    set east [macro_of $east_wrapper]
    set width [expr {[[$west getMaster] getWidth] / $dbu}]
    set height [expr {[[$west getMaster] getHeight] / $dbu}]
    if {$index < $pairs_in_row} {
        set pair_x [snap $x $site_width]
        set pair_y [expr {$core_ury - $height}]
        set x [expr {$x + 2 * $width + $channel_um + $pair_gap_um}]
        set last_row_x $pair_x
    } else {
        set pair_x $last_row_x
        set pair_y [expr {$pair_y - 2 * $macro_halo_um - $height}]
    }
    # place_macro puts the pins on M4 tracks, which can lift a macro out of the core by part of a track.
    set east_x [snap [expr {$pair_x + $width + $channel_um}] $site_width]
    while 1 {
        place_macro -macro_name [$west getName] -location [list $pair_x $pair_y] -orientation R180
        place_macro -macro_name [$east getName] -location [list $east_x $pair_y] -orientation MX
        if {[[$west getBBox] yMax] <= [[$block getCoreArea] yMax]} break
        $west setPlacementStatus PLACED
        $east setPlacementStatus PLACED
        set pair_y [expr {$pair_y - 0.024}]
    }
    lappend placed_macros $west $east
    incr index
}
foreach macro $placed_macros {
    $macro setPlacementStatus FIRM
    set box [$macro getBBox]
    puts [format "MACRO %s %s at %.3f %.3f" [$macro getName] [$macro getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}

# KEEP-OUTS
# A halo round each macro. A sliver under 8 um between a macro and the core edge joins it, because its rows would
# hold little beside their two end taps. The 10 um at each end of the macro row keeps its rows.
set sliver_um 8.0
foreach macro $placed_macros {
    set box [$macro getBBox]
    set llx [expr {[$box xMin] / $dbu - $macro_halo_um}]
    set lly [expr {[$box yMin] / $dbu - $macro_halo_um}]
    set urx [expr {[$box xMax] / $dbu + $macro_halo_um}]
    set ury [expr {[$box yMax] / $dbu + $macro_halo_um}]
    if {$llx - $core_llx < $sliver_um} { set llx $core_llx }
    if {$core_urx - $urx < $sliver_um} { set urx $core_urx }
    if {$core_ury - $ury < $sliver_um} { set ury $core_ury }
    create_blockage -region [list [expr {max($llx, $core_llx)}] [expr {max($lly, $core_lly)}] \
        [expr {min($urx, $core_urx)}] [expr {min($ury, $core_ury)}]]
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_um -halo_width_y $macro_halo_um

# PINS
# Side pins stay below the macros at their edge.
set west_top $core_ury
set east_top $core_ury
foreach macro $placed_macros {
    set box [$macro getBBox]
    if {[$box xMin] / $dbu < $core_llx + $core_width / 4} {
        set west_top [expr {min($west_top, [$box yMin] / $dbu - $macro_halo_um)}]
    }
    if {[$box xMax] / $dbu > $core_urx - $core_width / 4} {
        set east_top [expr {min($east_top, [$box yMin] / $dbu - $macro_halo_um)}]
    }
}
set core_clk_x [snap [expr {$die_urx / 2.0}] 0.048]
place_pin -pin_name core_clk -layer M5 -location [list $core_clk_x 0] -force_to_die_boundary

# Each chain's scan_in and scan_out sit together, in chain order from west to east, so that chain i can take the
# i-th strip of flops from the west.
set slot [expr {$core_width / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set x [expr {$core_llx + ($chain + 0.5) * $slot}]
    if {abs($x - $core_clk_x) < 2.0} {
        set x [expr {$x + 3.0}]
    }
    place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list [snap [expr {$x - 0.48}] 0.048] 0] -force_to_die_boundary
    place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list [snap [expr {$x + 0.48}] 0.048] 0] -force_to_die_boundary
}

set west [lmap port [get_ports $west_ports] { get_full_name $port }]
set east [lmap port [get_ports $east_ports] { get_full_name $port }]
set south {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name ni $west && $name ni $east && $name ne "core_clk" && ![string match scan_in* $name] && ![string match scan_out* $name]} {
        lappend south $name
    }
}
set_io_pin_constraint -pin_names $west -region [format "left:%.2f-%.2f" $core_lly $west_top]
set_io_pin_constraint -pin_names $east -region [format "right:%.2f-%.2f" $core_lly $east_top]
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -corner_avoidance 5 -min_distance 2 -min_distance_in_tracks

# POWER GRID
source $flow_dir/pdn.tcl

# SCAN FLOPS
source $flow_dir/scan_swap.tcl

save_stage floorplan
report_stage floorplan
