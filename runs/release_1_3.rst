Release 1.3: at-speed transition-delay test (runs 22 to 24)
===========================================================

Release 1.2 tested the block for stuck-at faults only. Release 1.3 adds
launch-on-capture transition-delay patterns at the functional periods, holds
their power to full load, times ``scan_en`` in the shift-mode sign-off, and
hands both pattern sets to the tester in STIL. RTL, floorplan and layout are
those of release 1.2, and the locked testbench passes unchanged.

Runs 22 and 23 were the working builds, and the sections up to "Grouped SAT
top-off" record what they gave in the order it was found. Run 24 is the
release run from a clean checkout (section "Release run"), and its figures
are those of release 1.3.

Runs
----

* Run 22 freed ``scan_en`` in every shift-mode reading of the constraints,
  the layout flow's included (commit 2ae28e0). The flow's repair then saw
  the ``scan_en`` paths at 10 ns as well, and the layout moved from release
  1.2's (cells, taps and macros 25,104 um2 against 25,132 um2) with the same
  slacks. The plan keeps the layout and sends any ``scan_en`` miss to the ECO
  stage, so this run was set aside.
* Run 23 holds ``scan_en`` high in the flow's shift mode, as release 1.2
  did (``SCAN_ENABLE_CASE``, commit 18d1074), and leaves it free only in the
  sign-off's and the views' shift mode. Its figures equal run 20's at every
  stage (final 25,132 um2, setup +0.026 ns, hold +0.021 ns in the flow). It is
  the working build of release 1.3.

``scan_en`` in shift
--------------------

With ``scan_en`` free in shift, the sign-off's timing of run 23 (``signoff
run --only timing``) reaches 12,051 ``SE`` pins from it: the 11,646 scan
flops and the test enables of 405 clock gates. Every one meets setup and
hold against the 10 ns tester clock with the 4 ns input budget, so no ECO
was needed and the layout stays release 1.2's.

========================  ==========  ==========  ===========  ===========
Shift mode                Setup, SS   Setup, FF   Hold, SS     Hold, FF
========================  ==========  ==========  ===========  ===========
from ``scan_en`` (ns)     +5.466      +5.668      +0.077       +0.046
all paths (ns)            +0.321      +0.777      +0.048       +0.021
========================  ==========  ==========  ===========  ===========

The worst setup paths in shift start at ``core_rst_n`` under its
``set_max_delay``, and the worst hold paths are scan links (``SI`` pins), as
in release 1.2. The other modes read as in release 1.2: +0.035 ns setup at
SS in func and capture, +0.021 ns hold at FF. The shift views now carry
setup and hold arcs from ``scan_en`` to ``core_clk`` and ``reg_clk``; ``make
check-views`` passes, and ``make parent-timing`` compares 806 slacks in
shift (804 in release 1.2), none more than 0.6 ps below the block's own.

Transition ATPG
---------------

The two-frame model of run 23's final netlist has 1,439,080 nodes, 297,869
sites and 595,738 transition faults, 464,309 of them targets after the
classes taken from the stuck-at run and from the structure. Two runs at four
threads, on a machine loaded with other work, gave:

* The random phase with the low-power fill kept 6,920 patterns and detected
  363,751 targets in about 140 s. Compacted alone (``TRANSITION_CONFLICTS=0``)
  it gives 5,056 patterns and 75.29% at-speed coverage.
* The SAT top-off at 300 conflicts took 4,013 s for the 100,558 faults left:
  6,143 tests found, 10,936 untestable, 67,229 aborted and 16,250 dropped as
  detected by earlier SAT patterns, which puts at-speed coverage at 81.3%.
  The stuck-at run aborts 2,076 of 52,119 at the same limit. The pass of
  20,000 conflicts over 67,229 aborted faults would have taken many hours, so
  the run was stopped and wrote no pattern file.

The target of 85% at-speed coverage was therefore missed in these runs, and
stood in ``signoff/pending`` with the random phase's figure, which was the
set that ``make signoff`` could produce in its time (met in the release run,
below). The cause lies in the two-frame
CNF, which joins the frame-2 propagation to the frame-1 launch through the
clock-gate enables. Where its conflicts go was not measured in these runs.

CI
--

