Sign-off report of run 20 (release 1.2)
=======================================

``make signoff SIGNOFF_FLAGS=--release`` rebuilt the design from a clean
checkout of commit f896348 into an empty build folder (run 20), with the
locked files beside the checkout, ran the project's own scripts and the
stuck-at patterns, and ran the sign-off command in full on the final layout
under the release bars, where the extra benches do not count for coverage and
mutants. Every check that could run passed, and ``signoff/pending`` is empty.
The whole ``make signoff`` took 78 minutes, 65 of them in the sign-off
command, with the ATPG and the pattern simulation beside it. The report gives
``release: true``.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 46 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  structure    7 of 7 items passed, 66 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  design       14 of 14 items passed, 89 s
   PASS  lvs          7 of 7 items passed, 242 s
   PASS  crossings    15 of 15 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 1912 s
   PASS  bench        17 of 17 items passed, 2114 s
   PASS  parasitics   3 of 3 items passed, 2226 s
   PASS  electrical   25 of 25 items passed, 2227 s
   PASS  slack        72 of 72 items passed, 2232 s
   PASS  corners      17 of 17 items passed, 2232 s
   PASS  macros       11 of 11 items passed, 2485 s
   PASS  routing      6 of 6 items passed, 2652 s
   PASS  coverage     3 of 3 items passed, 2699 s
   PASS  power        5 of 5 items passed, 3163 s
   PASS  rtl          7 of 7 items passed, 3227 s
   PASS  exceptions   3 of 3 items passed, 3387 s
   PASS  constrained  33 of 33 items passed, 3388 s
   PASS  clocks       44 of 44 items passed, 3388 s
   PASS  sdc          44 of 44 items passed, 3389 s
   PASS  ir           2 of 2 items passed, 3407 s
   PASS  gatesim      24 of 24 items passed, 3448 s
   PASS  drc          3 of 3 items passed, 3802 s
   PASS  mutants      4 of 4 items passed, 3921 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS diorite_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   atpg: test coverage 97.68 %, fault coverage 92.84 %, 9123 patterns, 105 aborted, 804 s
   SCAN TEST PASS: 9123 patterns, 107250075 bits compared

The record check compared the run's 18 recorded figures with those of the
working build, run 19 (``runs/signoff.csv``), and found each equal. The own
measurements, the views' checks and the stuck-at run printed run 19's values.
Release 1.1's report (run 13) is ``runs/signoff_report_1_1.rst``.

Run 21, the same command on commit 1449cca (which adds ``make
bist-power-cells`` to ``make signoff``), again gave ``SIGNOFF PASS
diorite_mld: 29 passed`` and the same stuck-at lines, and its final DEF,
netlist, views and measurement reports are byte-identical to run 20's.

Notes of the run
----------------

The sign-off printed these limits of its own checks, which stand as written:

