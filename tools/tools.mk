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

# TOOLS ON PATH
REQUIRED_TOOLS := $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) $(SIM_TOOL) signoff sby yosys openroad tclsh
.PHONY: tools-check
tools-check:
	@status=0; for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "tools-check: $$tool is not on PATH"; status=1; }; \
	done; test $$status -eq 0 && echo "tools-check: $(REQUIRED_TOOLS) found"