CI took 56 minutes with its steps one after another on this machine, under
the load of the other runs, against 31 to 35 minutes in release 1.2 on a
quieter machine. With the sign-off's function checks split into three runs,
the model check moved into the build folder and three steps side by side
(never more than six threads), it took 35.5 minutes under the same load, and
40 minutes once the STIL cases were added (commit 8e89583, ``ci: 11 passed,
0 failed``). ``runs/ci_time.rst`` gives the step times. The 20-minute aim is
missed: the flow step's early run takes 20 minutes at three jobs, and the
mutant run and its proofs another 38 minutes one after the other.

From a clean checkout of commit 04de53c, beside a release run, ``.ci/run``
took 25 minutes, its longest chain the mutant run and then the mutant proofs.
With four steps side by side and the proofs no longer waiting for the mutant
run (commit 9ea2ec3), it took 19.3 minutes from a clean checkout of commit
6d444f2 with an empty HOME (``ci: 12 passed, 0 failed``), with part of the
release run beside it, which meets the aim (``runs/ci_time.rst``). From a
clean checkout of commit 875a406 it took 16.5 minutes on an otherwise idle
machine.

Test power
----------

``make test-power-calibrate`` measured eight patterns of the unscreened set
of run 23, the four worst by capture activity, the two worst by shift
activity and two lower ones for the fit's span, each from its own netlist
activity on the BIST check's basis (no SRAM access under the test select).
Full load on that basis is 28.63 mW in this build, as in release 1.2. All
figures rest on zero-delay activity, which counts no glitches, and are
estimates.

.. code-block:: text

   pattern fill   domain    capture WSA  capture mW    shift WSA  shift mW
       790 low    core_clk      92253.7      39.527    7110191.4     6.482
      3348 low    core_clk      92071.9      39.733    7383910.0     6.600
      2781 low    core_clk      91630.6      39.564    7962863.6     6.727
       638 low    core_clk      91070.2      40.021    7524180.7     6.570
         0 low    core_clk      66312.7      31.482    1383236.5     6.783
   fit capture: power = 4.703 mW + 3.8381e-04 mW x WSA over 8 points, R2 0.9975
   threshold capture: 58883.7 WSA, where the fit raised by 1.328 mW reaches 28.631 mW
   threshold shift: 5838407.7 WSA, where the bound reaches 28.631 mW

The launch-to-capture cycle of the worst patterns draws 40 mW at 1.25 ns,
140% of full load, with the low-power fill. By the fit, 3,658 of the 5,056
patterns exceed full load (median 30.7 mW). 4,188 patterns lie above the
capture threshold, which holds the fit's largest residual as margin, and
5,009 above the shift threshold (below). The fill closes only the gates
whose enable a cube leaves free, and the random patterns open each gate with
a probability of one in ten. The ATPG's own capture activity falls by only
23% from random fill to the low-power fill (mean 86,543 to 66,703 fF), and
the fit's offset of 4.7 mW is drawn at any activity. The
screen with these thresholds drops 5,051 of the 5,056 patterns and must
target 357,209 faults again with a pattern each, which does not finish in
the sign-off's time. It was stopped, so no screened set exists, and the
test power limit stood in ``signoff/pending`` until the release run.

The shift draws 6.5 to 7.0 mW averaged over a load and unload at 100 MHz,
23 to 25% of full load, and hardly follows the shift activity (R2 0.03). The
calibration then takes the bound through the origin at its steepest point,
pattern 0, which shifts in behind zeros and so has the least activity for
the same power. That bound gives a shift threshold of 5.84 million fF, below
most patterns, although every measured shift is far under the limit. The
bound needs an offset before it can screen the shift.

Production set and simulation
-----------------------------

The stuck-at set of run 23 is the one that the ATPG wrote at 16:15 on run
23's netlist before the transition ATPG was merged (97.68% test coverage,
9,123 patterns, as in release 1.2). The merged ATPG, rerun on the same
netlist, gave the same random phase and the same 300 and 1,000-conflict
passes, line for line, and was stopped there to save its remaining 30
minutes. ``production.py`` on the unscreened transition set credits 366,476
stuck-at faults to the 5,056 transition patterns and keeps 5,641 stuck-at
patterns as the top-up, 10,697 patterns at 97.68% stuck-at test coverage and
78.159 ms of tester time at 100 MHz.

