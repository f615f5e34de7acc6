set database $::env(MEASURE_DB)
set corner $::env(CORNER)
set mode $::env(MEASURE_MODE)
set check $::env(PATH_CHECK)
set count $::env(PATH_COUNT)
set scope all
if {[info exists ::env(PATH_SCOPE)] && $::env(PATH_SCOPE) ne ""} {
    set scope $::env(PATH_SCOPE)
}
set spef $::env(SPEF_DIR)/[string toupper $corner].spef
set report $::env(REPORT)
file mkdir [file dirname $report]
if {$check ni {setup hold}} {
    error "PATH_CHECK must be setup or hold, not $check"
}
set_thread_count 2

# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set libraries [dict get {ss LIBS_SS ff LIBS_FF} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database
read_spef $spef

# CONSTRAINTS
# The port budgets refer to the mean clock arrival of the built tree, which the helper that the constraints source
# measures only when told that the tree exists.
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PATH FIGURES
proc unit_of {name} {
    if {[llength [get_ports -quiet $name]]} {
        return port
    }
    set dot [string first . $name]
    if {$dot < 0} {
        return top
    }
    return [string range $name 0 [expr {$dot - 1}]]
}

proc add_unit {units name} {
    set unit [unit_of $name]
    if {$unit ni $units} {
        lappend units $unit
    }
    return $units
}

# Arrival of the clock at a register or macro clock pin, for the edge that the source's rising edge sends there.
proc clock_pin_arrival {pin min_max} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${min_max}_$edge]
        if {[string is double -strict $value] && abs($value) < 1e6} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return ""
    }
    return [tcl::mathfunc::min {*}$values]
}

proc clock_pin_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    set cell [get_cells -of_objects $pin]
    foreach candidate [get_pins -of_objects $cell] {
        if {[get_property $candidate is_register_clock]} {
            return $candidate
        }
    }
    return ""
}

proc path_line {end check rank} {
    set launch_side [expr {$check eq "setup" ? "max" : "min"}]
    set start_pin [get_property $end startpoint]
    set end_pin [get_property $end endpoint]
    set start_clock [get_property $end startpoint_clock]
    set end_clock [get_property $end endpoint_clock]
    set points [get_property $end points]
    if {[llength $points] < 2} {
        error "path $rank has [llength $points] points"
    }

    # Launch latency at the start register's clock pin. An input port has none of its own.
    set launch_latency none
    set clock_pin [clock_pin_of $start_pin]
    set first_arrival [get_property [lindex $points 0] arrival]
    set clock_to_output 0.0
    if {$clock_pin ne ""} {
        set arrival [clock_pin_arrival $clock_pin $launch_side]
        if {$arrival eq ""} {
            error "no clock arrival at [get_full_name $clock_pin]"
        }
        set launch_latency [format %.1f $arrival]
        set clock_to_output [expr {$first_arrival - $arrival}]
    }

    # The capture latency and the pessimism removed come from the check itself, in seconds.
    set capture_latency [format %.1f [expr {[$end target_clk_delay] * 1e12}]]
    set pessimism [format %.1f [expr {abs([$end check_crpr]) * 1e12}]]

    # Cell and wire delay along the data path
    set cell_delay $clock_to_output
    set wire_delay 0.0
    set depth 0
    set buffers 0
    set units [add_unit {} [get_full_name $start_pin]]
    set last [expr {[llength $points] - 1}]
    for {set index 1} {$index <= $last} {incr index} {
        set point [lindex $points $index]
        set pin [get_property $point pin]
        set step [expr {[get_property $point arrival] - [get_property [lindex $points $index-1] arrival]}]
        set name [get_full_name $pin]
        if {$index < $last && [get_property $pin direction] eq "output"} {
            set cell_delay [expr {$cell_delay + $step}]
            set lib_cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            incr depth
            if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
                incr buffers
            }
        } else {
            set wire_delay [expr {$wire_delay + $step}]
        }
        set units [add_unit $units $name]
    }

    set start_clock_name [expr {$start_clock eq "" || $start_clock eq "NULL" ? "none" : [get_name $start_clock]}]
    set end_clock_name [expr {$end_clock eq "" || $end_clock eq "NULL" ? "none" : [get_name $end_clock]}]
    return [format "path rank=%d slack=%.1f start=%s end=%s launch=%s capture=%s depth=%d buffers=%d cell=%.1f wire=%.1f clock_to_output=%.1f launch_latency=%s capture_latency=%s crpr=%s units=%s" \
                $rank [get_property $end slack] [get_full_name $start_pin] [get_full_name $end_pin] \
                $start_clock_name $end_clock_name $depth $buffers $cell_delay $wire_delay $clock_to_output \
                $launch_latency $capture_latency $pessimism [join $units ,]]
}

# PATH SEARCH
# A scope narrows the search to the paths that leave the SRAMs, enter them, leave or enter their test registers,
# or end in one unit.
set path_delay [expr {$check eq "setup" ? "max" : "min"}]
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
set test_registers [get_cells -quiet {u_*_bank*.test_word*}]
switch -glob -- $scope {
    all { set narrow {} }
    from_macros { set narrow [list -from $macros] }
    to_macros { set narrow [list -to $macros] }
    from_test_registers { set narrow [list -from $test_registers] }
    to_test_registers { set narrow [list -to $test_registers] }
    unit:* { set narrow [list -to [get_cells [string range $scope 5 end].*]] }
    default { error "unknown PATH_SCOPE $scope" }
}
if {[llength $narrow] && ![llength [lindex $narrow 1]]} {
    error "PATH_SCOPE $scope finds no instance"
}
set ends [find_timing_paths -path_delay $path_delay {*}$narrow -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
set ends [lrange $ends 0 [expr {$count - 1}]]
if {[llength $ends] != $count} {
    error "[llength $ends] $check paths found, $count wanted"
}
set worst [worst_slack -$path_delay]

set lines {}
set rank 0
foreach end $ends {
    lappend lines [path_line $end $check [incr rank]]
}

set out [open $report w]
puts $out "section corner=$corner mode=$mode check=$check scope=$scope count=$count design_worst=[format %.1f $worst] database=$database spef=$spef"
foreach line $lines {
    puts $out $line
}
puts $out "end corner=$corner mode=$mode check=$check scope=$scope"
close $out

set in [open $report]
puts [read $in]
close $in
