ifndef SIM_TOOL
include tools/tools.mk
endif

# GATE-LEVEL SIMULATION
FLOW_HOME ?= /opt/orfs/flow
DESIGN_JSON ?= design.json
NETSIM_NETLIST ?= $(BUILD)/final/$(DESIGN).v
NETSIM ?= $(BUILD)/netsim
NETSIM_THREADS ?= 4
NETSIM_CMD = $(SIM_TOOL) sim -nospecify --threads $(NETSIM_THREADS)
NETSIM_CELLS := $(NETSIM)/cells.v
NETSIM_SRAMS := tb/cells/fakeram_256x128.sv tb/cells/fakeram_256x64.sv
FAULTY_MACRO ?= metric_64qam_bank1
SCAN_TRACE_CASES := cut_chain crossed_domains
SCAN_SHIFT_CASES := scan_enable_low gate_test_low

# Runs one bench into a log, shows its end, and passes only on exit 0 and the bench's own pass line.
# Arguments: log, pass line, simulator arguments
define netsim_run
$(NETSIM_CMD) $(3) > $(1) 2>&1; status=$$?; tail -n 25 $(1); test $$status -eq 0 && grep -q '^$(2)' $(1)
endef

# The same for a bad input, which passes only on a non-zero exit and the expected line.
define netsim_fail
if $(NETSIM_CMD) $(3) > $(1) 2>&1; then tail -n 25 $(1); echo "$(1): bad input passed"; exit 1; fi; \
grep -E '$(2)' $(1) || { tail -n 25 $(1); echo "$(1): failed for another reason"; exit 1; }
endef

.PHONY: scan-flush bist-netlist bist-netlist-faulty xcheck xcheck-rtl xcheck-netlist netsim-cases

$(NETSIM)/logs $(NETSIM)/cases:
	mkdir -p $@

$(NETSIM_CELLS): scripts/netsim_cells.py | $(NETSIM)/logs
	python3 scripts/netsim_cells.py $(FLOW_HOME)/platforms/asap7/verilog/stdcell -o $@

$(NETSIM)/rtl.f: $(DESIGN_JSON) | $(NETSIM)/logs
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' > $@

# SCAN SHIFT
scan-flush: $(NETSIM_CELLS) $(NETSIM_NETLIST) | $(NETSIM)/logs
	python3 scripts/scan_chains.py $(NETSIM_NETLIST) --include $(NETSIM)/scan_chains.svh --order $(NETSIM)/scan_order.txt \
	  > $(NETSIM)/logs/scan_chains.log || { cat $(NETSIM)/logs/scan_chains.log; exit 1; }
	cat $(NETSIM)/logs/scan_chains.log
	$(call netsim_run,$(NETSIM)/logs/scan_flush.log,SCAN FLUSH PASS,--top scan_flush_tb +incdir+$(NETSIM) \
	  tb/netlist/scan_flush_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS) $(NETSIM_NETLIST))

# MEMORY BIST
bist-netlist: $(NETSIM_CELLS) $(NETSIM_NETLIST) | $(NETSIM)/logs
	$(call netsim_run,$(NETSIM)/logs/bist_netlist.log,BIST PASS,--top bist_netlist_tb \
	  tb/netlist/bist_netlist_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS) $(NETSIM_NETLIST))

# One 256x128 macro takes the model with a stuck bit, and the run must name that macro alone.
bist-netlist-faulty: $(NETSIM_CELLS) $(NETSIM_NETLIST) | $(NETSIM)/cases
	sed 's/^\( *\)fakeram_256x128 \(\\u_$(FAULTY_MACRO)\.u_macro \)/\1fakeram_256x128_faulty \2/' $(NETSIM_NETLIST) \
	  > $(NETSIM)/cases/bist_faulty.v
	test "$$(grep -c '^ *fakeram_256x128_faulty ' $(NETSIM)/cases/bist_faulty.v)" -eq 1
	$(call netsim_fail,$(NETSIM)/logs/bist_faulty.log,^BIST MISMATCH: $(FAULTY_MACRO)$$,--top bist_netlist_tb \
	  tb/netlist/bist_netlist_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS) tb/cells/fakeram_256x128_faulty.sv \
	  $(NETSIM)/cases/bist_faulty.v)
	grep -q 'done 1 pass 0' $(NETSIM)/logs/bist_faulty.log

# FOUR-STATE CHECK
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(NETSIM)/rtl.f | $(NETSIM)/logs
	$(call netsim_run,$(NETSIM)/logs/xcheck_rtl.log,XCHECK PASS,--top xcheck_tb tb/netlist/xcheck_tb.sv \
	  tb/cells/icg_model.sv $(NETSIM_SRAMS) -f $(NETSIM)/rtl.f)

xcheck-netlist: $(NETSIM_CELLS) $(NETSIM_NETLIST) | $(NETSIM)/logs
	$(call netsim_run,$(NETSIM)/logs/xcheck_netlist.log,XCHECK PASS,--top xcheck_tb tb/netlist/xcheck_tb.sv \
	  $(NETSIM_CELLS) $(NETSIM_SRAMS) $(NETSIM_NETLIST))