``make stil scan-test transition-test production-test`` on those sets
passed: all 9,123 stuck-at patterns (107,250,075 bits), all 5,056 transition
patterns with their two pulses (58,804,672 bits) and the production file's
top-up with every 100th transition pattern (66,920,487 bits), each read from
its STIL file. Every bad input failed for its own reason (``doc/test.rst``).
``make test-drop`` on the worst measured cycle (pattern 638) gave 1.35% on
VDD and 1.45% on VSS at 1.25 times its power, against 3%. These runs used the
unscreened set, through ``TRANSITION_PAT`` and ``TRANSITION_FAULTS``, because
the screen did not finish.

Grouped SAT top-off
-------------------

A profile of aborted faults put 62% of their time into building one CNF a
fault and 25% into loading it, and only 7% into the search. Nearly every
aborted fault has a test: with 5,000 conflicts, 98 of 120 found one. The
ATPG now solves neighbouring faults in groups of 64 with one solver, the good
circuit of both frames encoded once a group and no preference for unknown
inputs, with passes of 1,000 and 10,000 conflicts (commit ca9ebe5). A full
run at 4 threads reached 85.10% at-speed coverage after 27 minutes and
93.10% after 53, but its first pass had not ended after 55 minutes, so it was
stopped and wrote no pattern file. The target is met in coverage but not yet
in a complete, compacted set within the sign-off's time, and it stayed in
``signoff/pending`` until the release run. Its slow last batches and the SAT sorting of the
untestable faults are the next work, with a screen that keeps the
launch-to-capture cycle at full load (fewer open clock gates a pattern, and
a shift bound with an offset).

Generation within the switching limits
--------------------------------------

The screen after the fact could not work: at the calibrated threshold it
dropped nearly the whole set. The final set is now generated within the
limits (commit be3fce0, ``doc/test.rst``, Generation within the switching
limits): random patterns above the capture threshold are discarded before
grading and open one clock gate in twenty, merged SAT cubes above it are
split in halves down to single cubes, and the compacted set is checked
against both thresholds. The calibration sets are the random phase alone,
with the low-power fill (``transition/raw``) and with random fill
(``transition/random_fill``), so that the points span both fills.

Two faults of the calibration were mended on run 23 before the release run:

* The first pattern's unload was counted as zeros, while the chains hold
  their power-up state. Pattern 0 read 1.38 million fF of shift activity
  against 7 to 9 million for the rest at the same measured power, and with
  the random-fill points beside it the shift fit fell to R2 0.706. It now
  counts half a toggle a bit (commit 10a06b7), and the shift fit reaches R2
  0.9964.
* Where the shift power is flat, the bound through the origin charged the
  clock tree's fixed power to the activity. That rule is gone: a flat phase
  takes the largest measured activity as its threshold, provided the points
  raised by their spread stay under full load (commit 856ebe2), and a bad
  case near full load fails.

A run of the same generation without a limit, both SAT passes included, on
run 23's netlist at 8 threads (2,457 s) gave 93.34% at-speed coverage with
18,593 patterns (18,544 ``core_clk``, 49 ``reg_clk``) and 762 aborted faults.
Its capture activity reached 92,072 fF (median 16,535 fF), far over the
threshold. Its files were not kept. The limit thus costs 909 patterns (4.9%)
and no coverage (release run below).

Release run
-----------

Run 24 is ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
commit 6d444f2 into an empty build folder, with the locked files beside the
checkout, at 8 threads. It took 108 minutes, 76 of them in the sign-off
command, which ran beside ``make test-patterns``. The layout equals run 20's
and run 23's at every stage (final 25,132 um2, setup +0.026 ns and hold
+0.021 ns in the flow, no ECO cell).

.. code-block:: text

   SIGNOFF PASS diorite_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   atpg: test coverage 97.68 %, fault coverage 92.84 %, 9123 patterns, 105 aborted, 959 s
   transition: at-speed coverage 75.29 %, test coverage 79.10 %, fault coverage 75.84 %, 5056 patterns, 100558 aborted, 207 s
   transition: at-speed coverage 78.99 %, test coverage 82.23 %, fault coverage 78.84 %, 4426 patterns, 82672 aborted, 163 s
   TEST_POWER_CALIBRATE PASS
   transition: at-speed coverage 93.34 %, test coverage 94.36 %, fault coverage 90.47 %, 19502 patterns, 759 aborted, 2177 s
   production: stuck-at test coverage 97.68 % (stuck-at run 97.68 %), 20547 patterns (19502 transition, 1045 top-up), tester time 150.245 ms, 96 s
   TEST_POWER PASS
   TEST_DROP PASS pattern 2331 at 1.25 times

