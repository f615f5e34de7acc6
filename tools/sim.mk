# UNIT BENCHES
# A run passes when the simulator exits 0, the log holds no FAIL, and its last line says PASS.
UNIT_BUILD ?= build/unit
UNIT_RUNS := \
  lanes:lanes_tb:-G,LANES=6 lanes:lanes_tb:-G,LANES=8 lanes:lanes_tb:-G,LANES=12,+gaps=20 \
  whiten:whiten_tb:-G,LANES=6,+gaps=0 whiten:whiten_tb:-G,LANES=6,+gaps=1,+seed=2 \
  whiten:whiten_tb:-G,LANES=8,+gaps=0 whiten:whiten_tb:-G,LANES=12,+gaps=1,+seed=3 \
  posterior:posterior_tb: combiner:combiner_tb: combiner:combiner_tb:-G,LANES=8 combiner:combiner_tb:-G,LANES=4 \
  sequencer:sequencer_tb:+case=framing sequencer:sequencer_tb:+case=short_pairs,+valid=80,+ready=60,+stall=4000 \
  sequencer:sequencer_tb:+case=empty_pairs sequencer:sequencer_tb:+case=cut_slot0 sequencer:sequencer_tb:+case=cut_slot1 \
  regs:regs_tb: tap:tap_tb: mbist:mbist_tb:

.PHONY: unit
unit:
	@mkdir -p $(UNIT_BUILD)
	@passed=0; failed=0; \
	for run in $(UNIT_RUNS); do \
	  list=$${run%%:*}; rest=$${run#*:}; top=$${rest%%:*}; args=$$(echo $${rest#*:} | tr ',' ' '); \
	  log=$(UNIT_BUILD)/$$(echo $$run | tr ':+=/,' '_____').log; \
	  if $(SIM_TOOL) sim -f tb/unit/$$list.f --top $$top --seed 1 $$args > $$log 2>&1 \
	    && ! grep -q FAIL $$log && grep -v '^ *$$' $$log | tail -1 | grep -q PASS; then \
	    passed=$$((passed + 1)); echo "pass $$top $$args"; \
	  else \
	    failed=$$((failed + 1)); echo "FAIL $$top $$args ($$log)"; \
	  fi; \
	done; \
	echo "unit: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
