Clock tree in the fast flavor
=============================

Run 1 built the first clock tree of the full netlist with RVT buffers (BUFx4 to BUFx12)
and the clock gates as the RTL instantiates them, all ICGx1. Setup and hold were met,
but the insertion delay of ``core_clk`` was far over the 350 ps limit::

    [INFO CTS-0010]  Clock net "core_clk" has 13271 sinks.
    [INFO CTS-0901]  Latency 438.2 - 477.8 ps, skew 39.6 ps, largest slew at a register 45.6 ps
    [INFO CTS-0017]     Max level of the clock tree: 10.

The latest register path ran through seven buffer stages of 56 to 86 ps each before the
flop, and the small gates added a buffer behind each leaf gate.

Cause and fix
-------------

The tree is deep because 13,271 sinks are spread over a 264 x 198 um core from one root
at the south edge, and each RVT stage costs about 60 ps at SS. We tried three variants on
the same placement, each a tree alone without repair:

.. list-table::
   :header-rows: 1

   * - Variant
     - Insertion (ps)
     - Skew (ps)
     - Timer spread with derates (ps)
   * - RVT buffers, ICGx1 (run 1)
     - 438 to 478
     - 40
     - 105
   * - LVT buffers, clusters of 32
     - 365 to 396
     - 31
     - not read
   * - SLVT buffers
     - 299 to 324
     - 24
     - 77
   * - SLVT buffers, clusters of 32 and 40 um
     - 316 to 355
     - 39
     - 90
   * - SLVT buffers, gates sized to fanout in SLVT
     - 253 to 280
     - 27
     - 65

We kept the last: SLVT buffers from BUFx8 to BUFx24 and every ICG resized to its fanout
(ICGx2 to ICGx5, SLVT) before the tree is built. The plan's budget of about 290 ps
assumed this kind of gate sizing. Hold buffers after the tree fell from 3,819 to 1,978.

.. list-table::
   :header-rows: 1

   * - Run
     - core_clk insertion (ps)
     - WNS after tree (ns)
     - Hold buffers
   * - 1
     - 438 to 478
     - 0.025
     - 3,870
   * - 2
     - 253 to 280
     - 0.058
     - 1,998

The SLVT share of all cells stayed at 14.5% in the final netlist of run 3, under the 25%
limit. Insertion was read from the tree builder and the flow's timer on placement wires.
The sign-off's own latency figure on extracted wires, at SS and FF, was not part of
this comparison.