The three ``transition:`` lines are the calibration set with the low-power
fill, the same with random fill, and the final set within the limits. The
sign-off's report gives ``release: true``; its check lines are in
``runs/signoff_report_1_3.rst``.

An attempt before it, from commit 04de53c, failed in two places, and both
were mended before run 24:

* The sign-off's crossing check failed in shift mode with 1,503 crossings
  from ``core_rst_n`` and ``reg_rst_n`` that no entry listed. With
  ``scan_en`` free in shift, the functional D paths from the reset pins,
  which bypass the synchronizers in test mode, are seen there as well as in
  capture. The entry that covered capture now covers shift too, since the
  tester holds both resets high through every shift (commit 6d444f2). Run
  23's timing-only sign-off had not run the crossing check.
* Two transition patterns (11585 and 11588 of 19,501) failed in the netlist
  simulation, with 17 ``reg_clk`` flops each. A SAT cube whose fan-in held
  the ``core_clk`` select alone and one that held the ``reg_clk`` select
  alone had merged into a pattern that, in the ATPG's own simulation, pulsed
  both domains, while the STIL file pulses ``core_clk`` only. A cube now
  carries the other select as the complement (commit c2d18ed). In run 24 no
  pattern changes a flop of the domain it does not pulse, and every pattern
  passes in simulation.

Transition set of release 1.3
-----------------------------

.. list-table:: Transition faults by class, run 24, within the switching limits
   :header-rows: 1

   * - class
     - slow-to-rise
     - slow-to-fall
   * - detected at speed
     - 231,001
     - 219,948
   * - shift (chain test, never at speed)
     - 44,019
     - 44,019
   * - ``sram_out`` / ``sram_in``
     - 13 / 1,365
     - 218 / 1,405
   * - ``offchain``
     - 1,488
     - 1,513
   * - ``held``
     - 11,246
     - 10,027
   * - ``input`` / ``output`` / ``crossing``
     - 1,678 / 251 / 87
     - 1,660 / 251 / 86
   * - ``launch``
     - 108
     - 47
   * - constant / redundant / unused
     - 25 / 5,797 / 405
     - 25 / 17,892 / 405
   * - aborted
     - 386
     - 373
   * - ``power``
     - 0
     - 0
   * - total
     - 297,869
     - 297,869

At-speed coverage is 450,949 / 483,151 = 93.34%. Test coverage by the usual
convention, with the shift class counted by the chain test, is 94.36%, and
fault coverage 90.47%. One fault's own cube was above the capture limit, and
a later pattern detected it, so the ``power`` class is empty. The 19,502
patterns pulse ``core_clk`` in 19,452 and ``reg_clk`` in 50. The run took
2,177 s at 8 threads: 92 s of random patterns (5,907 kept, 352,820 targets
detected), a first SAT pass of 1,000 conflicts over 111,489 faults in 1,500
s (24,580 tests found, 12,543 untestable, 5,183 aborted, 69,183 dropped as
detected by earlier patterns), a second of 3,000 conflicts over 2,001 faults
in 424 s (894 found, 780 aborted) and the compaction.

``make atpg-repeat`` on run 24's build at 4 threads gave byte-identical
pattern files, fault lists, cubes and activity tables for the stuck-at set,
the low-power calibration set and the final set within the limits, which
the release run had generated at 8 threads (2,243 s for the final set's
repeat).

The production set is the 19,502 transition patterns and a top-up of 1,045
stuck-at patterns, 20,547 in all, at 97.68% stuck-at test coverage, the
stuck-at run's figure. It takes 150.245 ms on the tester at 100 MHz,
against 66.6 ms for the stuck-at set alone.

Test power of release 1.3
-------------------------

The calibration of run 24 measured ten points, eight of the low-power-filled
set and two of the random-fill set, each from its own netlist activity on
the BIST check's basis. Full load is 28.63 mW. Every figure rests on
zero-delay activity, which counts no glitches, and is an estimate.

