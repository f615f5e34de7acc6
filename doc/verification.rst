Top-level verification
======================

The top-level testbench ``tb/diorite_mld_tb.sv`` drives ``diorite_mld`` through
its ports alone. It was written from the interface specification and the
reference model, without the RTL. Every LLR word is compared bit for bit, and
in order, with the model's output for the same transfers, and the ports,
registers, TAP and resets are checked against the interface specification.
The sign-off runs the bench in Verilator (``--binary --timing``), and we also
run it in the simulator.

Each run is chosen with ``+test=NAME``, and ``+seed=N`` seeds the random gaps
and choices of the runs that use them. ``+period_ns`` sets the ``core_clk``
period (1.25 ns in every run of the sign-off). The last line of a passing run
is ``BENCH PASS``. A failing check prints ``BENCH FAIL`` with the time, and the
run stops after eight failures.

Stimulus
--------

* ``core_clk`` runs at ``+period_ns``. ``reg_clk`` runs at 5.015 ns, slightly
  off 5 ns, so that its phase against ``core_clk`` sweeps every value within a
  run. ``tck`` runs at 20.05 ns and is stopped low where a test needs it.
* The RE and matrix sources present one transfer at a time and hold valid and
  data until it is taken. Each can be limited to a number of transfers, which
  the reset tests use to stop both streams at a known point. The RE source can
  be paced to one RE every ``cycles / 168`` cycles.
* ``llr_ready`` is either always high, random, or held low.
* The register host follows the four-phase handshake and drives and samples at
  the falling edge of ``reg_clk``. In Verilator a task that drives just after a
  rising edge can be seen by the block at that same edge.
* The TAP host drives ``tms`` and ``tdi`` at the falling edge of ``tck`` and
  samples ``tdo`` at the rising edge. It clocks two cycles in Run-Test/Idle
  before each read of ``MBIST_STATUS``.
* All three resets start high and fall just after time 0. An asynchronous
  reset flop that starts low would otherwise see no edge with ``tck`` stopped.
  Each reset is held for exactly its minimum length unless a test says
  otherwise: 16 ``core_clk`` edges, 8 ``reg_clk`` edges, 20 ns for ``trst_n``.

Vector cases
------------

Each case in ``tests/cases`` holds the matrix and RE transfers, the expected
LLR words and a ``meta.hex`` with the counts, the sticky error bits, the pair
count and the ``CARRIER_CFG`` values that the bench writes before traffic. The
bench fails on a missing file, a line that is not the right number of hex
digits, or a line count that differs from ``meta.hex``.
``model/gen_vectors.py`` writes the first five cases and
``model/gen_bench_cases.py`` the others. The second reads two cases of the
first, so they run in that order (``cd model && python3 gen_vectors.py &&
python3 gen_bench_cases.py``). Both write six-lane results.

.. list-table::
   :header-rows: 1

   * - case
     - generator
     - contents
   * - ``workload``
     - gen_vectors
     - 12 full pairs over four carriers, interleaved, automatic class mode, per-carrier scales
   * - ``partial``
     - gen_vectors
     - 4 full pairs of carrier 1, fixed 64QAM
   * - ``short_pairs``
     - gen_vectors
     - pairs of 2, 40, 120 and 120 REs among full ones
   * - ``idle_then_traffic``
     - gen_vectors
     - 5 full pairs, each carrier in another class mode
   * - ``framing``
     - gen_vectors
     - a lost ``re_last``, an extra matrix and an overlong resource block, each followed by good pairs
   * - ``empty_pairs``
     - gen_bench_cases
     - a pair with no RE, a pair closed by the next slot-0 matrix before its first RE, and a slot-1 matrix of the wrong carrier whose REs then go stale
   * - ``cfg_change``
     - gen_bench_cases
     - 7 full pairs of carriers 0 and 1, with ``CARRIER_CFG`` 0 and 1 written during traffic
   * - ``classes``
     - gen_bench_cases
     - a weak interferer on carrier 0 and a QPSK interferer at 10 dB on carrier 1, automatic mode, reset configuration
   * - ``cut_slot0``
     - gen_bench_cases
     - what ``short_pairs`` leaves after 250 REs (40 into a slot-0 block) and 7 matrices, at the reset configuration
   * - ``cut_slot1``
     - gen_bench_cases
     - what ``framing`` leaves after 225 REs (15 into a slot-1 block) and 9 matrices, at the reset configuration
   * - ``clamps``
     - gen_bench_cases
     - a pair of 24 + 24 REs whose interferer channel is the serving one turned by a multiple of 90 degrees, then a fixed-64QAM pair of 16 + 16 REs whose likelihood lies within 1023 of ``INF``
   * - ``pair_of_two``
     - gen_bench_cases
     - one pair of one RE in each slot, at the reset configuration

For ``classes`` the generator also checks the model's class decision. The
weak interferer must leave the three priors within 2 (1/8 nat) of each other,
and the QPSK interferer must give QPSK the smallest prior.

The generator keeps a ``clamps`` RE of the first pair only if the model's
residual ``|h_i|^2 - |r12|^2`` comes out negative, which the truncated ``r11``
allows when the two channels are parallel. An RE of the second pair is kept
only if its 64QAM likelihood plus the bit-3 offset of one value exceeds
``INF``, with the two values taking turns. The channels of that pair sit on
one antenna each and the matrix is the identity, so that one serving
dimension can be placed about 2,800 beyond the outer level.

For a cut case the generator finds how many matrices the block has taken when
it holds the first K REs, with the model's own framing. It appends a probe RE
one key behind the open resource block and looks for the smallest number of
matrices at which the model flags the probe as stale. The bench derives K and
that number from the two cases' sizes, offers exactly those transfers, and
resets. The words before the reset must be a prefix of the full case, and the
words after it must match the cut case, whose first matrix is a slot-1 matrix
with no pair open or whose first REs are stale.

Checks in every run
-------------------

* Every LLR word equals the next expected word. A word with none expected,
  a missing word and a wrong pair-last count all fail.
* ``llr_valid`` and ``llr_data`` are never withdrawn or changed before the
  transfer, outside a core reset.
* ``re_ready``, ``wm_ready`` and ``llr_valid`` are never unknown after the
  first reset has acted, and ``llr_data`` is known while ``llr_valid`` is high.
* ``re_ready``, ``wm_ready`` and ``llr_valid`` are low at the third
  ``core_clk`` edge of a core reset, as that edge samples them, and at every
  later edge of the reset, which allows the two edges that the synchronizer
  takes to assert. In test mode, where the pin bypasses the synchronizer, the
  check starts at the second edge. They are also low all through a BIST hold.
