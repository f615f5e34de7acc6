# CLOCK TREE
# The tree builder spends skew on slack unless a limit bounds it.
proc clock_tree_options {} {
    list -max_skew $::cts_max_skew_ps
}

# ROUTING
# Repair on extracted wires, routing and extracting again after each round.
proc repair_after_route {} {
    repair_routed_timing -setup_margin $::setup_margin_ps -hold_margin $::hold_margin_ps \
        -extract_args [list -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules]
}

# ECO
# Hold repair in an ECO mends only the ends under the margin. Without the option the tool also pads ends that meet
# it narrowly, which put 2,053 buffers into run 8 for 0.6 ps at sign-off.
proc repair_eco_hold {} {
    repair_timing -hold -hold_margin $::hold_margin_ps -hold_missed_only
}

# GDS
# The SRAM views have no layout, so the macros stay empty cells in the stream.
proc write_layout_gds {file} {
    set cell_gds [lmap vt {L R SL} { file join $::env(KIT_DIR) gds asap7sc7p5t_28_${vt}_220121a.gds }]
    write_gds -tech $::env(KIT_DIR)/KLayout/asap7.lyt -cells $cell_gds -allow_empty {fakeram.*} $file
}
