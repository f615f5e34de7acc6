tb/cells/icg_model.sv
rtl/mld_clock_gate.sv
rtl/mld_skid.sv
rtl/mld_sequencer_framer.sv
rtl/mld_sequencer_issue.sv
rtl/mld_sequencer.sv
tb/unit/sequencer_tb.sv
