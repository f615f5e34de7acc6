source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
load_stage cts
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# GLOBAL ROUTE
global_route -congestion_report_file $build/reports/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin_ps
repair_timing -hold -hold_margin $hold_margin_ps
global_route -start_incremental
detailed_placement
global_route -end_incremental
report_stage global_route

# DETAILED ROUTE
detailed_route -output_drc $build/reports/route_drc.rpt -droute_end_iter 64

# REPAIR ON EXTRACTED WIRES
set_propagated_clock [all_clocks]
repair_after_route
save_stage routed
report_stage routed
