set flow_dir [file dirname [file normalize [info script]]]
set build $::env(BUILD)
set design $::env(DESIGN)
set views $build/views
set corner $::env(VIEW_CORNER)
set ::clock_tree_built 1
file mkdir $views

# KIT, ONE CORNER
# Each Liberty view is written in a session that holds only its own corner, so no slow delay reaches the fast view.
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
set libs [dict get [list ss $::env(LIBS_SS) ff $::env(LIBS_FF) layout $::env(LIBS_SS)] $corner]
foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty $lib
}
read_db $build/final/$design.odb

if {$corner eq "layout"} {
    # PARASITICS AND ABSTRACT
    extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
    write_spef $views/$design.spef
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog $views/$design.v
    file copy -force $build/final/$design.gds $views/$design.gds

    # CONSTRAINTS BY MODE
    foreach mode {func shift capture bist} {
        set ::env(SIGNOFF_MODE) $mode
        read_sdc -mode $mode $::env(SDC)
        write_sdc -mode $mode -no_timestamp $views/${design}_$mode.sdc
    }
} else {
    # TIMING VIEW OF ONE MODE
    # BIST has no view of its own, because its clocks and case analysis are those of the functional mode.
    set mode $::env(VIEW_MODE)
    if {$mode ni {func shift capture}} {
        error "no timing view for mode $mode"
    }
    read_spef $views/$design.spef
    set ::env(SIGNOFF_MODE) $mode
    set ::env(TIMING_VIEW) 1
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    write_timing_model -library_name ${design}_${mode}_$corner $views/${design}_${mode}_$corner.lib
}
