# MEASUREMENTS
MEASURE ?= $(BUILD)/measure
MEASURE_DB ?= $(BUILD)/final/$(DESIGN).odb
MEASURE_NETLIST ?= $(BUILD)/final/$(DESIGN).v
MEASURE_THREADS ?= 2
export LIBS_TT = $(call cell_libs,TT)

BENCH_TOP := diorite_mld_tb
TB_DIR ?= tb
BENCH_FILE := $(TB_DIR)/diorite_mld_tb.sv
SRAM_MODELS := tb/cells/fakeram_256x128.sv tb/cells/fakeram_256x64.sv
CELL_MODELS := $(KIT_DIR)/verilog/stdcell
RTL_SIM = $(SIM_TOOL) sim -f $(RTL_LIST) $(SRAM_MODELS) tb/cells/icg_model.sv $(BENCH_FILE) \
  --top $(BENCH_TOP) --threads $(MEASURE_THREADS)
# Flops without a reset would start unknown in the netlist run and hide their cones from the activity. The cell
# models' flops and latches start from one seed's random values, and the registers of always_ff blocks (the SRAM
# models' read data) at zero. Memory words stay unknown until written, so a read of an unwritten word still shows.
MEASURE_SEED ?= 1
GATE_START = -initreg random:$(MEASURE_SEED) --x-initial 0
GATE_SIM = $(SIM_TOOL) sim $(MEASURE)/cells/*.v $(SRAM_MODELS) $(MEASURE_NETLIST) $(BENCH_FILE) \
  --top $(BENCH_TOP) -nospecify $(GATE_START) --threads $(MEASURE_THREADS)
ACTIVITY_FLAGS = --activity-scope $(BENCH_TOP).dut --activity-from $$from -timeout $$to --status-ended

.PHONY: clock-insertion power-ratios bist-power bist-power-cells outline-check measure-cases

# CLOCK INSERTION
clock-insertion: $(MEASURE_DB)
	mkdir -p $(MEASURE)/clock
	status=0; \
	for corner in ss ff; do \
	  CORNER=$$corner MEASURE_DB=$(MEASURE_DB) REPORT=$(MEASURE)/clock/$$corner.txt \
	    $(PNR_CMD) scripts/clock_insertion.tcl > $(MEASURE)/clock/$$corner.log 2>&1 || status=1; \
	  grep -E '^(clock|fault|CLOCK_INSERTION)' $(MEASURE)/clock/$$corner.txt || { tail -5 $(MEASURE)/clock/$$corner.log; status=1; }; \
	done; \
	exit $$status

# CELL MODELS
# The kit's models carry the RVT names only, so each flavor gets a renamed copy. Their UDP instances get names,
# which the simulator requires, and the physical cells get empty modules.
$(MEASURE)/cells/physical.v: $(MEASURE_NETLIST)
	mkdir -p $(@D)
	for model in $(CELL_MODELS)/asap7sc7p5t_*.v; do \
	  for vt in L R SL; do \
	    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model \
	      | awk '{ if (match($$0, /^[ \t]*altos_[a-z0-9_]+[ \t]*\(/)) { count++; sub(/[ \t]*\(/, " udp" count " ("); } print }' \
	      > $(@D)/$$(basename $$model | sed "s/_RVT_/_$${vt}VT_/"); \
	  done; \
	done
	grep -oE '^ (FILLER|DECAP|TAPCELL)[A-Za-z0-9_]+' $< | sort -u | sed -E 's/^ (.*)/module \1; endmodule/' > $@

# WORKLOAD RUNS
# The RTL run gives the window that the netlist run then records, since the activity must start before the bench
# prints it. The netlist run stops at the window's end, where the simulator exits 1 and states the time-out.
$(MEASURE)/rtl/%.log: $(RTL_LIST) $(RTL_FILES) $(BENCH_FILE) $(SRAM_MODELS)
	mkdir -p $(@D)
	$(RTL_SIM) +test=$* > $@ 2>&1

$(MEASURE)/gate/%.saif: $(MEASURE)/rtl/%.log $(MEASURE)/cells/physical.v $(MEASURE_NETLIST) $(BENCH_FILE) \
  tools/measure.mk
	mkdir -p $(@D)
	python3 scripts/power_ratios.py window $< > $(MEASURE)/gate/$*.window
	read -r from to < $(MEASURE)/gate/$*.window && \
	  { $(GATE_SIM) +test=$* --activity $@ $(ACTIVITY_FLAGS) --status $(MEASURE)/gate/$*.status \
	      > $(MEASURE)/gate/$*.log 2>&1 || grep -q '^timeout' $(MEASURE)/gate/$*.status; }

$(MEASURE)/power/%.txt: $(MEASURE)/gate/%.saif $(MEASURE_DB) scripts/power_ratios.tcl scripts/power_ratios.py
	mkdir -p $(@D)
	python3 scripts/power_ratios.py pins $(MEASURE_NETLIST) $< $(MEASURE)/gate/$*.pins.saif
	MEASURE_DB=$(MEASURE_DB) ACTIVITY=$(MEASURE)/gate/$*.pins.saif ACTIVITY_SCOPE=$(BENCH_TOP)/dut REPORT=$@ \
	  $(PNR_CMD) scripts/power_ratios.tcl > $(MEASURE)/power/$*.log 2>&1

power-ratios: $(foreach run,workload partial idle,$(MEASURE)/power/$(run).txt)
	python3 scripts/power_ratios.py ratios $(MEASURE) | tee $(MEASURE)/power_ratios.txt

# BIST SESSIONS
# The RTL dump gives each session's window. Every session needs a netlist run of its own, which stops at its end.
$(MEASURE)/rtl/bist.vcd: $(RTL_LIST) $(RTL_FILES) $(BENCH_FILE) $(SRAM_MODELS)
	mkdir -p $(@D)
	$(RTL_SIM) +test=bist -vcd $@ > $(MEASURE)/rtl/bist.log 2>&1

$(MEASURE)/bist/sessions.txt: $(MEASURE)/rtl/bist.vcd scripts/bist_power.py
	mkdir -p $(@D)
	python3 scripts/bist_power.py sessions $< > $@

$(MEASURE)/gate/bist%.saif: $(MEASURE)/bist/sessions.txt $(MEASURE)/cells/physical.v $(MEASURE_NETLIST) $(BENCH_FILE) \
  tools/measure.mk
	mkdir -p $(@D)
	python3 scripts/bist_power.py window $< $* > $(MEASURE)/gate/bist$*.window
	read -r from to < $(MEASURE)/gate/bist$*.window && \
	  { $(GATE_SIM) +test=bist --activity $@ $(ACTIVITY_FLAGS) --status $(MEASURE)/gate/bist$*.status \
	      > $(MEASURE)/gate/bist$*.log 2>&1 || grep -q '^timeout' $(MEASURE)/gate/bist$*.status; }

bist-power: $(foreach run,workload bist1 bist2 bist3,$(MEASURE)/power/$(run).txt) $(MEASURE)/bist/sessions.txt
	python3 scripts/bist_power.py compare $(MEASURE) | tee $(MEASURE)/bist_power.txt

.SECONDARY: $(foreach run,workload partial idle bist1 bist2 bist3,$(MEASURE)/gate/$(run).saif) \
  $(foreach run,workload partial idle,$(MEASURE)/rtl/$(run).log)
.INTERMEDIATE: $(MEASURE)/rtl/bist.vcd

# POWER BY PART
# The full load and the BIST sessions by part of the design: each run's activity is read again, as for its own
# report, and written per instance; the parts must add up to the run's own standard-cell power.
CELL_RUNS := workload bist1 bist2 bist3
$(MEASURE)/power/%.cells.txt: $(MEASURE)/power/%.txt scripts/power_ratios.tcl
	MEASURE_DB=$(MEASURE_DB) ACTIVITY=$(MEASURE)/gate/$*.pins.saif ACTIVITY_SCOPE=$(BENCH_TOP)/dut \
	  REPORT=$(MEASURE)/power/$*.cells.power INSTANCE_REPORT=$@ \
	  $(PNR_CMD) scripts/power_ratios.tcl > $(MEASURE)/power/$*.cells.log 2>&1

bist-power-cells: $(foreach run,$(CELL_RUNS),$(MEASURE)/power/$(run).cells.txt) scripts/power_cells.py
	python3 scripts/power_cells.py $(MEASURE) $(BUILD)/final/$(DESIGN).def $(CELL_RUNS) > $(MEASURE)/power_cells.txt; \
	  status=$$?; cat $(MEASURE)/power_cells.txt; exit $$status

# OUTLINE
outline-check: $(BUILD)/final/$(DESIGN).def
	python3 scripts/outline.py $< $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# BAD CASES
# Each case spoils one input, and the check must fail on it. The power and BIST cases lay one file over a
# consistent set of small reports, which must pass alone.
measure-cases: $(MEASURE_DB)
	mkdir -p $(MEASURE)/cases
	status=0; \
	for case in tests/cases/measure/clock_*.tcl; do \
	  log=$(MEASURE)/cases/$$(basename $$case .tcl).log; \
	  if MEASURE_CASE=$$case CORNER=ss MEASURE_DB=$(MEASURE_DB) REPORT=$(MEASURE)/cases/$$(basename $$case .tcl).txt \
	      $(PNR_CMD) scripts/clock_insertion.tcl > $$log 2>&1; then \
	    echo "clock_insertion passed the bad case $$case"; status=1; \
	  else \
	    grep -E '^(CASE|fault|CLOCK_INSERTION)' $$log; \
	  fi; \
	done; \
	if python3 scripts/outline.py tests/cases/measure/outline_wide.def $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS); then \
	  echo "outline passed the bad case"; status=1; \
	fi; \
	python3 scripts/power_ratios.py ratios tests/cases/measure/base > /dev/null || { echo "the power base case fails"; status=1; }; \
	python3 scripts/bist_power.py compare tests/cases/measure/base > /dev/null || { echo "the BIST base case fails"; status=1; }; \
	for case in tests/cases/measure/power_* tests/cases/measure/bist_*; do \
	  folder=$(MEASURE)/cases/$$(basename $$case); \
	  rm -rf $$folder && cp -r tests/cases/measure/base $$folder && cp -r $$case/. $$folder/; \
	  script=$$(case $$case in *power_*) echo "power_ratios.py ratios";; *) echo "bist_power.py compare";; esac); \
	  echo "CASE $$case"; \
	  if python3 scripts/$$script $$folder > $$folder.txt; then \
	    echo "$$script passed the bad case $$case"; status=1; \
	  fi; \
	  tail -1 $$folder.txt; \
	done; \
	for case in cells_base cells_cut cells_lost_row; do \
	  folder=$(MEASURE)/cases/$$case; \
	  rm -rf $$folder && cp -r tests/cases/measure/base $$folder && cp -r tests/cases/measure/$$case/. $$folder/; \
	  echo "CASE $$case"; \
	  python3 scripts/power_cells.py $$folder tests/cases/measure/cells_base/final.def bist1 > $$folder.txt; result=$$?; \
	  tail -1 $$folder.txt; \
	  if [ $$case = cells_base ]; then \
	    [ $$result -eq 0 ] || { echo "the power-by-part base case fails"; status=1; }; \
	  elif [ $$result -eq 0 ]; then \
	    echo "power_cells.py passed the bad case $$case"; status=1; \
	  fi; \
	done; \
	exit $$status

# TEST POWER
# Each point is a transition pattern measured with its own fill. The bench runs the pattern and the one before it
# from the STIL file and prints the windows, then one run records the shift that loads the pattern and another the
# cycle from its launch to its capture edge. The second top ends each run at the end of its window, and the power
# script reads the activity as for the full load.
TEST_POWER := $(MEASURE)/test_power
TEST_POWER_RAW ?= $(ATPG_DIR)/transition/raw
TEST_POWER_SET ?= $(ATPG_DIR)/transition
TEST_POWER_RANDOM_RUN ?= $(ATPG_DIR)/transition/random_fill
TEST_POWER_LIMIT ?= $(TEST_POWER)/wsa_limit.txt
TEST_POWER_CAPTURE ?= 4
# The final set is measured at its 32 highest capture activities, its 2 highest shift activities and 16 patterns
# drawn from the rest.
TEST_POWER_FINAL_CAPTURE ?= 32
TEST_POWER_FINAL_DRAW ?= 16
TEST_POWER_SEED ?= 1
TEST_POWER_SHIFT ?= 2
TEST_POWER_SPREAD ?= 2
TEST_POWER_RANDOM ?= 2
TEST_POWER_JOBS ?= 4
TEST_POWER_WRITER := scripts/stil_write.py
TEST_POWER_READER := scripts/stil_read.py
TEST_POWER_BENCH := $(TB_DIR)/netlist/stil_test_tb.sv
# An activity run takes about two minutes on one thread or two, against seconds without the record, so the shift
# and capture runs of a point go side by side on one thread each.
TEST_POWER_SIM = $(SIM_TOOL) sim -nospecify $(GATE_START) --threads 1 --top stil_test_tb \
  --top window_end $(TEST_POWER_BENCH) $(TB_DIR)/netlist/window_end.sv $(NETSIM_CELLS) $(NETSIM_SRAMS) $(MEASURE_NETLIST)

# The random-fill run of the ATPG adds its worst patterns to the calibration, which then spans the activity of both
# fills.
TEST_POWER_RANDOM_PAT := $(TEST_POWER_RANDOM_RUN)/diorite_mld_transition.pat
TEST_POWER_RANDOM_TABLE := $(TEST_POWER_RANDOM_RUN)/activity.csv

# Arguments: folder, with points.txt and one STIL file for each fill (low.stil, random.stil). The points run
# TEST_POWER_JOBS at a time, each in a subshell of its own.
define test_power_measure
mkdir -p $(1)/data $(1)/gate $(1)/power
running=0; failed=0; \
while read -r pattern fill; do \
  ( \
    name=p$${pattern}_$${fill}; \
    python3 $(TEST_POWER_READER) $(1)/$$fill.stil --netlist $(MEASURE_NETLIST) --out $(1)/data/$$name \
      --patterns $$(( pattern > 0 ? pattern - 1 : 0 )),$$pattern > $(1)/data/$$name.log 2>&1 || \
      { tail -5 $(1)/data/$$name.log; exit 1; }; \
    $(TEST_POWER_SIM) +incdir+$(1)/data/$$name +windows > $(1)/gate/$$name.log 2>&1 || \
      { tail -5 $(1)/gate/$$name.log; exit 1; }; \
    python3 scripts/test_power.py windows $(1)/gate/$$name.log $$pattern > $(1)/gate/$$name.windows || \
      { cat $(1)/gate/$$name.windows; exit 1; }; \
    for phase in shift capture; do \
      run=$${name}_$$phase; \
      read -r from to <<< "$$(sed -n "s/^$$phase //p" $(1)/gate/$$name.windows)"; \
      $(TEST_POWER_SIM) +incdir+$(1)/data/$$name +window_end_ps=$$to --activity $(1)/gate/$$run.saif \
        --activity-scope stil_test_tb.dut --activity-from $$from < /dev/null > $(1)/gate/$$run.log 2>&1 & \
    done; \
    wait -n && wait -n || { tail -5 $(1)/gate/$${name}_*.log; wait; exit 1; }; \
    for phase in shift capture; do \
      run=$${name}_$$phase; \
      python3 scripts/power_ratios.py pins $(MEASURE_NETLIST) $(1)/gate/$$run.saif $(1)/gate/$$run.pins.saif || exit 1; \
      MEASURE_DB=$(MEASURE_DB) ACTIVITY=$(1)/gate/$$run.pins.saif ACTIVITY_SCOPE=stil_test_tb/dut \
        REPORT=$(1)/power/$$run.txt $(PNR_CMD) scripts/power_ratios.tcl > $(1)/power/$$run.log 2>&1 || \
        { tail -5 $(1)/power/$$run.log; exit 1; }; \
    done; \
    echo "test power: pattern $$pattern, $$fill fill, measured"; \
  ) < /dev/null & \
  running=$$((running + 1)); \
  if [ $$running -ge $(TEST_POWER_JOBS) ]; then wait -n || failed=1; running=$$((running - 1)); fi; \
done < $(1)/points.txt; \
while [ $$running -gt 0 ]; do wait -n || failed=1; running=$$((running - 1)); done; \
[ $$failed -eq 0 ]
endef

.PHONY: test-power-calibrate test-power test-drop test-drop-reference test-power-cases

# CALIBRATION
# The worst patterns of the unscreened set by each activity, a few spread below them, and the worst of a
# random-fill run set the threshold of the ATPG's power screen. The full-load limit comes from this build's BIST
# power report.
test-power-calibrate: $(TEST_POWER_LIMIT)

$(TEST_POWER_LIMIT): $(TEST_POWER_RAW)/diorite_mld_transition.pat $(TEST_POWER_RAW)/activity.csv \
  $(TEST_POWER_RANDOM_PAT) $(TEST_POWER_RANDOM_TABLE) $(MEASURE)/power/workload.txt $(NETSIM_CELLS) \
  $(MEASURE_NETLIST) scripts/test_power.py $(TB_DIR)/netlist/window_end.sv | bist-power
	rm -rf $(TEST_POWER)/calibrate && mkdir -p $(TEST_POWER)/calibrate
	python3 $(TEST_POWER_WRITER) $(TEST_POWER_RAW)/diorite_mld_transition.pat --scan $(ATPG_DIR)/diorite_mld.scan \
	  -o $(TEST_POWER)/calibrate/low.stil
	$(if $(TEST_POWER_RANDOM_PAT),python3 $(TEST_POWER_WRITER) $(TEST_POWER_RANDOM_PAT) \
	  --scan $(ATPG_DIR)/diorite_mld.scan -o $(TEST_POWER)/calibrate/random.stil)
	python3 scripts/test_power.py pick $(TEST_POWER_RAW)/activity.csv --capture $(TEST_POWER_CAPTURE) \
	  --shift $(TEST_POWER_SHIFT) --spread $(TEST_POWER_SPREAD) --random $(TEST_POWER_RANDOM) \
	  $(if $(TEST_POWER_RANDOM_TABLE),--random-activity $(TEST_POWER_RANDOM_TABLE)) > $(TEST_POWER)/calibrate/points.txt
	$(call test_power_measure,$(TEST_POWER)/calibrate)
	python3 scripts/test_power.py calibrate $(TEST_POWER)/calibrate $(TEST_POWER)/calibrate/points.txt \
	  $(TEST_POWER_RAW)/activity.csv $(MEASURE)/bist_power.txt \
	  $(if $(TEST_POWER_RANDOM_TABLE),--random-activity $(TEST_POWER_RANDOM_TABLE)) \
	  --threshold $@.new --fit $(TEST_POWER)/fit.txt > $(TEST_POWER)/calibration.txt; \
	  status=$$?; cat $(TEST_POWER)/calibration.txt; exit $$status
	mv $@.new $@

# FINAL SET
# The worst patterns of the screened set are measured from a STIL file written for it as for the hand-off, and the
# report sets them, the calibration points and the whole set's activity against the full-load limit.
test-power: $(TEST_POWER_LIMIT) $(TEST_POWER_SET)/diorite_mld_transition.pat $(TEST_POWER_SET)/activity.csv \
  $(NETSIM_CELLS) $(MEASURE_NETLIST) | bist-power
	rm -rf $(TEST_POWER)/final && mkdir -p $(TEST_POWER)/final
	python3 $(TEST_POWER_WRITER) $(TEST_POWER_SET)/diorite_mld_transition.pat --scan $(ATPG_DIR)/diorite_mld.scan \
	  -o $(TEST_POWER)/final/low.stil
	python3 scripts/test_power.py pick $(TEST_POWER_SET)/activity.csv --capture $(TEST_POWER_FINAL_CAPTURE) \
	  --shift $(TEST_POWER_SHIFT) --spread 0 --random 0 --draw $(TEST_POWER_FINAL_DRAW) --seed $(TEST_POWER_SEED) \
	  > $(TEST_POWER)/final/points.txt
	$(call test_power_measure,$(TEST_POWER)/final)
	python3 scripts/test_power.py report $(TEST_POWER)/final $(TEST_POWER)/final/points.txt \
	  $(TEST_POWER_SET)/activity.csv $(MEASURE)/bist_power.txt \
	  --calibration $(TEST_POWER)/calibrate $(TEST_POWER)/calibrate/points.txt $(TEST_POWER_RAW)/activity.csv \
	  $(if $(TEST_POWER_RANDOM_TABLE),--calibration-random $(TEST_POWER_RANDOM_TABLE)) \
	  --threshold $(TEST_POWER_LIMIT) --fit $(TEST_POWER)/fit.txt --worst $(TEST_POWER)/worst_capture.txt \
	  > $(TEST_POWER)/report.txt; status=$$?; cat $(TEST_POWER)/report.txt; exit $$status

# GLITCH SHARE
# The worst measured launch-to-capture cycle runs again with the SS delays of the final layout (SDF from the flow's
# extraction), through the kit's cell models with their specify blocks at a 1 ps precision. Zero-delay activity
# counts no glitches, and the two runs of the window give their share.
TEST_GLITCH := $(TEST_POWER)/glitch

.PHONY: test-glitch
test-glitch: $(TEST_POWER)/worst_capture.txt $(MEASURE)/cells/physical.v scripts/write_sdf.tcl scripts/test_power.py \
  | bist-power
	rm -rf $(TEST_GLITCH) && mkdir -p $(TEST_GLITCH)/cells $(TEST_GLITCH)/gate $(TEST_GLITCH)/power
	for model in $(MEASURE)/cells/*.v; do \
	  sed 's#^`timescale 1ns/10ps#`timescale 1ns/1ps#' $$model > $(TEST_GLITCH)/cells/$$(basename $$model); \
	done
	MEASURE_DB=$(MEASURE_DB) SDF=$(TEST_GLITCH)/ss.sdf $(PNR_CMD) scripts/write_sdf.tcl > $(TEST_GLITCH)/sdf.log 2>&1 || \
	  { tail -5 $(TEST_GLITCH)/sdf.log; exit 1; }
	read -r name pattern stretch mw < $(TEST_POWER)/worst_capture.txt && \
	read -r from to <<< "$$(sed -n 's/^capture //p' $(TEST_POWER)/final/gate/$$name.windows)" && \
	run=$${name}_capture && \
	{ $(SIM_TOOL) sim $(GATE_START) --threads 1 -sdf max:stil_test_tb.dut=$(TEST_GLITCH)/ss.sdf --top stil_test_tb \
	    --top window_end +incdir+$(TEST_POWER)/final/data/$$name $(TEST_POWER_BENCH) $(TB_DIR)/netlist/window_end.sv \
	    $(TEST_GLITCH)/cells/*.v $(NETSIM_SRAMS) $(MEASURE_NETLIST) +window_end_ps=$$to \
	    --activity $(TEST_GLITCH)/gate/$$run.saif --activity-scope stil_test_tb.dut --activity-from $$from \
	    < /dev/null > $(TEST_GLITCH)/gate/$$run.log 2>&1 || { tail -5 $(TEST_GLITCH)/gate/$$run.log; exit 1; }; } && \
	python3 scripts/power_ratios.py pins $(MEASURE_NETLIST) $(TEST_GLITCH)/gate/$$run.saif \
	  $(TEST_GLITCH)/gate/$$run.pins.saif && \
	{ MEASURE_DB=$(MEASURE_DB) ACTIVITY=$(TEST_GLITCH)/gate/$$run.pins.saif ACTIVITY_SCOPE=stil_test_tb/dut \
	    REPORT=$(TEST_GLITCH)/power/$$run.txt $(PNR_CMD) scripts/power_ratios.tcl > $(TEST_GLITCH)/power/$$run.log 2>&1 || \
	    { tail -5 $(TEST_GLITCH)/power/$$run.log; exit 1; }; } && \
	python3 scripts/test_power.py glitch $(TEST_POWER)/final $(TEST_GLITCH) $$run $$from $$to $(MEASURE)/bist_power.txt \
	  | tee $(TEST_GLITCH)/report.txt; exit $${PIPESTATUS[0]}

# STATIC DROP OF THE TEST CYCLE
# The worst measured launch-to-capture cycle of the final set is read again per instance. The grid is solved per
# rail at 1.25 times its power against 3 %, at its own power against 2.4 %, and at the full load of the BIST basis,
# all from the feed points of the sign-off configuration.
TEST_DROP := $(TEST_POWER)/drop
TEST_DROP_SUPPLY ?= 0.70
TEST_DROP_PICTURE ?= $(PICTURES_DIR)/test_drop.png
TEST_DROP_SET ?= transition

# Arguments: case folder, power scale
define test_drop_solve
python3 scripts/test_drop.py sources $(SIGNOFF_CONFIG) $(1) --supply $(TEST_DROP_SUPPLY)
for net in VDD VSS; do \
  MEASURE_DB=$(MEASURE_DB) DROP_NET=$$net DROP_SUPPLY=$(TEST_DROP_SUPPLY) POWER_SCALE=$(2) DROP_DIR=$(1) \
    $(PNR_CMD) scripts/test_drop.tcl > $(1)/$$net.log 2>&1 || { tail -5 $(1)/$$net.log; exit 1; }; \
done
endef

test-drop: $(TEST_POWER)/worst_capture.txt $(MEASURE)/power/workload.cells.txt scripts/test_drop.py \
  scripts/test_drop.tcl
	rm -rf $(TEST_DROP) && mkdir -p $(TEST_DROP)
	read -r name pattern stretch mw < $(TEST_POWER)/worst_capture.txt && \
	  MEASURE_DB=$(MEASURE_DB) ACTIVITY=$(TEST_POWER)/final/gate/$${name}_capture.pins.saif \
	    ACTIVITY_SCOPE=stil_test_tb/dut REPORT=$(TEST_DROP)/cycle.power INSTANCE_REPORT=$(TEST_DROP)/cycle.cells.txt \
	    $(PNR_CMD) scripts/power_ratios.tcl > $(TEST_DROP)/cycle.log 2>&1 && \
	  for scale in 125 100; do \
	    python3 scripts/test_drop.py powers $(TEST_DROP)/cycle_$$scale --report $(TEST_DROP)/cycle.cells.txt \
	      --stretch $$stretch || exit 1; \
	  done
	$(call test_drop_solve,$(TEST_DROP)/cycle_125,1.25)
	$(call test_drop_solve,$(TEST_DROP)/cycle_100,1.0)
	python3 scripts/test_drop.py powers $(TEST_DROP)/full --report $(MEASURE)/power/workload.cells.txt
	$(call test_drop_solve,$(TEST_DROP)/full,1.0)
	read -r name pattern stretch mw < $(TEST_POWER)/worst_capture.txt; status=0; \
	{ python3 scripts/test_drop.py check $(TEST_DROP)/cycle_125 --label "pattern $$pattern at 1.25 times" \
	    --limit 3.0 --supply $(TEST_DROP_SUPPLY) || status=1; \
	  python3 scripts/test_drop.py check $(TEST_DROP)/cycle_100 --label "pattern $$pattern" \
	    --limit 2.4 --supply $(TEST_DROP_SUPPLY) || status=1; \
	  python3 scripts/test_drop.py check $(TEST_DROP)/full --label "full load" \
	    --limit 2.4 --supply $(TEST_DROP_SUPPLY) || status=1; } > $(TEST_DROP)/report.txt; \
	cat $(TEST_DROP)/report.txt; \
	$(PYTHON_EXE) scripts/ir_map.py $(TEST_DROP)/cycle_125 $(BUILD)/final/$(DESIGN).def $(TEST_DROP_PICTURE) \
	  "$(TEST_DROP_SET) pattern $$pattern, worst cycle at 1.25 times (estimate)" $(MACRO_LEFS) \
	  || status=1; \
	exit $$status

# The sign-off's own per-instance power, with its macro estimates, solved by the same script as the test cycle,
# beside the drop that the last full sign-off gave.
test-drop-reference: scripts/test_drop.py scripts/test_drop.tcl
	rm -rf $(TEST_POWER)/drop_reference
	python3 scripts/test_drop.py powers $(TEST_POWER)/drop_reference --table $(IR_DIR)/../power/instances.tsv \
	  --limits signoff/$(DESIGN).limits.toml
	$(call test_drop_solve,$(TEST_POWER)/drop_reference,1.0)
	python3 scripts/test_drop.py check $(TEST_POWER)/drop_reference --label "sign-off power" --limit 2.4 \
	  --supply $(TEST_DROP_SUPPLY) --reference $(IR_DIR) | tee $(TEST_POWER)/drop_reference.txt

# BAD INPUTS OF THE TEST POWER SCRIPTS
# The generator writes a consistent base of each kind and a spoiled copy for each case: the base must pass and every
# case must fail. The last case solves the real grid with the power of a hundred instances left out.
TEST_POWER_CASES := $(TEST_POWER)/cases
test-power-cases: $(MEASURE)/power/workload.cells.txt
	python3 tests/cases/test_power/make_cases.py $(TEST_POWER_CASES)
	base=$(TEST_POWER_CASES)/calibrate/base; status=0; \
	for group in calibrate report windows drop; do \
	  for folder in $(TEST_POWER_CASES)/$$group/*; do \
	    case $$group in \
	      calibrate) command="scripts/test_power.py calibrate $$folder $$folder/points.txt $$folder/activity.csv \
	        $$folder/bist_power.txt --random-activity $$folder/random_activity.csv --threshold $$folder/limit.txt \
	        --fit $$folder/fit.txt";; \
	      report) command="scripts/test_power.py report $$folder $$folder/points.txt $$folder/activity.csv \
	        $$folder/bist_power.txt --calibration $$base $$base/points.txt $$base/activity.csv \
	        --calibration-random $$base/random_activity.csv --threshold $$base/limit.txt --fit $$base/fit.txt \
	        --worst $$folder/worst.txt";; \
	      windows) command="scripts/test_power.py windows $$folder/bench.log 6";; \
	      drop) command="scripts/test_drop.py check $$folder --label case --limit 3.0 --supply 0.70";; \
	    esac; \
	    python3 $$command > $$folder.log 2>&1; result=$$?; \
	    echo "CASE $$group/$$(basename $$folder): $$(cat $$folder/reason.txt)"; \
	    tail -1 $$folder.log; \
	    if [ $$(basename $$folder) = base ]; then \
	      [ $$result -eq 0 ] || { echo "the $$group base case fails"; status=1; }; \
	    elif [ $$result -eq 0 ]; then \
	      echo "$$group passed the bad case $$folder"; status=1; \
	    elif ! tail -1 $$folder.log | grep -q '^TEST_\(POWER\|POWER_CALIBRATE\|DROP\) FAIL'; then \
	      echo "$$group crashed on $$folder"; status=1; \
	    fi; \
	  done; \
	done; \
	folder=$(TEST_POWER_CASES)/drop_lost_power; \
	python3 scripts/test_drop.py powers $$folder --report $(MEASURE)/power/workload.cells.txt > /dev/null && \
	  sed -i '1,100d' $$folder/instances.power && \
	  python3 scripts/test_drop.py sources $(SIGNOFF_CONFIG) $$folder --supply $(TEST_DROP_SUPPLY) > /dev/null && \
	  MEASURE_DB=$(MEASURE_DB) DROP_NET=VDD DROP_SUPPLY=$(TEST_DROP_SUPPLY) POWER_SCALE=1.0 DROP_DIR=$$folder \
	    $(PNR_CMD) scripts/test_drop.tcl > $$folder/VDD.log 2>&1 && \
	  cp $$folder/VDD.log $$folder/VSS.log || { echo "the grid case did not run"; status=1; }; \
	echo "CASE drop_lost_power: the power file of the full load without its first hundred instances"; \
	if python3 scripts/test_drop.py check $$folder --label case --limit 2.4 --supply $(TEST_DROP_SUPPLY) \
	    > $$folder.log 2>&1; then \
	  echo "test_drop.py passed the bad case $$folder"; status=1; \
	fi; \
	tail -1 $$folder.log; \
	exit $$status
