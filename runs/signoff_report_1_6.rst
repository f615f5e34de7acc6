Sign-off report of runs 30 and 31 (release 1.6)
===============================================

Both configurations were run whole under the release bars (``--release``) on
one build folder from the sources of commit 2f177fa, one after the other, the
ECO first: ``signoff run signoff/diorite_mld_eco1.toml -j 4 -D
build=build/eco1 --release`` judged the ECO (run 31), with the [frozen] table
against run 30's final DEF, in 82 minutes, and ``signoff run
signoff/diorite_mld.toml -j 4 -D build=build/flow --release`` the base layout
(run 30) in 89 minutes. The test patterns and the own scripts shared the
machine. Under the release bars the extra benches count for neither coverage
nor mutants, so those figures are the main bench's alone. Both runs had every
extra bench of the configuration in their bench check, the register reset
bench with its held read sweep among them.

A size, placement and routing run with ``--record`` came first for each
configuration, since the new layout's wire length was 5.8% above the record
(``runs/signoff.csv``), and a release run may not write the record.

Run 29, the first ECO layout, failed one item under the same command, which
run 31 mends (``runs/release_1_6.rst``):

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 3026 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   SIGNOFF FAIL diorite_mld_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

The lines below are the command's output from each run's log, with the
sixteen notes of the form "scan_in[i] is taken as 0, so paths along the scan
chains are not searched" under ``crossings`` left out, and the build folder's
absolute path shortened to ``build/``.

ECO on the base layout (run 31)
-------------------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 63 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  structure    7 of 7 items passed, 99 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 21
   PASS  design       14 of 14 items passed, 205 s
   PASS  frozen       10 of 10 items passed, 254 s
           note: placement: frozen.except allows 70 changes
           note: clock_tree: frozen.except allows 38 changes
   PASS  lvs          7 of 7 items passed, 403 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  crossings    17 of 17 items passed, 530 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  equiv        6 of 6 items passed, 1061 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  routing      6 of 6 items passed, 2599 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       11 of 11 items passed, 2905 s
   PASS  bench        17 of 17 items passed, 2971 s
   PASS  parasitics   3 of 3 items passed, 3059 s
   PASS  electrical   25 of 25 items passed, 3060 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        72 of 72 items passed, 3069 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 3071 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  coverage     3 of 3 items passed, 3174 s
           note: 35 points in constant functions, or in code that constants switch off, are not counted
   PASS  power        5 of 5 items passed, 3250 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25361.9 to 37861.9 ns of the run's 46148.6
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 3528 s
           note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 20 points of power.sources
   PASS  rtl          7 of 7 items passed, 3539 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1385 of 36365 compare points rest on 20000 random cycles (u_combiner.g_collect.g_held[2].value[0], u_combiner.g_collect.g_held[2].value[1], u_combiner.g_collect.g_held[2].value[2] and 1382 more)
   PASS  gatesim      24 of 24 items passed, 4209 s
   PASS  exceptions   3 of 3 items passed, 4318 s
   PASS  constrained  33 of 33 items passed, 4319 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n, trst_n
   PASS  clocks       44 of 44 items passed, 4319 s
   PASS  sdc          44 of 44 items passed, 4320 s
   PASS  drc          3 of 3 items passed, 4751 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 70747 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      4 of 4 items passed, 4877 s
           note: no mutant inside mld_sram_256x128: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: no mutant inside mld_sram_256x64: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: all: set aside by rule, without proof, and redrawn: 20. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 13 (all): build/eco1/src/rtl/mld_sequencer_issue.sv:143: 'valid & new_re' stuck at 1 in 'valid & new_re & (index == last_index)', in the logic of u_sequencer.u_issue.tone_release
           note: survivor 15 (all): build/eco1/src/rtl/mld_whiten_divider.sv:147: '!difference[17]' stuck at 0 in '((step_word << 2) & radicand_mask(j)) | ((step_word << 1) & (root_mask(j) << 1)) | {30'd0, fits}', in the logic of u_whiten.u_divider[0].u_unit.g_stage[2].next_state
           note: survivor 94 (control): build/eco1/src/rtl/mld_combiner.sv:201: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_combiner.g_phase.term_last
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_re_cycles=15 bench_power_from_ns=25362 bench_power_to_ns=37862 synth_cells=76936 die_area_um2=48143 core_area_um2=46247 cell_area_um2=12403 wire_length_um=5.117e+05 power_mw=65.567 period_ns=1.25 setup_slack_ns=0.038723 hold_slack_ns=0.016522 timed_endpoints=1.1021e+05 exceptions=7 excepted_endpoints=4684 max_delays_ns=1.25
   SIGNOFF PASS diorite_mld_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Base layout (run 30)
