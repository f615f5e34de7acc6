rtl/mld_sync.sv
rtl/mld_tap.sv
tb/unit/tap_tb.sv
