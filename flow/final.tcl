source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage eco

# FILL
filler_placement $fill_cells
global_connect
check_placement

# OUTPUTS
# The database and DEF are written before extraction, which drops the router's patches.
file mkdir $build/final
write_db $build/final/$design.odb
write_def $build/final/$design.def
write_verilog $build/final/$design.v
write_layout_gds $build/final/$design.gds

# BUMP FEEDS
# Each bump of the 50 um array, VDD and VSS alternating from the lower-left corner, feeds the M9 straps of its net
# that cross the 16 um square under it. Each strap is fed at its via stack to the nearest M8 strap of the same net
# under the square, not at the bump's centre: a point beside a via group is joined to the strap on one side only,
# so the drop would follow where the centre falls between via groups rather than the grid. The points go to the
# sign-off configuration as power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set feeds {VDD {} VSS {}}
foreach net {VDD VSS} {
    set columns {}
    set rows {}
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M9"} {
                lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                    [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
            } elseif {$layer eq "M8"} {
                lappend rows [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
            }
        }
    }
    set rows [lsort -real -unique $rows]
    for {set column 0} {$bump_offset + $column * $bump_pitch < [$die xMax] / double($dbu)} {incr column} {
        for {set row 0} {$bump_offset + $row * $bump_pitch < [$die yMax] / double($dbu)} {incr row} {
            if {(($column + $row) % 2 ? "VSS" : "VDD") ne $net} continue
            set bump_x [expr {$bump_offset + $column * $bump_pitch}]
            set bump_y [expr {$bump_offset + $row * $bump_pitch}]
            set feed_y {}
            foreach y $rows {
                if {abs($y - $bump_y) <= 8.0 && ($feed_y eq {} || abs($y - $bump_y) < abs($feed_y - $bump_y))} {
                    set feed_y $y
                }
            }
            set fed 0
            foreach strap $columns {
                lassign $strap x low high
                if {abs($x - $bump_x) <= 8.0 && $feed_y ne {} && $feed_y >= $low && $feed_y <= $high} {
                    dict lappend feeds $net [format {["M9", %.3f, %.3f]} $x $feed_y]
                    incr fed
                }
            }
            if {$fed == 0} {
                error "bump $net at ($bump_x, $bump_y) meets no M9 strap over an M8 strap of its net"
            }
        }
    }
}
set out [open $build/final/bump_sources.toml w]
foreach net {VDD VSS} {
    puts $out "sources.$net = \[[join [dict get $feeds $net] {, }]\]"
}
close $out

# SIGN-OFF PREVIEW
extract_parasitics -for_timing -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
report_stage final