* ``reg_ack`` and ``reg_rdata`` are 0 at the third ``reg_clk`` edge of a
  register reset, as that edge samples them, and at every later edge of it
  (from the second in test mode). ``reg_rdata`` is 0 while ``reg_ack`` is low
  and on a write.
  ``reg_ack`` never rises without a request. Each half of an access takes at
  most 12 ``reg_clk`` cycles, except when a core reset falls inside it.
* A reference TAP state machine follows ``tms``. ``tdo`` is 0 outside Shift-DR
  and Shift-IR and never unknown.
* After each case, ``ERRORS``, ``RE_COUNT`` and ``PAIR_COUNT`` equal the sums
  since the last core reset, and ``STATUS`` shows no pair in flight.
* A watchdog ends the run at 2 ms of simulated time, and every wait gives up
  after 20,000 core cycles without a transfer.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - run
     - what it does
     - review finding
   * - ``test=workload``
     - Writes ``CARRIER_CFG``. Runs the first 6 pairs with input always valid and output always ready and prints ``FIGURE re_cycles``, the cycles per RE between the last words of pairs 0 and 5. Then offers the other 6 pairs at 168 REs per 2,000 cycles and prints the window of pairs 1 to 5 of that phase as ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``.
     - per-lane gate froze points; saturated run flattered the power ratios
   * - ``test=partial``
     - Carrier 1 fixed to 64QAM at 168 REs per 8,000 cycles (16.8 M RE/s). The window covers pairs 1 to 3.
     - SRAM clock behind one unit's gate
   * - ``test=idle``
     - Configures the registers and runs the clocks with no REs for 4,000 cycles, which is the window, and checks that nothing comes out. Then runs ``idle_then_traffic``.
     - SRAM clock behind one unit's gate
   * - ``test=short_pairs``
     - ``short_pairs``, ``classes`` and ``clamps``, all saturated.
     - bank swaps by timing; log-sum likelihoods
   * - ``test=stalls +seed=1``
     - ``short_pairs`` with random gaps on all three streams and ``llr_ready`` held low for 5,000 cycles in the middle of the fourth pair, then ``idle_then_traffic`` with other gaps.
     - bank swaps under back-pressure
   * - ``test=regs``
     - Reset values, unmapped addresses (read 0, writes ignored), writes to read-only registers, ``CARRIER_CFG`` fields and ``reg_addr[1:0]``. Then ``cfg_change``: ``CARRIER_CFG`` 0 is written while pair 2 is open and the slot-0 matrix of pair 4 is held back until ``reg_ack``, and ``CARRIER_CFG`` 1 likewise between pairs 3 and 5, with ``RE_COUNT`` and ``PAIR_COUNT`` read during traffic and checked against the transfers seen. Then ``empty_pairs`` and each ``ERRORS`` bit cleared alone.
     - per-carrier registers not tied to a pair
   * - ``test=framing``
     - ``framing`` and ``empty_pairs``, each bit-exact with its ``ERRORS`` value, then ``framing`` again cut by a core reset 15 REs into a slot-1 block and continued with its old stream.
     - lost ``re_last``; one-bit slot after a reset; empty pair kept its bank
   * - ``test=bist``
     - ``IDCODE``, ``BYPASS``, an unused code, and ``IDCODE`` again through Pause-IR, Pause-DR and Exit2-DR. A request must be refused with the traffic unaffected, once while REs arrive and once with every transfer in and the last pair held back by ``llr_ready``. Session 1, with ``trst_n`` pulsed (``tck`` stopped) while it runs, polled through ``BIST_STATUS``, with transfers offered during the hold. Session 0 through the TAP. The hold must last until a core reset, after which ``short_pairs`` runs bit-exact. Then sessions 2 and 3, each with no traffic and its own core reset, with ``MBIST_STATUS`` sampled half a cycle before and half a cycle after the cycle in which done must rise, 2,565 cycles after ``re_ready`` falls.
     - BIST during traffic
   * - ``test=reset_core``
     - ``short_pairs`` cut by a core reset 40 REs into a slot-0 block, with traffic and a ``CARRIER_CFG`` read (which must show the reset value) in the first cycle after it. Then 20 core resets, each at another point of a register read of ``ID`` or write of ``CARRIER_CFG`` 1. The read must return ``ID`` and the write must leave the old or the new value. Then a core reset in test mode, whose handshakes must fall after one edge, and ``classes``. Last, ``pair_of_two`` cut by a one-cycle ``core_rst_n`` pulse at each of the 80 cycles before its first word, each time followed by the whole pair bit-exact.
     - register handshake reset from the wrong side
   * - ``test=reset_reg``
     - ``partial`` with random gaps while 20 register resets cut a write of ``CARRIER_CFG`` 3 at each point of its handshake. In even steps the request is held, or raised, through the reset with another address and data, and must not be acknowledged until ``reg_req`` falls. In odd steps ``reg_req`` is low in the reset and an ``ID`` read starts in the cycle after the first edge after release. ``CARRIER_CFG`` 2 must never change and ``CARRIER_CFG`` 3 must hold the old or the new value. Last, a register reset in test mode cuts an acknowledged read, and ``reg_ack`` must fall after one edge. The traffic must come out bit-exact.
     - register handshake reset from the wrong side; a write repeated with a changing address
   * - ``test=reset_trst``
     - ``IDCODE`` right after a power-on reset with ``tck`` stopped and no BIST hold. During ``idle_then_traffic``, ``trst_n`` with ``tck`` stopped in Shift-DR and in Shift-IR of ``MBIST_START``, and with ``tck`` running after a refused request. After a core reset, ``trst_n`` 0.5 ns after Update-DR of a request must be dropped, leaving ``BIST_STATUS`` at 0 and no hold. Then ``classes``.
     - TAP powering up in ``MBIST_START``
   * - ``test=resets +seed=1``
     - All three resets in a random order, at random offsets and with ``tck`` stopped or running, four times: in the middle of ``short_pairs`` with random gaps, of a BIST session, of a register write and of a TAP data shift. After each the registers and ``MBIST_STATUS`` must hold their reset values, ``ID`` and ``IDCODE`` are read at once, and ``cut_slot1`` runs bit-exact.
     - gates closed in reset

The runs cover the review findings on the data path, framing, registers,
BIST and resets. Scan, clock insertion, port budgets and power are covered by
the netlist benches and the sign-off.

BIST bench with a faulty macro
------------------------------

``tb/diorite_mld_bist_fault_tb.sv`` holds bit 77 of the read data of one
256x128 SRAM model at 0 and runs one BIST session through the TAP. The macro
is named with ``+macro=NAME`` as in the ``MBIST_STATUS`` field list (for
example ``metric_qpsk_bank0``) and the session with ``+session=N``. The bench
binds a small module into every ``fakeram_256x128``, and only the one whose
instance path holds ``u_NAME.u_macro`` forces its bit, so the same bench finds
the macro in the RTL and in a flat netlist that keeps the macro names. A run
passes when ``MBIST_STATUS`` shows done, no pass, the session and that macro's
mismatch bit alone, with the stream handshakes low. Since it reaches inside the
design, the sign-off lists it as an extra bench, which counts for coverage and
mutants but not at a release, and the gate-level runs leave it out.

