Measurements
============

Diorite-MLD has six targets that the sign-off command does not judge: the clock insertion
delay and skew, the standard-cell power of idle and partial load against full load, the
power of each memory BIST session and of the test patterns against full load, the outline
of the final layout, and the shares of SLVT cells and of gated flops in the final netlist.
We measure each with a script of our own on the final layout in the build folder, so a
rebuilt layout is measured by running the make target again. Every figure below but those
of the test patterns is release 1.2's and comes from the final layout of layout run 19,
the working build of ``make signoff``, which runs every target in the table but ``make
measure-cases`` and the test power targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Script
   * - ``make clock-insertion``
     - ``scripts/clock_insertion.tcl``, once at SS and once at FF
   * - ``make power-ratios``
     - ``scripts/power_ratios.py`` and ``scripts/power_ratios.tcl``
   * - ``make bist-power``
     - ``scripts/bist_power.py``, with the full-load run of ``power-ratios``
   * - ``make bist-power-cells``
     - ``scripts/power_cells.py``, with the runs of ``power-ratios`` and ``bist-power``
   * - ``make outline-check``
     - ``scripts/outline.py``
   * - ``make measure-cases``
     - every script above on the bad inputs in ``tests/cases/measure``
   * - ``make netlist-targets``
     - ``scripts/netlist_targets.py``, with its own bad input
   * - ``make test-power-calibrate``, ``make test-power``
     - ``scripts/test_power.py``, with the STIL files, the netlist bench and the BIST report
   * - ``make test-drop``
     - ``scripts/test_drop.py`` and ``scripts/test_drop.tcl``, picture by ``scripts/ir_map.py``
   * - ``make test-power-cases``
     - the test power and drop scripts on the bad inputs of ``tests/cases/test_power``

``make measure-cases`` was run separately in run 19's build folder, and again in run 20's
with the power-by-part cases added, and every spoiled input failed as it must. The log of run 19 gives no runtimes, so the targets were not timed in
this release.

Clock insertion and skew
------------------------

The final database is timed with the constraints of the functional mode, where ``scan_en``
and ``test_mode`` are 0, with propagated clocks and the 5% early and late derates that the
constraints set. Parasitics come from the kit's extraction rules, and each corner is timed
in a session of its own.

* Every register clock pin is a sink: flops, the lockup latch and the ten SRAM clock pins.
  Their count must equal the number of sequential cells other than clock gates, plus the
  macros, in the netlist.
