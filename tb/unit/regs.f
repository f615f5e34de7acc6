rtl/mld_sync.sv
rtl/mld_reset_sync.sv
rtl/mld_regs_port.sv
rtl/mld_regs_core.sv
rtl/mld_regs.sv
tb/unit/regs_tb.sv
