Floorplan
=========

Diorite-MLD is laid out as one flat block in a 4:3 core. The ten SRAMs stand in a row
along the north edge in five face-to-face pairs, and the logic fills the band below them
in the order of the data flow, from the RE inputs on the west edge to the LLR outputs on
the east edge. Register, test and clock ports enter from the south.

The figures below come from the synthesized netlist of the current RTL and from the
layout that the flow builds from it. Timing of the SRAMs rests on their typical view
alone, so every slack that includes a macro path is an estimate.

Outline
-------

The core is sized from the synthesized netlist. We add 15% to the cell area for the scan
flops, which are larger than the plain flops they replace, and for port buffers, repair
buffers and the clock tree, and we place the sum with the macros at 53% of the core. The
outline below was derived from release 1.2's netlist and frozen with its RTL.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cells
     - 77,378 at six lanes (11,765 flops, 1,152 of them in the SRAM test registers), 10,312 um2 without macros
   * - Allowance for scan, buffers and clock tree
     - 15%, giving 11,859 um2
   * - Macros
     - 8 x 16.72 x 84.0 + 2 x 16.72 x 42.0 = 12,640 um2
   * - Core area
     - (11,859 + 12,640) / 0.53 = 46,224 um2
   * - Core
     - 248.238 x 186.300 um (46,247 um2; width on 4,597 sites of 0.054 um, height on 690 rows of 0.27 um)
   * - Die
     - 252.558 x 190.620 um (48,143 um2), with 2.16 um (eight rows) between core and die
   * - Utilization after placement
     - 52.7% in run 28 and run 30 (cells, taps and macros over the core)
   * - Utilization after routing
     - 54.4% in run 30, and 54.6% (25,239 um2) in run 31 after the functional ECO

Release 1.1's netlist of 73,248 cells had a core of 244.512 x 183.330 um and a die of
46,693 um2. Release 1.0's netlist of 88,195 cells had a core of 255.312 x 191.430 um and a die of
50,823 um2, which the locked limits keep as the upper bound. The plan estimated
230 x 172 um from 51,000 cells. The outline is written into the floorplan settings
(``core_width_um`` and ``core_height_um``) and is derived again only when both are zero.

Macro row
---------

Every fakeram pin lies on M4 on the west edge of the macro, with address, control and
clock pins at the top in R0. Each pair therefore has its west macro turned R180 and its
east macro mirrored MX, so that both pin edges face the shared channel and the
address, control and clock pins sit at the bottom, next to the logic.

.. list-table::
   :header-rows: 1

   * - Pair (west to east)
     - West macro
     - East macro
     - x of west macro (um)
   * - tone 0/1
     - ``u_tone_bank0`` R180
     - ``u_tone_bank1`` MX
     - 14.472
   * - metric QPSK 0/1
     - ``u_metric_qpsk_bank0`` R180
     - ``u_metric_qpsk_bank1`` MX
     - 59.508
   * - metric 16QAM 0/1
     - ``u_metric_16qam_bank0`` R180
     - ``u_metric_16qam_bank1`` MX
     - 104.544
   * - metric 64QAM 0/1
     - ``u_metric_64qam_bank0`` R180
     - ``u_metric_64qam_bank1`` MX
     - 149.580
   * - likelihood 0/1
     - ``u_llh_bank0`` R180
     - ``u_llh_bank1`` MX
     - 194.616

The row is 10 x 16.72 + 5 x 10.0 + 4 x 1.6 = 223.6 um long: five channels of 10 um and
four gaps of 1.6 um between the backs of neighbouring pairs. It is centred on the core,
which leaves 12.32 um at each end. The 256x128 macros span y = 104.42 to 188.42 um and
the likelihood pair y = 146.42 to 188.42 um, so the region below the likelihood pair is
open to the posterior and combiner. The macro tops sit one track pitch below the core
edge, because the macros are placed with their pins on M4 tracks.

Each channel carries the pins of two macros (2 x 267 pins on 84 um of M4 at 0.048 um
pitch) and holds both wrappers' test registers, read selects, read-data registers and
BIST comparators, which the placer puts against the pin edges. We took the width from
the congestion map of the final layout (``make channel-congestion``, a RUDY map at
0.57 um over each channel):

.. list-table::
   :header-rows: 1

   * - Channel
     - Release 1.1, run 12: mean / 95th percentile
     - Release 1.2, run 19: mean / 95th percentile / peak
   * - tone
     - 42% / 74%
     - 54% / 89% / 116%
   * - metric QPSK
     - 32% / 67%
     - 54% / 96% / 118%
   * - metric 16QAM
     - 42% / 81%
     - 69% / 97% / 121%
   * - metric 64QAM
     - 49% / 78%
     - 62% / 100% / 126%
   * - likelihood
     - 46% / 74%
     - 52% / 78% / 105%
   * - whole die
     - 40% / 72%
     - 41% / 75% / 126%