* A sink without exactly one clock arrival fails the check. This catches a clock gate whose
  enable is held constant in a mode, which stock OpenSTA treats as passing no edge (in shift
  mode, where ``scan_en`` holds every gate's test enable at 1, that is nearly every sink).
  The router's timer propagates through them, and the functional mode holds no gate enable
  constant. The 1,152 flops of the SRAM test registers are among the sinks. Their gates are
  enabled through a core_clk flop that registers the memory test select, so the select,
  which is constant in the functional mode, holds no gate enable constant.
* The insertion delay of a sink is the late arrival of the source's rising edge. The
  falling-edge flops of the TAP see that edge through an inverter, so the earlier of the rise
  and fall arrivals is taken.
* Skew is the spread of the late arrivals over a clock's sinks. The spread from the earliest
  early arrival to the latest late arrival is reported beside it and is not judged.

The limits are 350 ps of insertion and 80 ps of skew for every clock.

.. list-table::
   :header-rows: 1

   * - Corner
     - Clock
     - Sinks
     - Insertion (ps)
     - Skew (ps)
     - Spread with derates (ps)
   * - SS
     - core_clk
     - 11,593 (10 SRAMs)
     - 198.0 to 263.4
     - 31.2
     - 65.3
   * - SS
     - reg_clk
     - 71
     - 45.3 to 59.0
     - 6.1
     - 13.7
   * - SS
     - tck
     - 112
     - 59.9 to 74.1
     - 4.5
     - 14.2
   * - FF
     - core_clk
     - 11,593 (10 SRAMs)
     - 129.4 to 175.5
     - 24.8
     - 46.2
   * - FF
     - reg_clk
     - 71
     - 29.2 to 37.4
     - 3.8
     - 8.2
   * - FF
     - tck
     - 112
     - 36.5 to 46.0
     - 4.0
     - 9.5

All 11,776 sinks had exactly one arrival. At SS the earliest core_clk sinks are flops of the
whitening's divider and the latest are in the whitening's ``u_z1_im`` stages. At FF the
latest are the combiner's weight registers. Release 1.1 (run 13) read 201.0 to 268.5 ps
with 34.5 ps of skew for core_clk at SS, on 10,431 sinks.

At eight lanes (run 4) the same check read 212.6 to 285.5 ps and 38.5 ps of skew for
core_clk at SS, and OpenROAD on that DEF, with its own extraction, read about 8 ps less.

Power of the three workloads
----------------------------

The testbench's ``workload``, ``partial`` and ``idle`` runs each print the window of their
power measurement. We run each test on the RTL first to read its window, and then on the
final netlist with the kit's cell models and no delays. The netlist run records the
activity of every net from the start of the window and stops at its end. The windows are
those of the full runs (12,500 ns, 30,000 ns and 5,000 ns), not shortened. The full-load
window opens 1,470 ns later than in release 1.0 (23,891.9 ns), with the same length.

The simulator records nets, while ``read_saif`` annotates instance pins only, so the record
of each net is copied to the cell pins on it. The final database is then read with the
typical Liberty and the extracted parasitics, and ``report_power`` gives the groups. The
standard-cell power is the total less the macro and pad groups.

The netlist run starts from defined register values. The cell models' flops and latches
start from random values of one seed (seed 1 for every run), and the read registers of the
SRAM models start at zero. The SRAM words themselves stay unknown until they are written, so
a read of an unwritten word still shows as unknown time. Every other net keeps four-state
values.

The script fails a run when the netlist run's window differs from the RTL run's, when the
recorded activity is not as long as the window, when the testbench reports a failure inside
the window, when more than 1% of the net time in the window is unknown, or when fewer than
95% of the pins are annotated.

.. list-table::
   :header-rows: 1

   * - Workload
     - Window (ns)
     - Standard cells (mW)
     - Share of full load
     - Limit
   * - Full load
     - 25,361.9 to 37,861.9
     - 25.91
     - 100%
     -
   * - Partial load
     - 10,440.6 to 40,440.6
     - 7.82
     - 30.2%
     - 35%
   * - Idle
     - 686.9 to 5,686.9
     - 1.38
     - 5.3%
     - 15%

These figures are from the final netlist and database of layout run 19. Every pin was
annotated, and no net time was unknown in any of the three windows.

Release 1.1 (run 13) read 25.53, 7.76 and 1.40 mW, or 30.4% and 5.5% of full load. The SRAM
test registers are static in functional operation, because their clock gates stay closed
while the memory test select is low. Full load rose by 0.38 mW and partial load by 0.06 mW,
and idle fell by 0.02 mW, so both shares fell slightly. We did not break these changes down
by unit.

Up to run 10 the netlist runs started every register unknown. Unknown time was then 0.3% of
all net time in the full-load window, 5.6% in the partial-load window and 46.4% in the idle
window. It had two sources:

* Flops without a reset. In idle these were 1,380 scan flops, mainly in ``u_posterior``,
  ``u_whiten``, ``u_sequencer`` and the top level, and 32 TAP flops, with their logic cones.
* The SRAM models' read registers, which stay unknown until the first read, and the datapath
  flops in ``u_combiner``, the lanes and ``u_lane_input`` that took in that value after reset.

No clock-gate output and no undriven net was unknown in any window. On run 10's netlist the
defined start changed the figures as follows.

.. list-table::
   :header-rows: 1

   * - Run 10 netlist
     - Unknown before
     - Unknown after
     - Cells before (mW)
     - Cells after (mW)
     - Ratio before
     - Ratio after
   * - Full load
     - 0.3%
     - 0
     - 25.307
     - 25.308
     - 100%
     - 100%
   * - Partial load
     - 5.6%
     - 0
     - 7.902
     - 7.910
     - 31.2%
     - 31.3%
   * - Idle
     - 46.4%
     - 0
     - 1.412
     - 1.479
     - 5.6%
     - 5.8%

The unknown time hid almost no switching. In idle the switching power is the same in both
runs, and the increase of 0.067 mW is leakage and internal power of cells whose input states
are now known. Seed 2 gave the same figures within 0.0001 mW, and a run with the whole block
simulated in two states from random values gave 25.308, 7.913 and 1.476 mW. Run 11's layout
(the moved M8 straps) then gave 25.31, 7.95 and 1.51 mW, release 1.0's figures. Release 1.1's
smaller netlist lowered partial and idle power with its leakage and clock load, while full
load rose by 0.22 mW because the whitening now works 9 of every 15 cycles.

BIST sessions against full load
-------------------------------

Each access of an SRAM (``ce_in`` high at a clock edge) is counted at 5.0 pJ for a 256x128
and 3.1 pJ for a 256x64 macro, in both runs. The SRAM model's own power follows only its
clock, so these figures are estimates.

* The full-load accesses are the time that each ``ce_in`` is high in the netlist run's
  window, in core cycles.
* The testbench's ``bist`` run starts session 0 through the TAP, which runs sessions 1, 2
  and 3 in turn. An RTL run of it gives each session's window, the clock edges at which the
  BIST engine is active on that session, and counts the accesses of every macro in it.
* One netlist run for each session records the middle 80% of that window, leaving out 256
  cycles at each end. Netlist runs of this test do not keep the RTL run's timing, nor each
  other's: in one of them on the layout of run 6, session 3 began 155 cycles late. Every
  macro of the session must be accessed in every cycle of the recorded span, and no other
  macro at all.
* A session's total is the standard-cell power of its span plus its access power, and it
  must stay at or under the full-load total.

.. list-table::
   :header-rows: 1

   * - Run
     - Accesses
     - Standard cells (mW)
     - SRAM accesses (mW)
     - Total (mW)
   * - Full load
     - 8,023 in 10,000 cycles
     - 25.91
     - 2.73
     - 28.63
   * - Session 1 (tone and likelihood)
     - 4 x 2,560
     - 4.68
     - 12.96
     - 17.64
   * - Session 2 (metric bank 0)
     - 3 x 2,560
     - 4.66
     - 12.00
     - 16.66
   * - Session 3 (metric bank 1)
     - 3 x 2,560
     - 4.66
     - 12.00
     - 16.66

These figures are from the final netlist and database of layout run 19, and no net time was
unknown in any session's span. Run 20 printed the same. Session 1's standard-cell power rose
from 3.44 mW in release 1.1 (run 13) to 4.68 mW, and the other two sessions rose by about as
much.

``make bist-power-cells`` (``scripts/power_cells.py``) reads each run's activity again,
writes the power of every instance, and sums it by part; the parts must add up to the run's
own standard-cell power within 0.1%. We ran it on the build of run 20, and on a rebuild of
release 1.1 (commit 656d0a4, taken through the final layout and ``make bist-power``, with the
power-by-part scripts of release 1.2 laid over it), whose sessions gave run 13's 3.445,
3.421 and 3.419 mW again. Session 1, in mW:

.. list-table::
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
   * - AO21 cells of the top level and the SRAM wrappers (626 in 1.1, 1,176 in 1.2)
     - 1.39
     - 1.99
   * - SDFH flops of the top level and the wrappers (11 in 1.1; 1,173 in 1.2, the 1,152 test-register flops among them)
     - 0.01
     - 0.47
   * - other top-level and wrapper cells, fill and taps included
     - 0.47
     - 0.68
   * - clock buffers
     - 0.80
     - 0.79
   * - units
     - 0.78
     - 0.76
   * - standard cells
     - 3.445
     - 4.681

The rise lies wholly at the SRAMs. In BIST every wrapper selects ``{128{bist_ones}}`` as its
macro's write data, whichever session runs (``bist_active`` and ``bist_ones`` reach all ten
wrappers), so every write-data select follows the engine's ``bist_ones`` in all three
sessions; that is why the three sessions read alike. Release 1.1 had 626 AO21 cells there,
about half as many, which we read as synthesis sharing one select between macros that take
the same write data; we did not trace each cell. With the wrappers' borders kept, as the
stuck-at test needs, each wrapper has its own (1,176), and they draw 0.60 mW more. The test-register
flops' data inputs follow the same selects although their clock is gated off in BIST,
which adds 0.46 mW. The remaining 0.2 mW is in the other top-level and wrapper cells; we
did not split it by net. Holding a wrapper's write data while its macro is
out of the session would remove most of it, but that changes the RTL after its freeze, and
was not done.

