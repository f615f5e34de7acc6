Sign-off of the six-lane layout
===============================

Run 6 froze the outline at the core of the first six-lane floorplan
(255.312 x 191.430 um), raised the hold margin of the flow from 10 to 20 ps,
and gated every ``scan_out`` with ``test_mode``. Run 7 is the same flow on the
RTL after two port fixes that the testbench found: ``reg_rdata`` now rises with
``reg_ack`` and clears when it falls, and a BIST request toggle cleared by
``trst_n`` is dropped instead of being reported as refused.

What decided the runs
---------------------

* The first whole sign-off (on run 6, before the crossings were listed)
  failed ``structure`` on the lockup latch and 21 register write-data and
  address bits that no field uses, and ``crossings`` on 101 unlisted crossings
  in the functional mode and 1,662 in capture mode, where the reset
  synchronizers pass their pins. Each crossing now has a scheme and a reason
  in the configuration, and both checks pass.
* The four-state check on the final netlist found ``scan_out`` unknown in
  functional mode, because the last flop of each chain holds data without a
  reset. The stitch script now puts an AND gate with ``test_mode`` at each
  chain's end. The scan flush follows the gate, and both checks pass.
* The second whole sign-off (run 6) passed every check that finished before it
  was stopped for run 7, except ``gatesim`` on the ``bist`` run, where a new
  TAP test of the bench shifted one bit too many into the instruction register.
  The bench was corrected.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 6 (flow)
     - run 7 (flow)
   * - setup WNS at SS, final extraction
     - +0.074 ns
     - +0.053 ns
   * - hold at FF, final extraction
     - -0.007 ns
     - -0.003 ns
   * - utilization
     - 54.1%
     - 54.2%
   * - overflowing gcell edges
     - 4
     - see table
   * - router DRC markers
     - 0
     - 0

The sign-off results of run 7 are in ``runs/signoff_report.rst`` at commit
0924c1e, and the own measurements of run 6 in ``doc/measurements.rst`` at
commit dcf8565.

Not checked
-----------

* Glitch power, and any mode but the functional one for clock insertion.
* Capture-mode patterns: the scan flush shifts every chain, but no ATPG
  pattern was simulated.
