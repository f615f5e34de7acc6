# UNIT BENCHES
# A run passes when the simulator exits 0, the log holds no FAIL, and its last line says PASS.
UNIT_BUILD ?= build/unit
UNIT_PREFIX ?=
UNIT_RUNS := \
  lanes:lanes_tb:-G,LANES=6 lanes:lanes_tb:-G,LANES=8 lanes:lanes_tb:-G,LANES=12,+gaps=20 \
  whiten:whiten_tb:-G,LANES=6,+gaps=0 whiten:whiten_tb:-G,LANES=6,+gaps=1,+seed=2 \
  whiten:whiten_tb:-G,LANES=8,+gaps=0 whiten:whiten_tb:-G,LANES=12,+gaps=1,+seed=3 \
  posterior:posterior_tb: combiner:combiner_tb: combiner:combiner_tb:-G,LANES=8 combiner:combiner_tb:-G,LANES=4 \
  sequencer:sequencer_tb:+case=framing sequencer:sequencer_tb:+case=short_pairs,+valid=80,+ready=60,+stall=4000 \
  sequencer:sequencer_tb:+case=empty_pairs sequencer:sequencer_tb:+case=cut_slot0 sequencer:sequencer_tb:+case=cut_slot1 \
  regs:regs_tb: tap:tap_tb: mbist:mbist_tb: sram:sram_tb:-G,WIDTH=128 sram:sram_tb:-G,WIDTH=64