# BAD INPUTS
# Each spoiled netlist must fail the chain trace or the shift, and the RTL without a reset the four-state check.
netsim-cases: $(NETSIM_CELLS) $(NETSIM)/rtl.f $(NETSIM_NETLIST) | $(NETSIM)/cases
	for case in $(SCAN_TRACE_CASES); do \
	  python3 tests/cases/netsim/spoil_netlist.py $(NETSIM_NETLIST) $$case -o $(NETSIM)/cases/$$case.v || exit 1; \
	  if python3 scripts/scan_chains.py $(NETSIM)/cases/$$case.v > $(NETSIM)/logs/case_$$case.log 2>&1; then \
	    echo "$$case: the trace passed a bad netlist"; exit 1; \
	  fi; \
	  grep '^scan_chains: FAIL' $(NETSIM)/logs/case_$$case.log || exit 1; \
	done
	for case in $(SCAN_SHIFT_CASES); do \
	  mkdir -p $(NETSIM)/cases/$$case; \
	  python3 tests/cases/netsim/spoil_netlist.py $(NETSIM_NETLIST) $$case -o $(NETSIM)/cases/$$case.v || exit 1; \
	  python3 scripts/scan_chains.py $(NETSIM)/cases/$$case.v --include $(NETSIM)/cases/$$case/scan_chains.svh > /dev/null || exit 1; \
	  $(call netsim_fail,$(NETSIM)/logs/case_$$case.log,SCAN FLUSH FAIL,--top scan_flush_tb +incdir+$(NETSIM)/cases/$$case \
	    tb/netlist/scan_flush_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS) $(NETSIM)/cases/$$case.v); \
	done
	sed -f tests/cases/netsim/unreset_head_valid.sed rtl/mld_skid.sv > $(NETSIM)/cases/mld_skid.sv
	! cmp -s rtl/mld_skid.sv $(NETSIM)/cases/mld_skid.sv
	sed 's#^rtl/mld_skid.sv$$#$(NETSIM)/cases/mld_skid.sv#' $(NETSIM)/rtl.f > $(NETSIM)/cases/unreset.f
	grep -qx '$(NETSIM)/cases/mld_skid.sv' $(NETSIM)/cases/unreset.f
	$(call netsim_fail,$(NETSIM)/logs/case_unreset_head_valid.log,XCHECK FAIL: [1-9],--top xcheck_tb tb/netlist/xcheck_tb.sv \
	  tb/cells/icg_model.sv $(NETSIM_SRAMS) -f $(NETSIM)/cases/unreset.f)

# SCAN TEST PATTERNS
# Every SCAN_TEST_EVERY-th pattern of the ATPG, from the first, runs through load, capture and unload. The default
# runs them all: the 9,123 of release 1.2 (layout run 19) took about 9 minutes on 4 threads beside other runs. A chain description with
# two flops traded and a netlist with a planted stuck-at fault must both fail on a mismatch. They run every
# SCAN_TEST_CASE_EVERY-th pattern, and the planted fault is one that those detect.
ATPG_DIR ?= $(BUILD)/atpg
SCAN_TEST := $(NETSIM)/scan_test
SCAN_TEST_EVERY ?= 1
SCAN_TEST_CASE_EVERY ?= 20
SCAN_TEST_BENCH = --top scan_test_tb +incdir+$(1) tb/netlist/scan_test_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS)

.PHONY: scan-test
scan-test: $(NETSIM_CELLS) $(NETSIM_NETLIST) $(ATPG_DIR)/diorite_mld.pat | $(NETSIM)/logs $(NETSIM)/cases
	python3 scripts/atpg/scan_data.py $(ATPG_DIR)/diorite_mld.pat $(ATPG_DIR)/diorite_mld.scan --out $(SCAN_TEST) \
	  --every $(SCAN_TEST_EVERY)
	$(call netsim_run,$(NETSIM)/logs/scan_test.log,SCAN TEST PASS,$(call SCAN_TEST_BENCH,$(SCAN_TEST)) \
	  $(NETSIM_NETLIST))
	python3 scripts/atpg/scan_data.py $(ATPG_DIR)/diorite_mld.pat $(ATPG_DIR)/diorite_mld.scan \
	  --out $(NETSIM)/cases/scan_sparse --every $(SCAN_TEST_CASE_EVERY) \
	  --faults $(ATPG_DIR)/faults.txt --plant $(NETSIM)/cases/planted.txt
	python3 tests/cases/scan_test/swap_flops.py $(ATPG_DIR)/diorite_mld.scan -o $(NETSIM)/cases/swapped.scan
	python3 scripts/atpg/scan_data.py $(ATPG_DIR)/diorite_mld.pat $(NETSIM)/cases/swapped.scan \
	  --out $(NETSIM)/cases/scan_swapped --every $(SCAN_TEST_CASE_EVERY)
	$(call netsim_fail,$(NETSIM)/logs/scan_test_swapped.log,SCAN TEST FAIL: [1-9][0-9]* mismatches,\
	  $(call SCAN_TEST_BENCH,$(NETSIM)/cases/scan_swapped) $(NETSIM_NETLIST))
	python3 tests/cases/scan_test/plant_fault.py $(NETSIM_NETLIST) $(NETSIM)/cases/planted.txt -o $(NETSIM)/cases/planted.v
	$(call netsim_fail,$(NETSIM)/logs/scan_test_planted.log,SCAN TEST FAIL: [1-9][0-9]* mismatches,\
	  $(call SCAN_TEST_BENCH,$(NETSIM)/cases/scan_sparse) $(NETSIM)/cases/planted.v)
