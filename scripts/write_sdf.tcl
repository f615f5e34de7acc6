set database $::env(MEASURE_DB)
set sdf $::env(SDF)
file mkdir [file dirname $sdf]

# LIBRARIES AND LAYOUT
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
foreach lib [concat $::env(LIBS_SS) $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $database

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The extraction is written and read back, since the timer only sees parasitics that read_spef loads.
set spef [file rootname $sdf].spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $spef
read_spef $spef

# DELAYS
write_sdf -divider . -digits 4 $sdf
puts "write_sdf: $sdf"
