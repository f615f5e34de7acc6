tb/cells/icg_model.sv
rtl/mld_clock_gate.sv
rtl/mld_posterior_lse.sv
rtl/mld_posterior.sv
rtl/mld_combiner_lse.sv
rtl/mld_combiner.sv
tb/unit/combiner_tb.sv