All ten macros at once would draw 37 mW of access power alone, above the full-load total.

A session's window in ``measure/bist/sessions.txt`` spans 2,564 core_clk edges (3,205 ns),
while the interface specification gives a session as 2,565 cycles from the fall of
``re_ready`` to done. Both count the same session. The window holds the edges at which the
engine is active: 2,560 accesses and the four-cycle drain. ``re_ready`` leaves a flop that
takes the hold, so it falls at the edge at which the engine turns active, one edge before
the window opens. The engine's last active edge sets ``finished``, and done is registered
from it at the next edge, one edge after the window closes. That gives 1 + 2,564 = 2,565
edges from the fall of ``re_ready`` to done, which the testbench's ``bist`` run checks to
the cycle.

Test power
----------

The specification holds the transition patterns to full-load power on the basis of the
BIST check, in two phases: the shift, averaged over one load and unload at 100 MHz, and the
launch-to-capture cycle at 1.25 ns. Full load is the total that ``make bist-power`` gives in
the same build, standard cells plus counted SRAM accesses (28.63 mW on layout run 19). Under
the memory test select the macros take no access, so a pattern's figure is its standard-cell
power alone, and every recorded window is checked for a ``ce_in`` that rises or is unknown.

The ATPG gives every pattern its weighted switching activity (WSA), toggles times net load,
for the launch-to-capture cycle and for the shift, from its own zero-delay simulation. We
measure a few patterns in full and fit power against WSA, and the ATPG generates the final
set within the thresholds that the fit gives (doc/test.rst, Generation within the switching
limits).

