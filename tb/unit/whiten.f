rtl/mld_clock_gate.sv
tb/cells/icg_model.sv
rtl/mld_whiten_schedule.sv
rtl/mld_whiten_inner.sv
rtl/mld_whiten_matrix.sv
rtl/mld_whiten_delay.sv
rtl/mld_whiten_divider.sv
rtl/mld_whiten.sv
tb/unit/whiten_tb.sv
