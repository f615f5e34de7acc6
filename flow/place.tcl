source [file join [file dirname [info script]] setup.tcl]

load_stage floorplan
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $global_route_adjustment

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
report_stage global_place

# SCAN CHAINS
source $flow_dir/scan_stitch.tcl
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_R

# REPAIR AND LEGALIZATION
global_placement -incremental -timing_driven -density $place_density
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin_ps
detailed_placement
improve_placement
estimate_parasitics -placement
check_placement
check_flow_rules

save_stage placed
report_stage placed
