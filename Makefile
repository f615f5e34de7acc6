SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := diorite_mld
DESIGN_JSON ?= design.json
BUILD ?= build/flow
THREADS ?= 8
SDC := constraints/$(DESIGN).sdc

# KIT
FLOW_HOME ?= /opt/orfs/flow
KIT_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(KIT_DIR)/lib/NLDM
VT_TAGS := L R SL
cell_libs = $(foreach vt,$(VT_TAGS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
MACROS := fakeram_256x128 fakeram_256x64

export DESIGN BUILD THREADS SDC KIT_DIR
export LIBS_SS := $(call cell_libs,SS)
export LIBS_FF := $(call cell_libs,FF)
export MACRO_LIBS := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF := $(KIT_DIR)/lef/asap7_tech_1x_201209.lef
export CELL_LEFS := $(foreach vt,$(VT_TAGS),$(KIT_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export MACRO_LEFS := $(foreach m,$(MACROS),$(KIT_DIR)/lef/$(m).lef)
export RTL_LIST := $(BUILD)/rtl.f

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))' 2>/dev/null)

include tools/tools.mk

LOGS := $(BUILD)/logs
NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOW_LIB := flow/setup.tcl flow/settings.tcl $(PNR_HOOKS)

.PHONY: all synth floorplan place cts route eco final views layout-views stil-views check-views parent-timing ci-flow check-floorplan check-floorplan-cases equiv early clean-flow

all: layout-views

# CONTENT STAMPS
# A stage is redone when the content of its inputs changes, not their dates. Each stamp holds the
# checksum of one stage's own inputs and is rewritten only when that checksum changes.
STAMPS := $(BUILD)/stamps
STAMP_synth := $(DESIGN_JSON) $(RTL_FILES) $(SDC) tools/synth.tcl
STAMP_floorplan := $(FLOW_LIB) flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl
STAMP_place := $(FLOW_LIB) flow/place.tcl flow/scan_stitch.tcl
STAMP_cts := $(FLOW_LIB) flow/cts.tcl
STAMP_route := $(FLOW_LIB) flow/route.tcl
STAMP_eco := $(FLOW_LIB) flow/eco.tcl
STAMP_final := $(FLOW_LIB) flow/final.tcl
STAMP_views := flow/views.tcl $(SDC)

.PHONY: FORCE
$(STAMPS)/%.sha: FORCE | $(STAMPS)
	@sha256sum $(STAMP_$*) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
$(RTL_LIST): $(STAMPS)/synth.sha | $(BUILD)
	python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print("\n".join(["+incdir+" + i for i in d.get("inc") or []] + d["files"]))' > $@

synth: $(NETLIST)
$(NETLIST): $(RTL_LIST) $(STAMPS)/synth.sha | $(LOGS)
	$(SYNTH_CMD) 2>&1 | tee $(LOGS)/synth.log
	python3 scripts/unit_cells.py $(NETLIST) > $(BUILD)/synth/unit_cells.txt

# LAYOUT
floorplan: $(BUILD)/floorplan.odb
$(BUILD)/floorplan.odb: $(NETLIST) $(STAMPS)/floorplan.sha | $(LOGS)
	$(PNR_CMD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/floorplan.log

place: $(BUILD)/placed.odb
$(BUILD)/placed.odb: $(BUILD)/floorplan.odb $(STAMPS)/place.sha | $(LOGS)
	$(PNR_CMD) flow/place.tcl 2>&1 | tee $(LOGS)/place.log

cts: $(BUILD)/cts.odb
$(BUILD)/cts.odb: $(BUILD)/placed.odb $(STAMPS)/cts.sha | $(LOGS)
	$(PNR_CMD) flow/cts.tcl 2>&1 | tee $(LOGS)/cts.log

route: $(BUILD)/routed.odb
$(BUILD)/routed.odb: $(BUILD)/cts.odb $(STAMPS)/route.sha | $(LOGS)
	$(PNR_CMD) flow/route.tcl 2>&1 | tee $(LOGS)/route.log

eco: $(BUILD)/eco.odb
$(BUILD)/eco.odb: $(BUILD)/routed.odb $(STAMPS)/eco.sha | $(LOGS)
	$(PNR_CMD) flow/eco.tcl 2>&1 | tee $(LOGS)/eco.log

final: $(BUILD)/final/$(DESIGN).gds
ifeq ($(ECO_STAGE),)
$(BUILD)/final/$(DESIGN).gds: $(BUILD)/eco.odb $(STAMPS)/final.sha | $(LOGS)
	$(PNR_CMD) flow/final.tcl 2>&1 | tee $(LOGS)/final.log
else
# FUNCTIONAL ECO
# In the ECO's build the final stage is the functional ECO on the final database of ECO_START. The edits come from
# the netlist of the patched RTL, synthesized with the same settings.
ECO_START ?= build/flow
STAMP_functional_eco := $(FLOW_LIB) flow/functional_eco.tcl scripts/functional_eco.py

$(BUILD)/eco/edits.tcl: $(NETLIST) $(ECO_START)/final/$(DESIGN).gds scripts/functional_eco.py | $(LOGS)
	mkdir -p $(BUILD)/eco
	python3 -c 'import pysat' 2> /dev/null || python3 -m pip install python-sat
	python3 scripts/functional_eco.py $(ECO_START)/final/$(DESIGN).v $(NETLIST) --liberty $(LIBS_SS) $(MACRO_LIBS) \
	  --edits $@ --record $(BUILD)/eco/netlist.txt 2>&1 | tee $(LOGS)/functional_eco_netlist.log

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/eco/edits.tcl $(STAMPS)/functional_eco.sha | $(LOGS)
	ECO_START=$(ECO_START) ECO_EDITS=$(BUILD)/eco/edits.tcl $(PNR_CMD) flow/functional_eco.tcl 2>&1 | \
	  tee $(LOGS)/functional_eco.log
endif

# HAND-OFF VIEWS
# The layout session writes parasitics, abstract, netlist and the constraints of each mode. Each Liberty view then
# comes from a session that holds one mode and one corner.
VIEWS := $(BUILD)/views
VIEW_MODES := func shift capture
VIEW_CORNERS := ss ff
VIEW_NAMES := $(foreach mode,$(VIEW_MODES),$(addprefix $(mode)_,$(VIEW_CORNERS)))
VIEW_LIBS := $(foreach name,$(VIEW_NAMES),$(VIEWS)/$(DESIGN)_$(name).lib)
VIEW_FILES := $(addprefix $(VIEWS)/$(DESIGN),.gds .lef .v .spef _func.sdc _shift.sdc _capture.sdc _bist.sdc .scan) $(VIEW_LIBS)
VIEW_STIL := $(addprefix $(VIEWS)/$(DESIGN)_,stuck_at.stil transition.stil production.stil)

# The hand-off is the layout's views and the tester's pattern files. The layout's views are a target of their own,
# so that the checks that read them need not wait for the pattern generation.
views: layout-views stil-views
layout-views: $(VIEW_LIBS) $(VIEWS)/$(DESIGN).scan
stil-views: $(VIEW_STIL)
$(VIEWS)/$(DESIGN).spef: $(BUILD)/final/$(DESIGN).gds $(STAMPS)/views.sha | $(LOGS)
	VIEW_CORNER=layout $(PNR_CMD) flow/views.tcl 2>&1 | tee $(LOGS)/views_layout.log
$(VIEWS)/$(DESIGN)_%.lib: $(VIEWS)/$(DESIGN).spef
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) $(PNR_CMD) flow/views.tcl 2>&1 | \
	  tee $(LOGS)/views_$*.log

# The tester's chain description is traced from the final netlist.
$(VIEWS)/$(DESIGN).scan: $(BUILD)/final/$(DESIGN).gds scripts/scan_chains.py | $(LOGS)
	mkdir -p $(VIEWS)
	python3 scripts/scan_chains.py $(BUILD)/final/$(DESIGN).v --scan $@ > $(LOGS)/views_scan.log || \
	  { cat $(LOGS)/views_scan.log; exit 1; }

# The tester's pattern files are the STIL files that the netlist simulation reads.
ATPG_DIR ?= $(BUILD)/atpg
STIL_DIR ?= $(ATPG_DIR)/stil
$(VIEWS)/$(DESIGN)_%.stil: $(STIL_DIR)/$(DESIGN)_%.stil
	mkdir -p $(VIEWS)
	cp $< $@

# The check must also fail, each time for its own reason, on a fast view that holds the slow delays, on an abstract
# that lost a pin and on a shift view named as a functional one.
BAD_VIEWS := $(BUILD)/bad_views
VIEW_ARGS := $(foreach name,$(VIEW_NAMES),$(name)=$(VIEWS)/$(DESIGN)_$(name).lib)
SLOW_AS_FAST := $(patsubst func_ff=%,func_ff=$(BAD_VIEWS)/slow_as_fast.lib,$(VIEW_ARGS))
SHIFT_AS_FUNC := $(patsubst func_ss=%,func_ss=$(BAD_VIEWS)/shift_as_func.lib,$(VIEW_ARGS))
CHECK_VIEWS = python3 scripts/check_views.py $(DESIGN) $(1) $(VIEWS)/$(DESIGN).v $(2)
BAD_VIEW = if $(call CHECK_VIEWS,$(1),$(2)) > $(BAD_VIEWS)/$(3).log; then echo "check_views passed $(3)"; exit 1; fi; \
  grep '^FAIL' $(BAD_VIEWS)/$(3).log; \
  grep -q '$(4)' $(BAD_VIEWS)/$(3).log || { echo "check_views failed $(3) for another reason"; exit 1; }

check-views: layout-views scripts/check_views.py
	ls $(VIEW_FILES) > /dev/null
	$(call CHECK_VIEWS,$(VIEWS)/$(DESIGN).lef,$(VIEW_ARGS))
	mkdir -p $(BAD_VIEWS)
	sed 's/$(DESIGN)_func_ss/$(DESIGN)_func_ff/' $(VIEWS)/$(DESIGN)_func_ss.lib > $(BAD_VIEWS)/slow_as_fast.lib
	$(call BAD_VIEW,$(VIEWS)/$(DESIGN).lef,$(SLOW_AS_FAST),slow_as_fast,faster in the fast view)
	grep -v 'PIN reg_ack$$' $(VIEWS)/$(DESIGN).lef > $(BAD_VIEWS)/lost_pin.lef
	$(call BAD_VIEW,$(BAD_VIEWS)/lost_pin.lef,$(VIEW_ARGS),lost_pin,^FAIL LEF: 1 ports missing)
	sed 's/$(DESIGN)_shift_ss/$(DESIGN)_func_ss/' $(VIEWS)/$(DESIGN)_shift_ss.lib > $(BAD_VIEWS)/shift_as_func.lib
	$(call BAD_VIEW,$(VIEWS)/$(DESIGN).lef,$(SHIFT_AS_FUNC),shift_as_func,in a functional view)

# PARENT TIMING
# The views of each mode are read into a parent netlist around one instance of the block, and each port's slack there
# is held against the block's own timing from the same netlist and parasitics, under that mode's constraints, at SS
# and at FF. The check must also fail when the slow view stands in for the fast one, and when the shift view is read
# under the functional constraints.
PARENT := $(BUILD)/parent
PARENT_RUN = PARENT_SIDE=$(1) MODE=$(2) CORNER=$(3) VIEWS=$(VIEWS) PARENT=$(PARENT)/parent.v REPORT=$(PARENT)/$(4).txt \
  $(PNR_CMD) scripts/parent_timing.tcl > $(PARENT)/$(4).log 2>&1 || { tail -5 $(PARENT)/$(4).log; exit 1; }
PARENT_CHECK = python3 scripts/parent_timing.py $(PARENT)/$(1).txt $(PARENT)/flat_$(2).txt
BAD_PARENT = echo "bad input: $(1)"; \
  if $(call PARENT_CHECK,$(1),$(2)) > $(PARENT)/$(1).check; then echo "parent_timing passed $(1)"; exit 1; fi; \
  grep -m 3 '^FAIL' $(PARENT)/$(1).check; \
  grep -q '$(3)' $(PARENT)/$(1).check || { echo "parent_timing failed $(1) for another reason"; exit 1; }

parent-timing: layout-views scripts/parent_wrapper.py scripts/parent_timing.tcl scripts/parent_timing.py
	mkdir -p $(PARENT)
	python3 scripts/parent_wrapper.py $(DESIGN) $(VIEWS)/$(DESIGN).v $(PARENT)/parent.v
	for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  $(call PARENT_RUN,model,$$mode,$$corner,model_$${mode}_$$corner); \
	  $(call PARENT_RUN,flat,$$mode,$$corner,flat_$${mode}_$$corner); \
	done; done
	status=0; \
	for name in $(VIEW_NAMES); do \
	  $(call PARENT_CHECK,model_$$name,$$name) || status=1; \
	done; \
	exit $$status
	PARENT_LIB=$(VIEWS)/$(DESIGN)_func_ss.lib $(call PARENT_RUN,model,func,ff,slow_as_fast)
	$(call BAD_PARENT,slow_as_fast,func_ff,^FAIL .* hold: .* ps in the block$$)
	PARENT_LIB=$(VIEWS)/$(DESIGN)_shift_ss.lib $(call PARENT_RUN,model,func,ss,shift_as_func)
	$(call BAD_PARENT,shift_as_func,func_ss,unconstrained in the block$$)

# CHECKS
check-floorplan: $(BUILD)/placed.odb
	$(PNR_CMD) scripts/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# Each case spoils the placed design in one way, and the check must run and fail on it.
check-floorplan-cases: $(BUILD)/placed.odb
	for case in tests/cases/floorplan/*.tcl; do \
	  log=$(LOGS)/check_$$(basename $$case .tcl).log; \
	  if CHECK_CASE=$$case $(PNR_CMD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "check_floorplan passed the bad case $$case"; exit 1; \
	  fi; \
	  grep -q '^CHECK FAIL' $$log || { echo "check_floorplan did not run on $$case"; exit 1; }; \
	  grep -E '^(CASE|FAIL)' $$log; \
	done

equiv: $(BUILD)/placed.odb
	$(EQUIV_CMD) 2>&1 | tee $(LOGS)/equiv.log

EARLY_JOBS ?= 4
early: $(BUILD)/placed.odb
	signoff run signoff/$(DESIGN).toml -j $(EARLY_JOBS) --early $(BUILD)/placed.def 2>&1 | tee $(LOGS)/early.log

ci-flow: place check-floorplan equiv early

# MODEL
# The vectors under tests/cases and the whitening schedule are committed. model-check regenerates them in a copy of
# the model and the tree under the build folder, and fails on any difference from the committed files, so that the
# steps which read them never see a file half rewritten.
GENERATORS := gen_vectors.py gen_bench_cases.py gen_unit_lanes.py gen_unit_whiten.py gen_unit_posterior.py gen_rate_cases.py \
  gen_whiten_schedule.py
MODEL_CHECK := $(BUILD)/model_check

.PHONY: model model-check
model:
	cd model && for generator in $(GENERATORS); do python3 $$generator || exit 1; done

model-check:
	test -z "$$(git status --porcelain -- tests/cases rtl/mld_whiten_schedule.sv)"
	rm -rf $(MODEL_CHECK)
	mkdir -p $(MODEL_CHECK)/tests $(MODEL_CHECK)/rtl
	cp -r model $(MODEL_CHECK)/
	cp -r tests/cases $(MODEL_CHECK)/tests/
	cp rtl/mld_whiten_schedule.sv $(MODEL_CHECK)/rtl/
	cd $(MODEL_CHECK)/model && for generator in $(GENERATORS); do python3 $$generator || exit 1; done
	diff -r -q -x __pycache__ tests/cases $(MODEL_CHECK)/tests/cases
	diff -q rtl/mld_whiten_schedule.sv $(MODEL_CHECK)/rtl/mld_whiten_schedule.sv

# RELEASE 1.4 SOURCES
# The LLR order and IDCODE change of release 1.4 stands as patches in eco/, applied to a copy of rtl/, model/, tb/ and
# tests/cases under the ECO's build folder. The vectors are generated again there from the patched model, and the
# copy's design.json names the copied files. The copy is made again when the content of its inputs changes.
ECO_BUILD := build/eco1
ECO_SOURCE := $(ECO_BUILD)/src
ECO_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
ECO_SOURCE_INPUTS = design.json $(ECO_PATCHES) $(sort $(shell find rtl model tb tests/cases -type f -not -path '*/__pycache__/*'))

.PHONY: eco-source
eco-source: $(ECO_SOURCE)/design.json

$(ECO_BUILD)/source.sha: FORCE
	@mkdir -p $(ECO_BUILD)
	@sha256sum $(ECO_SOURCE_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SOURCE)/design.json: $(ECO_BUILD)/source.sha
	rm -rf $(ECO_SOURCE) $(ECO_SOURCE).new
	mkdir -p $(ECO_SOURCE).new/tests
	cp -r rtl model tb $(ECO_SOURCE).new/
	cp -r tests/cases $(ECO_SOURCE).new/tests/
	rm -rf $(ECO_SOURCE).new/model/__pycache__
	for patch in $(ECO_PATCHES); do patch --fuzz=0 -s -d $(ECO_SOURCE).new -p1 < $$patch || exit 1; done
	cd $(ECO_SOURCE).new/model && for generator in $(GENERATORS); do python3 $$generator > /dev/null || exit 1; done
	python3 -c 'import json, sys; d = json.load(open("design.json")); prefix = sys.argv[1] + "/"; \
	  d["files"] = [prefix + f for f in d["files"]]; d["bench"]["files"] = [prefix + f for f in d["bench"]["files"]]; \
	  d["bench"]["data"] = [prefix + f for f in d["bench"]["data"]]; d["model"] = prefix + d["model"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=2); print()' $(ECO_SOURCE) $(ECO_SOURCE).new/design.json
	mv $(ECO_SOURCE).new $(ECO_SOURCE)

# Targets of the ECO's build: make eco1-TARGET runs TARGET there, on the patched copy, after the base layout of rtl/.
ECO_MAKE = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) DESIGN_JSON=$(ECO_SOURCE)/design.json ECO_STAGE=1 \
  TB_DIR=$(ECO_SOURCE)/tb UNIT_PREFIX=$(ECO_SOURCE)/ UNIT_BUILD=$(ECO_BUILD)/unit SIGNOFF_NAME=$(DESIGN)_eco1 \
  SIGNOFF_OUT=build/signoff/eco1

eco1-%: eco-source
	$(MAKE) --no-print-directory final
	$(ECO_MAKE) $*

# The ECO keeps pins and outline, so its abstract must equal the base layout's byte for byte, and its chain description
# may differ only in the first line, which names the netlist it was traced from.
.PHONY: eco1-compare
eco1-compare:
	cmp build/flow/views/$(DESIGN).lef $(ECO_BUILD)/views/$(DESIGN).lef
	cmp <(tail -n +2 build/flow/views/$(DESIGN).scan) <(tail -n +2 $(ECO_BUILD)/views/$(DESIGN).scan)
	echo "bad input: an abstract that lost a pin"
	! cmp -s build/flow/views/$(DESIGN).lef $(ECO_BUILD)/bad_views/lost_pin.lef
	echo "eco1-compare: abstract and chain description equal the base layout's"

# The ECO's record (registers, cells added and removed, touched nets) is committed as runs/release_1_4_eco.txt.
.PHONY: eco1-record
eco1-record:
	{ echo "# ECO record of release 1.4, generated by scripts/functional_eco.py ($(ECO_BUILD)/eco/netlist.txt, first part)"; \
	  echo "# and flow/functional_eco.tcl ($(ECO_BUILD)/eco/layout.txt, second part), copied by make eco1-record."; \
	  echo; cat $(ECO_BUILD)/eco/netlist.txt; echo; cat $(ECO_BUILD)/eco/layout.txt; } > runs/release_1_4_eco.txt

# The ECO's function checks need only the patched copy: its design and benches with the directed order bench, which
# must also fail on the unpatched RTL, whose LLR order is release 1.3's.
.PHONY: eco1-function
eco1-function: eco-source
	signoff run signoff/$(DESIGN)_eco1.toml -j $(BENCH_JOBS) --only lock,design,bench --out build/signoff/eco1/bench
	$(MAKE) --no-print-directory order-bad-input

# TEST
include tools/sim.mk tools/netsim.mk tools/measure.mk

.PHONY: netlist-targets
netlist-targets: $(BUILD)/final/$(DESIGN).gds
	python3 scripts/netlist_targets.py $(BUILD)/final/$(DESIGN).v
	! python3 scripts/netlist_targets.py tests/cases/netlist_targets/ungated.v
	python3 scripts/netlist_targets.py tests/cases/netlist_targets/gated.v

# BENCH
# The function checks of the sign-off run as three runs side by side, each into a folder of its own, because one run
# builds its benches one after another and the main bench's build alone takes about eight minutes.
SIGNOFF_NAME ?= $(DESIGN)
SIGNOFF_CONFIG ?= signoff/$(SIGNOFF_NAME).toml
SIGNOFF_OUT ?= build/signoff
BENCH_JOBS ?= 4
COVERAGE_JOBS ?= 4
MUTANTS_JOBS ?= 4

.PHONY: bench bench-runs bench-coverage bench-mutants signoff
bench: bench-runs bench-coverage bench-mutants

bench-runs:
	signoff run $(SIGNOFF_CONFIG) -j $(BENCH_JOBS) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

bench-coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(COVERAGE_JOBS) --only coverage --out $(SIGNOFF_OUT)/coverage

bench-mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(MUTANTS_JOBS) --only mutants --out $(SIGNOFF_OUT)/mutants

# The test patterns are generated, screened, simulated and measured beside the sign-off run, since neither reads the
# other's output and the ATPG's work limits make its result independent of the machine's load. SIGNOFF_FLAGS=--release makes the
# sign-off a release run. make signoff signs off the base layout and then release 1.4's ECO on it, one at a time.
.PHONY: signoff-design
signoff:
	$(MAKE) --no-print-directory signoff-design
	$(MAKE) --no-print-directory eco1-signoff-design

signoff-design: check-views parent-timing scan-flush bist-netlist bist-netlist-faulty xcheck clock-insertion power-ratios bist-power bist-power-cells outline-check netlist-targets
	$(MAKE) --no-print-directory test-patterns > $(LOGS)/test_patterns.log 2>&1 & patterns=$$!; \
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j 4 -D build=$(BUILD) $(SIGNOFF_FLAGS) || status=1; \
	wait $$patterns || { echo "test-patterns failed, see $(LOGS)/test_patterns.log"; status=1; }; \
	grep -E '^(atpg|transition): .*coverage|^production|STIL TEST|^TEST_POWER|^TEST_DROP|^TEST_GLITCH|^glitch share' $(LOGS)/test_patterns.log; \
	exit $$status
	$(MAKE) --no-print-directory worst-paths pictures

# WORST PATHS
# One session a section, since a mode's constraints can't be unloaded. The parasitics are the sign-off extraction's,
# so that the slacks agree with its timing report. Each entry is corner, mode, check, path count and scope.
WORST_SPEF ?= build/signoff/$(SIGNOFF_NAME)/parasitics
WORST_RUNS := ss,func,setup,5,all ss,bist,setup,1,all ss,capture,setup,1,all \
  ff,func,hold,1,all ff,shift,hold,1,all ff,capture,hold,1,all ff,bist,hold,1,all \
  ss,func,setup,1,from_macros ss,func,setup,1,to_macros ss,func,setup,1,unit:u_tree \
  ss,capture,setup,1,to_test_registers ss,capture,setup,1,from_test_registers

.PHONY: worst-paths
worst-paths: $(BUILD)/final/$(DESIGN).gds scripts/worst_paths.tcl scripts/worst_paths.py
	mkdir -p $(BUILD)/measure/paths
	rm -f $(BUILD)/measure/paths/*.txt
	status=0; \
	for run in $(WORST_RUNS); do \
	  IFS=, read -r corner mode check count scope <<< "$$run"; \
	  name=$(BUILD)/measure/paths/$${corner}_$${mode}_$${check}_$${scope/:/_}; \
	  CORNER=$$corner MEASURE_MODE=$$mode PATH_CHECK=$$check PATH_COUNT=$$count PATH_SCOPE=$$scope \
	    MEASURE_DB=$(BUILD)/final/$(DESIGN).odb SPEF_DIR=$(WORST_SPEF) REPORT=$$name.txt \
	    $(PNR_CMD) scripts/worst_paths.tcl > $$name.log 2>&1 || { tail -3 $$name.log; status=1; }; \
	done; \
	python3 scripts/worst_paths.py $(BUILD)/measure/paths/*.txt | tee $(BUILD)/measure/worst_paths.txt || status=1; \
	echo "bad input: a report cut off inside its last section"; \
	! python3 scripts/worst_paths.py tests/cases/worst_paths/truncated.txt || status=1; \
	exit $$status

# CHANNEL CONGESTION
# A RUDY map of the final DEF, summed over each macro pair's pin channel. The summary must refuse a map without its
# value column.
.PHONY: channel-congestion
channel-congestion: $(BUILD)/final/$(DESIGN).gds scripts/congestion_map.tcl scripts/channel_congestion.py
	mkdir -p $(BUILD)/measure
	CONGESTION_DEF=$(BUILD)/final/$(DESIGN).def CONGESTION_CSV=$(BUILD)/measure/rudy.csv QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -gui scripts/congestion_map.tcl > $(BUILD)/measure/rudy.log 2>&1
	python3 scripts/channel_congestion.py $(BUILD)/final/$(DESIGN).def $(BUILD)/measure/rudy.csv | \
	  tee $(BUILD)/measure/channel_congestion.txt
	echo "bad input: a map without its value column"
	! python3 scripts/channel_congestion.py $(BUILD)/final/$(DESIGN).def tests/cases/congestion/no_value.csv

# MUTANT PROOF
# Surviving mutant 12 is proven equal to the RTL at the sequencer's ports. The same proof must fail, with a
# counterexample, when the tone bank is released on the first RE of a pair, and a search over the ports alone
# must then find the outputs apart. Mutant 94 is proven equal at the combiner's ports in the same way, and its
# proof must fail on a mutant copy that also loads the output register on raw_last without raw_valid.
# Mutant 20 is proven equal at the whitening's ports, with the tone address compared while tone_ce is high.
# Its proof must fail when stage 2 of the place chain loads one cycle late, and a search over the ports
# from a reset must then find the tone bank or address apart.
MUTANT_PROOF := $(BUILD)/mutant_proof
MUTANT_CASE := tests/cases/mutant_proof
SEQUENCER_FILES := mld_sequencer_framer mld_sequencer_issue mld_sequencer

define mutant_proof_copy
	rm -rf $(MUTANT_PROOF)/$(1)
	mkdir -p $(MUTANT_PROOF)/$(1)/gold $(MUTANT_PROOF)/$(1)/mutant $(MUTANT_PROOF)/$(1)/patched/rtl
	for file in $(SEQUENCER_FILES); do sed -f $(MUTANT_CASE)/strip_checks.sed rtl/$$file.sv > $(MUTANT_PROOF)/$(1)/gold/$$file.sv; done
	cp $(MUTANT_PROOF)/$(1)/gold/*.sv $(MUTANT_PROOF)/$(1)/patched/rtl/
	patch --fuzz=0 -s -d $(MUTANT_PROOF)/$(1)/patched -p1 < $(MUTANT_CASE)/$(1).patch
	for file in $(SEQUENCER_FILES); do sed -f $(MUTANT_CASE)/rename.sed $(MUTANT_PROOF)/$(1)/patched/rtl/$$file.sv > $(MUTANT_PROOF)/$(1)/mutant/$$file.sv; done
	cp $(MUTANT_CASE)/mutant_proof.sby $(MUTANT_CASE)/sequencer_miter.sv $(MUTANT_PROOF)/$(1)/
endef

COMBINER_FILES := tb/cells/icg_model.sv rtl/mld_clock_gate.sv rtl/mld_combiner_lse.sv rtl/mld_combiner.sv

define combiner_proof_copy
	rm -rf $(MUTANT_PROOF)/$(1)
	mkdir -p $(MUTANT_PROOF)/$(1)/gold $(MUTANT_PROOF)/$(1)/mutant $(MUTANT_PROOF)/$(1)/patched/rtl
	cp $(COMBINER_FILES) $(MUTANT_PROOF)/$(1)/gold/
	cp rtl/mld_combiner.sv $(MUTANT_PROOF)/$(1)/patched/rtl/
	patch --fuzz=0 -s -d $(MUTANT_PROOF)/$(1)/patched -p1 < $(MUTANT_CASE)/$(1).patch
	sed -f $(MUTANT_CASE)/rename.sed $(MUTANT_PROOF)/$(1)/patched/rtl/mld_combiner.sv > $(MUTANT_PROOF)/$(1)/mutant/mld_combiner.sv
	cp $(MUTANT_CASE)/combiner.sby $(MUTANT_CASE)/combiner_miter.sv $(MUTANT_PROOF)/$(1)/
endef

WHITEN_FILES := tb/cells/icg_model.sv rtl/mld_clock_gate.sv rtl/mld_whiten_schedule.sv rtl/mld_whiten_matrix.sv \
  rtl/mld_whiten_inner.sv rtl/mld_whiten_divider.sv rtl/mld_whiten_delay.sv rtl/mld_whiten.sv

define whiten_proof_copy
	rm -rf $(MUTANT_PROOF)/$(1)
	mkdir -p $(MUTANT_PROOF)/$(1)/gold $(MUTANT_PROOF)/$(1)/mutant $(MUTANT_PROOF)/$(1)/patched/rtl
	cp $(WHITEN_FILES) $(MUTANT_PROOF)/$(1)/gold/
	cp rtl/mld_whiten_delay.sv rtl/mld_whiten.sv $(MUTANT_PROOF)/$(1)/patched/rtl/
	patch --fuzz=0 -s -d $(MUTANT_PROOF)/$(1)/patched -p1 < $(MUTANT_CASE)/$(1).patch
	for file in mld_whiten_delay mld_whiten; do sed -f $(MUTANT_CASE)/rename.sed $(MUTANT_PROOF)/$(1)/patched/rtl/$$file.sv > $(MUTANT_PROOF)/$(1)/mutant/$$file.sv; done
	cp $(MUTANT_CASE)/whiten.sby $(MUTANT_CASE)/whiten_miter.sv $(MUTANT_PROOF)/$(1)/
endef

.PHONY: mutant-proof
mutant-proof:
	$(call mutant_proof_copy,mutant_12)
	$(call mutant_proof_copy,early_release)
	cd $(MUTANT_PROOF)/mutant_12 && timeout 900 sby -f mutant_proof.sby sequencer > sby.log 2>&1 || { tail -5 sby.log; exit 1; }
	grep 'DONE (PASS, rc=0)' $(MUTANT_PROOF)/mutant_12/sby.log
	echo "bad input: early_release"
	cd $(MUTANT_PROOF)/early_release && timeout 900 sby -f mutant_proof.sby sequencer > sby.log 2>&1; test $$? -eq 2 || { tail -5 sby.log; exit 1; }
	grep -E 'failed assertion|DONE \(FAIL, rc=2\)' $(MUTANT_PROOF)/early_release/sby.log
	ls $(MUTANT_PROOF)/early_release/mutant_proof_sequencer/engine_*/trace.vcd
	cd $(MUTANT_PROOF)/early_release && timeout 900 sby -f mutant_proof.sby ports > sby_ports.log 2>&1; test $$? -eq 2 || { tail -5 sby_ports.log; exit 1; }
	grep -E 'failed assertion|DONE \(FAIL, rc=2\)' $(MUTANT_PROOF)/early_release/sby_ports.log
	$(call combiner_proof_copy,mutant_94)
	$(call combiner_proof_copy,unguarded_load)
	cd $(MUTANT_PROOF)/mutant_94 && timeout 900 sby -f combiner.sby proof > sby.log 2>&1 || { tail -5 sby.log; exit 1; }
	grep 'DONE (PASS, rc=0)' $(MUTANT_PROOF)/mutant_94/sby.log
	echo "bad input: unguarded_load"
	cd $(MUTANT_PROOF)/unguarded_load && timeout 900 sby -f combiner.sby proof > sby.log 2>&1; test $$? -eq 2 || { tail -5 sby.log; exit 1; }
	grep -E 'failed assertion|DONE \(FAIL, rc=2\)' $(MUTANT_PROOF)/unguarded_load/sby.log
	ls $(MUTANT_PROOF)/unguarded_load/combiner_proof/engine_*/trace.vcd
	cd $(MUTANT_PROOF)/unguarded_load && timeout 900 sby -f combiner.sby ports > sby_ports.log 2>&1; test $$? -eq 2 || { tail -5 sby_ports.log; exit 1; }
	grep -E 'failed assertion|DONE \(FAIL, rc=2\)' $(MUTANT_PROOF)/unguarded_load/sby_ports.log
	$(call whiten_proof_copy,mutant_20)
	$(call whiten_proof_copy,late_place)
	cd $(MUTANT_PROOF)/mutant_20 && timeout 900 sby -f whiten.sby proof > sby.log 2>&1 || { tail -5 sby.log; exit 1; }
	grep 'DONE (PASS, rc=0)' $(MUTANT_PROOF)/mutant_20/sby.log
	echo "bad input: late_place"
	cd $(MUTANT_PROOF)/late_place && timeout 900 sby -f whiten.sby proof > sby.log 2>&1; test $$? -eq 2 || { tail -5 sby.log; exit 1; }
	grep -E 'failed assertion|DONE \(FAIL, rc=2\)' $(MUTANT_PROOF)/late_place/sby.log
	ls $(MUTANT_PROOF)/late_place/whiten_proof/engine_*/trace.vcd
	cd $(MUTANT_PROOF)/late_place && timeout 900 sby -f whiten.sby ports > sby_ports.log 2>&1; test $$? -eq 2 || { tail -5 sby_ports.log; exit 1; }
	grep -E 'failed assertion whiten_miter\.tone_(bank|addr)_equal' $(MUTANT_PROOF)/late_place/sby_ports.log

# PICTURES
# The layout picture is drawn from the final DEF, the IR map from a sign-off run's ir folder. Both captions name the
# run through PICTURES_RUN. The cases must pass on the small inputs and fail on the cut-off ones, and the IR map must
# refuse a caption with a word wider than the picture, which it cannot wrap.
PYTHON_EXE ?= python3
PICTURES_DIR ?= doc
PICTURES_RUN ?= $(BUILD)
IR_DIR ?= build/signoff/$(SIGNOFF_NAME)/ir
PICTURE_LEFS := $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
PICTURE_CASES := tests/cases/pictures

.PHONY: pictures pictures-cases
pictures: $(BUILD)/final/$(DESIGN).def
	$(PYTHON_EXE) scripts/layout_image.py $< $(PICTURES_DIR)/layout.png "$(PICTURES_RUN)" $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/ir_map.py $(IR_DIR) $< $(PICTURES_DIR)/ir_drop.png "sign-off of $(PICTURES_RUN)" $(MACRO_LEFS)

pictures-cases:
	mkdir -p $(BUILD)/pictures
	$(PYTHON_EXE) scripts/layout_image.py $(PICTURE_CASES)/small.def $(BUILD)/pictures/small_layout.png "small case" \
	  $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/ir_map.py $(PICTURE_CASES)/ir_small $(PICTURE_CASES)/small.def $(BUILD)/pictures/small_ir.png \
	  "small case" $(MACRO_LEFS)
	status=0; \
	for run in "layout_image.py $(PICTURE_CASES)/cut.def $(BUILD)/pictures/cut_layout.png cut $(PICTURE_LEFS)" \
	    "ir_map.py $(PICTURE_CASES)/ir_cut $(PICTURE_CASES)/small.def $(BUILD)/pictures/cut_ir.png cut $(MACRO_LEFS)"; do \
	  script=$${run%%.py *}; \
	  if $(PYTHON_EXE) scripts/$$run > $(BUILD)/pictures/$$script.log 2>&1; then \
	    echo "$$script passed a cut-off input"; status=1; \
	  elif tail -1 $(BUILD)/pictures/$$script.log | grep "^$$script: "; then \
	    :; \
	  else \
	    echo "$$script crashed on a cut-off input"; tail -3 $(BUILD)/pictures/$$script.log; status=1; \
	  fi; \
	done; \
	if $(PYTHON_EXE) scripts/ir_map.py $(PICTURE_CASES)/ir_small $(PICTURE_CASES)/small.def $(BUILD)/pictures/wide_ir.png \
	    "sign-off of build/signoff/diorite_mld/ir/VDD/tiles/of/the/worst/cell/pins" $(MACRO_LEFS) > $(BUILD)/pictures/wide_ir.log 2>&1; then \
	  echo "ir_map drew a caption wider than the picture"; status=1; \
	elif ! tail -1 $(BUILD)/pictures/wide_ir.log | grep "^ir_map: cannot fit"; then \
	  echo "ir_map crashed on a wide caption"; tail -3 $(BUILD)/pictures/wide_ir.log; status=1; \
	fi; \
	exit $$status

# CI
# Each step runs in a make of its own, up to CI_JOBS side by side, and writes a log and its result. The logs are
# printed in the order of CI_STEPS once every step has ended, and a step that failed or left no result fails the run
# by name. The long steps start first.
CI_STEPS := model-check unit test-register-cases bench-runs bench-coverage bench-mutants mutant-proof pictures-cases \
  ci-flow check-floorplan-cases stil-small atpg-cases eco1-function bist-accept-bad-input \
  reg-reset-bad-input reg-reset-rdata-bad-input
CI_FIRST := ci-flow bench-mutants mutant-proof bench-coverage eco1-function
CI_JOBS ?= 5
CI_FLAGS ?= THREADS=3 EARLY_JOBS=3 BENCH_JOBS=1 COVERAGE_JOBS=1 MUTANTS_JOBS=2
CI_LOGS := $(BUILD)/ci
CI_RUNS := $(addprefix ci-step-,$(CI_FIRST) $(filter-out $(CI_FIRST),$(CI_STEPS)))

# Only ci-flow and check-floorplan-cases (three threads), atpg-cases and bench-mutants and mutant-proof (two) use
# more than one thread. ci-flow, check-floorplan-cases and atpg-cases run one after the other, so five steps at a
# time hold nine threads at most. The longest chains are bench-mutants (about 16 minutes) and ci-flow with its
# two followers (about 18), so the run takes about as long as ci-flow's chain where 9 threads are free. The ECO's
# function checks (eco1-function) build the patched copy and the main bench again, beside them.
.PHONY: ci $(CI_RUNS)
ci-step-check-floorplan-cases: ci-step-ci-flow
ci-step-atpg-cases: ci-step-check-floorplan-cases

# A step's make runs its own targets one at a time, outside the jobserver of the steps.
$(CI_RUNS): ci-step-%:
	@start=$$(date +%s); \
	if MAKEFLAGS="$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))" $(MAKE) --no-print-directory $(CI_FLAGS) $* \
	    > $(CI_LOGS)/$*.log 2>&1; then result=passed; else result=failed; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$result $$seconds" > $(CI_LOGS)/$*.result; \
	echo "ci: $* $$result in $$seconds s"

ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -j $(CI_JOBS) $(CI_RUNS); \
	echo "ci: all steps ended in $$(( $$(date +%s) - start )) s"
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  cat $(CI_LOGS)/$$step.log; \
	  if [ "$$(cut -d' ' -f1 $(CI_LOGS)/$$step.result 2> /dev/null)" = passed ]; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "FAILED: $$step"; fi; \
	done; \
	echo "== step times"; \
	for step in $(CI_STEPS); do \
	  printf '%-22s %s\n' $$step "$$(cat $(CI_LOGS)/$$step.result 2> /dev/null || echo 'no result')"; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

$(BUILD) $(LOGS) $(STAMPS):
	mkdir -p $@

clean-flow:
	rm -rf $(BUILD)

# SCAN TEST PATTERNS
# The ATPG reads the final netlist, the kit's Liberty functions and the traced chains. Its fault simulator is
# compiled into the build folder, and the SAT top-off needs python-sat. Every limit is a count of conflicts or
# faults, so a run gives the same patterns at any thread count.
ATPG_DIR ?= $(BUILD)/atpg
ATPG_THREADS ?= 4
ATPG_SEED ?= 1
ATPG_CONFLICTS ?= 300 1000 20000
ATPG_REPEAT_DIR ?= $(ATPG_DIR)/repeat
ATPG_REPEAT_SEED ?= $(ATPG_SEED)
ATPG_REPEAT_THREADS ?= $(ATPG_THREADS)
TRANSITION_DIR ?= $(ATPG_DIR)/transition
TRANSITION_RAW := $(TRANSITION_DIR)/raw
TRANSITION_CONFLICTS ?= 1000 3000
TRANSITION_RAW_CONFLICTS ?= 0
TRANSITION_THREADS ?= 8
# Under the capture limit a random pattern that opens one clock gate in twenty, rather than one in ten, passes the
# limit more often: on the release 1.2 netlist its random phase detected 354,767 targets against 328,497.
TRANSITION_LIMITED_OPTIONS ?= --random-open 0.05
TRANSITION_FILL ?= low-power
TOPUP_DIR ?= $(ATPG_DIR)/topup
ATPG_WSA_LIMIT ?=
TRANSITION_SCRIPTS := scripts/atpg/transition.py scripts/atpg/frames.py scripts/atpg/atpg.py scripts/atpg/netmodel.py

# Arguments: output folder, seed, threads
define atpg_run
mkdir -p $(1)
python3 scripts/atpg/atpg.py $(NETSIM_NETLIST) --scan $(ATPG_DIR)/diorite_mld.scan --liberty $(LIBS_SS) $(MACRO_LIBS) \
  --faultsim $(ATPG_DIR)/faultsim --out $(1) --threads $(3) --seed $(2) --conflicts $(ATPG_CONFLICTS) \
  2>&1 | tee $(1)/atpg.log
grep -q '^atpg: test coverage' $(1)/atpg.log
endef

.PHONY: atpg atpg-repeat
atpg: $(ATPG_DIR)/diorite_mld.pat

$(ATPG_DIR)/faultsim: scripts/atpg/faultsim.cpp
	mkdir -p $(ATPG_DIR)
	g++ -O2 -std=c++17 -pthread -Wall -o $@ $<

$(ATPG_DIR)/diorite_mld.scan: $(NETSIM_NETLIST) scripts/scan_chains.py
	mkdir -p $(ATPG_DIR)
	python3 scripts/scan_chains.py $(NETSIM_NETLIST) --scan $@ > $(ATPG_DIR)/scan_chains.log || \
	  { cat $(ATPG_DIR)/scan_chains.log; exit 1; }

$(ATPG_DIR)/diorite_mld.pat: $(ATPG_DIR)/faultsim $(ATPG_DIR)/diorite_mld.scan scripts/atpg/atpg.py scripts/atpg/netmodel.py
	python3 -c 'import pysat' 2> /dev/null || python3 -m pip install python-sat
	$(call atpg_run,$(ATPG_DIR),$(ATPG_SEED),$(ATPG_THREADS))

# A second run into its own folder must give the same patterns, fault classes and coverage. The times line of
# the coverage report is left out of the comparison. ATPG_REPEAT_SETS picks the stuck-at run, the unlimited
# transition run (transition) and the transition run within the switching limits (limited).
ATPG_REPEAT_SETS ?= stuck_at transition

# Arguments: first folder, second folder, files compared byte for byte
define repeat_compare
for file in $(3); do \
  cmp -s $(1)/$$file $(2)/$$file || { echo "atpg-repeat: $(2)/$$file differs"; status=1; }; \
done; \
grep -v '^times' $(1)/coverage.txt > $(2)/coverage_first.txt; \
grep -v '^times' $(2)/coverage.txt > $(2)/coverage_second.txt; \
diff $(2)/coverage_first.txt $(2)/coverage_second.txt || status=1;
endef

atpg-repeat: $(ATPG_DIR)/diorite_mld.pat $(if $(filter transition,$(ATPG_REPEAT_SETS)),$(TRANSITION_RAW)/diorite_mld_transition.pat)
	$(if $(filter limited,$(ATPG_REPEAT_SETS)),@test -f $(TRANSITION_DIR)/diorite_mld_transition.pat -a -n "$(ATPG_WSA_LIMIT)" || \
	  { echo "atpg-repeat: FAIL the limited set needs $(TRANSITION_DIR)/diorite_mld_transition.pat and ATPG_WSA_LIMIT"; exit 1; })
	$(if $(filter stuck_at,$(ATPG_REPEAT_SETS)),$(call atpg_run,$(ATPG_REPEAT_DIR),$(ATPG_REPEAT_SEED),$(ATPG_REPEAT_THREADS)))
	$(if $(filter transition,$(ATPG_REPEAT_SETS)),$(call transition_run,$(ATPG_REPEAT_DIR)/transition,$(ATPG_REPEAT_SEED),$(ATPG_REPEAT_THREADS),$(TRANSITION_RAW_CONFLICTS)))
	$(if $(filter limited,$(ATPG_REPEAT_SETS)),$(call transition_run,$(ATPG_REPEAT_DIR)/limited,$(ATPG_REPEAT_SEED),$(ATPG_REPEAT_THREADS),$(TRANSITION_CONFLICTS),--limit $(ATPG_WSA_LIMIT) $(TRANSITION_LIMITED_OPTIONS)))
	status=0; \
	$(if $(filter stuck_at,$(ATPG_REPEAT_SETS)),$(call repeat_compare,$(ATPG_DIR),$(ATPG_REPEAT_DIR),diorite_mld.pat faults.txt untestable.csv redundant.txt)) \
	$(if $(filter transition,$(ATPG_REPEAT_SETS)),$(call repeat_compare,$(TRANSITION_RAW),$(ATPG_REPEAT_DIR)/transition,diorite_mld_transition.pat faults.txt cubes.txt activity.csv)) \
	$(if $(filter limited,$(ATPG_REPEAT_SETS)),$(call repeat_compare,$(TRANSITION_DIR),$(ATPG_REPEAT_DIR)/limited,diorite_mld_transition.pat faults.txt cubes.txt activity.csv)) \
	if [ $$status -ne 0 ]; then echo "atpg-repeat: FAIL the two runs differ"; exit 1; fi; \
	echo "atpg-repeat: PASS the two runs are identical ($(ATPG_REPEAT_SETS))"

# TRANSITION PATTERNS
# Launch on capture from the same netlist and chains, with the stuck-at run's classes for the shift class and the
# redundant faults. The unlimited set in transition/raw (by default the random phase alone, TRANSITION_RAW_CONFLICTS
# = 0) and a random-fill run of it are the calibration sets of the test power. atpg-screen generates the final set
# in transition/ within the switching limits of ATPG_WSA_LIMIT (lines "capture WSA" and "shift WSA", from make
# test-power-calibrate): random patterns above the capture limit are discarded, merged SAT cubes above it are split,
# and the compacted set is checked against both limits. atpg-production grades the stuck-at faults on the final set
# and keeps the stuck-at patterns that the rest need in topup/.

# Arguments: output folder, seed, threads, conflict limits, further options
define transition_run
mkdir -p $(1)
python3 scripts/atpg/transition.py $(NETSIM_NETLIST) --scan $(ATPG_DIR)/diorite_mld.scan --liberty $(LIBS_SS) $(MACRO_LIBS) \
  --faultsim $(ATPG_DIR)/faultsim --stuck-faults $(ATPG_DIR)/faults.txt --out $(1) --threads $(3) --seed $(2) \
  --conflicts $(4) --fill $(TRANSITION_FILL) $(5) 2>&1 | tee $(1)/transition.log
grep -q '^transition: at-speed coverage' $(1)/transition.log
endef

.PHONY: atpg-transition atpg-transition-random atpg-screen atpg-production
atpg-transition: $(TRANSITION_RAW)/diorite_mld_transition.pat

$(TRANSITION_RAW)/diorite_mld_transition.pat: $(ATPG_DIR)/diorite_mld.pat $(TRANSITION_SCRIPTS)
	$(call transition_run,$(TRANSITION_RAW),$(ATPG_SEED),$(ATPG_THREADS),$(TRANSITION_RAW_CONFLICTS))

# The same run with random fill of the don't-care bits, for the record of its pattern count, coverage and switching
# activity against the low-power fill's
atpg-transition-random: $(TRANSITION_DIR)/random_fill/diorite_mld_transition.pat

$(TRANSITION_DIR)/random_fill/diorite_mld_transition.pat: $(ATPG_DIR)/diorite_mld.pat $(TRANSITION_SCRIPTS)
	$(call transition_run,$(TRANSITION_DIR)/random_fill,$(ATPG_SEED),$(ATPG_THREADS),$(TRANSITION_RAW_CONFLICTS),--fill random)

atpg-screen: $(TRANSITION_RAW)/diorite_mld_transition.pat
	@test -n "$(ATPG_WSA_LIMIT)" || { echo "atpg-screen: FAIL no limit file, give ATPG_WSA_LIMIT=FILE"; exit 1; }
	$(call transition_run,$(TRANSITION_DIR),$(ATPG_SEED),$(TRANSITION_THREADS),$(TRANSITION_CONFLICTS),--limit $(ATPG_WSA_LIMIT) $(TRANSITION_LIMITED_OPTIONS))

atpg-production: $(ATPG_DIR)/diorite_mld.pat scripts/atpg/production.py
	@test -f $(TRANSITION_DIR)/diorite_mld_transition.pat || \
	  { echo "atpg-production: FAIL no transition set within the limits, run make atpg-screen first"; exit 1; }
	mkdir -p $(TOPUP_DIR)
	python3 scripts/atpg/production.py $(NETSIM_NETLIST) --scan $(ATPG_DIR)/diorite_mld.scan --liberty $(LIBS_SS) \
	  $(MACRO_LIBS) --faultsim $(ATPG_DIR)/faultsim --stuck $(ATPG_DIR) \
	  --transition $(TRANSITION_DIR)/diorite_mld_transition.pat --out $(TOPUP_DIR) --threads $(ATPG_THREADS) \
	  2>&1 | tee $(TOPUP_DIR)/production.log

# TEST PATTERNS
# The transition set within the limits and the top-up set are files that the STIL files and the views name. The
# switching limits come from the power calibration of the unlimited set and its random-fill run.
$(TRANSITION_DIR)/diorite_mld_transition.pat: $(TRANSITION_RAW)/diorite_mld_transition.pat $(TEST_POWER_LIMIT)
	$(MAKE) --no-print-directory atpg-screen ATPG_WSA_LIMIT=$(TEST_POWER_LIMIT)

$(TRANSITION_DIR)/faults.txt: $(TRANSITION_DIR)/diorite_mld_transition.pat ;
$(TRANSITION_RAW)/activity.csv: $(TRANSITION_RAW)/diorite_mld_transition.pat ;
$(TRANSITION_DIR)/random_fill/activity.csv: $(TRANSITION_DIR)/random_fill/diorite_mld_transition.pat ;

$(TOPUP_DIR)/diorite_mld_topup.pat: $(TRANSITION_DIR)/diorite_mld_transition.pat $(ATPG_DIR)/diorite_mld.pat \
  scripts/atpg/production.py
	$(MAKE) --no-print-directory atpg-production

# Each step reads the one before, so they run one at a time: the patterns and their STIL files, the simulation of
# every pattern, and the test power and test-cycle drop of the screened set.
TEST_PATTERN_STEPS := stil-views scan-test transition-test production-test test-power test-drop test-glitch

.PHONY: test-patterns
test-patterns:
	$(MAKE) --no-print-directory -j 1 $(TEST_PATTERN_STEPS)

# The transition flow on the small netlist of tests/cases/atpg, in a build folder of its own: each step must
# pass there, the patterns must match a cell-level simulation apart from the ATPG's model with every detected fault
# seen by its pattern, and each bad input must fail.
ATPG_CASES := $(BUILD)/atpg_cases
ATPG_CASES_MAKE := $(MAKE) --no-print-directory BUILD=$(ATPG_CASES) NETSIM_NETLIST=tests/cases/atpg/small.v ATPG_THREADS=2 \
  TRANSITION_THREADS=2
ATPG_CASES_RAW := $(ATPG_CASES)/atpg/transition/raw

.PHONY: atpg-cases
atpg-cases:
	rm -rf $(ATPG_CASES)
	$(ATPG_CASES_MAKE) atpg atpg-transition
	$(ATPG_CASES_MAKE) atpg-screen ATPG_WSA_LIMIT=tests/cases/atpg/small_limit.txt
	$(ATPG_CASES_MAKE) atpg-production
	$(ATPG_CASES_MAKE) atpg-repeat ATPG_REPEAT_THREADS=1 ATPG_REPEAT_SETS="stuck_at transition limited" \
	  ATPG_WSA_LIMIT=tests/cases/atpg/small_limit.txt
	python3 tests/cases/atpg/simulate_small.py tests/cases/atpg/small.v $(ATPG_CASES_RAW)/diorite_mld_transition.pat \
	  --liberty $(LIBS_SS) --faults $(ATPG_CASES_RAW)/faults.txt
	python3 tests/cases/atpg/simulate_small.py tests/cases/atpg/small.v \
	  $(ATPG_CASES)/atpg/transition/diorite_mld_transition.pat --liberty $(LIBS_SS) \
	  --faults $(ATPG_CASES)/atpg/transition/faults.txt
	@echo "== bad inputs"
	! $(ATPG_CASES_MAKE) atpg-screen
	! $(ATPG_CASES_MAKE) atpg-screen ATPG_WSA_LIMIT=tests/cases/atpg/missing_limit.txt
	! $(ATPG_CASES_MAKE) atpg-screen ATPG_WSA_LIMIT=tests/cases/atpg/bad_limit.txt
	! $(ATPG_CASES_MAKE) atpg-repeat ATPG_REPEAT_SETS=transition ATPG_REPEAT_SEED=2 ATPG_REPEAT_DIR=$(ATPG_CASES)/atpg/seed2
	python3 tests/cases/atpg/flip_unload.py $(ATPG_CASES_RAW)/diorite_mld_transition.pat $(ATPG_CASES)/flipped.pat
	! python3 tests/cases/atpg/simulate_small.py tests/cases/atpg/small.v $(ATPG_CASES)/flipped.pat --liberty $(LIBS_SS)
	sed 's/ core_rst_n 1 / core_rst_n 0 /' $(ATPG_CASES)/atpg/transition/diorite_mld_transition.pat > $(ATPG_CASES)/reset.pat
	! cmp -s $(ATPG_CASES)/reset.pat $(ATPG_CASES)/atpg/transition/diorite_mld_transition.pat
	mkdir -p $(ATPG_CASES)/reset && cp $(ATPG_CASES)/reset.pat $(ATPG_CASES)/reset/diorite_mld_transition.pat
	! $(ATPG_CASES_MAKE) atpg-production TRANSITION_DIR=$(ATPG_CASES)/reset TOPUP_DIR=$(ATPG_CASES)/reset/topup
	! python3 scripts/atpg/production.py tests/cases/atpg/small.v --scan $(ATPG_CASES)/atpg/diorite_mld.scan \
	  --liberty $(LIBS_SS) --faultsim $(ATPG_CASES)/atpg/faultsim --stuck $(ATPG_CASES)/atpg \
	  --transition $(ATPG_CASES)/atpg/transition/diorite_mld_transition.pat --out $(ATPG_CASES)/short_topup \
	  --threads 2 --topup-limit 0
	@echo "atpg-cases: PASS"
