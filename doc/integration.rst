Integration notes
=================

Diorite-MLD is handed to the modem top as one hard block, ``diorite_mld``, of
252.558 x 190.620 um. It takes REs and whitening matrices from the modem's front
end on its west edge and gives LLRs to the decoder on its east edge. Register, test
and clock pins enter from the south, and the supplies are M9 straps. The ports, the
register map and the reset rules are in ``doc/interface.rst``, and the floorplan and
power grid in ``doc/floorplan.rst``. Every figure here is release 1.6's and comes
from layout run 31, the build that is handed off (``build/eco1``): its final DEF, its
views, our own measurements on it and its sign-off report. That sign-off
(``signoff/diorite_mld_eco1.toml``) gave SIGNOFF PASS under the release bars with 30
checks passed.

Revisions
---------

Release 1.6 is a new layout again. Release 1.5's RTL with the mends at the ports
below was synthesized and laid out again as run 28, with new placement, clock
tree and routing, and the ECO stage gave ``core_rst_n`` back its port buffer (run
30). Release 1.4's functional ECO was then applied unchanged to run 30's final
database, which gave run 31.

=========  ====================================================  ============
Release    Change at the ports                                   IDCODE
=========  ====================================================  ============
1.6        A read acknowledged in the first two reg_clk edges
           of a register reset returns the register's value
           (it returned 0). In test mode the handshakes open
           two edges after a reset pin rises, and BIST
           requests follow the synchronized ``trst_n``
           (``doc/interface.rst``, Resets and Test modes)        0x2D10D001
1.5        The handshakes ``re_ready``, ``wm_ready``,
           ``llr_valid``, ``reg_ack`` and ``reg_rdata`` are low
           when the third clock edge of their reset samples
           them. A BIST request is refused if any part of a
           pair is in the block or transferred at the deciding
           edge (``doc/interface.rst``, Resets and Memory BIST)  0x2D10D001
1.4        LLR byte k is bit b\ :sub:`k` of the TS 36.211 64QAM
           mapping (``doc/interface.rst``, ``llr_data``)          0x2D10D001
1.3        LLR bytes in the block's own Gray label order          0x1D10D001
=========  ====================================================  ============

The outline, the M9 supply straps and the M8 grid below them are release 1.4's,
so the top needs no floorplan or power change for the block. The signal pins
were placed again with the new layout, however. Every signal group but the scan
pins, ``core_clk`` and the unused register inputs has moved (table in Pins). The
register, TAP and reset pins and ``test_mode`` now stand east of the middle of the
south edge, at about x = 188 to 200 um instead of 69 to 78 um in release 1.5, and
``scan_en`` moved from 121.50 um on M5 to 173.52 um on M7, so the top must route
to the block's pins again. The abstract LEF of run 31 equals run 30's byte for
byte.

The top replaces every view with release 1.6's: the GDS, the abstract, the
netlist, the SPEF, the four SDC files, the six Liberty views, the chain
description and the three STIL files. The chain description is new as well. The
reg_clk flops and their lockup latch start chain 12 again instead of chain 4, so
``scan_in[12]`` takes the place of ``scan_in[4]`` among the asynchronous inputs.
The tester must take every element's position from the new file. A parent that
balanced its clocks to release 1.5's insertion delays should check them against
the new table in Clocks and port timing. Since release 1.4 the top's own LLR
buffer and rate de-matching no longer reorder or negate the LLRs.

Views
-----

``make views`` writes the views from the final database of the build folder into
``views/``. Each Liberty view comes from a session that loads one mode's
constraints and one corner. With both corners loaded the fast view would take the
slow corner's clock-to-output delays and hide hold misses at the parent.

==================================================  =============================================
File                                                Use
==================================================  =============================================
``diorite_mld.gds``                                 layout for the GDS merge, SRAMs as empty cells
``diorite_mld.lef``                                 abstract for the parent's floorplan and
                                                    routing, with an obstruction up to M9
``diorite_mld.v``                                   final netlist, for LVS, simulation and flat
                                                    timing
