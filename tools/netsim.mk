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
TB_DIR ?= tb
NETSIM_SRAMS := tb/cells/fakeram_256x128.sv tb/cells/fakeram_256x64.sv
FAULTY_MACRO ?= metric_64qam_bank1
SCAN_TRACE_CASES := cut_chain crossed_domains
SCAN_SHIFT_CASES := scan_enable_low gate_test_low

# Runs one bench into a log, shows its end, and passes only on exit 0 and the bench's own pass line.
# Arguments: log, pass line, simulator arguments
define netsim_run
$(NETSIM_CMD) $(3) > $(1) 2>&1; status=$$?; tail -n 25 $(1); test $$status -eq 0 && grep -q '^$(2)' $(1)
endef

# The pattern tests split their patterns into NETSIM_SHARDS benches that run side by side on one thread each, which
# gave 2.7 times the throughput of one bench on four threads. Passes only when every shard exits 0 with its pass
# line. Arguments: log prefix, data folder of the reader, simulator arguments after the bench
NETSIM_SHARDS ?= 4
define netsim_shards
rm -f $(1)_*.log; pids=""; \
for shard in $$(seq 0 $$(($(NETSIM_SHARDS) - 1))); do \
  $(SIM_TOOL) sim -nospecify --threads 1 $(call STIL_BENCH,$(2)/shard_$$shard) $(3) > $(1)_$$shard.log 2>&1 & \
  pids="$$pids $$!"; \
done; \
status=0; shard=0; \
for pid in $$pids; do \
  { wait $$pid && grep -q '^STIL TEST PASS' $(1)_$$shard.log; } || { tail -n 25 $(1)_$$shard.log; status=1; }; \
  shard=$$((shard + 1)); \
done; \
grep -H '^STIL TEST' $(1)_*.log; test $$status -eq 0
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
	  $(TB_DIR)/netlist/scan_flush_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS) $(NETSIM_NETLIST))

# MEMORY BIST
bist-netlist: $(NETSIM_CELLS) $(NETSIM_NETLIST) | $(NETSIM)/logs
	$(call netsim_run,$(NETSIM)/logs/bist_netlist.log,BIST PASS,--top bist_netlist_tb \
	  $(TB_DIR)/netlist/bist_netlist_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS) $(NETSIM_NETLIST))

# One 256x128 macro takes the model with a stuck bit, and the run must name that macro alone.
bist-netlist-faulty: $(NETSIM_CELLS) $(NETSIM_NETLIST) | $(NETSIM)/cases
	sed 's/^\( *\)fakeram_256x128 \(\\u_$(FAULTY_MACRO)\.u_macro \)/\1fakeram_256x128_faulty \2/' $(NETSIM_NETLIST) \
	  > $(NETSIM)/cases/bist_faulty.v
	test "$$(grep -c '^ *fakeram_256x128_faulty ' $(NETSIM)/cases/bist_faulty.v)" -eq 1
	$(call netsim_fail,$(NETSIM)/logs/bist_faulty.log,^BIST MISMATCH: $(FAULTY_MACRO)$$,--top bist_netlist_tb \
	  $(TB_DIR)/netlist/bist_netlist_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS) tb/cells/fakeram_256x128_faulty.sv \
	  $(NETSIM)/cases/bist_faulty.v)
	grep -q 'done 1 pass 0' $(NETSIM)/logs/bist_faulty.log

# FOUR-STATE CHECK
xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(NETSIM)/rtl.f | $(NETSIM)/logs
	$(call netsim_run,$(NETSIM)/logs/xcheck_rtl.log,XCHECK PASS,--top xcheck_tb $(TB_DIR)/netlist/xcheck_tb.sv \
	  tb/cells/icg_model.sv $(NETSIM_SRAMS) -f $(NETSIM)/rtl.f)