* equiv and rtl compared with ``scan_en`` and ``test_mode`` at 0 only, and
  left the 16 ``scan_out`` pins out; the rtl check rests 1,385 of its 36,167
  compare points (the combiner's held values among them) on 20,000 random
  cycles rather than a proof.
* crossings did not search the shift mode, and took ``core_rst_n`` and
  ``trst_n`` on their listed reasons.
* drc ran its deck on 104 of the die's 520 windows and did not judge 69,652
  markers in 15 rules that stock blocks break too.
* power takes its activity from a run without cell delays, so glitch power is
  left out, and the SRAMs' power and the IR drop are estimates.
* lvs traced the GDS's metal and vias to the cells' pins; the kit has no LVS
  deck, and the SRAMs are black boxes taken as their LEF pins.

Main figures
------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack at SS
     - +0.035 ns in func, capture and bist; +0.321 ns in shift
   * - hold slack at FF
     - +0.021 ns in every mode (+0.048 ns at SS)
   * - core_clk latency, clock skew, port skew (SS)
     - 0.230 ns, 0.030 ns, 0.009 ns
   * - worst slew, worst capacitance (SS)
     - 0.253 ns of 0.32, 8.0 fF of 23.0
   * - static IR drop at full-load power, against 0.70 V
     - VDD 1.31% (9.20 mV), VSS 1.34% (9.39 mV), limit 2.4%
   * - total power of the workload window, typical corner
     - 65.7 mW, of which 40.1 mW is the counted macro power (estimate); leakage 1.44 mW
   * - synthesized, logic and placed cells, utilization
     - 77,368, 77,291, 88,999, 54.3%
   * - die area, goals
     - 48,143 um2 (at most 50,823 locked and 48,143 own), 77,368 cells (at most 77,368), 15 cycles per RE (at most 15)
   * - wire length, router violations, DRC, LVS
     - 503,152 um, 0, clean, clean
   * - coverage by the design's own bench
     - 99.0% of lines, 97.9% of branches
   * - mutants caught by the own bench
     - 27 of 30 (90%, at least 85), 19 of 20 in control logic (95%, at least 70); no mutant inside the two SRAM wrappers

The timing of paths through the SRAMs, the macro power and the IR drop rest on
the SRAMs' typical-only models and are estimates.

Worst paths
-----------

``make worst-paths`` on run 20, excerpt (times in ps):

.. code-block:: text

   path  corner  mode     check  scope                rank  slack  depth/buf  cell    wire  units
   P1    ss      func     setup  all                  1     34.6   32/4       1116.9  4.8   u_whiten,top
   P4    ss      func     setup  all                  4     39.1   33/5       1112.8  4.5   u_lane[3],top
   P8    ff      func     hold   all                  1     20.5   0/0        35.9    0.1   u_whiten
   P12   ss      func     setup  from_macros          1     247.0  17/0       921.2   4.8   u_llh_bank1,top,u_combiner
   P13   ss      capture  setup  to_test_registers    1     278.8  15/4       836.2   49.6  u_combiner,top,u_metric_qpsk_bank1
   P14   ss      capture  setup  from_test_registers  1     355.1  25/8       814.6   7.9   u_llh_bank0,top,u_posterior
   P15   ss      func     setup  to_macros            1     238.8  14/12      857.8   52.6  u_mbist,top,u_tone_bank0,u_metric_64qam_bank1
   P16   ss      func     setup  unit:u_tree          1     50.2   31/6       1099.2  6.1   u_lane[0],u_tree

The worst setup at SS, 34.6 ps, is the whitening's 4-product operand
register into the numerator (32 cells, 1,116.9 ps of cell delay against
4.8 ps of wire), 0.8 ps below the sign-off's 35.4 ps; it is the same in
capture and bist. The worst hold at FF is 20.5 ps, a scan link inside the
whitening's ``u_place`` delay line. The worst functional path from a macro
runs from ``u_llh_bank1``'s read data through its read select into the
combiner's weight register with 247.0 ps to spare. The worst capture path
into a test register ends at ``u_metric_qpsk_bank1.test_word[4]`` (278.8 ps),
and the worst from one starts at ``u_llh_bank0.test_word[16]`` and ends in
the posterior (355.1 ps).

Surviving mutants
-----------------

Under the release bars the own bench leaves four survivors: 13
(``mld_sequencer_issue.sv:143``) and 94 (``mld_combiner.sv:201``, in control
logic), both proved equivalent by ``make mutant-proof``; 20
(``mld_whiten_delay.sv:41``), equivalent on the argument in
``doc/verification.rst``; and 15 (``mld_whiten_divider.sv:147``), which only
the rate bench's strong case catches. The sign-off's own proofs did not
settle 13 and 94 within their minute. No mutant was drawn inside
``mld_sram_256x128`` or ``mld_sram_256x64`` (``[[mutants.keep]]``), whose
test logic the wrapper bench and ``make test-register-cases`` hold.
