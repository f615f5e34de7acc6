Sign-off report of run 24 (release 1.3)
=======================================

``make signoff SIGNOFF_FLAGS=--release`` rebuilt the design from a clean
checkout of commit 6d444f2 into an empty build folder (run 24), with the
locked files beside the checkout, ran the project's own scripts and ``make
test-patterns`` (stuck-at and transition ATPG, test power calibration, the
transition set within the switching limits, the production set, the STIL
files and their netlist simulation, test power and the test-cycle drop), and
ran the sign-off command in full on the final layout under the release bars.
Every check that could run passed. The whole ``make signoff`` took 108
minutes, 76 of them in the sign-off command. The report gives ``release:
true``.

The lines below are the sign-off command's output from the run's log, with
sixteen notes of the form "scan_in[i] is taken as 0, so paths along the scan
chains are not searched" under ``crossings`` left out.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 49 s
   PASS  structure    7 of 7 items passed, 62 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 21
   PASS  grid         7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 84 s
   PASS  lvs          7 of 7 items passed, 264 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 488 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    17 of 17 items passed, 1654 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  coverage     3 of 3 items passed, 1814 s
           note: 35 points in constant functions, or in code that constants switch off, are not counted
   PASS  parasitics   3 of 3 items passed, 2169 s
   PASS  electrical   25 of 25 items passed, 2170 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        72 of 72 items passed, 2173 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 2173 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  macros       11 of 11 items passed, 2702 s
   PASS  bench        17 of 17 items passed, 2848 s
   PASS  rtl          7 of 7 items passed, 2872 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1385 of 36167 compare points rest on 20000 random cycles (u_combiner.g_collect.g_held[2].value[0], u_combiner.g_collect.g_held[2].value[1], u_combiner.g_collect.g_held[2].value[2] and 1382 more)
   PASS  power        5 of 5 items passed, 3103 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25361.9 to 37861.9 ns of the run's 46148.6
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  routing      6 of 6 items passed, 3244 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  ir           2 of 2 items passed, 3490 s
           note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 20 points of power.sources
   PASS  gatesim      24 of 24 items passed, 3893 s
   PASS  exceptions   3 of 3 items passed, 3982 s
   PASS  constrained  33 of 33 items passed, 3983 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n, trst_n
   PASS  clocks       44 of 44 items passed, 3983 s
   PASS  sdc          44 of 44 items passed, 3984 s
   PASS  drc          3 of 3 items passed, 4397 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 69652 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      4 of 4 items passed, 4562 s
           note: no mutant inside mld_sram_256x128: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: no mutant inside mld_sram_256x64: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: survivor 13 (all): rtl/mld_sequencer_issue.sv:143: 'valid & new_re' stuck at 1 in 'valid & new_re & (index == last_index)', in the logic of u_sequencer.u_issue.tone_release
           note: survivor 15 (all): rtl/mld_whiten_divider.sv:147: '!difference[17]' stuck at 0 in '((step_word << 2) & radicand_mask(j)) | ((step_word << 1) & (root_mask(j) << 1)) | {30'd0, fits}', in the logic of u_whiten.u_divider[0].u_unit.g_stage[2].next_state
           note: survivor 20 (all): rtl/mld_whiten_delay.sv:41: u_whiten.u_divider[0].u_unit.rst stuck at 0 in 'ages[FIRST + k * FRAME] || rst', in the logic of u_whiten.u_place.g_stage[2].g_slice[0].u_gate.enable
           note: survivor 94 (control): rtl/mld_combiner.sv:201: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_combiner.g_phase.term_last
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_re_cycles=15 bench_power_from_ns=25362 bench_power_to_ns=37862 synth_cells=77368 die_area_um2=48143 core_area_um2=46247 cell_area_um2=12297 wire_length_um=5.0315e+05 power_mw=65.703 period_ns=1.25 setup_slack_ns=0.035377 hold_slack_ns=0.020517 timed_endpoints=1.1022e+05 exceptions=7 excepted_endpoints=4684 max_delays_ns=1.25
   SIGNOFF PASS diorite_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off reports of releases 1.2 and 1.1 are ``runs/signoff_report.rst``
(run 20) and ``runs/signoff_report_1_1.rst`` (run 13).
