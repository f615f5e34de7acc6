set database $::env(MEASURE_DB)
set activity $::env(ACTIVITY)
set scope $::env(ACTIVITY_SCOPE)
set report $::env(REPORT)
file mkdir [file dirname $report]

# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_TT) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
if {[file extension $database] eq ".odb"} {
    read_db $database
} else {
    read_def $database
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
set spef [file rootname $report].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# ACTIVITY
read_saif -scope $scope $activity
with_output_to_variable annotation { report_activity_annotation }

# POWER
set out [open $report w]
puts $out "database $database"
puts $out "activity $activity"
puts $out "ANNOTATION_BEGIN"
puts $out [string trim $annotation]
puts $out "ANNOTATION_END"
with_output_to_variable power { report_power -format json -digits 6 }
puts $out "POWER_JSON_BEGIN"
puts $out [string trim $power]
puts $out "POWER_JSON_END"

close $out

# POWER BY INSTANCE
# Written only where INSTANCE_REPORT names a file, for scripts/power_cells.py.
if {[info exists ::env(INSTANCE_REPORT)]} {
    with_output_to_variable instances { report_power -instances [get_cells *] -digits 6 }
    set out [open $::env(INSTANCE_REPORT) w]
    puts $out [string trim $instances]
    close $out
}