xcheck-netlist: $(NETSIM_CELLS) $(NETSIM_NETLIST) | $(NETSIM)/logs
	$(call netsim_run,$(NETSIM)/logs/xcheck_netlist.log,XCHECK PASS,--top xcheck_tb $(TB_DIR)/netlist/xcheck_tb.sv \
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
	    $(TB_DIR)/netlist/scan_flush_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS) $(NETSIM)/cases/$$case.v); \
	done
	sed -f tests/cases/netsim/unreset_head_valid.sed rtl/mld_skid.sv > $(NETSIM)/cases/mld_skid.sv
	! cmp -s rtl/mld_skid.sv $(NETSIM)/cases/mld_skid.sv
	sed 's#^rtl/mld_skid.sv$$#$(NETSIM)/cases/mld_skid.sv#' $(NETSIM)/rtl.f > $(NETSIM)/cases/unreset.f
	grep -qx '$(NETSIM)/cases/mld_skid.sv' $(NETSIM)/cases/unreset.f
	$(call netsim_fail,$(NETSIM)/logs/case_unreset_head_valid.log,XCHECK FAIL: [1-9],--top xcheck_tb $(TB_DIR)/netlist/xcheck_tb.sv \
	  tb/cells/icg_model.sv $(NETSIM_SRAMS) -f $(NETSIM)/cases/unreset.f)

# STIL HAND-OFF
# Each pattern set goes to the tester as a STIL file written from the ATPG's pattern file and chain description.
# The reader parses the whole file, holds its ports and chains to the netlist and its procedures to the test
# procedure, and writes the bench data of the chosen patterns. The production file holds the transition set and
# the top-up stuck-at set in one burst.
ATPG_DIR ?= $(BUILD)/atpg
STIL_DIR ?= $(ATPG_DIR)/stil
SCAN_DESCRIPTION ?= $(ATPG_DIR)/diorite_mld.scan
STUCK_AT_PAT ?= $(ATPG_DIR)/diorite_mld.pat
STUCK_AT_FAULTS ?= $(ATPG_DIR)/faults.txt
TRANSITION_PAT ?= $(ATPG_DIR)/transition/diorite_mld_transition.pat
TRANSITION_FAULTS ?= $(ATPG_DIR)/transition/faults.txt
TOPUP_PAT ?= $(ATPG_DIR)/topup/diorite_mld_topup.pat
STIL_WRITE = python3 scripts/stil_write.py --scan $(SCAN_DESCRIPTION)
STIL_READ = python3 scripts/stil_read.py --netlist $(NETSIM_NETLIST)
STIL_BENCH = --top stil_test_tb +incdir+$(1) $(TB_DIR)/netlist/stil_test_tb.sv $(NETSIM_CELLS) $(NETSIM_SRAMS)
STIL_FILES := $(addprefix $(STIL_DIR)/diorite_mld_,stuck_at.stil transition.stil production.stil)

.PHONY: stil
stil: $(STIL_FILES)

$(STIL_DIR)/diorite_mld_stuck_at.stil: $(STUCK_AT_PAT) $(SCAN_DESCRIPTION) scripts/stil_write.py
	mkdir -p $(@D)
	$(STIL_WRITE) $< -o $@ --title "stuck-at patterns"

$(STIL_DIR)/diorite_mld_transition.stil: $(TRANSITION_PAT) $(SCAN_DESCRIPTION) scripts/stil_write.py
	mkdir -p $(@D)
	$(STIL_WRITE) $< -o $@ --title "transition patterns, launch on capture"

$(STIL_DIR)/diorite_mld_production.stil: $(TRANSITION_PAT) $(TOPUP_PAT) $(SCAN_DESCRIPTION) scripts/stil_write.py
	mkdir -p $(@D)
	$(STIL_WRITE) $(TRANSITION_PAT) $(TOPUP_PAT) -o $@ --title "production patterns, transition and top-up stuck-at"

# SCAN TEST PATTERNS
# Every SCAN_TEST_EVERY-th stuck-at pattern of the STIL file, from the first, runs through load, capture and
# unload. The default runs them all. The bad inputs must fail: the reader must refuse a file written from a chain
# description with two flops traded, the bench must fail on every SCAN_TEST_CASE_EVERY-th pattern of that file
# with the true chains put back, and on the pattern that first detects a stuck-at fault planted in a copy of the
# netlist, which runs alone.
SCAN_TEST := $(NETSIM)/scan_test
SCAN_TEST_EVERY ?= 1
SCAN_TEST_CASE_EVERY ?= 20
STUCK_AT_STIL := $(STIL_DIR)/diorite_mld_stuck_at.stil

