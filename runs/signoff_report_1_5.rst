Sign-off report of runs 26 and 27 (release 1.5)
===============================================

Both configurations were run whole on one build folder from the sources of
commit c9fe609, one after the other, each with ``--record``, so that the
record check wrote the new figures to ``runs/signoff.csv`` instead of
comparing them (the base layout's wire length fell 4.1%, beyond the check's
2%). ``signoff run signoff/diorite_mld.toml -j 4 -D build=build/flow
--record`` judged the base layout (run 26) in 94 minutes, and ``signoff run
signoff/diorite_mld_eco1.toml -j 4 -D build=build/eco1 --record`` the ECO
(run 27), with the [frozen] table against run 26's final DEF, in 100
minutes. The test patterns and other runs shared the machine, at a load of up
to 38 on 15 cores, which explains the times.

Both runs had the BIST acceptance bench among their extra benches, and
neither had the register reset bench, which was written for survivor 2 below
and added afterwards. ``signoff run ... --only bench,mutants`` with it, into
``build/signoff/mutants15`` on run 26, passed with survivor 2 killed: 28 of
30 mutants (93.3%) and 19 of 20 control mutants, every bench counted. The
same run on run 27 is recorded in ``runs/release_1_5.rst``.

The lines below are the command's output from each run's log, with the
sixteen notes of the form "scan_in[i] is taken as 0, so paths along the scan
chains are not searched" under ``crossings`` left out.

Base layout (run 26)
--------------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 74 s
   PASS  size         2 of 2 items passed, 81 s
   PASS  design       14 of 14 items passed, 87 s
   PASS  structure    7 of 7 items passed, 102 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 21
   PASS  grid         7 of 7 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 417 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  equiv        6 of 6 items passed, 1618 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  parasitics   3 of 3 items passed, 3423 s
   PASS  electrical   25 of 25 items passed, 3424 s
           note: neither Liberty nor the SDC limits fanout
   PASS  slack        72 of 72 items passed, 3428 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 3428 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  bench        17 of 17 items passed, 3646 s
   PASS  coverage     3 of 3 items passed, 3906 s
           note: 35 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 99.0% by the design's own bench alone, which is what binds at a release
           note: branches: 97.9% by the design's own bench alone, which is what binds at a release
   PASS  crossings    17 of 17 items passed, 4059 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  routing      6 of 6 items passed, 4064 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  macros       11 of 11 items passed, 4187 s
   PASS  power        5 of 5 items passed, 4235 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25361.9 to 37861.9 ns of the run's 46148.6
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  rtl          7 of 7 items passed, 4372 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1386 of 36446 compare points rest on 20000 random cycles (u_combiner.g_collect.g_held[2].value[0], u_combiner.g_collect.g_held[2].value[1], u_combiner.g_collect.g_held[2].value[2] and 1383 more)
   PASS  ir           2 of 2 items passed, 4507 s
           note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 20 points of power.sources
   PASS  exceptions   3 of 3 items passed, 4849 s
   PASS  clocks       44 of 44 items passed, 4850 s
   PASS  constrained  33 of 33 items passed, 4850 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n, trst_n
   PASS  sdc          44 of 44 items passed, 4851 s
   PASS  gatesim      24 of 24 items passed, 4868 s
   PASS  drc          3 of 3 items passed, 5316 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 70468 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      4 of 4 items passed, 5629 s
           note: no mutant inside mld_sram_256x128: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: no mutant inside mld_sram_256x64: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): rtl/mld_regs_port.sv:113: u_regs.u_port.reg_rst_sync stuck at 0 in '~reg_rst_sync', in the logic of u_regs.u_port.reg_rdata
           note: survivor 14 (all): rtl/mld_sequencer_issue.sv:143: 'valid & new_re' stuck at 1 in 'valid & new_re & (index == last_index)', in the logic of u_sequencer.u_issue.tone_release
           note: survivor 20 (all): rtl/mld_whiten_delay.sv:41: u_whiten.u_divider[0].u_unit.rst stuck at 0 in 'ages[FIRST + k * FRAME] || rst', in the logic of u_whiten.u_place.g_stage[2].g_slice[0].u_gate.enable
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 94 (control): rtl/mld_combiner.sv:201: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_combiner.g_phase.term_last
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_re_cycles=15 bench_power_from_ns=25362 bench_power_to_ns=37862 synth_cells=77350 die_area_um2=48143 core_area_um2=46247 cell_area_um2=12182 wire_length_um=4.8231e+05 power_mw=65.194 period_ns=1.25 setup_slack_ns=0.032586 hold_slack_ns=0.02042 timed_endpoints=1.1021e+05 exceptions=7 excepted_endpoints=4684 max_delays_ns=1.25
   SIGNOFF PASS diorite_mld: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

