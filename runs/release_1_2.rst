Release 1.2: test registers at the SRAMs and test-mode views (runs 14 to 20)
============================================================================

Release 1.1's stuck-at run stood at 94.35% test coverage by the usual
convention, under the 95% usual for a block of this kind, because the logic
around the ten macros could not be tested by scan: 21,850 faults lay behind
an SRAM. Release 1.2 puts a test register at each macro, as wide as its word,
on the chains. Under the memory test select (``test_mode`` high with
``trst_n`` low) the macro is disabled, the read data comes from the register,
and the register captures the write data with the address, write enable and
requested chip enable folded in. Function, arithmetic, ports, registers,
model and vectors are those of release 1.1, and the locked testbench passes
unchanged. The hand-off gains Liberty views of the shift and capture modes.

* RTL: the two wrappers and the top level's select (commit e096922), and the
  reset synchronizer's bypass (commit d7b63b4, below). The RTL of release
  1.2 is frozen at d7b63b4.
* Outline derived again for the final netlist at 53% and 4:3: core
  248.238 x 186.300 um, die 48,143 um2 (locked bound 50,823 um2).

Runs
----

Each run is the flow at 8 threads (6 for runs 16, 18 and 19, which ran beside
a sign-off), on the RTL of its row in ``runs/table.rst``.

* Run 14, the first layout with the test registers, met timing in the flow,
  which timed func and shift only. ``signoff --only slack,electrical`` then
  failed capture setup by 0.227 ns (``u_combiner.tag_bank`` through a bank
  multiplexer and a read select) and found 35 pins over the slew limit on the
  select's net. The select is constant in every mode that the flow timed
  (``test_mode`` is 0 in func, and shift now holds ``trst_n`` at 0), so
  repair gave it no buffer tree and never saw the capture paths.
* Run 15 times capture in the flow too, with ``trst_n`` left free there
  (``TEST_SELECT_FREE``), so that the select net gets a tree and both sides
  of each read select are repaired. Slack and electrical then passed
  (+0.031 ns setup at SS, +0.021 ns hold at FF). Its stuck-at run gave
  96.64% test coverage, with 9,410 faults held by test mode where about
  5,800 were expected: synthesis had merged each read select into the bank
  multiplexers behind it (AND2 terms of AO32 cells), so the held select left
  several pins of each merged cell untestable.
* Run 16 kept the wrappers' borders in synthesis, which leaves each read
  select ahead of the bank multiplexers. Test coverage rose to 97.63%.
* Run 17 (the outline derived for that netlist) passed every own script,
  but the sign-off's crossings check listed ``core_rst_n`` reaching 1,346
  core_clk registers in func and bist. Synthesis had built the test-mode
  bypass of the reset synchronizer as an OA222 with its consensus term,
  ``(~rst_n | ~stage2)``, through which the pin keeps an arc that case
  analysis on ``test_mode`` cannot close, although the output equals
  ``~stage2`` whenever ``test_mode`` is 0.
* Run 18 kept the synchronizers' borders as well, and the OA222 stayed
  inside them.
* Run 19 keeps both terms of the bypass as nets in the RTL, which gives a
  NOR, an AND and an OR, and the crossings check passes. It is the working
  build, signed off with ``--record``.
* Run 20 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
  commit f896348 into an empty build folder, with the locked files beside
  it: SIGNOFF PASS with 29 checks passed and ``release: true``, every own
  script passing, in 78 minutes. Its recorded figures, measurements and
  stuck-at figures equal run 19's (``runs/signoff_report.rst``).
* Run 21 is the same ``make signoff SIGNOFF_FLAGS=--release`` on commit
  1449cca, whose ``make signoff`` also runs ``make bist-power-cells``:
  SIGNOFF PASS with 29 checks passed, in 87 minutes beside a CI run. Its
  final DEF, netlist, views and measurement reports are byte-identical to
  run 20's.

