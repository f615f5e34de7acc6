Sign-off report of run 10
=========================

``make signoff`` rebuilt the design from a clean checkout of commit d4362a2
into a new build folder (run 10), on a machine set up anew, ran the project's
own scripts, and then ran the sign-off command in full on the final layout.
Every check passed except the throughput goal, which stands in
``signoff/pending``. Run 10 repeated run 9 (commit f37641e) figure for figure:
the same layout (the ECO stage again changed no cell), the sign-off figures
recorded in ``runs/signoff.csv`` (the record check passed), the main figures
below and the own scripts' results, and the layout and IR pictures came out
byte for byte the same. The times below are run 10's.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 61 s
   PASS  size         2 of 2 items passed, 63 s
   PASS  structure    7 of 7 items passed, 73 s
   PASS  grid         7 of 7 items passed, 88 s
   PASS  design       14 of 14 items passed, 122 s
   PASS  equiv        6 of 6 items passed, 248 s
   PASS  lvs          7 of 7 items passed, 355 s
   PASS  crossings    15 of 15 items passed, 656 s
   PASS  macros       11 of 11 items passed, 1532 s
   PASS  power        5 of 5 items passed, 1943 s
   PASS  rtl          7 of 7 items passed, 2008 s
   PASS  ir           2 of 2 items passed, 2206 s
   PASS  parasitics   3 of 3 items passed, 2419 s
   PASS  electrical   25 of 25 items passed, 2420 s
   PASS  slack        84 of 84 items passed, 2424 s
   PASS  corners      17 of 17 items passed, 2424 s
   PASS  bench        17 of 17 items passed, 2500 s
   PASS  coverage     3 of 3 items passed, 2507 s
   PASS  routing      6 of 6 items passed, 2961 s
   PASS  gatesim      24 of 24 items passed, 3795 s
   PASS  exceptions   3 of 3 items passed, 3802 s
   PASS  constrained  33 of 33 items passed, 3803 s
   PASS  clocks       44 of 44 items passed, 3803 s
   PASS  sdc          44 of 44 items passed, 3804 s
   PASS  drc          3 of 3 items passed, 4132 s
   PASS  mutants      2 of 2 items passed, 4263 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_re_cycles: 15 (at most 11) [open: 15.0 cycles per RE at six lanes, the count nearest the planned size after the first synthesis ...
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN diorite_mld (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS
     - +0.032 ns in func, capture and bist; +0.176 ns in shift
   * - hold slack at FF
     - +0.021 ns in every mode (+0.049 ns at SS)
   * - core_clk latency, clock skew, port skew (SS)
     - 0.250 ns, 0.027 ns, 0.009 ns
   * - worst slew, worst capacitance (SS)
     - 0.215 ns of 0.32, 9.8 fF of 23.0
   * - static IR drop at full-load power
     - VDD 1.67% (11.7 mV), VSS 2.30% (16.1 mV), limit 2.4%
   * - total power of the workload window, typical corner
     - 65.1 mW, of which 40.0 mW is the counted macro power (estimate)
   * - logic cells, placed cells, utilization
     - 88,050, 100,363, 54.2%
   * - router violations, DRC, LVS
     - 0, clean, clean (75,143 markers in the 14 rules that stock blocks also break)
   * - coverage by the design's own bench
     - 99.3% of lines, 98.0% of branches
   * - mutants caught
     - 29 of 30 over all modules, 19 of 20 in control logic

The IR map of this run is ``doc/ir_drop.png``. The timing of paths through the
SRAMs, the macro power and the IR drop rest on the SRAMs' typical-only models
and are estimates.

Surviving mutants
-----------------

Two mutants survive, and both are shown in ``doc/verification.rst`` to change
no output:

* ``mld_sequencer_issue.sv:143``: ``valid & new_re`` stuck at 1 in the
  tone-bank release. The first cycle with ``index == last_index`` always has
  ``valid & new_re``, and later releases reach only banks that ignore them.
* ``mld_whiten.sv:383``: ``y_valid`` of the second-row divider stuck at 1.
  The divider's result is loaded only at fixed ages, where each item has kept
  its own operands.

The other five survivors of run 7 are caught by the ``clamps`` case, the timed
BIST sessions, the one-cycle core reset sweep and the faulty-macro bench.
