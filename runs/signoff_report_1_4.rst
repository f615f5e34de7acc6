Sign-off report of run 25 (release 1.4)
=======================================

``signoff run signoff/diorite_mld_eco1.toml -j 4 -D build=build/eco1
--record`` judged the final layout of release 1.4's functional ECO (run 25)
with the locked limits, the patched RTL and benches, the patched netlist as
files.synth and the [frozen] table against release 1.3's final DEF. It took
64 minutes. It is the second whole run of this configuration; the first gave
the same result on every check but the record check, which failed for want
of a row in ``runs/signoff.csv``, and this run wrote those rows. The report
gives ``release: false``: the configuration's extra benches (the order,
rate, test-register and faulty-macro benches) count in coverage and mutants,
which a release run leaves out.

The lines below are the sign-off command's output from the run's log, with
the sixteen notes of the form "scan_in[i] is taken as 0, so paths along the
scan chains are not searched" under ``crossings`` left out.

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  grid         7 of 7 items passed, 71 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  structure    7 of 7 items passed, 90 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 21
   PASS  design       14 of 14 items passed, 101 s
   PASS  frozen       10 of 10 items passed, 264 s
           note: placement: frozen.except allows 70 changes
           note: clock_tree: frozen.except allows 38 changes
   PASS  lvs          7 of 7 items passed, 437 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 730 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  macros       11 of 11 items passed, 1846 s
   PASS  bench        17 of 17 items passed, 1859 s
   PASS  crossings    17 of 17 items passed, 1968 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  parasitics   3 of 3 items passed, 1974 s
   PASS  electrical   25 of 25 items passed, 1975 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        72 of 72 items passed, 1978 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 1978 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  rtl          7 of 7 items passed, 2597 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1384 of 36167 compare points rest on 20000 random cycles (u_combiner.g_collect.g_held[2].value[0], u_combiner.g_collect.g_held[2].value[1], u_combiner.g_collect.g_held[2].value[2] and 1381 more)
   PASS  coverage     3 of 3 items passed, 2628 s
           note: 35 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 99.0% by the design's own bench alone, which is what binds at a release
           note: branches: 97.9% by the design's own bench alone, which is what binds at a release
   PASS  power        5 of 5 items passed, 2643 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25361.9 to 37861.9 ns of the run's 46148.6
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 2842 s
           note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 20 points of power.sources
   PASS  routing      6 of 6 items passed, 2886 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  gatesim      24 of 24 items passed, 3248 s
   PASS  exceptions   3 of 3 items passed, 3299 s
   PASS  clocks       44 of 44 items passed, 3300 s
   PASS  constrained  33 of 33 items passed, 3300 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n, trst_n
   PASS  sdc          44 of 44 items passed, 3300 s
   PASS  drc          3 of 3 items passed, 3684 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 70104 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      4 of 4 items passed, 3794 s
           note: no mutant inside mld_sram_256x128: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: no mutant inside mld_sram_256x64: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: all: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 13 (all): ../../var/cache/diorite-mld/r14/eco1/src/rtl/mld_sequencer_issue.sv:143: 'valid & new_re' stuck at 1 in 'valid & new_re & (index == last_index)', in the logic of u_sequencer.u_issue.tone_release
           note: survivor 20 (all): ../../var/cache/diorite-mld/r14/eco1/src/rtl/mld_whiten_delay.sv:41: u_whiten.u_divider[0].u_unit.rst stuck at 0 in 'ages[FIRST + k * FRAME] || rst', in the logic of u_whiten.u_place.g_stage[2].g_slice[0].u_gate.enable
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 94 (control): ../../var/cache/diorite-mld/r14/eco1/src/rtl/mld_combiner.sv:201: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_combiner.g_phase.term_last
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS diorite_mld_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