.PHONY: unit
unit:
	@mkdir -p $(UNIT_BUILD)
	@passed=0; failed=0; \
	for run in $(UNIT_RUNS); do \
	  list=$${run%%:*}; rest=$${run#*:}; top=$${rest%%:*}; args=$$(echo $${rest#*:} | tr ',' ' '); \
	  log=$(UNIT_BUILD)/$$(echo $$run | tr ':+=/,' '_____').log; \
	  sed 's#^#$(UNIT_PREFIX)#' $(UNIT_PREFIX)tb/unit/$$list.f > $(UNIT_BUILD)/$$list.f; \
	  if $(SIM_TOOL) sim -f $(UNIT_BUILD)/$$list.f --top $$top --seed 1 $$args > $$log 2>&1 \
	    && ! grep -q FAIL $$log && grep -v '^ *$$' $$log | tail -1 | grep -q PASS; then \
	    passed=$$((passed + 1)); echo "pass $$top $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top $$args ($$log)"; \
	  fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# TEST REGISTER BAD INPUTS
# Each case patches both SRAM wrappers in a copy of the RTL. The wrapper bench must end in BENCH FAIL at both widths,
# with every line of the case's .expect file in one of its FAIL lines, and must pass on an unpatched copy.
TEST_REGISTER_BUILD ?= build/test_register
TEST_REGISTER_CASES := $(basename $(notdir $(wildcard tests/cases/test_register/*.patch)))

.PHONY: test-register-cases
test-register-cases:
	@test -n "$(TEST_REGISTER_CASES)" || { echo "test-register-cases: no patch in tests/cases/test_register"; exit 1; }
	@rm -rf $(TEST_REGISTER_BUILD)
	@passed=0; failed=0; \
	for case in clean $(TEST_REGISTER_CASES); do \
	  copy=$(TEST_REGISTER_BUILD)/$$case; \
	  mkdir -p $$copy/rtl; \
	  cp rtl/*.sv $$copy/rtl/; \
	  if [ $$case != clean ] && ! patch --fuzz=0 -s -d $$copy -p1 < tests/cases/test_register/$$case.patch; then \
	    failed=$$((failed + 1)); echo "FAIL $$case: the patch does not apply"; continue; \
	  fi; \
	  sed "s#^rtl/#$$copy/rtl/#" tb/unit/sram.f > $$copy/sram.f; \
	  for width in 128 64; do \
	    log=$$copy/sram_$$width.log; \
	    $(SIM_TOOL) sim -f $$copy/sram.f --top sram_tb --seed 1 -G WIDTH=$$width > $$log 2>&1; code=$$?; \
	    last=$$(grep -v '^ *$$' $$log | tail -1); \
	    if [ $$case = clean ]; then \
	      if [ $$code -eq 0 ] && ! grep -q FAIL $$log && [ "$$last" = "BENCH PASS" ]; then \
	        passed=$$((passed + 1)); echo "pass clean copy, WIDTH $$width"; \
	      else \
	        failed=$$((failed + 1)); echo "FAIL clean copy, WIDTH $$width ($$log)"; \
	      fi; \
	      continue; \
	    fi; \
	    grep '^FAIL' $$log > $$copy/failures_$$width.txt; \
	    missing=""; \
	    while IFS= read -r line; do \
	      grep -qF -- "$$line" $$copy/failures_$$width.txt || missing="$$missing '$$line'"; \
	    done < tests/cases/test_register/$$case.expect; \
	    if [ "$$last" != "BENCH FAIL" ]; then \
	      failed=$$((failed + 1)); echo "FAIL $$case, WIDTH $$width: the bench did not fail ($$log)"; \
	    elif [ -n "$$missing" ]; then \
	      failed=$$((failed + 1)); echo "FAIL $$case, WIDTH $$width: no failure$$missing ($$log)"; \
	    else \
	      passed=$$((passed + 1)); echo "pass $$case, WIDTH $$width: $$(grep 'checks, ' $$log)"; \
	    fi; \
	  done; \
	done; \
	echo "test-register-cases: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# LLR ORDER BAD INPUT
# The directed order bench on the unpatched RTL, whose LLR order is release 1.3's, must end in BENCH FAIL with ORDER FAIL lines of its own, which shows
# that it catches an order or sign error that the model and the RTL would share.
ORDER_BENCH := tb/diorite_mld_order_tb.sv
ORDER_BUILD ?= build/order

.PHONY: order-bad-input
order-bad-input:
	mkdir -p $(ORDER_BUILD)
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' > $(ORDER_BUILD)/unpatched.f
	$(SIM_TOOL) sim -f $(ORDER_BUILD)/unpatched.f tb/cells/fakeram_256x128.sv tb/cells/fakeram_256x64.sv \
	  tb/cells/icg_model.sv $(ORDER_BENCH) --top diorite_mld_order_tb --seed 1 --threads 1 +period_ns=1.25 \
	  > $(ORDER_BUILD)/unpatched.log 2>&1 || true
	grep -v '^ *$$' $(ORDER_BUILD)/unpatched.log | grep '^BENCH' | tail -1 | grep -q '^BENCH FAIL' || \
	  { tail -5 $(ORDER_BUILD)/unpatched.log; echo "order-bad-input: the bench did not fail on the unpatched RTL"; exit 1; }
	grep -m 3 '^ORDER FAIL' $(ORDER_BUILD)/unpatched.log || \
	  { echo "order-bad-input: the unpatched RTL failed without an ORDER FAIL line"; exit 1; }
	echo "order-bad-input: $$(grep -c '^ORDER FAIL' $(ORDER_BUILD)/unpatched.log) ORDER FAIL lines on the unpatched RTL"

# BIST ACCEPTANCE BAD INPUT
# The acceptance bench on the RTL from before the BIST decision was mended must end in BENCH FAIL with ACCEPT FAIL
# lines, which shows that it catches a run accepted after part of a pair had been transferred.
BIST_ACCEPT_BENCH := tb/diorite_mld_bist_accept_tb.sv
BIST_ACCEPT_BUILD ?= build/bist_accept
BIST_ACCEPT_COPY = $(BIST_ACCEPT_BUILD)/before_mend

.PHONY: bist-accept-bad-input
bist-accept-bad-input:
	rm -rf $(BIST_ACCEPT_COPY)
	mkdir -p $(BIST_ACCEPT_COPY)
	cp -r rtl $(BIST_ACCEPT_COPY)/
	patch --fuzz=0 -s -p1 -d $(BIST_ACCEPT_COPY) < tests/cases/bist_accept/before_mend.patch
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
	  | sed 's#^rtl/#$(BIST_ACCEPT_COPY)/rtl/#' > $(BIST_ACCEPT_BUILD)/before_mend.f
	$(SIM_TOOL) sim -f $(BIST_ACCEPT_BUILD)/before_mend.f tb/cells/fakeram_256x128.sv tb/cells/fakeram_256x64.sv \
	  tb/cells/icg_model.sv $(BIST_ACCEPT_BENCH) --top diorite_mld_bist_accept_tb --seed 1 --threads 1 +period_ns=1.25 \
	  > $(BIST_ACCEPT_BUILD)/before_mend.log 2>&1 || true
	grep -v '^ *$$' $(BIST_ACCEPT_BUILD)/before_mend.log | grep '^BENCH' | tail -1 | grep -q '^BENCH FAIL' || \
	  { tail -5 $(BIST_ACCEPT_BUILD)/before_mend.log; echo "bist-accept-bad-input: the bench did not fail before the mend"; exit 1; }
	grep -m 3 '^ACCEPT FAIL' $(BIST_ACCEPT_BUILD)/before_mend.log || \
	  { echo "bist-accept-bad-input: the bench failed before the mend without an ACCEPT FAIL line"; exit 1; }
	echo "bist-accept-bad-input: $$(grep -c '^ACCEPT FAIL' $(BIST_ACCEPT_BUILD)/before_mend.log) ACCEPT FAIL lines before the mend"

# REGISTER RESET BAD INPUT
# The register reset bench on a copy whose reg_rdata is not gated by the synchronized reset must end in BENCH FAIL
# with RESET FAIL lines, which shows that it catches read data still on the port at the third edge of a reset.
REG_RESET_BENCH := tb/diorite_mld_reg_reset_tb.sv
REG_RESET_BUILD ?= build/reg_reset
REG_RESET_COPY = $(REG_RESET_BUILD)/ungated

.PHONY: reg-reset-bad-input
reg-reset-bad-input:
	rm -rf $(REG_RESET_COPY)
	mkdir -p $(REG_RESET_COPY)
	cp -r rtl $(REG_RESET_COPY)/
	patch --fuzz=0 -s -p1 -d $(REG_RESET_COPY) < tests/cases/reg_reset/ungated_rdata.patch
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
	  | sed 's#^rtl/#$(REG_RESET_COPY)/rtl/#' > $(REG_RESET_BUILD)/ungated.f
	$(SIM_TOOL) sim -f $(REG_RESET_BUILD)/ungated.f tb/cells/fakeram_256x128.sv tb/cells/fakeram_256x64.sv \
	  tb/cells/icg_model.sv $(REG_RESET_BENCH) --top diorite_mld_reg_reset_tb --seed 1 --threads 1 +period_ns=1.25 \
	  > $(REG_RESET_BUILD)/ungated.log 2>&1 || true
	grep -v '^ *$$' $(REG_RESET_BUILD)/ungated.log | grep '^BENCH' | tail -1 | grep -q '^BENCH FAIL' || \
	  { tail -5 $(REG_RESET_BUILD)/ungated.log; echo "reg-reset-bad-input: the bench did not fail on the ungated copy"; exit 1; }
	grep -m 3 '^RESET FAIL' $(REG_RESET_BUILD)/ungated.log || \
	  { echo "reg-reset-bad-input: the bench failed on the ungated copy without a RESET FAIL line"; exit 1; }
	echo "reg-reset-bad-input: $$(grep -c '^RESET FAIL' $(REG_RESET_BUILD)/ungated.log) RESET FAIL lines on the ungated copy"

# REGISTER RESET READ DATA BAD INPUT
# The register reset bench must fail on a copy whose core side clears the read data in the register reset, since
# the port still loads it under its unreset completion synchronizer in the first two edges.
REG_RESET_RDATA_COPY = $(REG_RESET_BUILD)/reset_rdata

.PHONY: reg-reset-rdata-bad-input
reg-reset-rdata-bad-input:
	rm -rf $(REG_RESET_RDATA_COPY)
	mkdir -p $(REG_RESET_RDATA_COPY)
	cp -r rtl $(REG_RESET_RDATA_COPY)/
	patch --fuzz=0 -s -p1 -d $(REG_RESET_RDATA_COPY) < tests/cases/reg_reset/reset_rdata.patch
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))' \
	  | sed 's#^rtl/#$(REG_RESET_RDATA_COPY)/rtl/#' > $(REG_RESET_BUILD)/reset_rdata.f
	$(SIM_TOOL) sim -f $(REG_RESET_BUILD)/reset_rdata.f tb/cells/fakeram_256x128.sv tb/cells/fakeram_256x64.sv \
	  tb/cells/icg_model.sv $(REG_RESET_BENCH) --top diorite_mld_reg_reset_tb --seed 1 --threads 1 +period_ns=1.25 \
	  > $(REG_RESET_BUILD)/reset_rdata.log 2>&1 || true
	grep -v '^ *$$' $(REG_RESET_BUILD)/reset_rdata.log | grep '^BENCH' | tail -1 | grep -q '^BENCH FAIL' || \
	  { tail -5 $(REG_RESET_BUILD)/reset_rdata.log; echo "reg-reset-rdata-bad-input: the bench did not fail on the reset_rdata copy"; exit 1; }
	grep -m 3 '^RESET FAIL held read' $(REG_RESET_BUILD)/reset_rdata.log || \
	  { echo "reg-reset-rdata-bad-input: the bench failed on the reset_rdata copy without a held read RESET FAIL line"; exit 1; }
	echo "reg-reset-rdata-bad-input: $$(grep -c '^RESET FAIL held read' $(REG_RESET_BUILD)/reset_rdata.log) held read RESET FAIL lines on the reset_rdata copy"
