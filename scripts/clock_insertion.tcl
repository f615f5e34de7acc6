set database $::env(MEASURE_DB)
set corner $::env(CORNER)
set mode func
if {[info exists ::env(MEASURE_MODE)]} {
    set mode $::env(MEASURE_MODE)
}
set report $::env(REPORT)
set insertion_limit_ps 350.0
set skew_limit_ps 80.0
file mkdir [file dirname $report]

# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set libraries [dict get {ss LIBS_SS ff LIBS_FF tt LIBS_TT} $corner]
foreach lib [concat $::env($libraries) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) $mode
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The extraction is written and read back, since the timer only sees parasitics that read_spef loads.
set spef [file rootname $report].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# BAD CASE
if {[info exists ::env(MEASURE_CASE)] && $::env(MEASURE_CASE) ne ""} {
    puts "CASE $::env(MEASURE_CASE)"
    source $::env(MEASURE_CASE)
}

# SINKS
# Spare flip-flops (spare_*) have their clock pin tied low and join no tree, so they are passed over by name.
set spare_pattern spare_*
set expected 0
set spares 0
set counted {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[string match $spare_pattern [$inst getName]]} {
        incr spares
        continue
    }
    set name [$master getName]
    if {![dict exists $counted $name]} {
        set lib_cell [get_lib_cells -quiet */$name]
        set register 0
        if {[llength $lib_cell] == 1} {
            set register [expr {[get_property $lib_cell is_sequential] && ![get_property $lib_cell is_clock_gate]}]
        }
        dict set counted $name [expr {$register || [$master isBlock]}]
    }
    incr expected [dict get $counted $name]
}
set sinks {}
set spare_sinks 0
foreach pin [get_pins -hierarchical -filter "is_register_clock==1" *] {
    if {[string match $spare_pattern [get_name [get_cells -of_objects $pin]]]} {
        incr spare_sinks
    } else {
        lappend sinks $pin
    }
}

set faults {}
if {[llength $sinks] != $expected} {
    lappend faults "[llength $sinks] register clock pins found for $expected registers and macros"
}

# ARRIVALS
# A sink takes the earlier of its rise and fall arrivals, which is the one that the source's rising edge launches,
# so that a clock pin behind an inverter (the TAP's falling-edge flops) is measured from the same edge.
proc launch_arrival {pin min_max} {
    set values {}
    foreach edge {rise fall} {
        set value [get_property $pin arrival_${min_max}_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            return ""
        }
        lappend values $value
    }
    return [tcl::mathfunc::min {*}$values]
}

set unclocked {}
set arrivals {}
foreach pin $sinks {
    set clocks [get_property $pin clocks]
    set late [launch_arrival $pin max]
    set early [launch_arrival $pin min]
    if {[llength $clocks] != 1 || $late eq "" || $early eq ""} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "macro" : "register"}]
    dict lappend arrivals [get_name [lindex $clocks 0]] [list $late $early [get_full_name $pin] $kind]
}
if {[llength $unclocked]} {
    lappend faults "[llength $unclocked] sinks without a clock arrival ([lrange $unclocked 0 4])"
}

# REPORT
set out [open $report w]
puts $out "corner $corner mode $mode database $database"
puts $out "sinks [llength $sinks] registers and macros $expected unclocked [llength $unclocked]"
puts $out "spare cells passed over $spares, spare clock pins $spare_sinks"
foreach name $unclocked {
    puts $out "unclocked $name"
}
foreach clock [lsort [dict keys $arrivals]] {
    set entries [dict get $arrivals $clock]
    set by_late [lsort -real -index 0 $entries]
    set by_early [lsort -real -index 1 $entries]
    set latest [lindex $by_late end 0]
    set earliest_late [lindex $by_late 0 0]
    set earliest [lindex $by_early 0 1]
    set skew [expr {$latest - $earliest_late}]
    set spread [expr {$latest - $earliest}]
    set macros [lsearch -all -inline -index 3 $entries macro]
    set verdict PASS
    if {$latest > $insertion_limit_ps || $skew > $skew_limit_ps} {
        set verdict FAIL
        lappend faults [format "%s insertion %.1f ps, skew %.1f ps" $clock $latest $skew]
    }
    puts $out [format "clock %s sinks %d macros %d max_insertion_ps %.1f min_insertion_ps %.1f skew_ps %.1f ocv_spread_ps %.1f %s" \
        $clock [llength $entries] [llength $macros] $latest $earliest $skew $spread $verdict]
    foreach entry [lrange [lreverse $by_late] 0 4] {
        puts $out [format "  latest %7.1f %s" [lindex $entry 0] [lindex $entry 2]]
    }
    foreach entry [lrange $by_early 0 4] {
        puts $out [format "  earliest %7.1f %s" [lindex $entry 1] [lindex $entry 2]]
    }
    foreach entry [lsort -real -index 0 $macros] {
        puts $out [format "  macro %7.1f %7.1f %s" [lindex $entry 0] [lindex $entry 1] [lindex $entry 2]]
    }
}
foreach fault $faults {
    puts $out "fault $fault"
}
puts $out "CLOCK_INSERTION $corner [expr {[llength $faults] ? "FAIL" : "PASS"}]"
close $out

set in [open $report]
puts [read $in]
close $in
if {[llength $faults]} {
    exit 1
}