.. list-table::
   :header-rows: 1

   * - run
     - faulty macro
     - session
     - ``MBIST_STATUS``
   * - ``macro=metric_qpsk_bank0 session=2``
     - metric QPSK, bank 0
     - 2
     - 0x8042
   * - ``macro=tone_bank1 session=1``
     - tone, bank 1
     - 1
     - 0x4022
   * - ``macro=metric_64qam_bank1 session=0``
     - metric 64QAM, bank 1
     - 0 (all three)
     - 0x0802

All three pass in the sign-off's Verilator build and in the simulator. With no
bit held, each would end with pass and no mismatch, which the bench fails.

Results
-------

All twelve runs pass in the sign-off's Verilator build, which supplies its own
SRAM and clock-gate models, and in the simulator with the models of
``tb/cells``, which is not in the bench's file list. The Verilator times below
come from the sign-off, 11.7 s together, taken while another sign-off run
shared the machine. The simulator times are wall-clock times at two threads.
``stalls`` and ``resets`` also passed with seeds 2 to 4 in the simulator.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator (s)
     - simulator (s)
     - figures
   * - ``test=workload``
     - 1.42
     - 0.66
     - ``re_cycles`` 15.000, ``power_from_ns`` 23891.9, ``power_to_ns`` 36391.9
   * - ``test=partial``
     - 0.60
     - 0.50
     - ``power_from_ns`` 10440.6, ``power_to_ns`` 40440.6
   * - ``test=idle``
     - 0.50
     - 0.37
     - ``power_from_ns`` 686.9, ``power_to_ns`` 5686.9
   * - ``test=short_pairs``
     - 1.04
     - 0.57
     -
   * - ``test=stalls +seed=1``
     - 0.87
     - 0.47
     -
   * - ``test=regs``
     - 0.72
     - 0.50
     -
   * - ``test=framing``
     - 0.72
     - 0.43
     -
   * - ``test=bist``
     - 1.47
     - 0.47
     -
   * - ``test=reset_core``
     - 2.12
     - 0.51
     -
   * - ``test=reset_reg``
     - 0.38
     - 0.37
     -
   * - ``test=reset_trst``
     - 0.90
     - 0.33
     -
   * - ``test=resets +seed=1``
     - 0.93
     - 0.41
     -

The simulator reports twice in every run that the ``unique case`` at line 120
of ``mld_posterior`` matched no item. No check of the bench fails with it.

We saw every kind of check fail once on a bad input. We corrupted one expected
word of ``workload``, of ``framing`` before its cut and of ``cut_slot0``, and
removed a line, spoiled a line, removed a ``meta.hex`` and changed the expected
errors and pair count. Each run failed at the first wrong item. We also ran
the bench against a behavioural model of the block with one fault at a time:
ready high in reset, a wrong ``CARRIER_CFG`` reset value, a wrong error bit, a
BIST request accepted during traffic, ``tdo`` high in Capture-DR, a pair
counted when it closes instead of when its last word is taken, a slow
``reg_ack``, a withdrawn ``llr_valid`` and a request served after one held
through a register reset. Each fault failed at least one run. The BIST request
accepted during traffic first passed, because the only request came while REs
were still arriving, so ``test=bist`` now also asks with every transfer in and
the last pair held back by ``llr_ready``.

Mutants
-------

The sign-off draws 30 mutants over all modules and 20 more in control logic,
and its full run on the frozen RTL left seven survivors. We answered each by
reading the RTL and the specification. Five now fail a run, and we hold the
other two to be equivalent. The verdicts are those of
``signoff run signoff/diorite_mld.toml -j 4 --only lock,design,bench,coverage,mutants``
after the changes, with the same draw, which caught 29 of 30 and 19 of 20.

.. list-table::
   :header-rows: 1
   :widths: 8 42 34 16

   * - mutant
     - change
     - answer
     - verdict
   * - 12
     - ``mld_sequencer_issue.sv:143``, ``valid & new_re`` stuck at 1 in ``tone_release``
     - equivalent, see below
     - survived
   * - 16
     - ``mld_sram_256x128.sv:60``, the BIST fail flag of metric QPSK bank 0 is never set
     - faulty-macro bench, run ``macro=metric_qpsk_bank0 session=2``
     - caught
   * - 17
     - ``mld_whiten_matrix.sv:91``, a negative residual of the second QR row becomes 2^28 instead of 0
     - ``clamps`` in ``test=short_pairs``
     - caught
   * - 92
     - ``mld_mbist.sv:166``, bit 0 of the drain counter stuck at 1
     - timed sessions in ``test=bist``
     - caught
   * - 94
     - ``mld_posterior.sv:267``, the reset of ``norm_valid`` is lost
     - one-cycle reset sweep in ``test=reset_core``
     - caught
   * - 104
     - ``mld_combiner.sv:248``, no saturation of the bit-3 terms of the 64QAM class
     - ``clamps`` in ``test=short_pairs``
     - caught
   * - 108
     - ``mld_whiten.sv:383``, ``y_valid`` of the second-row divider stuck at 1
     - equivalent, see below
     - survived

Each new test was first run on the sign-off's mutated netlist with its mutant
switched on and seen to fail, and with no mutant on every run passed:

* 17 and 104. The ``clamps`` case is the first to reach either clamp. In the
  model, a residual clamped to 2^28 changes all 48 words of the first pair,
  and an unsaturated bit-3 term changes 16 words of the second pair for each
  of the two bit values.
* 16. The session ends with pass and no mismatch bit.
* 92. The drain after each session's last read lasts two cycles instead of
  four. That is still long enough for the last compare to reach the mismatch
  flags, so the only change is that done rises two cycles early. The
  interface specification gives the session as 2,565 cycles from the fall of
  ``re_ready`` to done, and the bench samples the status on both sides of
  that cycle. The TAP samples the status at the fourth rising
  ``tck`` edge before Capture-DR, and the bench stops ``tck`` in Run-Test/Idle
  and restarts it to place that edge half a cycle from done.
* 94. ``norm_valid`` takes ``pair_valid`` on the reset edge and is cleared
  only by a second one. A core reset of the specified length gives 16 edges,
  so only a ``core_rst_n`` pulse below the minimum length shows it. With a
  single edge the stale item stays in the stage while the posterior clock is
  gated, and joins the first iteration of the next pair. It changes the prior
  only when it was the last RE or the sum pass of an iteration, which is why
  the bench sweeps every cycle of the EM of a two-RE pair. The interface
  specification states that a one-cycle pulse clears the data path and every
  pair. That statement was added for this test, from the behaviour of the
  frozen RTL, and is stronger than the 16-cycle minimum that a source must
  give.

