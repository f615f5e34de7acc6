Integration notes
=================

Diorite-MLD is handed to chip integration as one hard block, ``diorite_mld``, with
its supplies on M9 and its signal pins on M4 to M7 at the die edge. The ports, the
register map and the reset rules are in ``doc/interface.rst``; the pin sides and the
power grid are in ``doc/floorplan.rst``. This note covers the views and what the
parent must do with them.

Views
-----

``make views`` writes every view from the final database of the build folder into
``views/``. Each Liberty view comes from a session that loads only its own corner,
because with both corners loaded the fast view would take the slow corner's
clock-to-output delays and hide hold misses at the parent.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Contents
   * - layout
     - ``diorite_mld.gds``
     - the final layout, cells merged, SRAMs as empty cells
   * - abstract
     - ``diorite_mld.lef``
     - pins, M9 supply pins and an obstruction over every layer up to M9
   * - netlist
     - ``diorite_mld.v``
     - the final netlist with scan, clock tree, repair and ECO cells
   * - parasitics
     - ``diorite_mld.spef``
     - extraction of the final layout with the kit's rules
   * - constraints
     - ``diorite_mld_func.sdc``, ``_shift``, ``_capture``, ``_bist``
     - the constraints of each mode as timed at sign-off, port budgets included
   * - timing, slow
     - ``diorite_mld_ss.lib``
     - SS, 0.63 V, 100 C, functional mode, with the extracted parasitics
   * - timing, fast
     - ``diorite_mld_ff.lib``
     - FF, functional mode, with the extracted parasitics

The timing views are written from the functional constraints without input drivers,
because the parent times its own driver into each arc. ``make check-views`` holds the
abstract, both Liberty views and the netlist to one set of ports, and requires every
clock-to-output arc of the fast view to be at least 20% shorter than the slow one.
It also runs on a fast view replaced by the slow one and on an abstract with a pin
removed, and must fail on both.

Reading the views into a parent
-------------------------------

``make parent-timing`` reads the abstract and one Liberty view into a parent
netlist that holds one instance of the block, its ports wired straight to the
parent's (``scripts/parent_wrapper.py`` writes it from the view netlist). It times
the parent with the functional constraints and takes each port's worst setup and
hold slack. It then times the block itself from the view netlist and parasitics
with the kit's cells of the same corner, and ``scripts/parent_timing.py`` requires
each port's slack through the views to be no higher than the block's own by more
than 5 ps. Both sessions budget the ports against the clock port, since the parent
has no registers inside the block to take a mean arrival from. The check also runs
with the slow view read at FF, and must fail there.

On the views of layout run 10, at SS and at FF alike, 770 port slacks were
compared and the views read 0.0 to 0.6 ps below the block's own figures. With the
slow view read at FF, the outputs' hold read up to 161 ps too high, and the check
failed as it should.

Four ports are listed and not compared: ``core_rst_n``, ``reg_rst_n``, ``trst_n``
and ``scan_in[12]``, whose chain starts on a ``reg_clk`` flop. In the block each is
bound only by a ``set_max_delay -ignore_clock_latency`` of one core period, which a
Liberty view cannot carry: the views give them setup arcs against the clock, the
clock's latency inside the block included, and read 27 to 220 ps more slack than
the block's own bound. The block's slack under that bound is 1,163 ps or more on
the resets and 693 ps on ``scan_in[12]`` (SS). A parent should bound these ports
by constraints of its own, as the block's constraints do, and not take the views'
arcs on them as the bound.

The SRAM macros have only a typical timing view, which the constraints derate by
10% both ways. Arcs that pass through an SRAM are therefore estimates. No port
reaches an SRAM without a flop between them.

Clocks and port timing
----------------------

Every port of a clock is budgeted against the mean insertion delay of that clock's
registers inside the block, so the parent should clock the registers that face the
block with about the same latency. The figures below are read from the views of
layout run 9 at the smallest input slew and output load of each table.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - SS
     - FF
   * - ``llr_*``, ``re_ready``, ``wm_ready``, clock to output
     - ``core_clk``
     - 367 to 427 ps
     - 222 to 251 ps
   * - ``reg_ack``, ``reg_rdata``, clock to output
     - ``reg_clk``
     - 179 to 215 ps
     - 94 to 110 ps
   * - ``tdo``, clock to output
     - ``tck`` (falling)
     - 180 to 196 ps
     - 96 to 100 ps
   * - ``re_*``, ``wm_*``, ``llr_ready``, hold
     - ``core_clk``
     - 129 ps at most
     - 113 ps at most
   * - ``re_*``, ``wm_*``, ``llr_ready``, setup
     - ``core_clk``
     - 232 ps at most
     - 82 ps at most

The stream inputs need up to 130 ps of hold after ``core_clk`` reaches the block's
pin, since their registers sit some 250 ps down the block's clock tree. A parent
whose own registers are clocked at a similar latency meets this without buffers.

Power
-----

The block draws its supply through the M9 straps (1.6 um wide at an 8 um pitch,
VDD and VSS alternating). Sign-off feeds them from a 50 um bump array with 16 um
landings, VDD and VSS alternating from a VDD bump 25 um in from the lower-left corner.
At the workload's full-load power the block's own static drop is within 2.4% of the
supply; the parent's drop up to the bumps comes on top and must fit in what remains
of the chip's budget.

Test
----

``test_mode`` and ``scan_en`` are tied by the tester: both low in functional and BIST
use, ``test_mode`` high in shift and capture, and ``scan_en`` high in shift only. The
16 scan chains run from ``scan_in[i]`` to ``scan_out[i]`` at 100 MHz in shift, with
``core_clk`` and ``reg_clk`` pulsed as one clock. Each ``scan_out`` is gated by
``test_mode``, so it stays low in functional use. Memory BIST is started and read
through the TAP (``doc/interface.rst``).