.. code-block:: text

   fit capture: power = 4.182 mW + 3.9420e-04 mW x WSA over 10 points, WSA 1041.1 to 109550.8, R2 0.9973
   threshold capture: 57479.4 WSA, where the fit raised by 1.791 mW reaches 28.631 mW
   fit shift: power = 4.445 mW + 2.8061e-07 mW x WSA over 10 points, WSA 2604523.0 to 15296137.9, R2 0.9964
   threshold shift: 85896491.9 WSA, where the fit raised by 0.083 mW reaches 28.631 mW
   note: the shift threshold lies above the largest measured activity (15296137.9 WSA), so it is an extrapolation

   measured patterns of the final set (6 of 19502)
    pattern fill   domain    capture WSA  capture mW    shift WSA  shift mW
       2261 low    core_clk      57470.9      25.522    6576082.8     6.372
       2331 low    core_clk      57469.3      28.031    6385855.8     6.296
       1355 low    core_clk      57460.9      26.570    7009003.9     6.460
       1176 low    core_clk      57454.1      25.474    6485184.2     6.348
      19391 low    core_clk      51116.6      24.474    8686368.3     6.680
        290 low    core_clk      55130.8      25.100    8478208.7     6.836

The worst measured launch-to-capture cycle of the final set draws 28.03 mW
at 1.25 ns, 97.9% of full load, and the worst shift 6.84 mW, 23.9%. No
pattern lies above either threshold, and ``make test-power`` passes. The
shift threshold lies far above every shift, so only the capture threshold
binds. Over the whole set, through the fits:

.. list-table:: Final set, chosen fill against random fill of the same care bits (estimates)
   :header-rows: 1

   * - figure
     - low-power fill
     - random fill
   * - launch-to-capture cycle, mean
     - 12.08 mW (42% of full load)
     - 28.96 mW (101%)
   * - launch-to-capture cycle, worst
     - 26.84 mW (94%)
     - 45.51 mW (159%)
   * - shift, mean
     - 5.20 mW (18%)
     - 8.41 mW (29%)
   * - shift, worst
     - 6.88 mW (24%)
     - 9.19 mW (32%)

The worst pattern measured with random fill (pattern 2700 of the random-fill
calibration set) draws 49.16 mW in its cycle, 172% of full load. In the
random phase alone, random fill gives 4,426 patterns and 78.99% at-speed
coverage against 5,056 patterns and 75.29% with the low-power fill, so the
fill costs 630 patterns (14%) there. No random-fill run of the whole
generation within the limits was made, so its cost in the final set was not
measured.

The per-instance power of pattern 2331's cycle, taken 1.25 times (36.68 mW),
gives a static drop of 7.71 mV on VDD and 7.98 mV on VSS (1.10% and 1.14%,
against 3%), and at its own power 6.16 and 6.39 mV (0.88% and 0.91%, against
2.4%). The full load reads 6.88 and 7.39 mV. ``doc/test_drop.png`` shows the
1.25 times case beside the IR map.

Simulation of the release set
-----------------------------

``make stil scan-test transition-test production-test`` on run 24's final
netlist, four shards of one thread, each set read from its STIL file:

* all 9,123 stuck-at patterns passed, 107,250,075 bits compared
* all 19,502 transition patterns passed with their two pulses, 226,920,145
  bits compared, in 11 minutes beside the sign-off
* the production file's 1,045 top-up patterns and every 100th transition
  pattern (1,241 in all) passed, 14,565,599 bits compared

Every bad input failed for its own reason: the traded chains with 214
mismatches in 115 patterns, the planted stuck-at fault in pattern 19 (7
mismatches), one flipped expected bit (exactly one mismatch, in one shard),
and a slow-to-rise planted on net ``_6116_``, which pattern 13 claims (5
mismatches; the same netlist with the net on time passes). The cut-short
files and the bad launch timing were refused by the reader. No
timing-annotated simulation was run; the timing of the pulse pairs rests on
the capture-mode sign-off at SS and FF.