``diorite_mld.spef``                                extraction of the final layout
``diorite_mld_{func,shift,capture,bist}.sdc``       constraints of each mode as timed at
                                                    sign-off, port budgets included
``diorite_mld_{func,shift,capture}_{ss,ff}.lib``    timing of each mode at SS (0.63 V, 100 C)
                                                    and FF
``diorite_mld.scan``                                the tester's chain description: every element
                                                    in shift order with its clock and its load
                                                    and unload polarity
==================================================  =============================================

Each Liberty view is written from its own mode's constraints without input drivers,
because the parent times its own driver into each arc. Its library has the name of
the file (``diorite_mld_shift_ss``, for example) and holds one cell, ``diorite_mld``.
The parent reads the views of the mode that it times, with that mode's constraints.
BIST has no view of its own, since its clocks and case analysis are those of the
functional mode, so the ``func`` views serve it.

The three modes give the stream, register and TAP ports the same arcs. The shift and
capture views add a clock-to-output arc on each ``scan_out``, which ``test_mode``
holds low in functional use. The functional view has setup arcs on ``trst_n``, and
the test-mode views have none, because the tester holds ``trst_n`` low in shift and
capture and the constraints of both modes set it to 0 by case analysis. With
``test_mode`` high, that low ``trst_n`` is the memory test select, so the SRAM read
data comes from the test registers and the select's paths are constant.

``scan_en`` is held low by case analysis in func and capture, so those views have
no arc from it. In shift it is free, and the shift views give it setup and hold arcs
to ``core_clk`` and ``reg_clk`` from its paths to every scan multiplexer and to the
clock gates' test enables, with the 4 ns budget of the test pins against the 10 ns
tester clock. Those arcs cover its fall before the launch pulse of a transition
pattern (or the capture pulse of a stuck-at pattern) and its rise after the capture
pulse. The parent must:

* drive ``scan_en`` from a tester pin or a static test register, never from logic
  that switches during a shift or between the two pulses of a pattern
* hold it low in the modem's own use
* change it at least one shift period before the next pulse of either clock

The block's own sign-off times ``scan_en`` in shift mode at SS and FF, setup and
hold, and holds it at 0 in the other modes. It also checks the slew, capacitance
and fanout of its buffer tree against the limits of the Liberty and the
constraints. The layout flow reads the functional constraints with ``scan_en``
free, so placement and repair built and timed that tree against ``core_clk`` with
the 500 ps input budget of the test pins. It reads the shift constraints with
``scan_en`` high, as the release 1.2 layout was repaired (``SCAN_ENABLE_CASE``),
and the capture constraints with ``trst_n`` free (``TEST_SELECT_FREE``), so that
the memory test select gets its own buffer tree and both sides of every read
select are repaired.

``make check-views`` holds the abstract, the six Liberty views and the netlist to
one set of ports, and each library to its name and its one cell. A functional view
must have no arc to ``scan_out``, and a shift or capture view must have one to every
``scan_out``. Every clock-to-output arc of a fast view must be at least 20% shorter
than in the slow view of the same mode. The check must also fail, each time for its
own reason, on three bad inputs:

* the slow functional view renamed as the fast one
* the abstract with the ``reg_ack`` pin removed
* the slow shift view renamed as the slow functional one

Pins
----

The pin groups below are read off the abstract of run 31 (pin centres). A span runs
along its edge, in y on the west and east edges and in x on the south edge, from the
lower-left die corner.

=========================================  =====  ======  =======  =================================
Ports                                      Edge   Layers  Pins     Span (um)
=========================================  =====  ======  =======  =================================
``re_*``                                   west   M4, M6  167      44.89 to 96.85
``wm_*``                                   west   M4, M6  72       89.82 to 103.38
``llr_*``                                  east   M4, M6  66       95.18 to 103.38
``core_clk``                               south  M5      1        126.30
``scan_en``                                south  M7      1        173.52
``scan_in``, ``scan_out``                  south  M5      32       9.47 to 243.13
``core_rst_n``, ``reg_rst_n``, ``trst_n``  south  M5, M7  3        195.28 to 199.64
``test_mode``                              south  M5      1        197.05
``reg_clk``                                south  M7      1        192.85
``tck``, ``tms``, ``tdi``, ``tdo``         south  M5      4        194.17 to 198.97
``reg_req``, ``reg_write``, ``reg_ack``    south  M5      3        192.06 to 194.36
``reg_addr[15:2]``, ``reg_wdata`` in use   south  M5, M7  27       187.73 to 192.83
``reg_rdata``                              south  M5, M7  32       194.00 to 199.45
``reg_addr[1:0]``, ``reg_wdata`` unused    south  M5, M7  21       5.05 to 5.71 and 245.44 to 247.45
``VDD``, ``VSS``                           top    M9      31 + 31  3.16 to 247.16 (x)
=========================================  =====  ======  =======  =================================

