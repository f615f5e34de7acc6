Runs
====

Each row is one run of the flow at 8 threads. Slacks are the flow's own, at SS and FF on
estimated wires up to global routing and on extracted wires after detailed routing, in
func mode with ``scan_en`` free. Up to run 6 the row gives the final stage's report,
which did not see the extraction; from run 7 on it gives the routed stage (run 7) or
the ECO stage (runs 8 to 10), both on extracted wires. Area counts cells, taps and macros. Overflow is the
number of global-routing gcell edges over the adjusted capacity, and DRC the router's
count at its last iteration.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - first full RTL, with a local fix of three clock-gate port names
     - clock tree
     - 0.025
     - 0.00
     - 0.010
     - not run
     - not run
     - 27,828
     - :doc:`clock_tree_flavor`
   * - 2
     - as run 1
     - final (GDS)
     - 0.057
     - 0.00
     - -0.020
     - 25
     - 0
     - 27,874
     - :doc:`clock_tree_flavor`
   * - 3
     - with the fixed port names
     - final (GDS)
     - 0.062
     - 0.00
     - -0.001
     - 1
     - 0
     - 27,853
     - :doc:`first_layout`
   * - 4
     - with the stream handshakes taken from flops
     - final (GDS)
     - 0.056
     - 0.00
     - -0.003
     - 9
     - 0
     - 27,921
     - :doc:`first_layout`
   * - 5
     - six lanes
     - final (GDS)
     - 0.055
     - 0.00
     - -0.010
     - 2
     - 0
     - 26,181
     - :doc:`six_lanes`
   * - 6
     - outline frozen at 255.312 x 191.430 um, 20 ps hold margin, scan_out gated by test_mode, read data loaded with reg_ack
     - final (GDS)
     - 0.074
     - 0.00
     - -0.007
     - 4
     - 0
     - 26,419
     - :doc:`signoff_six_lanes`
   * - 7
     - after the fixes of reg_rdata and of a BIST request cut by trst_n (RTL freeze)
     - final (GDS)
     - 0.027
     - 0.00
     - 0.021
     - 5
     - 0
     - 26,499
     - :doc:`signoff_six_lanes`
   * - 8
     - as run 7, clean checkout; ECO stage before the final stage, hand-off views
     - final, views, sign-off
     - 0.026
     - 0.00
     - 0.022
     - 5
     - 0
     - 26,657
     - :doc:`handoff`
   * - 9
     - as run 8, ECO hold repair only below the margin
     - final, views, sign-off
     - 0.026
     - 0.00
     - 0.021
     - 5
     - 0
     - 26,499
     - :doc:`handoff`
   * - 10
     - as run 9, clean checkout of the next commit on a machine set up anew
     - final, views, sign-off
     - 0.026
     - 0.00
     - 0.021
     - 5
     - 0
     - 26,499
     - :doc:`handoff`
   * - 11
     - as run 10, M8 straps moved against the bump rows and feeds at the via stacks
     - final, views, sign-off
     - 0.020
     - 0.00
     - 0.021
     - 15
     - 0
     - 26,431
     - :doc:`closure`
   * - 12
     - release 1.1: whitening at the lane rate, combiner at two bits a cycle, new outline (working build)
     - final, views, sign-off
     - 0.021
     - 0.00
     - 0.021
     - 0
     - 0
     - 24,235
     - :doc:`release_1_1`
   * - 13
     - as run 12, ``make signoff`` from a clean checkout of commit 656d0a4
     - final, views, sign-off
     - 0.021
     - 0.00
     - 0.021
     - 0
     - 0
     - 24,235
     - :doc:`release_1_1`
   * - 14
     - release 1.2 RTL: test registers at the SRAMs; flow timing func and shift
     - final
     - 0.026
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,015
     - :doc:`release_1_2`
   * - 15
     - as run 14, capture timed in the flow with ``trst_n`` free
     - final, sign-off in part
     - 0.023
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,061
     - :doc:`release_1_2`
   * - 16
     - as run 15, SRAM wrappers kept as units in synthesis (core 247.914 um wide)
     - final, stuck-at
     - 0.028
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,004
     - :doc:`release_1_2`
   * - 17
     - as run 16, outline derived for its netlist (core 247.968 um)
     - final, views, own scripts, sign-off in part
     - 0.047
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,029
     - :doc:`release_1_2`
   * - 18
     - as run 17, reset synchronizers kept as units (core 248.076 um)
     - final, sign-off in part
     - 0.026
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,062
     - :doc:`release_1_2`
   * - 19
     - release 1.2: reset bypass terms kept as nets, frozen outline 248.238 x 186.300 um (working build)
     - final, views, sign-off
     - 0.026
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,132
     - :doc:`release_1_2`
   * - 20
     - release 1.2 (commit f896348), ``make signoff`` from a clean checkout into an empty build folder
     - final, views, sign-off
     - 0.026
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,132
     - :doc:`release_1_2`, :doc:`signoff_report`
   * - 21
     - as run 20, on commit 1449cca (adds the power-by-part measurement to ``make signoff``), clean checkout, empty build folder
     - final, views, sign-off
     - 0.026
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,132
     - :doc:`release_1_2`, :doc:`signoff_report`
   * - 22
     - release 1.2's RTL, with ``scan_en`` left free in the flow's shift mode as well (commit 2ae28e0), clean build folder
     - final, views
     - 0.026
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,104
     - :doc:`release_1_3`
   * - 23
     - as run 22, with the flow's shift mode holding ``scan_en`` high as for release 1.2 (commit 18d1074); the working build of release 1.3
     - final, views, sign-off timing, ATPG
     - 0.026
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,132
     - :doc:`release_1_3`
   * - 24
     - release 1.3 (commit 6d444f2), ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout into an empty build folder; layout as runs 20 and 23
     - final, views, sign-off, ATPG, test patterns
     - 0.026
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,132
     - :doc:`release_1_3`, :doc:`signoff_report_1_3`
   * - 25
     - release 1.4: functional ECO on run 24's final database (LLR order of TS 36.211, IDCODE 0x2D10D001, 77 cells added, 70 removed, 912 spare cells), ``make eco1-signoff-design`` and the sign-off with ``--record``
     - ECO, views, sign-off, ATPG, test patterns
     - 0.026
     - 0.00
     - 0.019
     - 0
     - 0
     - 25,227
     - :doc:`release_1_4`, :doc:`signoff_report_1_4`
   * - 26
     - release 1.5: release 1.3's function with the reset-entry and BIST-acceptance mends, laid out again from synthesis (77,360 cells), ``make signoff-design`` and the sign-off with ``--record``
     - final, views, sign-off, ATPG, test patterns
     - 0.026
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,018
     - :doc:`release_1_5`, :doc:`signoff_report_1_5`
   * - 27
     - release 1.5: release 1.4's functional ECO on run 26's final database (74 cells added, 75 removed, 912 spare cells), ``make eco1-signoff-design`` and the sign-off with ``--record``
     - ECO, views, sign-off, ATPG, test patterns
     - 0.026
     - 0.00
     - 0.018
     - 0
     - 0
     - 25,112
     - :doc:`release_1_5`, :doc:`signoff_report_1_5`
   * - 28
     - release 1.6: the read data kept through a register reset and the synchronizers' second stages at the handshake gates and the BIST refusal, laid out again from synthesis (77,295 cells)
     - final, views
     - 0.030
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,144
     - :doc:`release_1_6`
   * - 29
     - release 1.6: release 1.4's functional ECO on run 28's final database (77 cells added, 70 removed, 912 spare cells), own scripts, test patterns and the sign-off with ``--release``, which failed ``electrical`` (``core_rst_n`` without a port buffer)
     - ECO, views, sign-off, ATPG, test patterns
     - 0.030
     - 0.00
     - 0.017
     - 0
     - 0
     - 25,239
     - :doc:`release_1_6`
   * - 30
     - release 1.6: run 28 with the ECO stage's port buffer on ``core_rst_n`` (1 cell, 2 nets routed again), the sign-off with ``--release``
     - ECO, final, views, sign-off
     - 0.030
     - 0.00
     - 0.021
     - 0
     - 0
     - 25,144
     - :doc:`release_1_6`, :doc:`signoff_report_1_6`
   * - 31
     - release 1.6: release 1.4's functional ECO on run 30's final database (77 cells added, 70 removed, 912 spare cells), own scripts, test patterns and the sign-off with ``--release``
     - ECO, views, sign-off, ATPG, test patterns
     - 0.030
     - 0.00
     - 0.017
     - 0
     - 0
     - 25,239
     - :doc:`release_1_6`, :doc:`signoff_report_1_6`
