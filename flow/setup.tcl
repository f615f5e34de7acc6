set flow_dir [file dirname [file normalize [info script]]]
set build $::env(BUILD)
set design $::env(DESIGN)
source $flow_dir/settings.tcl

# The tool's own options and steps beyond OpenROAD's commands: clock_tree_options, repair_after_route,
# repair_eco_hold and write_layout_gds.
source $::env(PNR_HOOKS)

proc read_kit {} {
    read_lef $::env(TECH_LEF)
    foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
        read_lef $lef
    }
    define_corners ss ff
    foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
        read_liberty -corner ss $lib
    }
    foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS)] {
        read_liberty -corner ff $lib
    }
}

# Each mode of timing_modes gets the constraints under its own name, the first in the corners' own scenes and
# the others in scenes of their own at both corners. A query in the constraints that finds nothing stops the flow.
proc read_constraints {} {
    global flow_dir
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::unchecked_$query
        proc ::$query {args} [format {
            set found [::unchecked_%1$s {*}$args]
            set patterns [lindex $args end]
            if {[llength $args] %% 2 == 1 && ![string match -* $patterns]} {
                foreach pattern $patterns {
                    if {![llength [::unchecked_%1$s {*}[lrange $args 0 end-1] [list $pattern]]]} {
                        error "%1$s $pattern matches nothing"
                    }
                }
            }
            if {![llength $found]} {
                error "%1$s $args matches nothing"
            }
            return $found
        } $query]
    }
    set failed 0
    foreach mode $::timing_modes {
        set ::env(SIGNOFF_MODE) $mode
        # The flow leaves scan_en free in the functional mode, so that the paths to the scan inputs are repaired too.
        set ::env(SCAN_ENABLE_CASE) [dict get {func free shift 1 capture 0} $mode]
        # It leaves trst_n free in capture, where it selects the SRAM test registers, so that the select net is no
        # constant that repair passes by.
        set ::env(TEST_SELECT_FREE) [expr {$mode eq "capture"}]
        if {[catch {read_sdc -mode $mode $::env(SDC)} message]} {
            set failed 1
            break
        }
        if {$mode ne [lindex $::timing_modes 0] && ![info exists ::scenes($mode)]} {
            define_scene ss_$mode -mode $mode -liberty [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
            define_scene ff_$mode -mode $mode -liberty [concat $::env(LIBS_FF) $::env(MACRO_LIBS)]
            set ::scenes($mode) 1
        }
    }
    set_mode [lindex $::timing_modes 0]
    unset ::env(SCAN_ENABLE_CASE)
    foreach query $queries {
        rename ::$query {}
        rename ::unchecked_$query ::$query
    }
    if {$failed} {
        error "constraints of $mode: $message"
    }
    source $flow_dir/wires.tcl
    set_dont_use $::dont_use
}

# Unconstrained endpoints, illegal macros and supply pins off the grid stop the flow.
proc check_flow_rules {} {
    set faults {}
    # Synchronizer inputs that only a set_max_delay times count as constrained.
    with_output_to_variable text { check_setup -unconstrained_endpoints -no_clock -verbose }
    set untimed {}
    foreach line [split $text \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Warning* $name]} continue
        set pins [get_pins -quiet $name]
        if {[llength $pins] == 1 && [get_property $pins slack_max] < 1e6} continue
        lappend untimed $name
    }
    if {[llength $untimed]} {
        puts $text
        lappend faults "[llength $untimed] unconstrained endpoints or unclocked registers ([lrange $untimed 0 4])"
    }
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend faults "macro [$inst getName] outside the core"
        }
        foreach other $macros {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults "macros [$inst getName] and [$other getName] overlap"
            }
        }
        lappend macros $inst
    }
    set open 0
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$term getMTerm] getSigType]} {
                incr open
            }
        }
    }
    if {$open} {
        lappend faults "$open supply pins unconnected"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} message]} {
            lappend faults "grid of $net: $message"
        }
    }
    if {[llength $faults]} {
        error "flow rules: [join $faults {; }]"
    }
    puts "flow rules: constraints, macros and supplies clean"
}

proc load_stage {name} {
    global build
    read_kit
    read_db $build/$name.odb
    read_constraints
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb
    write_def $build/$name.def
    write_verilog $build/$name.v
}

proc report_stage {name} {
    global build
    set report $build/reports/$name.txt
    file mkdir [file dirname $report]
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $report
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
    set wns [sta::worst_slack_cmd max]
    set tns [sta::total_negative_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set figures [format "%s wns_ns %.3f tns_ns %.2f hold_ns %.3f area_um2 %.0f utilization %.3f" \
        $name [expr {$wns * 1e9}] [expr {$tns * 1e9}] [expr {$hold * 1e9}] \
        [expr {[rsz::design_area] * 1e12}] [rsz::utilization]]
    puts $figures
    set out [open $build/reports/figures.txt a]
    puts $out $figures
    close $out
}