Mutant 12 changes no output. ``tone_release`` is read only by the tone-bank
state machine, and only in ``TONE_READ``. A bank enters ``TONE_READ`` only by
``load``, which in the same edge points ``release_bank`` at it, sets ``index``
to 0 and raises ``valid`` and ``new_re``. While the bank is read, ``index``
only steps by one and every step raises ``new_re``, so the first cycle with
``index == last_index`` also has ``valid & new_re``, and the design releases
the bank in that cycle. The mutant's extra releases come after it, and from
reset, while the bank is free, filling, closed or full, where
``tone_release`` is not read.

``make mutant-proof`` proves this. It builds a miter of two copies of the
sequencer (``mld_sequencer`` with its framer and issue unit, ``LANES`` = 6 as
in the block), one of them patched with the mutation at build time, and
asserts that every output of the two copies is equal in every cycle after
the first. The setup is in ``tests/cases/mutant_proof``. Two engines run side
by side in SymbiYosys, and the first answer counts:

* k-induction with Yices at depth 4 (``smtbmc``). The base case checks every
  assertion for the first four cycles from reset, and the step shows that
  four cycles in which all assertions hold are always followed by one in
  which they hold too. The two together cover every depth, so a pass is an
  unbounded proof.
* PDR (``abc pdr``), which either finds an inductive invariant, a proof for
  every depth, or a counterexample from reset.

The outputs alone are not inductive, so the miter also asserts these helper
invariants, which are proven together with the outputs:

* Every register holds the same value in both copies. The pair tags of the
  tone and metric banks have no reset, and are compared only while their bank
  holds a pair (any state but free, and closed or later for the tone counts).
* A tone bank is never in one of the unused states 5 to 7.
* A tone bank in ``TONE_FILL`` is the framer's fill bank.
* A tone bank in ``TONE_READ`` is the issue unit's (``tone_bank``), ``valid``
  is high, and ``index`` is below ``last_index`` unless ``new_re`` is high.

The proof makes two assumptions:

* ``rst`` is high in the first cycle, and free after it. Outputs are compared
  from the second cycle on. Before the first reset edge the two copies hold
  unrelated values, as two devices would.
* The sequencer's own bank handshake assertions are removed from both copies,
  because the front end cannot read them. They drive no logic.

All inputs are otherwise free, with no protocol assumed on the buffers, the
units or the output buffer, so the result holds for any environment.

The same target then runs the proof on a bad input, ``early_release.patch``,
which releases the tone bank on the first RE of a pair
(``valid & new_re``, without ``index == last_index``). The run must end in a
counterexample from reset, and the target fails unless it does. PDR finds one
in which the two copies' tone-bank states part after 16 cycles. Because that
breaks a helper invariant rather than an output, the target also runs a
bounded search (``abc bmc3``, 30 cycles) on the outputs alone, with the helper
invariants left out, and requires a failure there too. It finds ``wm_pop``,
``wm_load`` and ``whiten_clock_en`` apart after 8 cycles, when the framer opens
a pair into the bank that the mutant released early. The bad input has no
number in the sign-off's draw, so whether the bench catches it is not known.

On this machine the sequencer's part of the target took 25 to 29 s: 5 s for
the proof of mutant 12 (by k-induction), 13 s for the counterexample and 4 s
for the search on the outputs. PDR alone, without the k-induction engine,
proved mutant 12 in about 3 minutes.

Mutant 108 changes no output either. ``y_valid`` drives only ``in_valid`` of
``u_second_row_divider``, an eight-stage pipeline whose valid bit opens each
stage's gates as the operands pass. Its ``out_valid`` is read only by an
assertion, which the mutant runs leave out. Its result is loaded only at ages
13, 38, 47 and 48, when the operands taken at ages 4, 29, 38 and 39 leave the
pipeline. With ``y_valid`` high in every cycle, the stages also take the zero
operands of idle cycles, but each item still moves one stage per clock with
its own operands, so the result at those four ages is unchanged. The
whitening block clock, ``busy`` and ``ready`` do not depend on the divider.
This argument was not proven. No miter of the whitening block was run, and
its divider and matrix datapaths would need helper invariants like those of
the sequencer, stated over the pipeline's stage registers.

At a release the sign-off counts the main bench alone, without the faulty-macro
bench. The same draw then caught 28 of 30 and 19 of 20 (``--only
bench,coverage,mutants`` with the extra bench left out of a copy of the
configuration), with mutant 16 surviving as well, and coverage stayed at
99.3% of lines and 98.0% of branches. Both stay above the bars of 85% and
70%.

Rate bench
----------

``tb/diorite_mld_rates_tb.sv`` measures the rates of the specification's rate
section, with the same DUT and models as the main bench and vectors written by
``model/gen_rate_cases.py`` into ``tests/cases/rate_*``. Every LLR word is
compared with the model's, and the word, pair and register counts are checked
at the end. The expected figures stand together at the top of the bench, and a
figure within 1% of its expectation passes. The sign-off runs it as an extra
bench, which counts for coverage and mutants but not at a release.

.. list-table::
   :header-rows: 1

   * - run
     - traffic
     - expected
     - measured
   * - ``test=fixed_qpsk``, ``fixed_16qam``, ``fixed_64qam``
     - 8 full pairs over four carriers, class fixed
     - 9, 9 and 11 cycles per RE
     - 9.000, 9.000, 11.000
   * - ``test=couple_fixed144``, ``couple_fixed100``
     - 6 couples of a full automatic pair and a pair of 144 or 100 REs with 64QAM fixed
     - 13.154, 15.175
     - 13.154, 15.175
   * - ``test=couple_auto144``, ``couple_auto100``
     - as above, the second pair automatic
     - 15.000, 15.175
     - 15.000, 15.175
   * - ``test=llr_hold``
     - four carriers fixed to 64QAM, ``llr_ready`` low for 8,000 cycles from 3 words before a pair's last
     - bit-exact, input stalled 2,000 cycles or more
     - bit-exact, input stalled 5,182 cycles
   * - ``test=strong``
     - two short 16QAM pairs whose roots r11 and r22 reach 21,990 and 18,984
     - bit-exact
     - bit-exact

Each run takes 0.2 to 1.3 s in the simulator. On release 1.0's RTL
``fixed_qpsk`` and ``fixed_16qam`` fail at 4.000 cycles per RE and
``couple_fixed100`` at 13.507, and a changed LLR word in a copy of a case
fails at that word.

Test register benches
---------------------

