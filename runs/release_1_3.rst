Release 1.3: at-speed transition-delay test (runs 22 and 23)
============================================================

Release 1.2 tested the block for stuck-at faults only. Release 1.3 adds
launch-on-capture transition-delay patterns at the functional periods, holds
their power to full load, times ``scan_en`` in the shift-mode sign-off, and
hands both pattern sets to the tester in STIL. RTL, floorplan and layout are
those of release 1.2, and the locked testbench passes unchanged.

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

The target of 85% at-speed coverage is therefore missed, and stands in
``signoff/pending`` with the random phase's figure, which is the set that
``make signoff`` can produce in its time. The cause lies in the two-frame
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
test power limit stands in ``signoff/pending``.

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
in a complete, compacted set within the sign-off's time, and it stays in
``signoff/pending``. Its slow last batches and the SAT sorting of the
untestable faults are the next work, with a screen that keeps the
launch-to-capture cycle at full load (fewer open clock gates a pattern, and
a shift bound with an offset).

Release 1.2 against the working build of 1.3
--------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (run 20)
     - working build of 1.3 (run 23)
   * - shift mode, worst setup and hold (SS, FF)
     - +0.321 ns setup, ``scan_en`` held high (hold +0.021 ns at FF over
       all modes, not listed by mode)
     - +0.321 ns, +0.021 ns, ``scan_en`` free (+5.466 ns and +0.046 ns
       from it)
   * - stuck-at patterns
     - 9,123, 97.68% test, 92.84% fault coverage
     - 9,123, 97.68% test, 92.84% fault coverage
   * - transition patterns (random phase, unscreened)
     - none
     - 5,056, 75.29% at speed, 79.10% test, 75.84% fault coverage
   * - production set
     - none
     - 10,697 (5,056 transition, 5,641 top-up), 97.68% stuck-at test
       coverage, 78.159 ms at 100 MHz (stuck-at set alone 66.6 ms)
   * - shift power, load and unload at 100 MHz
     - not measured
     - 6.5 to 7.0 mW against 28.63 mW (estimates)
   * - launch-to-capture cycle at 1.25 ns
     - none
     - mean 30.3 mW by the fit (low-power fill), 37.9 mW (random fill),
       worst measured 40.0 mW, against 28.63 mW (estimates)
   * - random fill instead of low-power fill
     - none
     - 4,426 patterns and 78.99% at speed, against 5,056 and 75.29%
   * - test-cycle drop at 1.25 times, VDD and VSS
     - none
     - 1.35% and 1.45% against 3% (estimates)

No ``make signoff`` of release 1.3 from a clean checkout has been run, so
release 1.3 is not signed off.