The test registers make the channels the most crowded part of the die. The map counts
net bounding boxes, though, and the router had room for them: global routing left no
gcell edge over the adjusted capacity (release 1.1 left two), and detailed routing went
from 5,863 violations at its first pass to none in the same number of passes as release
1.1 (5,479 at its first). So we keep the width of 10 um, which holds the macro row
inside the 4:3 core with 12.3 um at each end.

Should the row ever be wider than the core, the floorplan script moves the likelihood
pair below the east end of the row, under the 64QAM pair.

Keep-outs
---------

* A halo of 1.0 um round each macro is kept free of rows and cells.
* The 1.6 um gaps between pairs lie inside the halos, so nothing is placed there.
* A sliver narrower than 8 um between a macro and the core edge joins the macro's
  blockage, since its rows would hold little beside their two end taps. The 12.32 um
  at each end of the row keeps its rows (11.32 um wide inside the halo), each ending in a
  tap at both ends. Release 1.0 joined slivers under 14 um, which at release 1.1's width
  of 10.46 um put 950 end taps under the blockage and failed detailed placement.
* Taps stand every 25 um along every row (the rule is 30 um).

Pin plan
--------

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layers
     - Span
   * - West
     - ``re_*``, ``wm_*`` (239 pins)
     - M4, M6
     - y = 2.16 to 103.42 um, below the macro row
   * - East
     - ``llr_*`` (66 pins)
     - M4, M6
     - y = 2.16 to 103.42 um
   * - South
     - ``core_clk`` at x = 126.3 um, the middle of the edge
     - M5
     - fixed
   * - South
     - ``scan_in[i]`` and ``scan_out[i]``, side by side in 16 slots of 15.5 um, chain 0 at the west
     - M5
     - fixed
   * - South
     - register port, TAP, ``test_mode``, ``scan_en``, resets
     - M5, M7
     - placed for wire length

The scan pins are fixed in chain order so that chain i can take the i-th strip of flops
from the west and return to the edge beside its own input.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - horizontal
     - 0.018
     - 0.54 (rows)
     - rails along the cell rows
   * - M5
     - vertical
     - 0.12
     - 5.4
     - straps, joined to M2 and to the macros' M4 stripes
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - straps
   * - M7
     - vertical
     - 0.544
     - 10.8
     - narrow straps, so that M7 stays mostly free for signals
   * - M8
     - horizontal
     - 1.6
     - 10.0
     - power mesh, placed against the bump rows
   * - M9
     - vertical
     - 1.6
     - 8.0
     - power mesh and the block's supply pins

Signals and clocks route on M2 to M7 (M1 inside the cells), and M8 and M9 carry only
power. The vias from M6 to M7 use a cut pitch of 0.078 um and those from M8 to M9 one of
0.114 um, which keeps the via arrays inside the deck's spacing rules. The kit gives M8
and M9 no resistance, so the flow sets the extraction rules' values for them (8.4e-3 and
8.9e-3 per um, in the kit's units) before any drop analysis.