* ``make test-power-calibrate`` takes the unlimited set (the random phase with the
  low-power fill): the four worst patterns by capture WSA, the two worst by shift WSA among
  the rest, and the lowest pattern by each, which give the fits their span. The random-fill
  run of the same phase adds its worst capture and worst shift patterns with its own WSA,
  so the points span the activity of both fills.
* Each pattern is written to STIL as for the hand-off, and the netlist bench runs it with
  the pattern before it, so the shift that loads it also unloads a real response. A first
  run prints the windows and must pass. Two more runs record the activity of the shift
  window and of the cycle from 10 ps before the launch edge to 10 ps before the capture
  edge, and each ends at the end of its window. The points run four at a time
  (``TEST_POWER_JOBS``).
* The power of each window is read as for the full load, with the typical Liberty and the
  extracted parasitics. A reg_clk cycle's energy is taken over 1.25 ns, so one threshold in
  WSA holds for both domains. A stuck-at pattern has one pulse, and its cycle is the core
  period from just before it.
* The fit is a straight line over at least four points, with a positive slope and an R2 of
  at least 0.9. The threshold of each phase is the WSA at which the line, raised by its
  largest positive residual, reaches full load. It is written as the lines ``capture X``
  and ``shift Y`` for the ATPG.
* Where a phase's power spans less than 5% of full load over the points and follows no
  line, the threshold is the largest measured WSA, provided that every point raised by the
  whole spread of power stays under full load; no power is inferred past the points.
  Otherwise, and for a line that falls or scatters over a wider span, the calibration
  fails. (The first version took the bound through the origin there, which charged the
  clock tree's fixed power to the activity and set the shift threshold below most
  patterns.)
* ``make test-power`` measures the four worst capture and two worst shift patterns of the
  final set in the same way. It fails if any of them draws more than full load, if any
  pattern's WSA lies above the threshold, or if anything cannot be read. The whole set's
  mean and worst WSA, with the chosen fill and with random fill of the same care bits, are
  given in power through the fit.
* ``make test-drop`` reads the worst measured cycle again per instance and solves the
  static drop of each rail from the feed points of the sign-off configuration, at 1.25
  times that power against 3% and at its own power against 2.4%. The full load is solved
  beside it for comparison. The picture of the 1.25 times case is ``doc/test_drop.png``.

Every figure here comes from zero-delay activity, which counts no glitches, so all of them
are estimates.

In the release run (layout run 24) the calibration measured ten points: the eight of the
low-power-filled random phase (5,056 patterns) and the two worst of its random-fill twin
(4,426 patterns). Full load came out at 28.63 mW.

.. list-table::
   :header-rows: 1

   * - Calibration point
     - Capture WSA (fF)
     - Launch-to-capture cycle (mW)
     - Shift WSA (fF)
     - Shift, load and unload (mW)
   * - 2700, random fill (highest cycle power)
     - 109,551
     - 49.16 (172% of full load)
     - 14,730,241
     - 8.56
   * - 3173, random fill (highest shift WSA)
     - 99,897
     - 44.14 (154%)
     - 15,296,138
     - 8.67
   * - 638, low-power fill
     - 91,070
     - 40.02 (140%)
     - 7,524,181
     - 6.57
   * - 2395, low-power fill
     - 51,409
     - 24.07 (84%)
     - 9,086,086
     - 7.01
   * - 109, low-power fill (reg_clk, lowest shift WSA)
     - 1,127
     - 4.94 (17%)
     - 2,604,523
     - 5.04