Release 1.2 against release 1.3
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 20)
     - release 1.3 (run 24)
   * - shift mode, worst setup (SS) and hold (FF)
     - +0.321 ns and +0.021 ns, ``scan_en`` held high
     - +0.321 ns and +0.021 ns with ``scan_en`` free; from ``scan_en``
       +5.466 ns and +0.046 ns (run 23's timing, same layout)
   * - stuck-at patterns
     - 9,123, 97.68% test, 92.84% fault coverage
     - 9,123, 97.68% test, 92.84% fault coverage
   * - transition patterns
     - none
     - 19,502, 93.34% at speed, 94.36% test, 90.47% fault coverage
   * - production set
     - none (stuck-at set alone, 66.6 ms at 100 MHz)
     - 20,547 (19,502 transition, 1,045 top-up), 97.68% stuck-at test
       coverage, 150.245 ms at 100 MHz
   * - shift power, load and unload at 100 MHz
     - not measured
     - worst measured 6.84 mW (24% of full load); by the fit mean 5.20 mW,
       9.19 mW worst with random fill (estimates)
   * - launch-to-capture cycle at 1.25 ns
     - none
     - worst measured 28.03 mW (98% of 28.63 mW); by the fit mean 12.08 mW,
       random fill 28.96 mW mean and 45.51 mW worst (estimates)
   * - test-cycle drop at 1.25 times, VDD and VSS
     - none
     - 1.10% and 1.14% against 3% (estimates)
   * - sign-off
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks, ``--release``

Not done or open
----------------

* The sign-off's mutation check builds a flat design, which the test-register
  bench cannot read by hierarchical name, so the two SRAM wrappers are kept
  out of its draw (``[[mutants.keep]]``). Their test logic is held by the
  wrapper bench and seven spoiled copies (``make test-register-cases``), not
  by drawn mutants.
* Mutants 13, 20 and 94 survive as equivalent, proved by ``make
  mutant-proof``. At a release, where the extra benches do not count,
  mutant 15, which only the rate bench's strong case catches, survives as
  well.
* About 5,000 stuck-at faults stay untested by scan: the macro side of each
  read select, which the select holds (2,430), and the macros' own pins
  (2,514). The memory BIST exercises them but is not graded as a stuck-at
  test. 1,818 faults are off the chains and 105 aborted. The faults detected
  by the shift are counted from the chain structure, not simulated.
* The test registers cost 4,282 cells in the wrappers and top level, against
  about 2,400 in the plan.
* The BIST sessions' standard-cell power rose from 3.4 to 4.7 mW with the
  test registers (``make bist-power-cells``, ``doc/measurements.rst``). Every
  wrapper's write-data select follows the BIST engine in every session, the
  kept wrapper borders doubled those selects, and the test-register flops'
  data inputs follow them. Holding the write data of wrappers outside the
  session would save most of the 1.2 mW. It is an RTL change after the
  freeze and was not made.
* The whitening is 12,147 cells against the plan's estimate of about 9,000,
  mostly the 2,128 flops that hold values across its 54-cycle schedule.
* 1,367 redundant stuck-at faults in the logic were not traced to RTL value
  ranges, so no unreachable logic was removed.
* Behind a full automatic pair, a pair of fewer than 141 REs with 64QAM fixed,
  104 in automatic mode, or any QPSK or 16QAM pair makes the lanes wait for the
  whitening to refill a tone bank (1,547 cycles at F = 9). Release 1.0 lost no
  rate there.
* The views were read into a parent netlist for timing only, not placed in a
  parent floorplan. The parent must bound the resets and ``scan_in[12]``
  itself (``doc/integration.rst``). The shift views carry ``scan_en``'s arcs.
* The static drop was judged with the feed at each strap's via stack under
  the bump landing. No dynamic drop or electromigration figure was taken.
* Test power rests on zero-delay activity, which counts no glitches, and the
  worst transition cycle measured 97.9% of full load, so glitches could take
  it over. The shift threshold (85.9 million fF) is an extrapolation far
  above every measured shift, and binds no pattern.
* The stuck-at patterns keep random fill. An earlier measurement put the
  cycle after their capture pulse at up to 46 mW (``doc/measurements.rst``),
  over full load. The limit of this release covers the transition set's
  launch-to-capture cycle and the shift, not that cycle, so it was left.
* The transition ATPG within the limits takes 36 minutes at 8 threads, and
  the whole release run 108 minutes.
* CI took 19.3 minutes against its 20-minute aim with part of a release run
  beside it, and 16.5 minutes alone. A busier machine would take it over the
  aim again.
