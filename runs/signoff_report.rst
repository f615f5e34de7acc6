Sign-off report of run 11
=========================

``make signoff`` rebuilt the design from a clean checkout of commit ea3dc78
into an empty build folder (run 11), ran the project's own scripts, and then
ran the sign-off command in full on the final layout. Every check passed, and
``signoff/pending`` is empty. The layout equals the one first built in the
working build (same DEF and netlist), and the own scripts gave the same
figures. The whole ``make signoff`` took 70 minutes, 60 of them in the
sign-off command.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 36 s
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 49 s
   PASS  grid         7 of 7 items passed, 64 s
   PASS  design       14 of 14 items passed, 95 s
   PASS  lvs          7 of 7 items passed, 348 s
   PASS  equiv        6 of 6 items passed, 724 s
   PASS  coverage     3 of 3 items passed, 1532 s
   PASS  electrical   25 of 25 items passed, 1634 s
   PASS  parasitics   3 of 3 items passed, 1636 s
   PASS  slack        84 of 84 items passed, 1640 s
   PASS  corners      17 of 17 items passed, 1640 s
   PASS  macros       11 of 11 items passed, 2038 s
   PASS  crossings    15 of 15 items passed, 2165 s
   PASS  bench        17 of 17 items passed, 2318 s
   PASS  power        5 of 5 items passed, 2424 s
   PASS  rtl          7 of 7 items passed, 2614 s
   PASS  routing      6 of 6 items passed, 2758 s
   PASS  exceptions   3 of 3 items passed, 2878 s
   PASS  constrained  33 of 33 items passed, 2878 s
   PASS  clocks       44 of 44 items passed, 2879 s
   PASS  sdc          44 of 44 items passed, 2879 s
   PASS  ir           2 of 2 items passed, 2965 s
   PASS  gatesim      24 of 24 items passed, 2969 s
   PASS  drc          3 of 3 items passed, 3517 s
   PASS  mutants      2 of 2 items passed, 3619 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diorite_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff run signoff/diorite_mld.toml --release`` on the same build (63
minutes) then ran every check again under the release bars, where the
faulty-macro bench does not count for coverage and mutants:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 3754 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diorite_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true``. Coverage stayed at 99.3% of lines and
98.0% of branches, and the mutants caught fell to 28 of 30 (19 of 20 in
control logic), with mutant 16 surviving as well.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS
     - +0.026 ns in func, capture and bist; +0.173 ns in shift
   * - hold slack at FF
     - +0.021 ns in every mode (+0.044 ns at SS)
   * - core_clk latency, clock skew, port skew (SS)
     - 0.243 ns, 0.029 ns, 0.011 ns
   * - worst slew, worst capacitance (SS)
     - 0.260 ns of 0.32, 8.4 fF of 23.0
   * - static IR drop at full-load power
     - VDD 1.43% (9.97 mV), VSS 1.22% (8.55 mV), limit 2.4%
   * - total power of the workload window, typical corner
     - 65.1 mW, of which 40.0 mW is the counted macro power (estimate)
   * - logic cells, placed cells, utilization
     - 88,050, 99,934, 54.1%
   * - die area, throughput goal
     - 50,823 um2 (at most 50,823), 15 cycles per RE (at most 15)
   * - router violations, DRC, LVS
     - 0, clean, clean
   * - coverage by the design's own bench
     - 99.3% of lines, 98.0% of branches
   * - mutants caught
     - 29 of 30 over all modules, 19 of 20 in control logic

The IR map of this run is ``doc/ir_drop.png``. The timing of paths through the
SRAMs, the macro power and the IR drop rest on the SRAMs' typical-only models
and are estimates.

Surviving mutants
-----------------

Mutant 12 (``mld_sequencer_issue.sv:143``) is proven equal to the RTL by
``make mutant-proof``. Mutant 108 (``mld_whiten.sv:383``) rests on the
argument in ``doc/verification.rst``. Without the faulty-macro bench, as at a
release, mutant 16 (``mld_sram_256x128.sv:60``) survives too.
