tb/cells/icg_model.sv
tb/cells/fakeram_256x128.sv
tb/cells/fakeram_256x64.sv
rtl/mld_clock_gate.sv
rtl/mld_sram_256x128.sv
rtl/mld_sram_256x64.sv
tb/unit/sram_tb.sv