.. code-block:: text

   run 14  fail setup/capture/SS: -0.22694 ns (at least 0), u_combiner.tag_bank$_DFF_P_/QN to u_combiner...value[0]$_DFF_P_/D
   run 14  fail slew/func/SS: 35 pins over; worst rebuffer2720/A 0.4614 ns (at most 0.32)
   run 15  atpg: test coverage 96.64 %, fault coverage 91.95 %, 9045 patterns, 115 aborted
   run 16  atpg: test coverage 97.63 %, fault coverage 92.57 %, 8719 patterns, 97 aborted
   run 17  fail unlisted/func: 1346 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_wm_buffer.spare_valid (core_clk)
   run 19  PASS  crossings    15 of 15 items passed
   run 20  SIGNOFF PASS diorite_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run
-----------

Release 1.2 is commit f896348, whose design files equal those of commit
f076601. From a clean checkout of it into an empty build folder, with the
locked files beside the checkout, ``make signoff SIGNOFF_FLAGS=--release``
(which builds the layout and the views, runs the own scripts, ``make atpg
scan-test`` beside the sign-off, and the sign-off command with ``--release``)
gave (layout run 20):

.. code-block:: text

   SIGNOFF PASS diorite_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   atpg: test coverage 97.68 %, fault coverage 92.84 %, 9123 patterns, 105 aborted, 804 s
   SCAN TEST PASS: 9123 patterns, 107250075 bits compared

The whole run took 78 minutes, 65 of them in the sign-off command. Its
report gives ``release: true``. ``.ci/run`` passed from a clean checkout of
commit f896348 with an empty HOME and no other environment (``ci: 8 passed,
0 failed``, 31 minutes), and again from commit 1449cca (35 minutes). The same
``make signoff SIGNOFF_FLAGS=--release`` on commit 1449cca (layout run 21)
gave SIGNOFF PASS with 29 checks passed and a final DEF, netlist, views and
measurement reports byte-identical to run 20's.

Run 20's figures equal those of the working build, run 19. The sign-off's
record check compared its 18 recorded figures with run 19's
(``runs/signoff.csv``), and the own measurements and stuck-at figures printed
the same values. Later commits changed documents, records and pictures, and
added the power-by-part measurement (``make bist-power-cells``), which was
run on run 20's build.

RTL freeze and outline
----------------------

The RTL of release 1.2 is frozen at commit d7b63b4, and its outline at
commit c8ab402. Later RTL changes need a reason from a report, a review or a
failing test.

.. list-table::
   :header-rows: 1

   * - outline
     - size
     - ratio
   * - core
     - 248.238 x 186.300 um (46,247 um2)
     - 1.332
   * - die
     - 252.558 x 190.620 um (48,143 um2)
     - 1.325

Synthesis by unit
-----------------

The wrappers' logic sat under top-level names until release 1.1, so the two
are given together.

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.1 cells
     - release 1.2 cells
     - release 1.1 flops
     - release 1.2 flops
   * - lanes (6)
     - 29,037
     - 28,929
     - 2,886
     - 2,886
   * - lane input
     - 2,916
     - 2,927
     - 826
     - 826
   * - log-sum tree
     - 15,914
     - 15,668
     - 1,967
     - 1,967
   * - whitening
     - 11,995
     - 12,147
     - 2,128
     - 2,128
   * - posterior
     - 2,208
     - 2,194
     - 484
     - 484
   * - combiner
     - 3,953
     - 3,958
     - 956
     - 956
   * - SRAM wrappers (10) and top level
     - 3,627
     - 7,909
     - 11
     - 1,173
   * - sequencer, registers, TAP, BIST, stream buffers, resets, gates
     - 3,608
     - 3,646
     - 1,345
     - 1,345
   * - total of the units
     - 73,258
     - 77,378
     - 10,603
     - 11,765
   * - the sign-off's count (without the ten macros)
     - 73,248
     - 77,368
     -
     -

The test registers and their select flops are 1,162 flops. With the read
selects, the folds and the kept wrapper borders they cost 4,282 cells in the
wrappers and top level, against about 2,400 in the plan. Each wrapper of 128
bits holds 130 flops and about 490 other cells. The other units moved by
synthesis alone, as the timing of their neighbours changed.

Before and after
----------------