Release 1.2 places a scan test register beside each SRAM macro, as wide as
the macro word. While the memory test select (``test_mode`` high with
``trst_n`` low) is high, the macro's ``ce_in`` is held low, the wrapper's read
data comes from the register, and each clocking loads the macro's write data
with address bit k folded by XOR into bit k, the write enable into bit 8 and
the requested chip enable (``bist_active ? bist_ce : ce``) into bit 9. The
register's clock gate takes ``scan_en`` on its test enable and its enable from
a core_clk flop that registers the select and is cleared by the wrapper's
``rst``. In capture the register is therefore clocked from the second edge
after the select rises up to the first edge after it falls, and in shift at
every edge. We check this in two benches, one around a wrapper and one at the
top.

Wrapper bench
~~~~~~~~~~~~~

``tb/unit/sram_tb.sv`` (file list ``tb/unit/sram.f``) drives one wrapper with
the SRAM and clock-gate models of ``tb/cells``. The parameter ``WIDTH`` picks
the 256x128 or the 256x64 wrapper, and ``make unit`` runs both. Inputs change
at the falling edge only. The bench keeps its own model of the register,
clocked by the rule above, and of the words written to the macro with the
select low. Two monitors compare the wrapper with that model at every edge:

* ``u_macro.ce_in`` is low while the select is high and equals the request
  while it is low.
* ``rdata`` is the modelled register while the select is high and the word of
  the last modelled read while it is low.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - test
     - what it does
   * - read select
     - Writes four words and reads them back with the select low. With the select high ``rdata`` is the register, loaded beforehand by one shift cycle, and not the word last read. When the select falls that word returns, since the macro was not read in between.
   * - fold
     - With the select high, captures random inputs, flips one input alone and captures again. Exactly the expected register bits must differ. This covers every bit of ``wdata`` and ``addr``, ``we`` and ``ce`` with ``bist_active`` low, then every bit of ``bist_addr``, ``bist_we``, ``bist_ce`` and ``bist_ones`` (all bits) with it high. The inputs of the path not selected must change nothing. Five flips are repeated in shift.
   * - macro disabled
     - Writes two words, drives 32 cycles of functional and BIST writes and reads to the same addresses under the select, in capture and in shift, and reads both words back unchanged.
   * - clocking
     - 300 cycles of traffic with the select and ``scan_en`` low leave the register unchanged. After the select rises, the first edge does not clock the register and the second does, and it then captures at every edge. The edge after the select falls still captures and the later ones do not. A shift cycle with the select low clocks it. ``rst`` stops capture under the select, which resumes at the second edge after ``rst`` falls.
   * - BIST comparator
     - With the select low and a random word in the register, the comparator passes both backgrounds read back and flags the opposite one, and flags a single wrong bit at bit 0, in the middle and at the top of the word. The flag holds until ``bist_clear`` or ``rst``.
   * - random
     - 6,000 cycles of random inputs, with the select toggled every 40 cycles on average, ``scan_en`` high in one cycle of eight, ``rst`` in one of 300 and ``bist_active`` in long runs, checked by the monitors alone.

Both runs pass, with 12,450 checks at 128 bits and 11,559 at 64 bits, in
0.03 s each in the simulator. They also passed with seeds 2 to 6.

Top-level bench
~~~~~~~~~~~~~~~

``tb/diorite_mld_test_register_tb.sv`` has the DUT, clocks, register host and
TAP tasks of the main bench and drives only the top's ports. Since the RTL has
no scan chains, it reads the register (``test_word``), ``rdata``, ``rst``, the
request ports and the ``u_macro`` pins of the ten wrappers by name. It takes
the select from ``test_mode`` and ``trst_n`` and checks every wrapper at every
core_clk edge:

* The register equals the fold of the macro pins and the request at the last
  edge that clocked it, by the rule above.
* With the select high, ``ce_in`` is low and ``rdata`` equals the register.
* With the select low, ``rdata`` equals the macro's ``rd_out``.

A run streams one vector case (``+case=NAME``) through these phases. In test
mode the core reset acts from its pin.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - phase
     - ``test_mode``, ``trst_n``, ``scan_en``
     - what it does
   * - preload
     - 0, 1, one cycle 1
     - One shift-like cycle while idle gives every register a known value, and a core reset follows. The case's transfers then start.
   * - capture
     - 1, 0, 0
     - The select rises during traffic and stays high for 4,000 cycles, with four ``CARRIER_CFG`` writes. Every register must change 20 times or more. The LLR words now come from register data and are only counted.
   * - select fall
     - 1, 1, 0
     - 200 cycles more of traffic, then the sources stop.
   * - shift
     - 1, 0, bursts
     - 1,000 shift-like cycles in bursts of 1 to 40, separated by 2 to 61 capture cycles, with no traffic.
   * - select low
     - 1, 1, 0
     - A core reset, the case's ``CARRIER_CFG`` values and the whole case, whose LLR words must be bit-exact. No register may be clocked.
   * - BIST
     - 0, 1, 0
     - A core reset, ``IDCODE``, and sessions 1 to 3 requested with ``MBIST_START`` and polled with ``MBIST_STATUS``, which must end at 0x0006. No register may be clocked.

The select rises and falls while REs stream in, so that the edges on either
side of each change show whether the register was clocked. The shift-like
bursts run without traffic. Open clock gates scramble the control state, and
with the sources on, the sequencer's assertion ``tone_write_owned`` failed in
4 of 12 seeds once REs arrived. Without traffic none failed in 16 seeds, and
the scrambled pipelines still move the macro inputs.

The sign-off runs the bench as an extra bench, which counts for coverage and
mutants but not at a release. The gate-level runs leave it out, because the
flat netlist does not keep the names it reads.

.. list-table::
   :header-rows: 1

   * - run
     - REs taken under the select
     - fewest register changes in capture
     - LLR words bit-exact
     - BIST
     - Verilator (s)
     - simulator (s)
   * - ``case=classes seed=1``
     - 353
     - 268 (``llh_bank1``)
     - 672
     - 0x0006 in 8,469 cycles
     - 0.50
     - 0.37
   * - ``case=short_pairs seed=2``
     - 187
     - 129 (``llh_bank1``)
     - 620
     - 0x0006 in 8,469 cycles
     - 0.48
     - 0.35

``signoff run signoff/diorite_mld.toml -j 4 --only lock,design,bench`` passed,
but its bench check runs the main bench alone, and extra benches are built
only for coverage and mutants, which we did not run. We therefore built this
bench with the bench check's own Verilator command line and SRAM models and
ran both runs, which gave the Verilator times above (2.7 s to Verilate and
7 s to compile). In the simulator the bench also passed with ``classes``,
``short_pairs``, ``workload`` and ``clamps`` at other seeds.

Bad inputs
~~~~~~~~~~