.PHONY: scan-test
scan-test: $(NETSIM_CELLS) $(NETSIM_NETLIST) $(STUCK_AT_STIL) | $(NETSIM)/logs $(NETSIM)/cases
	$(STIL_READ) $(STUCK_AT_STIL) --every $(SCAN_TEST_EVERY) --shards $(NETSIM_SHARDS) --out $(SCAN_TEST)
	$(call netsim_shards,$(NETSIM)/logs/scan_test,$(SCAN_TEST),$(NETSIM_NETLIST))
	python3 tests/cases/scan_test/swap_flops.py $(SCAN_DESCRIPTION) -o $(NETSIM)/cases/swapped.scan
	python3 scripts/stil_write.py $(STUCK_AT_PAT) --scan $(NETSIM)/cases/swapped.scan -o $(NETSIM)/cases/swapped.stil
	if $(STIL_READ) $(NETSIM)/cases/swapped.stil > $(NETSIM)/logs/stil_swapped.log 2>&1; then \
	  echo "stil_read passed a file with two flops traded"; exit 1; fi
	grep '^stil_read: chain_5: cell [0-9]* is .*, the netlist' $(NETSIM)/logs/stil_swapped.log
	python3 tests/cases/stil_test/restore_chains.py $(STUCK_AT_STIL) $(NETSIM)/cases/swapped.stil \
	  -o $(NETSIM)/cases/swapped_data.stil
	$(STIL_READ) $(NETSIM)/cases/swapped_data.stil --every $(SCAN_TEST_CASE_EVERY) --out $(NETSIM)/cases/scan_swapped
	$(call netsim_fail,$(NETSIM)/logs/scan_test_swapped.log,STIL TEST FAIL: [1-9][0-9]* mismatches,\
	  $(call STIL_BENCH,$(NETSIM)/cases/scan_swapped) $(NETSIM_NETLIST))
	python3 tests/cases/stil_test/pick_fault.py $(STUCK_AT_FAULTS) $(STUCK_AT_STIL) --kind stuck_at \
	  -o $(NETSIM)/cases/planted.txt
	$(STIL_READ) $(STUCK_AT_STIL) --patterns $$(cut -d' ' -f4 $(NETSIM)/cases/planted.txt) \
	  --out $(NETSIM)/cases/scan_planted
	python3 tests/cases/scan_test/plant_fault.py $(NETSIM_NETLIST) $(NETSIM)/cases/planted.txt -o $(NETSIM)/cases/planted.v
	$(call netsim_fail,$(NETSIM)/logs/scan_test_planted.log,STIL TEST FAIL: [1-9][0-9]* mismatches,\
	  $(call STIL_BENCH,$(NETSIM)/cases/scan_planted) $(NETSIM)/cases/planted.v)
	grep "^failing pattern $$(cut -d' ' -f4 $(NETSIM)/cases/planted.txt):" $(NETSIM)/logs/scan_test_planted.log

# TRANSITION TEST PATTERNS
# Every TRANSITION_EVERY-th transition pattern of the STIL file, from the first, is loaded, launched and captured at
# its domain's functional period, and unloaded. The bad inputs must fail, each for its own reason: the reader must
# refuse a file cut at a third, a half and two thirds of its length, one whose core_clk launch and capture are 2.5
# ns apart and one that asserts the core reset through them; one expected bit flipped in pattern
# TRANSITION_CASE_PATTERN must give exactly that mismatch, alone and in one shard of patterns 0 to 7; and a netlist
# copy in which one net rises one core_clk period late must fail on the pattern that the fault list names as its
# first detection, which runs alone and passes when the same copy rises on time.
TRANSITION_TEST := $(NETSIM)/transition_test
TRANSITION_EVERY ?= 1
TRANSITION_CASE_PATTERN ?= 1
TRANSITION_STIL := $(STIL_DIR)/diorite_mld_transition.stil
SLOW_TO_RISE := tests/cases/stil_test/slow_to_rise.sv

