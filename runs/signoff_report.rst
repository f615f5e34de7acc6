Sign-off report of run 7
========================

The sign-off command ran in full on the final layout of run 7 (``build/r7``,
RTL and flow of commit 427baf4) and recorded its figures in
``runs/signoff.csv``. Every check passed except the throughput goal, which
stands in ``signoff/pending``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 45 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  structure    7 of 7 items passed, 55 s
   PASS  design       14 of 14 items passed, 66 s
   PASS  grid         7 of 7 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 296 s
   PASS  lvs          7 of 7 items passed, 386 s
   PASS  electrical   25 of 25 items passed, 1049 s
   PASS  parasitics   3 of 3 items passed, 1051 s
   PASS  slack        84 of 84 items passed, 1054 s
   PASS  corners      17 of 17 items passed, 1055 s
   PASS  macros       11 of 11 items passed, 1056 s
   PASS  bench        17 of 17 items passed, 1106 s
   PASS  coverage     3 of 3 items passed, 1206 s
   PASS  rtl          7 of 7 items passed, 1331 s
   PASS  crossings    15 of 15 items passed, 1394 s
   PASS  power        5 of 5 items passed, 1402 s
   PASS  gatesim      24 of 24 items passed, 1510 s
   PASS  routing      6 of 6 items passed, 1642 s
   PASS  exceptions   3 of 3 items passed, 1769 s
   PASS  constrained  33 of 33 items passed, 1770 s
   PASS  clocks       44 of 44 items passed, 1770 s
   PASS  sdc          44 of 44 items passed, 1771 s
   PASS  ir           2 of 2 items passed, 1795 s
   PASS  drc          3 of 3 items passed, 1822 s
   PASS  mutants      2 of 2 items passed, 1933 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        0 of 1 items passed, 0 s
           fail bench_re_cycles: 15 (at most 11) [open: 15.0 cycles per RE at six lanes, the count nearest the planned size after the first synthesis (ru
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN diorite_mld (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, worst mode, SS
     - +0.032 ns (func, capture and bist); shift +0.176 ns
   * - hold slack, worst mode, FF
     - +0.021 ns
   * - clock latency and skew (sign-off)
     - 0.250 ns, 0.027 ns
   * - port skew
     - 0.009 ns
   * - static IR drop at full-load power
     - 2.30% (16.1 mV), limit 2.4%
   * - total power of the workload window, typical corner
     - 65.1 mW, of which 40.0 mW are the counted macro power
   * - logic cells, placed cells
     - 88,050 and 100,363
   * - utilization
     - 54.2%
   * - router violations, DRC, LVS
     - 0, clean, clean
   * - mutants
     - 7 survivors within the bars, listed below

Surviving mutants
-----------------

The bench catches enough mutants for the bars, and these survive. Each still
needs a better test:

* ``mld_sequencer_issue.sv``: the tone-bank release condition stuck at one.
* ``mld_sram_256x128.sv``: a constant of the BIST fail flag. The bench has no
  faulty SRAM, so no run sets the flag.
* ``mld_whiten_matrix.sv``: one bit of the residual clamp constant.
* ``mld_mbist.sv``: a drain counter bit stuck at one.
* ``mld_posterior.sv``: the reset of a normalizer valid bit.
* ``mld_combiner.sv``: the saturation test of one weighted term.
* ``mld_whiten.sv``: a term of a valid bit of the whitening pipeline.