Cycle power follows capture WSA (4.182 mW + 3.9420e-4 mW per fF, R2 0.9973), and with the
largest residual (+1.791 mW, pattern 2700) as margin the capture threshold is 57,479.4 fF.
With the first pattern's unload counted as unknown, shift power follows shift WSA too
(4.445 mW + 2.8061e-7 mW per fF, R2 0.9964); its threshold of 85.9 million fF lies far
above the largest measured point (15.3 million fF), so it is an extrapolation, and it does
not bind: every shift measured draws at most 30% of full load.

The final set of 19,502 patterns, generated within those thresholds, was measured in its
four worst patterns by capture WSA and its two worst by shift WSA:

.. code-block:: text

    pattern fill   domain    capture WSA  capture mW    shift WSA  shift mW
       2261 low    core_clk      57470.9      25.522    6576082.8     6.372
       2331 low    core_clk      57469.3      28.031    6385855.8     6.296
       1355 low    core_clk      57460.9      26.570    7009003.9     6.460
       1176 low    core_clk      57454.1      25.474    6485184.2     6.348
      19391 low    core_clk      51116.6      24.474    8686368.3     6.680
        290 low    core_clk      55130.8      25.100    8478208.7     6.836

The worst cycle draws 28.03 mW (97.9% of full load) and the worst shift 6.84 mW (23.9%), and
``make test-power`` passes. Through the fits, the set's mean cycle draws 12.08 mW with the
low-power fill and would draw 28.96 mW with random fill of the same care bits, its worst
26.84 and 45.51 mW; the mean shift 5.20 and 8.41 mW. The per-instance power of pattern
2331's cycle (29.34 mW in that report), taken 1.25 times, gives a static drop of 7.71 mV on
VDD and 7.98 mV on VSS (1.10% and 1.14%, against 3%), and at its own power 6.16 and 6.39 mV
(0.88% and 0.91%, against 2.4%). The full load reads 6.88 and 7.39 mV.
``doc/test_drop.png`` shows the 1.25 times case. These figures are from run 24 and are
estimates.

The first version of the calibration, on layout run 23, measured eight patterns of the
same random phase (5,056 patterns, low-power fill) and screened that set after the fact.

.. list-table::
   :header-rows: 1

   * - Transition pattern
     - Capture WSA (fF)
     - Launch-to-capture cycle (mW)
     - Shift, load and unload (mW)
   * - 638 (highest cycle power)
     - 91,070
     - 40.02 (140% of full load)
     - 6.57
   * - 790 (highest capture WSA)
     - 92,254
     - 39.53 (138%)
     - 6.48
   * - 4979
     - 61,138
     - 28.30 (99%)
     - 6.99
   * - 2395 (highest shift WSA)
     - 51,409
     - 24.07 (84%)
     - 7.01
   * - 154 (reg_clk)
     - 1,041
     - 4.84 (17%)
     - 6.59

The cycle power follows the ATPG's capture WSA closely (4.703 mW + 3.838e-4 mW per fF,
R2 0.9975), which puts the capture threshold at 58,884 fF. By that fit the set's mean cycle
draws 30.3 mW (106% of full load) with the low-power fill and would draw 37.9 mW (132%)
with random fill of the same care bits, and its worst 40.1 and 47.1 mW. The shift draws 6.5
to 7.0 mW (23% to 25%) whatever its WSA (R2 0.03), so its threshold is the bound through the
origin. Pattern 0 sets that bound, since it shifts in behind zeros and has the least shift
WSA for the same power, and the bound of 5.84 million fF lies below 5,009 of the patterns.
The report's shift power through that bound (mean 37.1 mW) is a bound, not an estimate of
the shift power. ``make test-power`` on the unscreened set failed, as it must, with four
patterns above full load in the cycle. The per-instance power of pattern 638's cycle (41.40 mW in that report), taken
1.25 times, gives a static drop of 9.43 mV on VDD and 10.14 mV on VSS (1.35% and 1.45%,
against 3%), and at its own power 7.54 and 8.11 mV (1.08% and 1.16%, against 2.4%), with
the feed points of the sign-off configuration. The full load read 6.88 and 7.39 mV.
``doc/test_drop.png`` shows the 1.25 times case.