.PHONY: transition-test
transition-test: $(NETSIM_CELLS) $(NETSIM_NETLIST) $(TRANSITION_STIL) $(TRANSITION_FAULTS) \
  | $(NETSIM)/logs $(NETSIM)/cases
	$(STIL_READ) $(TRANSITION_STIL) --every $(TRANSITION_EVERY) --shards $(NETSIM_SHARDS) --out $(TRANSITION_TEST)
	$(call netsim_shards,$(NETSIM)/logs/transition_test,$(TRANSITION_TEST),$(NETSIM_NETLIST))
	for share in 3 2 1.5; do \
	  head -c $$(awk "BEGIN { print int($$(stat -c %s $(TRANSITION_STIL)) / $$share) }") $(TRANSITION_STIL) \
	    > $(NETSIM)/cases/cut.stil; \
	  if $(STIL_READ) $(NETSIM)/cases/cut.stil > $(NETSIM)/logs/stil_cut.log 2>&1; then \
	    echo "stil_read passed a file cut short"; exit 1; fi; \
	  grep 'stil_read: FAIL .*the file ends inside' $(NETSIM)/logs/stil_cut.log || exit 1; \
	done
	sed "s/Period '1.25ns'/Period '2.5ns'/" $(TRANSITION_STIL) > $(NETSIM)/cases/slow_launch.stil
	! cmp -s $(TRANSITION_STIL) $(NETSIM)/cases/slow_launch.stil
	if $(STIL_READ) $(NETSIM)/cases/slow_launch.stil > $(NETSIM)/logs/stil_slow_launch.log 2>&1; then \
	  echo "stil_read passed a launch and capture at twice the period"; exit 1; fi
	grep '^stil_read: launch_capture_core_clk: launch and capture 2.500 ns apart' $(NETSIM)/logs/stil_slow_launch.log
	sed '/^    "launch_capture_core_clk" {/,/^    }$$/ s/"core_rst_n" = 1;/"core_rst_n" = 0;/' $(TRANSITION_STIL) \
	  > $(NETSIM)/cases/reset_low.stil
	! cmp -s $(TRANSITION_STIL) $(NETSIM)/cases/reset_low.stil
	if $(STIL_READ) $(NETSIM)/cases/reset_low.stil > $(NETSIM)/logs/stil_reset_low.log 2>&1; then \
	  echo "stil_read passed a launch and capture with the core reset asserted"; exit 1; fi
	grep '^stil_read: launch_capture_core_clk: core_rst_n is not held at 1' $(NETSIM)/logs/stil_reset_low.log
	python3 tests/cases/stil_test/flip_bit.py $(TRANSITION_STIL) --pattern $(TRANSITION_CASE_PATTERN) \
	  -o $(NETSIM)/cases/flipped.stil --expect $(NETSIM)/cases/flipped.expect
	$(STIL_READ) $(NETSIM)/cases/flipped.stil --patterns $(TRANSITION_CASE_PATTERN) --out $(NETSIM)/cases/flipped
	$(call netsim_fail,$(NETSIM)/logs/transition_flipped.log,STIL TEST FAIL: 1 mismatches,\
	  $(call STIL_BENCH,$(NETSIM)/cases/flipped) $(NETSIM_NETLIST))
	grep -x -F -f $(NETSIM)/cases/flipped.expect $(NETSIM)/logs/transition_flipped.log
	$(STIL_READ) $(NETSIM)/cases/flipped.stil --patterns 0-7 --shards $(NETSIM_SHARDS) --out $(NETSIM)/cases/flipped_shards
	if ( $(call netsim_shards,$(NETSIM)/logs/transition_flipped_shards,$(NETSIM)/cases/flipped_shards,\
	  $(NETSIM_NETLIST)) ); then echo "the shards passed a flipped bit"; exit 1; fi
	test "$$(grep -l 'STIL TEST FAIL: 1 mismatches' $(NETSIM)/logs/transition_flipped_shards_*.log | wc -l)" -eq 1
	python3 tests/cases/stil_test/pick_fault.py $(TRANSITION_FAULTS) $(TRANSITION_STIL) --kind transition \
	  -o $(NETSIM)/cases/slow_to_rise.txt
	python3 tests/cases/stil_test/plant_slow_rise.py $(NETSIM_NETLIST) $(NETSIM)/cases/slow_to_rise.txt \
	  -o $(NETSIM)/cases/slow_to_rise.v
	python3 scripts/stil_read.py $(TRANSITION_STIL) --netlist $(NETSIM)/cases/slow_to_rise.v \
	  --patterns $$(cut -d' ' -f4 $(NETSIM)/cases/slow_to_rise.txt) --out $(NETSIM)/cases/slow_to_rise
	$(call netsim_run,$(NETSIM)/logs/transition_on_time.log,STIL TEST PASS,+define+SLOW_TO_RISE_ON_TIME \
	  $(call STIL_BENCH,$(NETSIM)/cases/slow_to_rise) $(SLOW_TO_RISE) $(NETSIM)/cases/slow_to_rise.v)
	$(call netsim_fail,$(NETSIM)/logs/transition_slow_to_rise.log,STIL TEST FAIL: [1-9][0-9]* mismatches,\
	  $(call STIL_BENCH,$(NETSIM)/cases/slow_to_rise) $(SLOW_TO_RISE) $(NETSIM)/cases/slow_to_rise.v)
	grep "^failing pattern $$(cut -d' ' -f4 $(NETSIM)/cases/slow_to_rise.txt):" \
	  $(NETSIM)/logs/transition_slow_to_rise.log

