# MEASUREMENTS
MEASURE ?= $(BUILD)/measure
MEASURE_DB ?= $(BUILD)/final/$(DESIGN).odb
MEASURE_NETLIST ?= $(BUILD)/final/$(DESIGN).v
MEASURE_THREADS ?= 2
export LIBS_TT = $(call cell_libs,TT)

BENCH_TOP := diorite_mld_tb
BENCH_FILE := tb/diorite_mld_tb.sv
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