--------------------

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 40 s
   PASS  placement    4 of 4 items passed, 51 s
   PASS  structure    7 of 7 items passed, 64 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 21
   PASS  design       14 of 14 items passed, 70 s
   PASS  grid         7 of 7 items passed, 83 s
   PASS  lvs          7 of 7 items passed, 292 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 531 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  crossings    17 of 17 items passed, 2878 s
           note: scan_en is taken as 0, so paths along the scan chains are not searched
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  routing      6 of 6 items passed, 2913 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       11 of 11 items passed, 2914 s
   PASS  bench        17 of 17 items passed, 3086 s
   PASS  coverage     3 of 3 items passed, 3090 s
           note: 35 points in constant functions, or in code that constants switch off, are not counted
   PASS  rtl          7 of 7 items passed, 3120 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1385 of 36365 compare points rest on 20000 random cycles (u_combiner.g_collect.g_held[2].value[0], u_combiner.g_collect.g_held[2].value[1], u_combiner.g_collect.g_held[2].value[2] and 1382 more)
   PASS  parasitics   3 of 3 items passed, 3612 s
   PASS  electrical   25 of 25 items passed, 3613 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        72 of 72 items passed, 3618 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 3618 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        5 of 5 items passed, 3620 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25361.9 to 37861.9 ns of the run's 46148.6
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  ir           2 of 2 items passed, 3841 s
           note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 20 points of power.sources
   PASS  gatesim      24 of 24 items passed, 4510 s
   PASS  exceptions   3 of 3 items passed, 5047 s
   PASS  clocks       44 of 44 items passed, 5049 s
   PASS  constrained  33 of 33 items passed, 5049 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n, trst_n
   PASS  sdc          44 of 44 items passed, 5050 s
   PASS  drc          3 of 3 items passed, 5072 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 70637 markers lie in 15 rules that stock blocks break too, and are not judged
   PASS  mutants      4 of 4 items passed, 5298 s
           note: no mutant inside mld_sram_256x128: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: no mutant inside mld_sram_256x64: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: all: set aside by rule, without proof, and redrawn: 20. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 13 (all): rtl/mld_sequencer_issue.sv:143: 'valid & new_re' stuck at 1 in 'valid & new_re & (index == last_index)', in the logic of u_sequencer.u_issue.tone_release
           note: survivor 15 (all): rtl/mld_whiten_divider.sv:147: '!difference[17]' stuck at 0 in '((step_word << 2) & radicand_mask(j)) | ((step_word << 1) & (root_mask(j) << 1)) | {30'd0, fits}', in the logic of u_whiten.u_divider[0].u_unit.g_stage[2].next_state
           note: survivor 94 (control): rtl/mld_combiner.sv:201: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_combiner.g_phase.term_last
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_re_cycles=15 bench_power_from_ns=25362 bench_power_to_ns=37862 synth_cells=77285 die_area_um2=48143 core_area_um2=46247 cell_area_um2=12309 wire_length_um=5.1029e+05 power_mw=65.565 period_ns=1.25 setup_slack_ns=0.038726 hold_slack_ns=0.020494 timed_endpoints=1.1021e+05 exceptions=7 excepted_endpoints=4684 max_delays_ns=1.25
   SIGNOFF PASS diorite_mld: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