The package bumps form a 50 um array over the die, VDD and VSS alternating like a
checkerboard from a VDD bump 25 um in from the lower-left corner. A bump feeds the M9
straps of its net that cross the 16 um square under it. At an M9 pitch of 8 um, with VDD
and VSS straps 4 um apart, every such square is crossed by two straps of each net. The M8
straps are placed against the bump rows, VDD centred 2.5 um below each row and VSS 2.5 um
above it (y of 2.5 and 7.5 um, modulo 10, from the die's lower edge), so that each net's
via stacks from M9 to M8 lie 2.5 um from the centres of its bumps. Each strap is fed at that
via stack under its landing, 20 points for each net. The flow writes the points (layer, x,
y) to ``final/bump_sources.toml`` in the build folder, for the power sources of the sign-off
configuration.

Up to run 10 each strap was fed at the bump's centre, and the M8 straps lay 1.84 um under
the VSS centres and 3.16 um over the VDD ones. The drop solver joins a feed point to its
strap on one side only where a via group lies that close, so every VSS point sent its
current 7.5 um up its strap to the next via group, which put about 6 mV on every VSS pin.
``runs/closure.rst`` gives the steps and their figures.

.. figure:: ir_drop.png
   :width: 600

   Static drop of the sign-off of layout run 19 at full-load power, worst cell pin per
   2 um tile, VDD drop on the left and VSS rise on the right, in mV. Percentages are
   taken against the typical corner's 0.70 V.

The map shows the static drop at the workload's full-load power by 2 um tiles, each tile
showing its worst cell pin. The supply's drop is on the left and the ground's rise on the
right, on one scale in mV, with the SRAMs outlined. The figures below are from the sign-off
of run 19 (65.7 mW at the typical corner). The worst pins read 9.20 mV on VDD, at the
supply pin of ``u_llh_bank1`` in the north-east corner, and 9.39 mV on VSS, at a clock
buffer in the channel of the 16QAM metric pair. The sign-off takes its percentage against
the typical corner's 0.70 V, which gives 1.31% on VDD and 1.34% on VSS against the limit
of 2.4%. Against the slow corner's 0.63 V the worst drop is 1.46% on VDD and 1.49% on
VSS. Release 1.1 (run 12) read 8.94 mV and 8.42 mV. The SRAM power in it is the
specification's estimate, so these figures are estimates. ``make pictures`` draws the map
with ``scripts/ir_map.py`` from the voltages of the last full sign-off.

Clock structure
---------------

``core_clk`` enters at the middle of the south edge. The RTL places the block-level gates
(whitening, lanes with their tree, posterior, combiner and BIST) next to the root, and the
per-lane, per-hypothesis and SRAM gates at the leaves. Synthesis adds leaf gates from
register enables, never behind a gate of the same module, so no path has more than two
gates.

The tree is built from SLVT buffers (BUFx8 to BUFx24, BUFx24 at the root), and every
clock gate, which the RTL instantiates as ICGx1, is resized to its fanout before the tree
is built: ICGx2 up to 9 sinks, ICGx3 up to 17, ICGx4 up to 33 and ICGx5 above, all SLVT.
A leaf gate then drives its 16 to 32 flops without a buffer. Clock wires are estimated on
M5, whose resistance is about a third of the kit's default clock estimate.

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion at SS (ps)
     - Skew (ps)
   * - core_clk
     - 11,593
     - 236 to 262
     - 27
   * - reg_clk
     - 71
     - 56 to 57
     - 1.0
   * - tck
     - 112
     - 74 to 75
     - 1.6

These are the tree builder's figures on placement wires in run 19. The tree has 619
buffers on core_clk, and 405 clock gates were resized, the ten test-register gates
among them. The measurement on the final layout is in ``doc/measurements.rst``. With RVT
buffers and ICGx1 gates the tree of the eight-lane netlist reached 478 ps, over the 350 ps limit.

Scan
----

After the floorplan every plain flop becomes an SDFH scan flop of the same size and
threshold flavor, except the TAP flops (``tck``) and the first stage of each
synchronizer, which stay plain. The 11,645 scan flops (11,646 up to release 1.4), the 1,152 of the SRAM test
registers among them, are stitched into 16 chains of 727 or 728 flops after the first
global placement. Chain i takes the i-th strip of
``core_clk`` flops from the west, runs north through its west half and south through its
east half, and so starts and ends at the south edge. The 68 ``reg_clk`` flops lead the
chain whose strip contains them (chain 12 in run 19, chain 4 in run 27 and chain 12 in run 31), followed by a DLLx1
lockup latch on ``reg_clk`` and then that chain's ``core_clk`` flops. ASAP7's scan flops
have an inverted output, so each stage inverts the shifted data. ``scan_en`` reaches
every scan flop and every clock gate's test enable through a buffer tree that placement
repair builds.

Spare cells
-----------

Release 1.4 adds spare cells, so that a later revision can change the logic in metal
alone. They go in with the functional ECO on release 1.3's final layout, after the dead
gates of the change are removed, so that no sweep takes them. A cluster stands at the
centre of each 25 um square of the core that lies more than 4 um from a macro, which
leaves 38 of the 70 squares, all under the macro row and beside the LLR buffer.

=============================  =====  =================================================
Cell (RVT)                     Count  Use
=============================  =====  =================================================
NAND2x1, NOR2x1                3 + 3  general logic
INVx1, INVx2                   3 + 1  inversion and a stronger driver
BUFx2                          3      buffering, delay
AOI21x1, OAI21x1               2 + 2  and-or logic
AOI22x1, OAI22x1               1 + 1  and-or logic
AO22x1, OA22x2                 1 + 1  a 2:1 multiplexer, since the kit has no MUX2
XOR2x1                         1      parity, comparison
DFFHQNx1                       1      a plain flop, on no scan chain
TIELOx1                        1      ties every input of the cluster
=============================  =====  =================================================

Each cluster thus holds 23 spare cells and one tie cell, 912 cells in all, or 1.0% of
release 1.3's 89,009 cells (fill, decap and tap cells aside). Every input, the flop's clock and data among them, is tied low
and every output is open. The cells are ``dont_touch`` and named
``spare_COLUMN_ROW_KIND_INDEX``, the flop ``spare_COLUMN_ROW_ff_22``. The flop has a clock
pin but joins no tree, so the insertion-delay script and the scan chain tracer pass over
``spare_`` cells by name, and the ATPG counts their faults in a class of their own that
leaves the coverage denominator. The layout picture (``doc/layout.png``) draws the
clusters in black.
