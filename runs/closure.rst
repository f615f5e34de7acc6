Closure on the updated limits (run 11)
======================================

Run 10 was signed off but for the throughput goal, whose lock then took the
six-lane count (15 cycles per RE) and gained the frozen die area as a goal.
Run 11 is the layout with the fixes below, built by ``make signoff`` from a
clean checkout of commit ea3dc78. Its layout was first built and signed off
check by check in the working build, and the clean run repeated it exactly
(same DEF and netlist). The sign-off lines are in ``runs/signoff_report.rst``
at commit 9f43b82.

.. list-table::
   :header-rows: 1

   * - item
     - run 10
     - run 11
   * - static drop, VDD / VSS
     - 1.67% / 2.30% (mean 6.3 / 12.2 mV)
     - 1.43% / 1.22% (mean 4.0 / 4.1 mV)
   * - setup at SS (func), hold at FF
     - +0.032 ns, +0.021 ns
     - +0.026 ns, +0.021 ns
   * - unknown net time in the power windows (full, partial, idle)
     - 0.3%, 5.6%, 46.4%
     - 0, 0, 0
   * - partial and idle power against full load
     - 31.2%, 5.6%
     - 31.4%, 6.0%
   * - cell area, wire length
     - 13,654 um2, 556,728 um
     - 13,586 um2, 558,977 um
   * - worst-path record
     - none
     - ``make worst-paths``, below
   * - layout picture
     - GDS with the M8 and M9 grid over everything
     - placement by unit, named macros, pin sides (``doc/layout.png``)
   * - simulator warning at ``mld_posterior.sv:120``
     - unexplained
     - explained in the specification (Start-up), RTL unchanged
   * - proof of mutant 12
     - claimed, not in the tree
     - ``make mutant-proof``, in CI
   * - CI packages
     - none installed
     - system packages and NumPy installed, tools checked by name

Static drop
-----------

VSS dropped about 6 mV more than VDD on every pin, even beside its bumps, so
the cause lay between the feed points and the grid, not in the current's
centroid. The solver's currents showed it. Each feed point was a 1.6 um box
on an M9 strap at the bump's centre. The VSS centres lay 1.84 um above a VSS
via group to M8, and the solver joined each such point to its strap on the
upper side only, so all its current ran 7.5 um up the strap to the next via
group (3.6 mA a strap, some 0.9 ohm). The VDD centres lay 3.16 um below a VDD
via group and fed it directly.

.. code-block:: text

   run 10   M9 27.160 75.000 -> 76.151   3.581e-03 A   (VSS, up to the via group at 83.16)
            M9 27.160 74.551 -> 75.000   3.1e-17 A     (nothing down to the group at 73.16)

Moving the M8 straps so that each rail's via groups sit 2.5 um from its bump
centres, VDD below and VSS above, turned the fault round: VDD 2.42% and VSS
1.45%, with the centre feeds. Each strap is therefore now fed at its via stack
under the 16 um landing, 2.5 um from the centre for both rails, still 20
points a rail. Both rails then read the same mean drop and keep about 1% of
margin.

.. list-table::
   :header-rows: 1

   * - grid and feed
     - VDD worst
     - VSS worst
   * - run 10: M8 at 3.16 and 8.16 um (mod 10), feed at the bump centre
     - 1.67%
     - 2.30%
   * - M8 2.5 um below VDD and above VSS bump rows, feed at the centre
     - 2.42%
     - 1.45%
   * - the same M8, feed at the via stack under the landing (run 11)
     - 1.43% (9.97 mV, an SRAM supply pin)
     - 1.22% (8.55 mV, a clock buffer)

The first two rows come from ``signoff run --only power,ir`` on the working
build, the last from run 11's sign-off. The macro power in them is the
specification's estimate.

Worst paths
-----------