Each patch in ``tests/cases/test_register`` changes both wrappers in one way.
``make test-register-cases`` copies the RTL into a build folder, applies each
patch, and runs the wrapper bench at both widths. A patched run must end in
``BENCH FAIL`` with every line of the patch's ``.expect`` file among its
failures, and an unpatched copy must pass. All 16 runs behaved so, in 0.7 s
together. We ran the top-level bench on every patched copy by hand, in the
simulator and in Verilator, with the same result in both.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - patch
     - change
     - wrapper bench
     - top-level bench (both runs)
   * - ``fold_addr3``
     - address bit 3 left out of the fold
     - fails at the flips of ``addr[3]`` and ``bist_addr[3]``
     - fails, ``tone_bank0`` register off its fold in capture
   * - ``fold_functional_ce``
     - bit 9 takes ``ce`` instead of the request
     - fails at the flip of ``bist_ce``
     - passes
   * - ``read_select_inverted``
     - ``rdata`` from the macro under the select and from the register without it
     - fails at the read-back of the words
     - fails in preload
   * - ``ce_not_held``
     - ``ce_in`` not held low under the select
     - fails with ``ce_in`` high and the two words overwritten
     - fails, ``ce_in`` high in capture
   * - ``select_unregistered``
     - gate enable from the select itself
     - fails at the first edge after the select rises
     - fails as the select rises in capture
   * - ``register_always_clocked``
     - gate enable tied high
     - fails after traffic with the select low
     - fails in preload
   * - ``comparator_register``
     - comparator reads the register
     - fails with ones read back as ones
     - fails, ``MBIST_STATUS`` 0x3FF2

``fold_functional_ce`` passes at the top because BIST runs only with the
select low, so the top's ports cannot put a BIST request into a capture. The
wrapper bench covers that path.

Not checked by these benches:

* Shifting through the register. The RTL has no chains, so a shift-like cycle
  only clocks the register with its capture data. The chains are covered by
  the netlist benches and the stuck-at patterns.
* The comparator with the select high, which the specification leaves open.

LLR order bench (release 1.4)
-----------------------------

Release 1.4's patches in ``eco/`` change the expected values of the main,
rate, test-register, TAP and combiner benches and of the memory BIST and
four-state netlist benches, whose patched copies run under ``build/eco1/src``
against vectors generated again from the patched model. A model and RTL that
shared an error in the new bit order would still agree, so
``tb/diorite_mld_order_tb.sv`` checks the order apart from the model. It
configures carrier 2 for fixed 64QAM at scale 16, sends two identity whitening
matrices and one pair of 64 REs, one for each serving point, with the serving
channel 195 (3 + 4j), the sample 30 (3 + 4j) times the point and both
interferer channels zero. The triangular form then puts every point exactly on
a slicer level. For each word the bench finds the point's TS 36.211 label from
the mapping formula typed into it and requires every byte's sign to match its
bit, with no zero byte, and checks the carrier, the two last flags, the count
of words and the error and count registers.

The bench runs as an extra bench of ``signoff/diorite_mld_eco1.toml`` and passes
on the patched RTL and netlists. ``make order-bad-input`` runs it on release
1.3's RTL, where it must end in BENCH FAIL with ``ORDER FAIL`` lines of its
own; it prints 192, 32 on each byte, since each release 1.3 byte is a
complemented label bit of another position and agrees with its 3GPP bit on
half the points.

BIST acceptance bench
---------------------

A BIST request must either be refused with every pair processed, or start a
run that has taken nothing of a pair. ``tb/diorite_mld_bist_accept_tb.sv``
checks this at each core_clk offset around the decision. Its ``tck`` runs at
16 core periods and rises 0.32 of a core period after a core_clk edge. The
reference is the rising ``tck`` edge that leaves Update-DR of
``MBIST_START``, and offset n is the n-th core_clk edge after it. For each
offset from -16 to +32 the bench configures carrier 1 (automatic mode, scale
80), checks that ``STATUS`` and ``BIST_STATUS`` read 0, requests session 1
and offers one pair (slot-0 matrix, two REs, slot-1 matrix, two REs, sources
always valid) so that the slot-0 matrix can first be taken at that offset.
Monitors count the transfers at every rising edge and the LLR words, whose
carrier and last flags are checked but not their values, so the same bench
runs on release 1.4's patched copy.

* Refused (``BIST_STATUS`` 0x0008): the pair's four words come out with the
  right flags, and ``STATUS``, ``RE_COUNT``, ``PAIR_COUNT`` and ``ERRORS``
  read 0, 4, 1 and 0.
* Accepted (running, session 1): no transfer of the pair at any edge, no
  word, ``STATUS`` 0x3, ``RE_COUNT`` 0, and the handshakes last high at edge
  5 or 6.
* Anything else fails, as does a run whose first offset is not refused or
  whose last is not accepted. A 20-cycle core reset ends each offset.

The bench runs as an extra bench of both sign-off configurations. On the
mended RTL the requests are refused up to offset 5, where the matrix is
transferred at the deciding edge, and accepted from offset 6. ``make
bist-accept-bad-input`` applies ``tests/cases/bist_accept/before_mend.patch``
(the mend reversed) to a copy of the RTL, where the bench must end in BENCH
FAIL with ``ACCEPT FAIL`` lines of its own. It prints 4, at offsets 3 to 6,
where the run was accepted after up to two matrices and three REs had been
transferred. The case of a toggle inside the first stage's setup window, which
moves the decision to the sixth edge, cannot arise in a simulation without
delays and is not run.

Register reset bench
--------------------

``tb/diorite_mld_reg_reset_tb.sv`` cuts an ``ID`` read with a register reset
at each of 31 reg_clk offsets, from the cycle before the request to well past
the acknowledge, once with the pin falling a quarter and once three quarters
of a period after a reg_clk edge. The host follows the four-phase handshake
and holds ``reg_req`` through the reset. From the third reg_clk edge of the
reset on, ``reg_ack`` and ``reg_rdata`` must be 0 as each edge samples them.
After each reset an ``ID`` read must return 0x4D4C4431 within 12 cycles each
way.

A second sweep holds an ``ID`` read through a reset that falls 0.1, 0.5, 0.9
or 1.3 ns after one of the five reg_clk edges around the acknowledge, when the
port has already seen the completion. Whenever ``reg_ack`` is high at the
first or second edge of the reset, ``reg_rdata`` must be 0x4D4C4431, and at
least one such acknowledge must occur in the sweep. On the RTL 12 of the 20
resets see one.

The bench runs as an extra bench of both sign-off configurations, and two
bad inputs apply a patch to a copy of the RTL, where the bench must end in
BENCH FAIL with ``RESET FAIL`` lines of its own:

.. list-table::
   :header-rows: 1

   * - target
     - patch
     - result
   * - ``make reg-reset-bad-input``
     - ``tests/cases/reg_reset/ungated_rdata.patch``, the reset gate of ``reg_rdata`` removed
     - 20 ``RESET FAIL`` lines at the third edge
   * - ``make reg-reset-rdata-bad-input``
     - ``tests/cases/reg_reset/reset_rdata.patch``, the core side's read data cleared by the register reset
     - 4 ``RESET FAIL held read`` lines, each at offset 5 with ``reg_rdata`` 0 at the second edge

