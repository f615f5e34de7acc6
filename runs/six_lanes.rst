Layout at six lanes
===================

Run 5 is the first layout after the lane count went from eight to six. Synthesis gave
88,136 cells (12,298 flops, 11,537 um2 without macros), and the outline that the
floorplan derives from it shrank from 264.0 x 197.9 um to 255.3 x 191.4 um. The macro row
still fits, with 15.9 um at each end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 4, eight lanes: WNS / hold (ns)
     - Run 5, six lanes: WNS / hold (ns)
   * - placed
     - 0.022 / 0.006
     - 0.001 / 0.006
   * - clock tree
     - 0.021 / 0.010
     - 0.023 / 0.010
   * - routed
     - 0.024 / 0.013
     - 0.020 / 0.013
   * - final, full extraction
     - 0.056 / -0.003
     - 0.055 / -0.010

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - core_clk sinks
     - 13,270
     - 12,126
   * - core_clk insertion, tree builder (ps)
     - 252 to 283
     - 281 to 310
   * - Scan chains
     - 832 to 833
     - 761 to 762
   * - Utilization, placed and routed
     - 52.2%, 53.4%
     - 52.3%, 53.6%
   * - Overflowing gcell edges, all with free tracks
     - 9
     - 2

The insertion delay rose by about 27 ps although the tree has fewer sinks and one level
less (7 to 9 against 8 to 10). The cause was not found in this run. 310 ps leaves 40 ps
to the 350 ps limit, and the insertion measurement on the routed layout decides it.

The floorplan check, the equivalence check of the placed netlist and the early sign-off
with all four modes passed on run 5. The sign-off's timing, layout, DRC and LVS checks
ran on run 4 only, and the flow's full extraction reads 10 ps of hold slack short at FF
on run 5, where the sign-off read 15 ps more than the flow on run 4.
