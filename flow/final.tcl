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
# that cross the 16 um square under it. The points go to the sign-off configuration as power sources.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set feeds {VDD {} VSS {}}
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            for {set column 0} {$bump_offset + $column * $bump_pitch < [$die xMax] / double($dbu)} {incr column} {
                for {set row 0} {$bump_offset + $row * $bump_pitch < [$die yMax] / double($dbu)} {incr row} {
                    set bump_net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
                    set bump_x [expr {$bump_offset + $column * $bump_pitch}]
                    set bump_y [expr {$bump_offset + $row * $bump_pitch}]
                    if {$bump_net eq $net && abs($x - $bump_x) <= 8.0 && $bump_y >= [$box yMin] / double($dbu) && $bump_y <= [$box yMax] / double($dbu)} {
                        dict lappend feeds $net [format {["M9", %.3f, %.3f]} $x $bump_y]
                    }
                }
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