A change of the read latency could move these cases out of the sweeps.

Mutants of release 1.1
----------------------

The whitening and the combiner were rewritten for release 1.1, so the
sign-off draws a new set. ``signoff run signoff/diorite_mld.toml -j 4 --only
lock,design,bench,coverage,mutants`` on the release 1.1 RTL, before the strong
case was added, caught 27 of 30 and 19 of 20, with coverage at 99.3% of lines
and 98.0% of branches. Mutant 15 (the BIST fail flag of metric QPSK bank 0
never set) is caught by the faulty-macro bench alone:

.. list-table::
   :header-rows: 1
   :widths: 8 42 34 16

   * - mutant
     - change
     - answer
     - verdict
   * - 12
     - ``mld_sequencer_issue.sv:143``, ``valid & new_re`` stuck at 1 in ``tone_release``
     - equivalent, proved by ``make mutant-proof`` as above
     - survived
   * - 14
     - ``mld_whiten_divider.sv:147``, the root bit of the divider's stage 2 stuck at 0
     - new run ``test=strong`` of the rate bench
     - caught by the new run
   * - 21
     - ``mld_whiten_delay.sv:41``, ``rst`` left out of the gate enable of stage 2 of ``u_place``
     - equivalent, proved by ``make mutant-proof`` below
     - survived
   * - 94
     - ``mld_combiner.sv:201``, ``term_last`` reset to 1
     - equivalent, proved by ``make mutant-proof`` below
     - survived

Mutant 14 survived because no case gave a square root of 4,096 or more, and
stage 2 decides root bits 13 and 12. The ``strong`` case holds two short
16QAM pairs with a whitening gain of 15.6 on both antennas, each RE with its
own channel, so that 13 values of r11 and 10 of r22 lie between 4,096 and
32,766 in the model without any whitened value or quotient saturating. The
run passes on the RTL and fails on a copy with the mutation at LLR word 14.

Mutant 21 changes no output. ``u_place`` holds the bank and index of each RE,
and its last stage drives only ``tone_bank`` and ``tone_addr``, which the tone
SRAM uses only while ``tone_ce`` is high, at age 54. Stage 2 loads at age 18
and stage 3 reads it at age 27, so an RE taken after reset always finds its
own value there. Only the gate's opening during reset is lost, and the stage
has no reset value to take.

The whitening's own ports do change. A reset of six cycles with a non-zero
``re_index`` moves the index down every stage of the RTL's ``u_place`` but
stops it at stage 2 of the mutant's, so ``tone_addr`` differs while
``tone_ce`` is low. The top level reads ``tone_bank`` and ``tone_addr`` only
together with ``tone_ce``: the tone macros' ``ce`` and ``addr`` are formed
with ``tone_write`` in ``diorite_mld.sv``, and the sequencer counts a landed
RE only on ``tone_write_ce``. The tone macros' pins and the ports of
``diorite_mld`` therefore see no difference. We checked this by reading the
top level, not by a proof. ``make mutant-proof`` proves the rest, as set out
after mutant 94.

Mutant 94 changes no output. ``term_last`` moves down ``pair_last``,
``total_last`` and ``raw_last`` on the same ``move`` as the valid bits of
those stages. Only ``total_last`` and ``raw_last`` are read, each together
with its own stage's valid bit (in ``sure_next``, ``move``, ``shift`` and
``out_load``). A 1 left by reset therefore passes through the four flags while
every valid bit is still low, and is gone after the fourth move. Counting the
reset cycle as 0, it sits in ``raw_last`` in cycle 4, and the earliest RE
reaches ``term_valid`` in cycle 5.

``make mutant-proof`` proves this too. A second miter holds two copies of the
combiner (``LANES`` = 6 as in the block, so three phases of two bits per RE),
one of them patched with ``mutant_94.patch``, and asserts that every output of
the two copies is equal in every cycle after the first. The engines are those
of the sequencer's proof, and k-induction closes at depth 2. The helper
invariants are:

* Every register other than the four last flags holds the same value in both
  copies, the data registers without reset included.
* Each last flag holds the same value in both copies, or its stage's valid
  bit is low.

The setup differs from the sequencer's in these points:

* Both copies start in the same state, any state, with ``rst`` high on the
  first edge and free after it, so a reset in the middle of a pair is covered.
  The data registers have no reset, and two copies from unrelated starts would
  put out different ``out_data`` words. The sign-off's start of zeros is one
  of these states.
* The clock gates are the behavioural model of the kit's cell
  (``tb/cells/icg_model.sv``). Yosys's ``formalff -declockgate`` turns each
  gated register into one on ``clk`` whose enable is the gate's ``enable`` or
  ``test_enable``, and the script stops if a latch or a register on another
  clock is left. ``scan_en`` is a free input like the others.
* The combiner's own assertions are removed from both copies
  (``chformal -remove``), because two of them check the environment (no
  ``start`` while running, a count from 1 to 256) and none drives logic. No
  protocol is assumed on any input.
* The script replaces the outputs of the eight log-sums and the two scaling
  products of each copy by free values, and the miter assumes the two copies'
  values equal whenever their operands are. Every real datapath meets that
  assumption, so a pass holds for the RTL. Without the cut the proof also
  passed, in 16 s, but PDR then took 272 s to find the bad input's
  counterexample. k-induction at depth 6 found it in 112 s, but then needed
  172 s for the proof.

The bad input, ``unguarded_load.patch``, is the mutant with ``out_load`` taken
from ``raw_last`` without ``raw_valid``. The proof must end in a
counterexample from reset, and the bounded search over the outputs alone
(``abc bmc3``, 30 cycles) must fail too. In the search's trace the mutant's 1
is in ``raw_last`` in cycle 4, counting the reset cycle as 0, and in cycle 5
the mutant raises ``out_valid`` with a word that the RTL does not put out.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - proof of mutant 94
     - pass, k-induction at depth 2
     - 18 to 25 s
   * - proof on ``unguarded_load``
     - fail by PDR, outputs apart in cycle 5, 6 or 7
     - 33 to 52 s
   * - outputs alone on ``unguarded_load``
     - fail in cycle 5
     - 4 to 6 s

The whole target took 1 min 25 s and 1 min 43 s in two runs. Our first form
of this miter simulated the gate latches on both clock edges (``multiclock
on``) and kept the datapath whole. It had not finished after 15 minutes, with
the base case at step 4. The flow's equivalence checker reads netlists and
refused the combiner's RTL, so this proof runs in SymbiYosys like that of
mutant 12.

The proof covers ``LANES`` = 6 alone, and the unit bench's builds at 4 and 8
lanes were not proven. At 8 lanes the combiner has one phase per RE and no
``term_last``.