``make worst-paths`` times the final database with the sign-off's own
extraction. On run 11 its worst setup reads 24.3 ps against the sign-off's
25.7 ps, from the neighbouring start flop of the same divider stage, and its
worst hold 20.6 ps against 20.7 ps; on run 10 both agreed within 0.4 ps. Times are in
ps; cell delay includes the launch clock-to-output, and depth counts
combinational cells, buffers and inverters among them.

.. code-block:: text

   path  corner mode    check  slack  depth/buf  cell    wire  clk>out  launch  capture  crpr  units
   P1    ss     func    setup   24.3  29/3       1157.3   2.7   87.0    267.0   229.8    23.7  u_whiten
   P2    ss     func    setup   37.9  33/3       1132.1   4.3  101.1    260.0   224.2    28.0  u_lane[3]
   P3    ss     func    setup   38.4  30/4       1120.9  10.2   61.9    262.9   228.1    23.7  u_whiten
   P4    ss     func    setup   38.6  34/3       1103.1  13.8   55.7    263.7   221.5    20.2  u_whiten
   P5    ss     func    setup   39.8  36/3       1101.2   9.7   90.9    266.9   218.7    23.2  u_whiten
   P6    ss     bist    setup   24.3  as P1
   P7    ss     capture setup   24.3  as P1
   P8    ff     func    hold    20.6  4/3          58.2   0.5    0.0    port    173.2     0.0  u_re_buffer
         (the same path is the worst hold in shift, capture and bist)
   P12   ss     func    setup  205.0  from an SRAM read port (clock-to-output 239.8) to the combiner
   P13   ss     func    setup  228.2  from the combiner to an SRAM enable
   P14   ss     func    setup  109.3  from lane 5 into the log-sum tree

* P1 runs from stage 7 to stage 8 of the second-row divider
  (``held_word[30]`` to ``held_word[0]``). P3 to P5 are the numerator, the
  cross product and the residual of the whitening, and P2 is one stage of the
  lane 3 metric pipeline. Each is logic alone: a ripple chain of about 13 full
  adders and the select logic after it, with under 14 ps of wire. The clock
  costs some 40 ps between launch and capture, most of it the 5% derate, of
  which the common path returns 20 to 28 ps. Margin would come from fewer
  quotient bits a divider stage or a carry-select adder in place of the
  ripple chain, from SLVT cells on the adder chain, or from putting the
  launch and capture gates of a stage on one branch of the tree.
* P8 is the hold of a stream input against ``core_clk`` at the pin, with the
  register 173 ps down the tree. Three hold buffers already sit on it. A
  parent that clocks its own registers at a similar latency gains what the
  tree costs here.
* The SRAM paths (P12, P13) and the tree (P14) keep 100 ps or more. Wire
  across the macro channels is not what limits any listed path (17 ps at
  most), though the load of long wires is counted in the driving cell's
  delay. The SRAM figures are estimates, since the macros have only a
  typical view, derated in the constraints.

Other items
-----------

* Power activity. The netlist runs now start from one seed's random register
  values, with the SRAM models' read data at zero, and a window with over 1%
  unknown net time fails. ``doc/measurements.rst`` gives the sources of the
  unknown time and the figures before and after on run 10's netlist.
* The unique case. The core reset is unknown in simulation for the first two
  core_clk edges, because the synchronizer takes two edges to assert, and
  the posterior's state has no value until then. The RTL is right as it
  stands (the specification, Start-up).
* The survivor proof. ``make mutant-proof`` proves mutant 12 equal to the RTL
  by k-induction at the sequencer's ports and fails on a release mutant that
  is not equal. Mutant 108 still rests on the written argument alone.

Not run or still open
---------------------

* The M8 move was judged on static drop and timing only. No dynamic drop or
  electromigration figure was taken; the kit gives no current limit.
* The feed at the via stacks assumes that the bump's pad contacts each strap
  across its landing, as any flip-chip landing does. The older centre feed is
  kept in this record, not in the flow.