# PRODUCTION PATTERNS
# The production file's top-up block runs whole, and its transition block every PRODUCTION_EVERY-th pattern,
# since transition-test runs those from their own file. The switch between the blocks is simulated as written.
PRODUCTION_TEST := $(NETSIM)/production_test
PRODUCTION_EVERY ?= 100
PRODUCTION_STIL := $(STIL_DIR)/diorite_mld_production.stil

.PHONY: production-test
production-test: $(NETSIM_CELLS) $(NETSIM_NETLIST) $(PRODUCTION_STIL) | $(NETSIM)/logs
	$(STIL_READ) $(PRODUCTION_STIL) --every $(PRODUCTION_EVERY) --whole $(basename $(notdir $(TOPUP_PAT))) \
	  --shards $(NETSIM_SHARDS) --out $(PRODUCTION_TEST)
	$(call netsim_shards,$(NETSIM)/logs/production_test,$(PRODUCTION_TEST),$(NETSIM_NETLIST))

# SMALL DESIGN
# A netlist of the block's ports around 49 scan flops, with pattern sets and fault lists whose responses its
# generator computes, goes through the same STIL targets, bad inputs included. It needs no layout, so CI runs it.
STIL_SMALL ?= build/stil_small

.PHONY: stil-small
stil-small:
	rm -rf $(STIL_SMALL)
	python3 tests/cases/stil_test/small_design.py --out $(STIL_SMALL)
	$(MAKE) --no-print-directory stil scan-test transition-test production-test NETSIM=$(STIL_SMALL)/netsim \
	  NETSIM_NETLIST=$(STIL_SMALL)/netlist/diorite_mld.v ATPG_DIR=$(STIL_SMALL)/atpg \
	  STUCK_AT_PAT=$(STIL_SMALL)/patterns/stuck_at.pat STUCK_AT_FAULTS=$(STIL_SMALL)/patterns/stuck_at_faults.txt \
	  TRANSITION_PAT=$(STIL_SMALL)/patterns/transition.pat \
	  TRANSITION_FAULTS=$(STIL_SMALL)/patterns/transition_faults.txt TOPUP_PAT=$(STIL_SMALL)/patterns/topup.pat \
	  PRODUCTION_EVERY=4 SCAN_TEST_CASE_EVERY=2
