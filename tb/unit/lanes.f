tb/cells/icg_model.sv
rtl/mld_clock_gate.sv
rtl/mld_lse.sv
rtl/mld_lane_input.sv
rtl/mld_lane.sv
rtl/mld_logsum_tree.sv
tb/unit/lanes_tb.sv