The scan pins stand in chain order from the west at a pitch of about 15.5 um, each
``scan_out[i]`` 0.96 um east of its ``scan_in[i]``. The 21 unused register-port inputs
(``reg_addr[1:0]``, ``reg_wdata[31:16]`` and ``reg_wdata[7:5]``) have no load inside
the block and were placed at the ends of the south edge, so the parent may tie them.
The 13 unused pins at the west end are ``reg_addr[1:0]`` and ``reg_wdata[26:16]``, and
the eight at the east end ``reg_wdata[31:27]`` and ``reg_wdata[7:5]``. The supply pins
are straps of 1.6 um on M9 from y = 2.15 to 188.47 um, VDD centred at x = 7.16 + 8 k um
(k = 0 to 30) and VSS 4 um to the west of each.

Bumps and power feed
--------------------

We plan the package bumps as a 50 um checkerboard of 16 um landings over the die,
with VDD at (25, 25) um from the lower-left die corner and VDD and VSS alternating
in both directions. That gives ten bumps of each rail over the block. Below the M9
straps (1.6 um wide, 8 um pitch, VDD and VSS 4 um apart) the M8 straps are 1.6 um
wide at a pitch of 10 um per rail, VDD at y = 2.5 mod 10 um and VSS at y = 7.5 mod
10 um. Each rail's via stacks from M9 to M8 therefore lie 2.5 um from its bump
centres, and every landing covers two M9 straps of its net. Sign-off feeds each of
these straps at its via stack under the landing, 20 points per rail, which the flow
writes to ``final/bump_sources.toml`` in the build folder. A parent with another bump
plan must feed the straps at an M8 via stack as well, or redo the drop analysis.

Power
-----

The figures are our own runs of the testbench's workloads on run 31's final netlist,
from a defined start state (one seed's random register values, SRAM read data at
zero), with the typical Liberty and the extracted parasitics.

=============================  ===================  =============  ===============
Workload                       Standard cells (mW)  Share          Macros (mW)
=============================  ===================  =============  ===============
full load (four carriers)      25.77                100%           3.05
partial load (one carrier)     7.91                 30.7%          1.57
idle, clocks running           1.51                 5.9%           1.29
=============================  ===================  =============  ===============

The macro column is the typical Liberty's SRAM power, which follows the clock only,
so it is an estimate. Run 31's sign-off takes the full-load activity with the
specification's SRAM estimate and gives 65.57 mW at TT for the block, 40.05 mW of it
in the macros, so this total is an estimate as well.

At that power run 31's sign-off puts the block's own static drop at 9.28 mV on VDD (at
the supply pin of ``u_llh_bank1.u_macro``) and 8.30 mV on VSS (at the root buffer
``clkbuf_0_u_lane_3__u_unit__00487_`` of a gated clock in lane 3). Against
the typical corner's 0.70 V, which the sign-off takes as the supply, that is 1.33% and
1.19%, within the limit of 2.4%. Against the slow corner's 0.63 V it is 1.47% and
1.32%. Both rest on the SRAM estimate. ``make pictures`` drew the map
(``doc/ir_drop.png``) from these voltages. The parent's drop from the supply to the
bumps comes on top and must fit in what remains of the chip's budget.

Clocks and port timing
----------------------

Every port of a clock is budgeted against the mean insertion delay of that clock's
registers inside the block, so the parent should clock the registers that face the
block with about the same latency. For balancing against the front end (``re_*``,
``wm_*``) and the decoder (``llr_*``), ``make clock-insertion`` measures the final
layout in functional mode:

==========  =====  =================  =========  =================  =========
Clock       Sinks  SS (ps)            SS skew    FF (ps)            FF skew
==========  =====  =================  =========  =================  =========
core_clk    11592  198.6 to 264.0     32.2       130.8 to 180.2     28.8
reg_clk     71     43.4 to 55.8       4.8        28.3 to 35.8       3.0
tck         112    73.3 to 91.4       6.9        45.5 to 56.6       4.6
==========  =====  =================  =========  =================  =========

The ``core_clk`` sinks include the ten SRAM clock pins and the 1,152 flops of the SRAM
test registers. At SS the earliest are flops of the whitening's divider and the latest
are in the whitening's ``u_place`` stages. The port arcs below are read from the
Liberty views at the smallest input slew and output load of each table.

=============================================  ========  ==============  ==============
Ports                                          Clock     SS (ps)         FF (ps)
=============================================  ========  ==============  ==============
``llr_*``, ``re_ready``, ``wm_ready``, output  core_clk  349 to 539      206 to 327
``reg_ack``, ``reg_rdata``, output             reg_clk   179 to 253      94 to 133
``tdo``, output                                tck fall  210 to 227      109 to 114
``re_*``, ``wm_*``, ``llr_ready``, hold        core_clk  119 at most     98 at most
``re_*``, ``wm_*``, ``llr_ready``, setup       core_clk  271 at most     133 at most
=============================================  ========  ==============  ==============

The stream inputs need up to 119 ps of hold after ``core_clk`` reaches the block's
pin, since their registers sit some 200 ps down the block's clock tree. A front end
whose registers are clocked at a similar latency meets this without buffers.

Streams and throughput
----------------------

The six metric lanes spend 15 cycles on an RE in automatic class mode, so at 800 MHz
the block carries 53.3 M RE/s, three carriers of 16.8 M RE/s. A carrier whose class
is fixed by register takes 9, 9 or 11 cycles per RE (QPSK, 16QAM, 64QAM), because the
whitening takes an RE every 9 cycles. When the front end offers the REs of a
fourth carrier in automatic mode, the block takes them at its own rate and holds the
rest back. ``re_ready`` (and ``wm_ready``) falls whenever the next bank is not free,
and the front end must hold ``re_valid`` and its data until the transfer. No transfer
is lost and the framing does not depend on the timing of the two streams, so the top
sees only the lower rate: a backlog at the front end, and LLR words at no more than
53.3 M RE/s on the decoder side. The front end must hold or buffer the excess.
``llr_ready`` may stay low for any time, which stalls the block in turn.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous at their pins, and both edges of
each pass a two-stage synchronizer of its own domain. The synchronized reset rises
after the second clock edge of the reset, holds the port handshakes of its domain low
from then on, and clears the logic at the third edge. ``trst_n`` resets the TAP
asynchronously. The resets may be asserted together and in any order.

==============  ======================  ==========================================
Reset           Minimum length          Notes for the top
==============  ======================  ==========================================
``core_rst_n``  16 core_clk cycles      ``re_ready``, ``wm_ready`` and
                                        ``llr_valid`` are low from the third
                                        core_clk edge. Pairs in flight and their
                                        LLRs are lost. Needed after every BIST run.
``reg_rst_n``   8 reg_clk cycles        An access is served only if ``reg_req``
                                        was low at the first reg_clk edge after
                                        release. Register contents are kept.
``trst_n``      20 ns, tck not needed   TAP to Test-Logic-Reset and ``tdo`` to 0.
                                        BIST requests are dropped while it is
                                        low.
==============  ======================  ==========================================

``core_clk`` must run during ``core_rst_n`` and ``reg_clk`` during ``reg_rst_n``,
since the synchronizers take the reset in on clock edges. Test mode bypasses them
for the logic, but the handshakes still open two edges after a reset pin rises.

Asynchronous inputs
-------------------

