Lane count from the first synthesis
===================================

The lane count is the block's sizing parameter, to be set from the first
synthesis so that the design comes nearest the planned 51,000 cells. We
synthesized the full RTL (commit 8f7f41a) at the slow corner with the flow's
synthesis settings, once with the default of eight lanes and once with six.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 8 lanes
     - flops at 8 lanes
     - cells at 6 lanes
     - flops at 6 lanes
     - plan at 8 lanes
   * - lanes
     - 37,665
     - 3,848
     - 28,362
     - 2,886
     - 30,400
   * - whitening
     - 21,558
     - 3,465
     - 21,739
     - 3,465
     - 6,000
   * - log-sum tree
     - 19,496
     - 2,149
     - 15,548
     - 1,967
     - 7,000
   * - combiner
     - 9,099
     - 1,303
     - 8,940
     - 1,303
     - 3,000
   * - lane input
     - 2,931
     - 826
     - 2,916
     - 826
     -
   * - posterior
     - 2,170
     - 484
     - 2,192
     - 484
     - 2,000
   * - sequencer, registers, TAP, BIST, buffers, wrappers, top
     - 7,165
     - 1,368
     - 7,151
     - 1,368
     - 3,000
   * - total
     - 100,084
     - 13,443
     - 86,848
     - 12,299
     - 51,000

Every unit but the posterior is larger than planned, by 1.2 to 3.6 times, so
no lane count in the accepted range of 6 to 12 reaches 51,000 cells. Six lanes
come nearest, and we set ``LANES`` = 6. An RE then takes 15 cycles
(ceil(4/6) + ceil(16/6) + ceil(64/6) = 1 + 3 + 11), which carries three
carriers (53.3 M RE/s) instead of four. The throughput goal of 11 cycles per
RE belongs to eight lanes and stays open at 15.

The excess comes from the arithmetic, not the lane count:

* Whitening needs 62 multiplies per RE. At one RE every 4 cycles that is 16
  multipliers of 16 x 16 bits, plus two divider and square-root pipelines
  and 2,600 flops of 49-cycle latency.
* The tree holds 91 Jacobian log-sum cells at 8 lanes (13 values over 7
  nodes), each about 130 cells, where the plan counted about 50.
* The combiner forms 24 log-sums and 6 scalings per RE per cycle.

Both counts are from the synthesis estimate of the layout, before scan,
repair and the clock tree.