Before the transition set existed, we tried the chain on the stuck-at set, with a table of
our own in place of the ATPG's WSA (flops whose captured value differs from their load for the capture, and chain
transitions weighted by the distance shifted for the shift). Full load came out at 28.63 mW
again. The stuck-at patterns have random fill and one capture pulse, so they show what an
unfilled pattern draws, not what the transition set will draw.

.. list-table::
   :header-rows: 1

   * - Stuck-at pattern
     - Cycle after the capture pulse (mW)
     - Shift, load and unload (mW)
   * - 3429 (highest cycle power)
     - 46.04 (161% of full load)
     - 8.40
   * - 1998 (most flops changed, 5,588)
     - 45.53 (159%)
     - 8.49
   * - 5161 (2,359 flops changed)
     - 24.26 (85%)
     - 8.40
   * - 10 (one flop changed)
     - 1.39 (5%)
     - 8.24

Over eight patterns the cycle power followed the changed flops closely (R2 0.996). The
shift power stayed between 8.19 and 8.49 mW (29% to 30% of full load) whatever the chain
transitions, so the shift threshold came from the bound through the origin. ``make
test-power`` failed on this set as it must, with two patterns above full load in the cycle.
The static drop of pattern 1998's cycle at 1.25 times its power (58.65 mW) was 9.65 mV on
VDD and 10.04 mV on VSS (1.38% and 1.43%, against 3%), and at its own power 7.72 and
8.03 mV (1.10% and 1.15%, against 2.4%). The full load read 6.88 and 7.39 mV with the
same feed points.

Each point takes about three minutes: the shift and capture activity runs take two minutes
each, side by side, whatever their thread count, and the power reports half a minute each.
The calibration of eight points ran in 38 minutes before the two runs went side by side;
with four points at a time, the ten points of run 24 took 5 minutes.

Outline
-------

``scripts/check_floorplan.tcl`` holds the placed database to the 4:3 core and 53%
utilization. ``scripts/outline.py`` covers the final DEF, after the clock tree, repair
and fill. It checks the die and the core (the extent of the rows) to 4:3 within 1%, and the
utilization (cells and taps without fill or decap, plus macros, over the core) to within
2 points of 53%.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Final layout of run 19
   * - Die
     - 252.56 x 190.62 um, 1.325
   * - Core
     - 248.24 x 186.30 um, 1.332
   * - Utilization
     - 54.3% (25,132 um2)

Netlist targets
---------------

``scripts/netlist_targets.py`` reads the final netlist. It counts the SLVT cells among the
standard cells (fill, decap and taps left out) and the flops and latches whose clock comes
from a clock gate through buffers alone.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Final netlist of run 19
     - Limit
   * - SLVT cells
     - 10,856 of 88,999 (12.2%)
     - 25% at most
   * - Flops and latches behind a clock gate
     - 11,051 of 11,766 (93.9%)
     - 90% at least

The other 715 take their clock straight from a clock port.

Release 1.4 (run 25)
--------------------

Every target above was measured again on the final layout of release 1.4's
functional ECO (``make eco1-signoff-design``), with the patched testbench for
the workloads. The clock tree is release 1.3's, and its insertion delays and
skews read as in the table above (198 to 263 ps and 31.2 ps at SS, 129 to
176 ps and 24.8 ps at FF on ``core_clk``), with the 912 spare cells and their
38 tied clock pins passed over by name. Power of the three workloads is
release 1.3's to the microwatt (25.908, 7.824 and 1.384 mW), and the BIST
sessions draw 17.64, 16.67 and 16.66 mW against 28.63 mW. SLVT cells are
12.1% of 89,918, and 11,051 of 11,804 flops (93.6%) are behind a clock gate;
the 38 spare flops count as ungated. The outline check passes at 54.5%.

Test power
~~~~~~~~~~

The calibration of the ECO's unscreened set gives the capture fit
4.147 mW + 3.9456e-4 mW/fF (R2 0.9974, largest residual +1.787 mW) and the
threshold 57,532.0 fF, against 57,479.4 in release 1.3, with full load at
28.634 mW. The final set of 19,684 patterns was then measured at 50 patterns
from their own netlist activity: the 32 highest by capture activity, the 2
highest by shift activity and 16 drawn from the rest with seed 1 (``make
test-power``). All figures are estimates from zero-delay activity.

=================================  =================  ==================
Measured patterns of the final     capture residual   shift residual
set, against the fit
=================================  =================  ==================
32 highest capture activities      -2.41 to +1.25 mW  -0.01 to +0.12 mW
2 highest shift activities         -0.77, -0.12 mW    +0.01, +0.07 mW
16 drawn at random                 -3.76 to +0.21 mW  -0.53 to +0.09 mW
=================================  =================  ==================

