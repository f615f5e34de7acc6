Sign-off report of run 13 (release 1.1)
=======================================

``make signoff`` rebuilt the design from a clean checkout of commit 656d0a4
into an empty build folder (run 13), ran the project's own scripts and the
stuck-at patterns, and ran the sign-off command in full on the final layout.
Every check that could run passed, and ``signoff/pending`` is empty. The
final DEF, views, measurements and stuck-at patterns equal those of the
working build (run 12). The whole ``make signoff`` took 75 minutes, about 65
of them in the sign-off command, with the ATPG and the pattern simulation
beside it.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 42 s
   PASS  size         2 of 2 items passed, 46 s
   PASS  structure    7 of 7 items passed, 53 s
   PASS  grid         7 of 7 items passed, 70 s
   PASS  design       14 of 14 items passed, 104 s
   PASS  lvs          7 of 7 items passed, 232 s
   PASS  equiv        6 of 6 items passed, 1273 s
   PASS  crossings    15 of 15 items passed, 1490 s
   PASS  routing      6 of 6 items passed, 1791 s
   PASS  parasitics   3 of 3 items passed, 1884 s
   PASS  electrical   25 of 25 items passed, 1885 s
   PASS  slack        84 of 84 items passed, 1888 s
   PASS  corners      17 of 17 items passed, 1888 s
   PASS  rtl          7 of 7 items passed, 2090 s
   PASS  macros       11 of 11 items passed, 2442 s
   PASS  power        5 of 5 items passed, 2617 s
   PASS  coverage     3 of 3 items passed, 2668 s
   PASS  bench        17 of 17 items passed, 2668 s
   PASS  ir           2 of 2 items passed, 2928 s
   PASS  gatesim      24 of 24 items passed, 3483 s
   PASS  exceptions   3 of 3 items passed, 3586 s
   PASS  constrained  33 of 33 items passed, 3587 s
   PASS  clocks       44 of 44 items passed, 3587 s
   PASS  sdc          44 of 44 items passed, 3587 s
   PASS  drc          3 of 3 items passed, 3720 s
   PASS  mutants      2 of 2 items passed, 3916 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diorite_mld: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The checkout lay in a folder with no copy of the locked files beside it, so
the lock check had nothing to compare and read N/A. ``signoff run
signoff/diorite_mld.toml --release`` then ran on the same checkout and build,
with the locked files beside it (66 minutes), under the release bars, where
the extra benches do not count for coverage and mutants:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  coverage     3 of 3 items passed, 2578 s
   PASS  mutants      2 of 2 items passed, 3980 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diorite_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true``. Coverage stayed at 99.3% of lines and
98.0% of branches, and the mutants caught were 28 of 30 (mutants 14 and 15
surviving) and 19 of 20 in control logic (mutant 94 surviving).

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS
     - +0.031 ns in func, capture and bist; +0.365 ns in shift
   * - hold slack at FF
     - +0.021 ns in every mode (+0.047 ns at SS)
   * - core_clk latency, clock skew, port skew (SS)
     - 0.234 ns, 0.031 ns, 0.015 ns
   * - worst slew, worst capacitance (SS)
     - 0.213 ns of 0.32, 7.4 fF of 23.0
   * - static IR drop at full-load power, against 0.70 V
     - VDD 1.28% (8.94 mV), VSS 1.20% (8.42 mV), limit 2.4%
   * - total power of the workload window, typical corner
     - 65.3 mW, of which 40.0 mW is the counted macro power (estimate)
   * - synthesized, logic and placed cells, utilization
     - 73,248, 73,152, 83,222, 54.1%
   * - die area, goals
     - 46,693 um2 (at most 50,823 locked and 46,693.4 own), 73,248 cells (at most 73,248), 15 cycles per RE (at most 15)
   * - wire length, router violations, DRC, LVS
     - 426,492 um, 0, clean, clean
   * - coverage by the design's own bench
     - 99.3% of lines, 98.0% of branches
   * - mutants caught
     - 30 of 30 over all modules (12 proved equivalent by the sign-off, 21 set aside by its rule and redrawn), 19 of 20 in control logic

The timing of paths through the SRAMs, the macro power and the IR drop rest on
the SRAMs' typical-only models and are estimates.

Worst paths
-----------

``make worst-paths`` on run 13 reads the worst setup at SS as 29.1 ps, a lane
stage (``u_lane[5]`` stage 1 to 2, 32 cells, 1,137.5 ps of cell delay against
4.5 ps of wire), 1.5 ps below the sign-off's 30.6 ps. The next are lane 3's
same stage (29.4 ps) and the whitening's 3-product unit into the h_i
second-antenna register (32.4 ps). The worst hold at FF is 20.6 ps, a scan
link inside the tree. Paths from the SRAMs keep 170.9 ps and into them
327.9 ps, and into the tree 44.5 ps.

Surviving mutants
-----------------

Mutant 94 (``mld_combiner.sv:201``, ``term_last`` reset to 1) survives in
control logic, on the argument in ``doc/verification.rst``. The sign-off
proved mutant 12 equivalent itself, and set mutant 21 aside by its rule (a
change of a RAM's idle pins only). Without the extra benches, as at a
release, the own bench catches 28 of 30: mutant 14, which only the rate
bench's strong case catches, and mutant 15, which only the faulty-macro bench
catches, survive.