Release 1.1's figures are layout run 13's (run 12's for power and drop), and
its stuck-at figures those of its own run. Release 1.2's are run 19's. Power
is at the typical corner from the final netlist's activity, and every figure
that includes the SRAMs rests on their typical-only or abstract models and is
an estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - synthesized cells, flops
     - 73,248, 10,603
     - 77,368, 11,765
   * - placed cells, cell area
     - 83,222, 11,401 um2
     - 88,999, 12,297 um2
   * - core, die
     - 244.512 x 183.330 um, 46,693 um2
     - 248.238 x 186.300 um, 48,143 um2
   * - utilization after routing
     - 54.1%
     - 54.3%
   * - scan chains, longest, tester cycles of a flush
     - 16 of 655 and 656 (10,484 flops), 656, 720
     - 16 of 727 and 728 (11,646 flops), 728, 792
   * - stuck-at test coverage, usual convention
     - 94.35% (94.48% with release 1.2's ATPG)
     - 97.68%
   * - stuck-at coverage over the faults testable under the test setup, as release 1.1 gave it
     - 99.84%
     - 99.98%
   * - stuck-at fault coverage
     - 89.88%
     - 92.84%
   * - faults at the SRAMs, off the chains, held, aborted
     - 21,850, 1,949, 310, 679
     - 2,696, 1,818, 6,286, 105
   * - patterns, simulated on the netlist
     - 7,809, every second one
     - 9,123, every one
   * - standard-cell power, full load
     - 25.53 mW
     - 25.91 mW
   * - partial load, share of full load
     - 7.76 mW, 30.4%
     - 7.82 mW, 30.2%
   * - idle, share of full load
     - 1.40 mW, 5.5%
     - 1.38 mW, 5.3%
   * - sign-off power (cells and SRAM estimate), of it leakage
     - 65.32 mW, 1.44 mW
     - 65.70 mW, 1.44 mW
   * - BIST sessions, standard cells and total
     - 3.4 mW, 16.4 / 15.4 / 15.4 mW
     - 4.7 mW, 17.6 / 16.7 / 16.7 mW
   * - setup at SS: func, capture, bist / shift
     - +0.031 / +0.365 ns
     - +0.035 / +0.321 ns
   * - hold at FF / SS, every mode
     - +0.021 / +0.047 ns
     - +0.021 / +0.048 ns
   * - SLVT share
     - 13.2%
     - 12.2%
   * - flops behind a clock gate
     - 93.4%
     - 93.9%
   * - wire length
     - 426,492 um
     - 503,152 um
   * - core_clk insertion and skew at SS
     - 201 to 269 ps, 34.5 ps
     - 198 to 263 ps, 31.2 ps
   * - core_clk insertion and skew at FF
     - 135 to 181 ps, 25.7 ps
     - 129 to 176 ps, 24.8 ps
   * - worst static drop, VDD / VSS (against 0.70 V)
     - 1.28% / 1.20%
     - 1.31% / 1.34%

The test registers are static in functional operation, so the power ratios
hardly moved. Full-load power rose by 0.38 mW, and the BIST sessions' cell
power by 1.2 mW, all of it at the SRAMs: the wrappers' write-data selects,
now one per wrapper, follow the BIST engine in every session, and the
test-register flops' data inputs follow them (``make bist-power-cells`` on
run 20 and on a rebuild of release 1.1, in ``doc/measurements.rst``). Wire length rose by 18%,
more than the cells (7%): the channels now hold 256 register bits each, and
the select and the folds run to every bit. The worst VSS drop is at a clock
buffer in the channel of the 16QAM metric pair, and the worst VDD drop at the
supply pin of ``u_llh_bank1``, as in release 1.1.

Not done or open
----------------

* The sign-off's mutants do not reach the wrappers: its mutant build is
  flat, which the test-register bench cannot read by name, so the wrappers
  are simulated as written there. Their test logic is held by the wrapper
  bench and seven spoiled copies (``make test-register-cases``).
* The macro side of each read select and the macros' own pins stay untested
  by scan (about 5,000 faults). The memory BIST exercises them, but is not
  graded as a stuck-at test.
* The test registers cost 4,282 cells against the plan's 2,400.
* The higher BIST session cell power (1.2 mW) was traced to the write-data
  selects and the test registers' data inputs, but not reduced: that needs
  an RTL change after the freeze.