The worst measured cycle is pattern 2591's launch to capture, 28.07 mW (98.0%
of full load), and the worst shift pattern 268's, 6.83 mW (23.9%).

No measured pattern exceeds full load, and the largest capture residual
(+1.25 mW) stays under the calibration's margin (+1.79 mW), so the limit
stands and the set was not generated again. Thirteen of the drawn patterns,
from the later part of the set where activity is low, lie 2.5 to 3.8 mW under
the fit, so the line overstates the power of quiet patterns. The largest shift residual
(+0.12 mW) exceeds the shift fit's margin (+0.08 mW), which binds no pattern:
the worst shift draws 24% of full load. The static drop of pattern 2591's
cycle at 1.25 times its power is 8.91 mV on VDD and 8.27 mV on VSS (1.27% and
1.18% against 3%), and 1.02% and 0.95% at its own power (``make test-drop``,
``doc/test_drop.png``).

Glitch share
~~~~~~~~~~~~

``make test-glitch`` simulates the worst measured cycle again with the SS
delays of the final layout, written as SDF from the flow's extraction and
annotated on the kit's cell models, and reads its power as for every test
power figure. In release 1.4 pattern 2591's cycle draws 31.23 mW with delays
against 28.07 mW without, so glitches carry 10.1% of its standard-cell power.
On release 1.3's pattern 2331 the same target gives 32.38 mW against 28.03 mW
(13.4%). With delays the worst cycle therefore reads 109% of full load (113%
in release 1.3). Full load (28.63 mW) is a zero-delay figure as well, and its
own glitch share was not measured: the workload run with delays reported
unknown handshakes after the resets, which was not traced, so the test cycle
with delays is set against a full load without them. The test power limit is
met on the zero-delay basis alone, and the margin with glitches on both sides
is not known.

Release 1.5 (run 27)
--------------------

Every target above was measured again on run 27, release 1.4's ECO on the
base layout of run 26, whose placement, clock tree and routing are new. The
own scripts on run 26 gave the same power figures within 0.01 mW.

============================================  ===================  ========================
Figure                                        release 1.4 (25)     release 1.5 (27)
============================================  ===================  ========================
core_clk insertion at SS, skew                198 to 263, 31.2     201 to 265, 28.9
core_clk insertion at FF, skew                129 to 176, 24.8     134 to 180, 25.8
reg_clk insertion at SS, skew                 45 to 59, 6.1        46 to 60, 5.2
full load, standard cells (mW)                25.908               25.401
partial load (mW, share)                      7.824, 30.2%         7.740, 30.5%
idle (mW, share)                              1.384, 5.3%          1.468, 5.8%
BIST sessions 1, 2, 3 against full load (mW)  17.64, 16.67, 16.66  17.79, 16.80, 16.80
                                              against 28.63        against 28.13
SLVT cells                                    12.1% of 89,918      13.7% of 89,061
flops behind a clock gate                     93.6%                93.6% (11,051 of 11,803)
utilization (outline check)                   54.5%                54.3%
============================================  ===================  ========================

Insertion delays are in ps. Power figures are estimates, as above. Idle
power rose from 5.3% to 5.8% of full load and partial load from 30.2% to
30.5%, both within their limits, while full load fell by 2%. Test power is
given below.

Test power of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~

Test power was measured on the base layout (run 26) with its own pattern sets,
as ``make test-patterns`` does, and not on run 27. On run 27 the measurement
was cut short when the ECO's patched copy of the sources was written again
under it, and it was not repeated. The base layout has the same placement,
tree and routing as run 27 but for the ECO's 74 cells, the spare cells and the 259 rerouted nets,
and its transition set has 20,020 patterns against run 27's 19,870. All
figures are estimates from zero-delay activity unless delays are named.

* Calibration: capture fit 4.491 mW + 3.9038e-4 mW per unit of switching
  activity, threshold 57,512.6, full load 28.123 mW on the BIST basis.
* The worst of the 50 measured cycles is pattern 1089's launch to capture,
  27.80 mW (98.9% of full load), and the worst shift pattern 19906's, 6.95 mW
  (24.7%). The largest capture residual (+0.87 mW) stays under the
  calibration's margin (+1.18 mW), so the limit stands.