``core_rst_n``, ``reg_rst_n``, ``trst_n`` and ``scan_in[12]`` (whose chain starts on
a reg_clk flop) are bound inside the block only by a ``set_max_delay
-ignore_clock_latency`` of 1.25 ns to the registers they reach (constraints of the
block, ``constraints/diorite_mld.sdc``). A Liberty view cannot carry that bound.
The views give these pins setup arcs against a clock, with the block's clock latency
in them, and those arcs read 26 to 202 ps more slack than the block's own bound.

The parent must bound the delay from its source to each of these pins so that,
added to the block's internal delay, the total stays within 1.25 ns. The block's
slack under its own bound at SS is the parent's share:

===============  ====================  ============================
Pin              Functional mode (ps)  Shift and capture (ps)
===============  ====================  ============================
``core_rst_n``   1,167.4               229.5
``reg_rst_n``    1,191.8               397.9
``trst_n``       1,134.5               held at 0
``scan_in[12]``  691.7                 691.7 (capture only)
===============  ====================  ============================

In shift and capture the resets pass the synchronizers' bypass and reach every
register of their domain directly, which leaves the parent a smaller share.

The block's bound on ``scan_in[12]`` already counts the 500 ps input budget of the
test pins, so its figure leaves that much margin. For an instance ``u_mld``::

   set_max_delay 1167.4 -ignore_clock_latency -from [get_cells u_reset_ctrl/core_rst_n_reg] \
       -to [get_pins u_mld/core_rst_n]
   set_false_path -hold -to [get_pins u_mld/core_rst_n]

There is no hold requirement, since each pin's first register is a synchronizer's
first stage (or, for ``scan_in[12]``, a reg_clk flop behind a crossing). With the
Liberty views the block pin ends the views' setup arc, whose setup value the timer
takes off the bound, so a parent should either read the arrival at the pin against
the share or time these pins flat as in the scan section below.

Reading the views into a parent
-------------------------------

``make parent-timing`` reads the abstract and one Liberty view into a parent netlist
that holds one instance of the block, its ports wired straight to the parent's
(``scripts/parent_wrapper.py``), and takes each port's worst setup and hold slack
under the constraints of the view's mode. It then times the block itself from the
view netlist and parasitics with the kit's cells of the same corner, under the same
constraints. ``scripts/parent_timing.py`` requires each port's slack through the
views to be no higher than the block's own by more than 5 ps, and each port to be
constrained on both sides or on neither. Both sessions budget the ports against the
clock port. This runs for func, shift and capture at SS and FF. The check must also
fail with the slow functional view read at FF and with the slow shift view read under
the functional constraints.

We ran it on the views of run 31, whose shift views time ``scan_en`` (its setup and
hold are two of the 806 shift slacks). No slack through the views was more than
0.03 ps above the block's own. The table gives how far they read below it at most:

=======  ======  ========  ==================  =================
Mode     Corner  Compared  Setup, below (ps)   Hold, below (ps)
=======  ======  ========  ==================  =================
func     SS      770       0.7                 2.5
func     FF      770       0.2                 0.6
shift    SS      806       0.7                 2.5
shift    FF      806       0.3                 0.6
capture  SS      802       0.7                 2.5
capture  FF      802       0.3                 0.6
=======  ======  ========  ==================  =================

The asynchronous inputs under a ``set_max_delay`` are listed and not compared. These
are ``core_rst_n``, ``reg_rst_n``, ``trst_n`` and ``scan_in[12]`` in func,
``core_rst_n`` and ``reg_rst_n`` in shift, and the same two with ``scan_in[12]`` in
capture. In shift ``scan_in[12]`` is a clocked path, since ``core_clk`` and ``reg_clk``
are one clock there. With the slow view read at FF the outputs' hold read too high
(``llr_data[0]`` 348.8 ps against 200.6 ps). With the shift view under the
functional constraints every ``scan_out`` had setup and hold slack through the views
and none in the block. Both runs failed as they should.

The SRAM macros have only a typical timing view, which the constraints derate by 10%
both ways, so arcs through an SRAM are estimates. No port reaches an SRAM without a
flop between them.

Test pins, scan and BIST
------------------------