ECO (run 27)
------------

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 1 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 67 s
   PASS  size         2 of 2 items passed, 92 s
   PASS  grid         7 of 7 items passed, 96 s
   PASS  structure    7 of 7 items passed, 105 s
           note: latches that are listed: 1
           note: unread inputs that are listed: 21
   PASS  design       14 of 14 items passed, 206 s
   PASS  frozen       10 of 10 items passed, 262 s
           note: placement: frozen.except allows 75 changes
           note: clock_tree: frozen.except allows 38 changes
   PASS  lvs          7 of 7 items passed, 659 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
   PASS  macros       11 of 11 items passed, 1366 s
   PASS  equiv        6 of 6 items passed, 2296 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
   PASS  routing      6 of 6 items passed, 2461 s
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
   PASS  crossings    17 of 17 items passed, 2516 s
           note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
           note: listed with a reason, and not verified: other/core_rst_n, other/trst_n
           note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
   PASS  bench        17 of 17 items passed, 3644 s
   PASS  electrical   25 of 25 items passed, 3722 s
           note: neither Liberty nor the SDC limits fanout
   PASS  parasitics   3 of 3 items passed, 3722 s
   PASS  slack        72 of 72 items passed, 3731 s
           note: paths that touch fakeram_256x128, fakeram_256x64 are estimates: the timing views are typical only
   PASS  corners      17 of 17 items passed, 3733 s
           note: one set of RC rules serves the slow and the fast corner
   PASS  power        5 of 5 items passed, 3954 s
           note: activity comes from a run without cell delays, so glitch power is left out
           note: activity is counted from 25361.9 to 37861.9 ns of the run's 46148.6
           note: the power of fakeram_256x64, fakeram_256x128 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   PASS  coverage     3 of 3 items passed, 4021 s
           note: 35 points in constant functions, or in code that constants switch off, are not counted
           note: lines: 99.0% by the design's own bench alone, which is what binds at a release
           note: branches: 97.9% by the design's own bench alone, which is what binds at a release
   PASS  ir           2 of 2 items passed, 4346 s
           note: static, with ideal supplies: VDD at the 20 points of power.sources; VSS at the 20 points of power.sources
   PASS  rtl          7 of 7 items passed, 4517 s
           note: compared only with scan_en = 0, test_mode = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
           note: not a full proof: 1386 of 36446 compare points rest on 20000 random cycles (u_combiner.g_collect.g_held[2].value[0], u_combiner.g_collect.g_held[2].value[1], u_combiner.g_collect.g_held[2].value[2] and 1383 more)
   PASS  gatesim      24 of 24 items passed, 5026 s
   PASS  exceptions   3 of 3 items passed, 5063 s
   PASS  constrained  33 of 33 items passed, 5067 s
           note: timed by set_max_delay alone, with no port budget: core_rst_n, reg_rst_n, trst_n
   PASS  clocks       44 of 44 items passed, 5067 s
   PASS  sdc          44 of 44 items passed, 5069 s
   PASS  drc          3 of 3 items passed, 5744 s
           note: black boxes with no layout, taken as their LEF pins: fakeram_256x128, fakeram_256x64
           note: the deck ran on 104 of the die's 520 windows; --seed draws others
           note: 70589 markers lie in 14 rules that stock blocks break too, and are not judged
   PASS  mutants      4 of 4 items passed, 6022 s
           note: no mutant inside mld_sram_256x128: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: no mutant inside mld_sram_256x64: the test-register bench reads its test register and macro pins by name; its logic is checked by the wrapper bench and make test-register-cases
           note: all: 86.7% by the design's own bench alone, which is what binds at a release
           note: survivor 2 (all): build/eco1/src/rtl/mld_regs_port.sv:113: u_regs.u_port.reg_rst_sync stuck at 0 in '~reg_rst_sync', in the logic of u_regs.u_port.reg_rdata
           note: survivor 14 (all): build/eco1/src/rtl/mld_sequencer_issue.sv:143: 'valid & new_re' stuck at 1 in 'valid & new_re & (index == last_index)', in the logic of u_sequencer.u_issue.tone_release
           note: survivor 20 (all): build/eco1/src/rtl/mld_whiten_delay.sv:41: u_whiten.u_divider[0].u_unit.rst stuck at 0 in 'ages[FIRST + k * FRAME] || rst', in the logic of u_whiten.u_place.g_stage[2].g_slice[0].u_gate.enable
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 94 (control): build/eco1/src/rtl/mld_combiner.sv:201: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_combiner.g_phase.term_last
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_re_cycles=15 bench_power_from_ns=25362 bench_power_to_ns=37862 synth_cells=77063 die_area_um2=48143 core_area_um2=46247 cell_area_um2=12276 wire_length_um=4.84e+05 power_mw=65.198 period_ns=1.25 setup_slack_ns=0.032596 hold_slack_ns=0.016693 timed_endpoints=1.1021e+05 exceptions=7 excepted_endpoints=4684 max_delays_ns=1.25
   SIGNOFF PASS diorite_mld_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
