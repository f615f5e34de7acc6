# SYNTHESIS
SYNTH_TOOL := gatesyn
SYNTH_CMD = $(SYNTH_TOOL) tools/synth.tcl

# PLACE AND ROUTE
PNR_TOOL := laypnr
PNR_CMD = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit
export PNR_HOOKS := tools/pnr_hooks.tcl

# EQUIVALENCE
EQUIV_TOOL := eqcheck
EQUIV_CMD = tclsh tools/equiv.tcl

# SIMULATION
SIM_TOOL := poppy