``test_mode`` and ``scan_en`` are set by the tester: both low in functional and
BIST use, ``test_mode`` high in shift and capture, and ``scan_en`` high in shift
only. ``scan_en`` changes once before and once after each capture, and is timed
for it in shift mode. The parent must hold both low in the modem's own use. Each
``scan_out`` is gated by ``test_mode``, so it stays low in functional use. ``tck``,
``tms``, ``tdi``, ``tdo`` and ``trst_n`` form the TAP (50 MHz at most), which starts
memory BIST and reads its status (``doc/interface.rst``).

The tester must also hold ``trst_n`` low through shift and capture. With ``test_mode``
high, a low ``trst_n`` is the memory test select: it holds the ten macros disabled, so
that shift and capture neither write nor read them, and it takes the SRAM read data
from the test registers.

The 16 chains run from ``scan_in[i]`` to ``scan_out[i]``, thirteen of 728 flops and
three of 727, 11,645 flops in all, of which 1,152 form the SRAM test registers. Each
SDFH flop inverts, so chains 13 to 15, with an odd number of flops, invert and the
others do not. Chain 12 starts with the 68 reg_clk flops and crosses to core_clk
through the lockup latch ``scan_lockup_12``. In shift, ``core_clk`` and ``reg_clk``
are pulsed in phase as one 100 MHz tester clock (10 ns), and a load of the longest
chain takes 728 cycles. The chain flush on run 31's netlist shifted all chains for
792 cycles without a mismatch. ``diorite_mld.scan`` gives the tester every element's
position and polarity.

``make signoff`` runs ``make atpg`` and ``make scan-test`` beside the sign-off. On run
31's final netlist the stuck-at patterns reach 97.68% test coverage by the usual
convention (``doc/test.rst``) and 92.06% fault coverage with 9,423 patterns, and 78
faults were aborted at the conflict limit. ``make scan-test`` loads, captures and
unloads every pattern (``SCAN_TEST_EVERY``, 1 by default) on the netlist through all 16
chains, and compares every unloaded bit and output to which the patterns give a value
(bits marked X are not compared). In run 31 all 9,423 patterns, 26 of them captured on
reg_clk, passed with 110,767,236 bits compared. It must also fail with two flops
swapped in the chain description, run on every twentieth pattern, and with a planted
stuck-at fault, run on the pattern that first detects it. In run 31 the first read
509 mismatches and the second one.

Memory BIST runs three sessions of March C- (tone and likelihood macros, metric
bank 0, metric bank 1), each of 2,565 core_clk cycles. Session power against full
load, with SRAM accesses at the specification's 5.0 pJ (256x128) and 3.1 pJ
(256x64), is an estimate:

========================  ==========  =================
Run                       Total (mW)  Of which SRAM (mW)
========================  ==========  =================
full load                 28.5        2.7
session 1                 17.7        13.0
session 2                 16.7        12.0
session 3                 16.7        12.0
========================  ==========  =================

After a BIST run the streams stay held until the next ``core_rst_n``.

At-speed test
-------------

The transition patterns test the block at its functional periods by launch on
capture. Each pattern takes these steps on the tester:

#. Load the chains at 100 MHz with ``test_mode`` high, ``trst_n`` low, ``tck``
   low, ``scan_en`` high, and ``core_clk`` and ``reg_clk`` pulsed together.
#. Drop ``scan_en`` and hold the primary inputs, with ``core_rst_n`` and
   ``reg_rst_n`` high, for at least one shift period (10 ns).
#. Give two pulses of one domain's clock at its functional period, ``core_clk``
   1.25 ns apart or ``reg_clk`` 5 ns apart, with the other clocks held low. The
   first pulse launches the transition and the second captures it. Outputs are
   not strobed.
#. Wait at least one shift period, raise ``scan_en`` and unload the chains
   while the next pattern loads.

The pulse pair must come from the modem top's clock controller, since a tester
cannot drive 800 MHz pulses through the top's pads. The controller must:

* give exactly two pulses of ``core_clk`` 1.25 ns apart, or of ``reg_clk`` 5 ns
  apart, from the functional clock source, with the block seeing them as
  ordinary pulses on its clock port (full width, no runt at either end)