* Static drop of pattern 1089's cycle at 1.25 times its power: 9.85 mV on VDD
  and 11.12 mV on VSS (1.41% and 1.59% against 3%), and 7.88 mV on VDD at its
  own power (``doc/test_drop.png``).
* With the SS delays of the final layout the same cycle draws 33.17 mW, so
  glitches carry 16.2% of its power, and the cycle reads 117.9% of the
  zero-delay full load (109% in release 1.4). Full load's own glitch share was
  not measured.

Release 1.6 (run 31)
--------------------

Every target above was measured again on run 31, release 1.4's ECO on the
base layout of run 30, which was synthesized and laid out again with the
mends of release 1.6.

============================================  ===================  ========================
Figure                                        release 1.5 (27)     release 1.6 (31)
============================================  ===================  ========================
core_clk insertion at SS, skew                201 to 265, 28.9     199 to 264, 32.2
core_clk insertion at FF, skew                134 to 180, 25.8     131 to 180, 28.8
reg_clk insertion at SS, skew                 46 to 60, 5.2        43 to 56, 4.8
full load, standard cells (mW)                25.401               25.768
partial load (mW, share)                      7.740, 30.5%         7.909, 30.7%
idle (mW, share)                              1.468, 5.8%          1.512, 5.9%
BIST sessions 1, 2, 3 against full load (mW)  17.79, 16.80, 16.80  17.72, 16.74, 16.73
                                              against 28.13        against 28.49
SLVT cells                                    13.7% of 89,061      13.3% of 89,791
flops behind a clock gate                     93.6% (11,051 of     93.6% (11,051 of 11,803)
                                              11,803)
utilization (outline check)                   54.3%                54.6%
============================================  ===================  ========================

Insertion delays are in ps. Power figures are estimates, as above. Full load
rose by 1.4% with the new placement, and every share stays within its limit.

Test power of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~

Test power was measured on run 31 with its own pattern sets, as ``make
eco1-test-patterns`` does. All figures are estimates from zero-delay
activity unless delays are named.

* Calibration: capture fit 4.743 mW + 3.9235e-4 mW per unit of switching
  activity, threshold 56,225.5, full load 28.494 mW on the BIST basis.
* The worst of the 50 measured cycles is pattern 132's launch to capture,
  26.89 mW (94.4% of full load), and the worst shift pattern 19574's, 6.76 mW
  (23.7%). The largest capture residual (+0.13 mW) stays under the
  calibration's margin (+1.69 mW), so the limit stands. With random fill the
  worst capture would draw 48.14 mW (168.9%).
* Static drop of pattern 132's cycle at 1.25 times its power: 8.51 mV on VDD
  and 8.33 mV on VSS (1.22% and 1.19% against 3%), and 6.81 mV on VDD at its
  own power (``doc/test_drop.png``).
* With the SS delays of the final layout the same cycle draws 30.43 mW, so
  glitches carry 11.6% of its power, and the cycle reads 106.8% of the
  zero-delay full load. Full load's own glitch share was not measured.

Bad inputs
----------

``make measure-cases`` runs each check on a spoiled input and fails if any of them passes.
The clock cases spoil the final database as it is loaded: one flop loses its clock net, and
one lane flop gets a 150 ps clock wire. The power and BIST cases are a consistent set of
small reports, which must pass alone, with one file replaced in each: an idle power above
15%, a short activity record, unannotated pins, a run without its window, a testbench failure
inside the window, a partial-load window and a BIST session window each with 8.3% of its
net time unknown, a session above full load, and a session whose macros are idle for part
of its span. A DEF 1.5 times wider than high fails the outline check. ``make netlist-targets``
must fail on ``tests/cases/netlist_targets/ungated.v`` and pass on ``gated.v``, and in run 19
it did both.

``make test-power-cases`` writes a consistent set of small reports for the calibration, the
report, the bench windows and the drop, which must pass, and 17 spoiled copies, which must
fail: a power report cut short, a window run ended early, three points, a falling or
scattered line, no passing BIST result, random-fill points without their table, a short
activity record, a chip enable high under the test select, a pattern above full load or
above the threshold, a failed bench, a missing window line, pulses 2.5 ns apart, a drop
above the limit, a cut voltage table, and power set on too few instances. A last case
solves the real grid with the first hundred instances' power left out. All of them failed
as they must in this release's rebuild.

Not covered
-----------

* Power is the zero-delay activity of the netlist, so glitches are not counted.
* Clock insertion is measured in the functional mode only. The BIST mode uses the same
  tree and gate settings.
