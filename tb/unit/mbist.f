rtl/mld_sync.sv
rtl/mld_mbist.sv
tb/unit/mbist_tb.sv