* hold the other clock and ``tck`` low from the end of the load until the
  unload starts
* leave at least one shift period between a change of ``scan_en`` and the next
  pulse of either clock, and hand the clocks back to the tester's 100 MHz shift
  clock only after that
* hold ``core_rst_n`` and ``reg_rst_n`` high and the primary inputs at the
  pattern's values from the end of the load through the capture pulse

The timing of the pulse pair rests on the capture-mode sign-off at SS and FF,
which times every launch-to-capture path at 1.25 ns and 5 ns with the test pins
held and no multicycle or false path inside a clock. Paths between
``core_clk`` and ``reg_clk`` are synchronizers and are not tested at speed.

Both pattern sets go to the tester as STIL files (IEEE 1450), which ``make
views`` copies into ``views/`` beside the layout's views:

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``diorite_mld_stuck_at.stil``
     - the stuck-at set
   * - ``diorite_mld_transition.stil``
     - the launch-on-capture transition set
   * - ``diorite_mld_production.stil``
     - the transition set, then the top-up stuck-at set

Each file holds the signals and groups, the test pin settings (``test_mode`` 1,
``trst_n`` 0, ``tck`` 0, ``tms`` 1, ``tdi`` 0), the 16 chains traced from the
final netlist with the inversion of every cell, a 10 ns shift table and one
table per domain at its functional period. Inputs change at the start of a
period, outputs are strobed at 40% of it and clocks rise at 50%. The
procedures are ``load_unload``, one capture procedure per domain for the
stuck-at patterns and one launch-and-capture procedure per domain for the
transition patterns. Every procedure holds the test pins, and the shift and
transition procedures hold ``core_rst_n`` and ``reg_rst_n`` high. Our netlist
simulation reads these same files (``doc/test.rst``). It runs without delays
and checks the logic of the patterns. No timing-annotated simulation was run.

Test power is limited to full-load power on the basis of the BIST sessions
(standard cells from netlist activity and the SRAM accesses, none of which
happen under the test select), which is the full load of the BIST table above.
The transition set is generated within a threshold of switching activity
calibrated against full power analysis, so that no pattern's launch-to-capture
cycle exceeds full load. The figures below are run 31's, against its full load
of 28.5 mW, measured on its own set of 19,725 patterns. They come from
zero-delay activity, which counts no glitches, so they are estimates:

==========================================  ==============  ===========
Phase, final transition set                 Power (mW)      Full load
==========================================  ==============  ===========
shift, averaged over a load and unload      6.76 worst      24%
launch-to-capture cycle at 1.25 ns          26.89 worst     94%
launch-to-capture cycle, mean by the fit    13.03           46%
==========================================  ==============  ===========

With random fill of the same care bits the cycle would average 29.4 mW by the
fit, and the worst measured one reaches 48.1 mW (169%), so the chosen fill, which loads the gate-enable flops
of unused blocks closed and repeats the previous care bit along each chain,
is part of the set and must not be refilled. The stuck-at patterns of the
production file keep random fill and one capture pulse after the 100 MHz
shift. An earlier measurement of the stuck-at set put the cycle after that
pulse at up to 46 mW (``doc/measurements.rst``); no limit of this release
covers it, and the stuck-at set was not generated within a threshold. The
static drop of run 31's worst transition cycle at 1.25 times its power is
1.22% on VDD and 1.19% on VSS against 3% (``doc/measurements.rst``,
``doc/test_drop.png``). With SS delays that cycle draws 30.4 mW, 107% of the
zero-delay full load.

Scan timing at the parent
-------------------------

The shift views carry the arcs of the scan ports and of ``scan_en``, so the parent
times the shift mode from the views, as it does the other modes. The capture views
have no arc from ``scan_en``, which is low through every capture. A parent that
times the block flat instead reads the kit's cells of the corner and the SRAMs'
typical view, its own netlist with ``diorite_mld.v`` linked in below the instance,
its own parasitics and ``read_spef -path u_mld diorite_mld.spef``, and the
exceptions of the mode's constraints with the instance path in front of each block
object.