Mutant 21, which release 1.2 numbers 20, is proven equivalent at the
whitening's ports by a third miter. It holds two copies of ``mld_whiten``
(``LANES`` = 6 as in the block, with its delay lines, product units and
divider), one of them built with ``mutant_20.patch``. The patch leaves ``rst``
out of the gate enable of stage 2 of ``u_place`` alone, as the sign-off's
flat mutant build does, and not of the other delay lines that share the
module. The miter asserts that ``ready``, ``busy``, ``tone_ce`` and
``tone_wdata`` are equal in every cycle, and ``tone_bank`` and ``tone_addr``
in every cycle in which ``tone_ce`` is high. The setup is that of the
combiner's proof, with these differences:

* Both copies start in the same state, any state, and ``rst`` is free from
  the first cycle on. Starts with an RE at any age, or with REs closer
  together than a frame, are included.
* Only k-induction with Yices at depth 2 runs (``smtbmc``). In our first run
  PDR had not finished when k-induction did, after 3 minutes.
* The script cuts the products of the three-product and four-product units,
  and the miter ties the two copies' products together whenever their
  operands agree.

The helper invariants are:

* Every register holds the same value in both copies, the data registers of
  the delay lines and the divider included, except stages 2 to 5 of
  ``u_place``.
* Stage *s* of ``u_place`` (*s* = 2 to 5) holds the same value in both copies
  while the schedule holds an RE older than 9 *s*. The stage loads at age
  9 *s*, so such an RE has had it loaded since the last reset.

The bad input, ``late_place.patch``, is the mutant with stage 2 of
``u_place`` loading one cycle late, at age 19. That gives the right place
unless a second RE is taken one frame behind, whose place has reached stage 1
by then. The proof must fail, and k-induction's base case breaks the second
invariant one cycle after the start. A bounded search over the outputs alone
must fail too. It starts from a reset of an all-zero state, keeps ``scan_en``
low, takes REs only while ``ready`` is high, holds the data inputs at zero and
assumes the first invariant instead of proving it. Counting the reset cycle
as 0, no RE taken after the reset reaches ``tone_ce`` before cycle 55, so the
search checks cycles 54 to 56 only. In its trace REs are taken in cycles 1
and 10, and in cycle 55 the RTL writes the first RE's tone word to bank 0
while the bad input writes it to bank 1, the second RE's bank.

Two more runs were made by hand in the target's ``mutant_20`` folder. The
same search on mutant 20 itself passes (``sby -f whiten.sby ports``). A run
with the search's setup that compares ``tone_bank`` and ``tone_addr`` in
every cycle (``sby -f whiten.sby raw``) fails on the mutant, which shows that
the comparison under ``tone_ce`` is needed.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - proof of mutant 20
     - pass, k-induction at depth 2
     - 3 min 10 s alone, 4 min 59 s and 5 min 10 s in the target
   * - proof on ``late_place``
     - fail after one cycle, stage 2 of ``u_place`` apart
     - 8 to 13 s
   * - outputs alone on ``late_place``
     - fail in cycle 55, ``tone_bank`` apart
     - 2 min 4 s to 2 min 10 s
   * - outputs alone on mutant 20, by hand
     - pass, cycles 54 to 56
     - 2 min 55 s
   * - every cycle on mutant 20, by hand
     - fail in cycle 6, ``tone_addr`` apart while ``tone_ce`` is low
     - 26 s

The whole target took 11 min 17 s and 11 min 25 s in two runs, with its
processes held to two cores. The proof covers ``LANES`` = 6 alone.

In the full sign-off of run 13, with the strong case in, the same draw
caught 30 of 30 and 19 of 20. That run proved mutant 12 equivalent by its own
means and set mutant 21 aside by its rule for changes of a RAM's idle pins,
drawing another in its place, and mutant 94 survived. At a release the extra
benches do not count, and the main bench alone caught 28 of 30 (93.3%) and 19
of 20 (95%) in that run, against the bars of 85% and 70%.

Mutants of release 1.2
----------------------

Release 1.2 changes the wrappers, the top level's select and the reset
synchronizer, so the sign-off draws again. Its mutant build is one flat
module, in which the test-register bench cannot find the wrappers it reads by
name, and in run 19 that bench failed to build there. The configuration
therefore has the sign-off simulate the two wrappers as written, with no
mutant inside them (``[[mutants.keep]]``). Their test logic is instead held by
the wrapper bench against the seven spoiled copies of ``make
test-register-cases``, each of which fails at both widths. Run by hand, the
top-level test-register bench failed on six of the seven copies as well, all
but the one that folds the functional ``ce`` in place of the BIST request,
which its ports cannot reach.

``signoff run signoff/diorite_mld.toml -j 2 --only mutants`` on the frozen
RTL (commit 6f2eace) caught 28 of 30 and 19 of 20 with every bench, and 27
of 30 (90%) and 19 of 20 (95%) with the main bench alone, which binds at a
release. The draw is release 1.1's apart from its numbering:

.. list-table::
   :header-rows: 1
   :widths: 8 42 34 16

   * - mutant
     - change
     - answer
     - verdict
   * - 13
     - ``mld_sequencer_issue.sv:143``, ``valid & new_re`` stuck at 1 in ``tone_release`` (release 1.1's 12)
     - equivalent, proved by ``make mutant-proof``
     - survived
   * - 15
     - ``mld_whiten_divider.sv:147``, the root bit of the divider's stage 2 stuck at 0 (release 1.1's 14)
     - ``test=strong`` of the rate bench
     - caught by the rate bench alone
   * - 20
     - ``mld_whiten_delay.sv:41``, ``rst`` left out of the gate enable of stage 2 of ``u_place`` (release 1.1's 21)
     - equivalent, proved by ``make mutant-proof``
     - survived
   * - 94
     - ``mld_combiner.sv:201``, ``term_last`` reset to 1
     - equivalent, proved by ``make mutant-proof``
     - survived

The sign-off counts mutants 13, 20 and 94 as survivors, although our proofs
show them equivalent. Its own proofs did not settle 13 and 94 within their
minute.

Not checked
-----------

* An error raised in the same cycle as a write of 1 to its ``ERRORS`` bit. The
  bench cannot place the two in one ``core_clk`` cycle from the ports.
* That an access cut by a register reset is carried out at most once, since
  a repeated write of one value leaves no trace.
* A lower bound on ``RE_COUNT`` during traffic. The specification does not
  bound how many REs wait in the input buffers.
* Writes of 1 to the bits of ``CARRIER_CFG`` outside its fields, which must
  read 0 and be ignored. Every bit of the reset values is compared, but the
  bench writes only field bits.
* Scan shift, which the netlist benches cover. Test mode is used only for one
  core reset and one register reset, whose outputs must fall after one edge
  because the pins bypass the synchronizers.
