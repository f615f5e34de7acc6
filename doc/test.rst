Scan, memory BIST and reset simulations
=======================================

The block is tested through 16 scan chains of SDFH flops, a March C- memory
BIST started from the TAP, and its resets. We check all three in simulation on
the final netlist, and the resets also on the RTL. The netlist is read from
``final/diorite_mld.v`` in the build folder unless ``NETSIM_NETLIST`` names
another, and nothing about the chains is taken from the flow's settings. Every
figure below is read off the netlist or the simulation each time. Those
quoted here come from the final netlist of release 1.2 (layout run 19, the
working build), unless a release or run is named.

Simulation models
-----------------

The netlist runs on the kit's Verilog cell models, which
``scripts/netsim_cells.py`` rewrites into ``netsim/cells.v`` in the build folder:

* The timing sections are removed and the delayed pin copies become the pins.
  The netlist therefore runs at zero delay without specify blocks.
* Each RVT model is copied under its LVT and SLVT names, because the kit ships
  RVT models only. Filler, decap and tap cells become empty modules.
* Flop and latch outputs get a 20 ps delay, while the clock tree stays at zero
  delay. Every clock edge then lands at one time step, and a flop never sees
  data launched by the same edge through a shorter branch of the tree.

The SRAMs use the corrected models in ``tb/cells`` (a write replaces the word).
``tb/cells/fakeram_256x128_faulty.sv`` is the same model with bit 77 of word
90 stuck at 0.

Scan shift
----------

``scripts/scan_chains.py`` follows each chain from ``scan_in[i]`` through
buffers, inverters, the SI to QN path of each scan flop and the lockup latch
to ``scan_out[i]``. It fails when a net reaches no next element or more than
one, when a chain ends at another chain's output, when a scan flop is on no
chain, and when a chain changes clock without a lockup latch. Each clock is
traced back through the tree and its gates to its port. The script writes the
length and inversion of each chain (``netsim/scan_chains.svh``) and the
order (``netsim/scan_order.txt``).

Each SDFH flop inverts, and some links pass through inverters that the router
added. A chain inverts when the total is odd. The bench
``tb/netlist/scan_flush_tb.sv`` holds ``test_mode`` and ``scan_en`` high,
drives ``core_clk`` and ``reg_clk`` from one 100 MHz tester clock, holds the
TAP in reset with ``tck`` stopped and keeps the core and register resets
released, since the synchronizers are bypassed in test mode. It shifts a
walking one, a walking zero and random words into all chains at once for the
longest length plus 64 cycles. Every ``scan_out[i]`` is compared from its
chain's length on with the word shifted in that many cycles before, inverted
where the chain inverts.

.. list-table::
   :header-rows: 1

   * - chains
     - length
     - inverting
     - clocks
   * - 0 to 3, 5 to 12
     - 728
     - no
     - core_clk
   * - 13 to 15
     - 727
     - yes
     - core_clk
   * - 4
     - 728
     - no
     - reg_clk flops, lockup latch ``scan_lockup_4``, then core_clk flops

The table is run 27's. Release 1.4 (run 25) had chains 14 and 15 inverting
and the reg_clk flops on chain 12 with 11,646 flops. All 16 chains of run 27
shifted without a mismatch (11,645 flops and one latch, 792 tester cycles at
10 ns). The 1,152 flops of the SRAM test registers are on
the chains like any other, and the bench's TAP reset with ``test_mode`` high
selects them, so the macros stay disabled through the shift. Release 1.1
had 10,484 flops in chains of 655 and 656 (720 tester cycles), and release
1.0 12,179 in chains of 761 and 762.

Stuck-at patterns
-----------------

``scripts/atpg`` holds an ATPG of our own.
``atpg.py`` reads the final netlist, the cell functions from the kit's SS
Liberty files and the chain description that ``scripts/scan_chains.py --scan``
traces from the netlist. It builds a model of the capture cycle in which each
scan flop is an input (its loaded value) and an output (its value after the
capture pulse). A bit-parallel three-valued fault simulator in C++
(``faultsim.cpp``, compiled into ``atpg/`` in the build folder) grades 64
patterns at a time.

Test setup in capture: ``test_mode`` 1, ``scan_en`` 0, ``trst_n`` 0, ``tck``
0, ``tms`` 1 and ``tdi`` 0. All other data ports, the two core resets
included, are primary inputs, and every output port is compared before the
capture pulse. Each pattern pulses exactly one clock, ``core_clk`` or
``reg_clk``; no chain flop is on ``tck``. The clock gates take ``scan_en`` on
their test enable, so in capture a flop takes its D input only when every
gate on its clock path is enabled, and holds its loaded value otherwise. The
model includes that condition. The SRAM outputs and the flops off the chains
are unknown (X), and X in a response is not compared.

From release 1.2 on, ``test_mode`` 1 with ``trst_n`` 0 raises the memory
test select of every SRAM wrapper. In capture the macros are then disabled,
each wrapper's read data comes from its test register, and the register
captures the macro's write data with the address, write enable and chip
enable request folded in. The macros themselves stay black boxes in the
model.

Faults are stuck-at 0 and 1 on every pin of every logic cell and input port.
A pin on a net with one load shares the net's faults. An input fault that
leaves a cell's output constant is merged with that output fault (for
example input stuck-at 0 and output stuck-at 0 of an AND).

Generation
~~~~~~~~~~

We first sort out the faults that need no search: chain links, clock pins and
the scan-enable tree (detected by the shift), and the structural cases of the
untestable classes below. Random patterns come next, from a generator seeded
with ``ATPG_SEED``, with the resets asserted in one pattern in ten and
``reg_clk`` captures in one in eight. Blocks of 64 are drawn until three
blocks in a row detect fewer than 20 new faults.

The faults left are targeted with SAT (CaDiCaL through python-sat) on a
dual-rail CNF of the fault's fan-out cone and the fan-in of that cone, with
good and faulty copies and clauses that require a path of differing values
from the fault to an observed point. The passes allow 300, 1,000 and 20,000
conflicts a fault (``ATPG_CONFLICTS``), and each pass after the first takes
the faults that the pass before aborted. A later pass also takes the
untestable faults whose sorting (below) reached its limit and sorts them
again at its own limit where that is higher. Each pass takes its faults in a
fixed order, in batches of 512 that are still undetected. The workers solve a
batch, the cubes they return are merged in fault order, each merged cube is
filled twice at random from the seeded generator, and the block is
fault-simulated before the next batch starts, so the next batch skips what it
detects. The pattern set is then compacted by reverse-order fault simulation.

Every limit is a count of conflicts or faults and no step reads the clock, so
a run depends only on the netlist, the chain description and the seed. Two
runs give byte-identical pattern files and fault lists at any thread count.
``make atpg-repeat`` runs the ATPG again into ``atpg/repeat`` and fails unless
the pattern file, the fault list, the two untestable reports and the coverage
report (less its line of times) are identical. With ``ATPG_REPEAT_SEED=2`` it
must fail.

Coverage convention
~~~~~~~~~~~~~~~~~~~

We state coverage by the usual ATPG convention:

* test coverage = detected / (all faults - constant - redundant - unused)
* fault coverage = detected / all faults

Only faults that no test can detect in the netlist leave the denominator.
Faults behind an SRAM on either side, on flops off the chains, held by the
test pins, and aborted faults all count against test coverage. Faults
detected by the shift count as detected. Both figures are given in
``coverage.txt`` and in the log line that starts with ``atpg: test coverage``.
``coverage.txt`` also gives the capture share, which is the faults detected
by the capture patterns over the same denominator less the shift class.

Untestable faults
~~~~~~~~~~~~~~~~~

When SAT proves a fault untestable, the same CNF is solved again under
assumptions that switch on four relaxations of the capture model, one after
another. The first step that admits a test names the class:

.. list-table::
   :header-rows: 1

   * - class
     - SAT definition
     - structural cases
   * - starts at a macro output (``sram_out``)
     - a test exists once the macro outputs are free inputs
     - none
   * - ends at a macro input (``sram_in``)
     - a test exists once, in addition, the macro inputs are observed
     - the macros' clock pins
   * - off the chains (``offchain``)
     - a test exists once, in addition, the flops off the chains (TAP and
       synchronizer first stages) are free inputs and their inputs observed
     - the fault's fan-out reaches those flops and no observed point or
       macro input, or its site is unknown in capture with those flops and
       no free input in its fan-in, and the clock cells of ``tck``
   * - held by test mode (``held``)
     - a test exists once, in addition, ``test_mode``, ``scan_en``,
       ``trst_n``, ``tck``, ``tms`` and ``tdi`` are free
     - the site takes its stuck value in every capture with those ports
       held (three-valued propagation)
   * - constant
     - with all four relaxations the site still cannot take the opposite
       value of its stuck value
     - tie cells and nets that the ties alone hold constant
   * - redundant
     - the site can be excited, but no assignment of the relaxed model
       propagates the fault
     - none
   * - unused
     - the fan-out reaches no observed point, macro input or off-chain flop
       input
     - the same

A fault that needs the macro inputs observed is counted on the input side
even when it also needs read data. The structural checks run first, in the
order unused, constant, held, off the chains, which is the order in which
the relaxations would sort such a fault. A fault that only macro inputs can
observe, or whose site only macro outputs can set, always goes to SAT.
Synthesis can write a read multiplexer as a sum of products (an OA22 with
the select on one input), in which the propagation of constants finds an
open path that the held select in fact blocks. Each sorting call is limited
to 3,000 conflicts, or to the pass's limit where that is higher. A fault
whose targeting or sorting reaches its limit is aborted.

Two labels mark faults inside a class, in ``coverage.txt`` and as the last
columns of ``untestable.csv``:

* ``macro_pin_in`` and ``macro_pin_out`` are the SRAM-class faults on the
  macros' own pins.
* ``held_read`` is a held fault whose site is fed by macro outputs alone.
  These are the macro side of the read multiplexers, which the memory test
  select keeps from every observed point in capture.

The run writes ``untestable.csv``, the untestable and aborted faults by unit
(the first part of the instance name, with ``(top)`` for cells without a
unit prefix and for the ports) and class, and ``redundant.txt``, the
redundant faults grouped by the register that the cell's name gives or, for
logic, by the nearest scan flop in its fan-out (breadth first, then in name
order). Faults on a cell input that shares its net with another input of the
same cell are listed by unit instead. The lane index is folded, so the six
lanes share their groups.

Results
~~~~~~~

All three runs used ``make atpg`` with seed 1 and 4 threads, each in a build
folder of its own with ``NETSIM_NETLIST`` set to one of these final
netlists:

* release 1.1, its layout rebuilt from the release 1.1 sources (the same
  654,556 pin faults as layout run 12)
* release 1.2 with the wrappers merged, the first layout with the test
  registers, where synthesis had merged each read select into the bank
  multiplexers of the top level
* release 1.2, layout run 19, the released netlist, for which synthesis keeps
  the SRAM wrappers' and reset synchronizers' borders (an earlier layout with
  the wrappers kept, run 17, gave 97.64%)

Both release 1.2 netlists have 11,646 scan flops in chains of 727 and 728.
``make atpg-repeat`` passed on release 1.2 with the wrappers merged. With
``ATPG_REPEAT_SEED=2`` it failed on release 1.1, where the pattern files and
fault lists differ (7,739 against 7,738 patterns).

.. list-table:: Stuck-at faults by class
   :header-rows: 1

   * - class
     - 1.1
     - 1.2, wrappers merged (run 15)
     - 1.2 (run 19)
   * - detected by the capture patterns
     - 357,047
     - 389,686
     - 394,881
   * - detected by the scan shift (chain links, clock pins and tree, scan-enable tree stuck at 0)
     - 56,944
     - 63,145
     - 63,257
   * - starts at a macro output
     - 13,095
     - 1,495
     - 152
   * - ends at a macro input
     - 8,711
     - 2,662
     - 2,544
   * - off the chains
     - 1,881
     - 1,887
     - 1,818
   * - held by test mode
     - 359
     - 9,562
     - 6,286
   * - constant
     - 25
     - 25
     - 25
   * - redundant
     - 22,098
     - 23,561
     - 23,584
   * - unused
     - 200
     - 330
     - 808
   * - aborted
     - 125
     - 114
     - 105
   * - total, collapsed
     - 460,485
     - 492,467
     - 493,460
   * - pin faults before collapsing
     - 654,556
     - 692,584
     - 697,140

.. list-table:: Coverage by the usual convention
   :header-rows: 1

   * - figure
     - 1.1
     - 1.2, wrappers merged (run 15)
     - 1.2 (run 19)
   * - detected (capture and shift)
     - 413,991
     - 452,831
     - 458,138
   * - all faults less constant, redundant and unused
     - 438,162
     - 468,551
     - 469,043
   * - test coverage
     - 94.48%
     - 96.64%
     - 97.68%
   * - fault coverage
     - 89.90%
     - 91.95%
     - 92.84%
   * - capture share
     - 93.66%
     - 96.12%
     - 97.31%
   * - patterns
     - 7,739
     - 9,017
     - 9,123
   * - run time on 4 threads (SAT)
     - 640 s (588 s)
     - 662 s (601 s)
     - 713 s (655 s)

.. list-table:: Labels inside the classes
   :header-rows: 1

   * - label
     - class
     - 1.1
     - 1.2, wrappers merged (run 15)
     - 1.2 (run 19)
   * - on the macros' own input pins
     - ends at a macro input
     - 2,524
     - 2,514
     - 2,514
   * - on the macros' own output pins
     - starts at a macro output
     - 2,304
     - 0
     - 0
   * - macro read data behind the held select
     - held by test mode
     - 0
     - 5,119
     - 2,430

Release 1.2 reaches 97.68% test coverage. The test registers took the SRAM
classes from 21,806 faults in release 1.1 to 2,696, of which 2,514 are the
macros' own input and clock pins. Synthesis writes
most bits of a read multiplexer as one AO32, with the macro data and two
``~select`` inputs in one term and the test register bit and the select in
the other (the ``u_llh`` banks also use AO22 cells). The held select leaves
about five faults of each such bit untested:

* the macro data input stuck at 0 and at 1, which shares its net with the
  macro's output pin (``held_read``, 2,430 in all)
* the two ``~select`` inputs stuck at 0 and the select input stuck at 1,
  each already at the value that the select holds (most of the other 3,856
  held faults, with the 359 that release 1.1 had)

The two ``~select`` inputs of a cell share one net, so each of them stuck
at 1 is redundant, and most of the wrappers' 2,476 redundant faults are
these. The 808 unused faults include eight multiplexer bits in each metric
bank whose output has no load (576 faults).

With the wrappers merged, synthesis folded the multiplexers into the logic
that reads the banks (an AND2 in front of each macro bit, AO32 and AO332
terms, and an inverter into an OA22 for most bits of the two ``u_llh``
banks). The held select then blocked 9,562 faults, and test coverage was
96.64%.

After the second pass, 679 faults of release 1.1 were aborted (666 in
targeting, 13 in sorting), and 768 of release 1.2 (run 19). The third pass
of 20,000 conflicts took them to 125 and 105 in 149 s and 151 s, and left
one fault of release 1.1 unsorted and none of release 1.2. The faults detected by the shift are counted
from the chain structure, not simulated, and the SRAM classes rest on the
macros as black boxes. The macro side of each multiplexer is exercised by
the memory BIST, which reads through it with the select low, but that run
is not graded as a stuck-at test.

.. list-table:: Untestable and aborted faults by unit, release 1.1 (``untestable.csv``)
   :header-rows: 1

   * - unit
     - SRAM out
     - SRAM in
     - off chains
     - held
     - constant
     - redundant
     - unused
     - aborted
   * - ``u_whiten``
     - 0
     - 522
     - 0
     - 0
     - 0
     - 2,944
     - 0
     - 104
   * - ``u_lane[0]`` to ``u_lane[5]``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 10,156 (1,585 to 1,782 each)
     - 140
     - 15
   * - ``u_lane_input``
     - 391
     - 0
     - 0
     - 0
     - 0
     - 278
     - 0
     - 0
   * - ``u_tree``
     - 0
     - 649
     - 0
     - 0
     - 6
     - 3,873
     - 16
     - 0
   * - ``u_posterior``
     - 883
     - 0
     - 0
     - 0
     - 1
     - 412
     - 2
     - 0
   * - ``u_combiner``
     - 1,747
     - 12
     - 0
     - 0
     - 1
     - 1,156
     - 0
     - 2
   * - ``u_sequencer``
     - 0
     - 2
     - 0
     - 0
     - 0
     - 617
     - 0
     - 0
   * - ``u_regs``
     - 0
     - 0
     - 14
     - 0
     - 0
     - 382
     - 0
     - 0
   * - ``u_tap``
     - 0
     - 0
     - 1,789
     - 44
     - 17
     - 4
     - 0
     - 0
   * - ``u_mbist``
     - 6
     - 44
     - 31
     - 38
     - 0
     - 51
     - 0
     - 0
   * - SRAM wrappers (10)
     - 2,304
     - 2,200
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - reset synchronizers (4)
     - 0
     - 0
     - 27
     - 9
     - 0
     - 0
     - 0
     - 0
   * - top level
     - 7,764
     - 5,282
     - 20
     - 268
     - 0
     - 2,225
     - 42
     - 4
   * - total
     - 13,095
     - 8,711
     - 1,881
     - 359
     - 25
     - 22,098
     - 200
     - 125

.. list-table:: Untestable and aborted faults by unit, release 1.2, layout run 19 (``untestable.csv``)
   :header-rows: 1

   * - unit
     - SRAM out
     - SRAM in
     - off chains
     - held (read data)
     - constant
     - redundant
     - unused
     - aborted
   * - ``u_whiten``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 2,991
     - 2
     - 76
   * - ``u_lane[0]`` to ``u_lane[5]``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 9,523 (1,406 to 1,808 each)
     - 150
     - 16
   * - ``u_lane_input``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 288
     - 6
     - 2
   * - ``u_tree``
     - 0
     - 0
     - 0
     - 0
     - 6
     - 3,615
     - 22
     - 0
   * - ``u_posterior``
     - 0
     - 0
     - 0
     - 0
     - 1
     - 362
     - 0
     - 0
   * - ``u_combiner``
     - 0
     - 0
     - 0
     - 0
     - 1
     - 1,166
     - 8
     - 10
   * - ``u_sequencer``
     - 0
     - 0
     - 0
     - 0
     - 0
     - 681
     - 0
     - 0
   * - ``u_regs``
     - 0
     - 0
     - 14
     - 0
     - 0
     - 339
     - 0
     - 0
   * - ``u_tap``
     - 0
     - 0
     - 1,714
     - 54
     - 17
     - 4
     - 0
     - 0
   * - ``u_mbist``
     - 0
     - 0
     - 29
     - 26
     - 0
     - 47
     - 0
     - 0
   * - SRAM wrappers (10)
     - 64
     - 2,395
     - 0
     - 5,825 (2,430)
     - 0
     - 2,476
     - 576
     - 0
   * - reset synchronizers (4)
     - 0
     - 0
     - 27
     - 22
     - 0
     - 0
     - 0
     - 0
   * - top level
     - 88
     - 149
     - 34
     - 359
     - 0
     - 2,092
     - 44
     - 1
   * - total
     - 152
     - 2,544
     - 1,818
     - 6,286 (2,430)
     - 25
     - 23,584
     - 808
     - 105

Most top-level cells are buffers that the layout added, so their faults
belong to the unit they buffer. The macros' chip enable pins stuck at 0 are
held, since the select holds each chip enable low, and stuck at 1 they stay
on the input side.

Of the 23,584 redundant faults of release 1.2 (run 19), 22,217 lie on a
cell input that shares its net with another input of the same cell
(synthesis uses an AO32 with A2 and A3 on one net as an AO22, for example),
which leaves the non-controlling fault of each such pin redundant. The
remaining 1,367 are logic, in groups of at most 100 faults by register in
``redundant.txt``: the
candidate and distance stages of the lanes (``u_lane[*].u_unit.g_stage[2]``
and ``[3]``), slices of ``u_lane_input``, the stored slices of ``u_tree``
and offset values of ``u_combiner``. These are bits whose value range the
arithmetic narrows, such as low bits of sums of squares and bits next to an
``INF`` cap. We have not traced each group to an RTL range argument, so no
logic was removed for it. Release 1.1 gives 21,207 and 891 (groups of at
most 105).

Transition patterns
-------------------

Release 1.3 adds launch-on-capture transition patterns to the stuck-at set.
The procedure is the one of the specification's test section: a load at
100 MHz, ``scan_en`` low, two pulses of one clock at its functional period
(``core_clk`` 1.25 ns apart or ``reg_clk`` 5 ns apart) and an unload with
the next load. ``test_mode`` is 1, ``trst_n``, ``tck`` and ``scan_en`` 0,
``tms`` 1 and ``tdi`` 0, and ``core_rst_n`` and ``reg_rst_n`` are held at 1
in every pattern. The primary inputs hold their values from the end of the
load through the capture pulse, and the outputs are not compared.

``scripts/atpg/transition.py`` generates the set. It shares the netlist
reader, the cell functions, the chain description, the fault list and the
fault simulator with the stuck-at ATPG, and reads the stuck-at run's
``faults.txt`` for the shift class and the redundant faults.

Two-frame model
~~~~~~~~~~~~~~~

``scripts/atpg/frames.py`` joins two copies of the capture model of the
stuck-at ATPG. Frame 1 runs from the loaded state to the launch pulse, and
frame 2 from the launched state to the capture pulse. Each copy keeps the
clock-gate condition of the stuck-at model: a flop of the pulsed domain
takes its D input only where every gate on its clock path is enabled. The
enable of a gate is latched while the clock is low, so the launch pulse
uses the enables computed from the loaded state and the capture pulse those
computed from the launched state. The flops of the other domain hold their
loaded values through both pulses. Frame 2 takes the primary inputs and the
pulsed domain of frame 1. The SRAM outputs and the flops off the chains are
unknown (X) in both frames, as in the stuck-at model, and the test registers
are scan flops like any other. The scan flops after the capture pulse are
the only observed points.

A slow-to-rise fault at a site is detected by a pattern when the site is 0
in frame 1, 1 in frame 2, and a stuck-at-0 fault at the site in frame 2
changes a known unload bit. A slow-to-fall fault is the same with the values
swapped and a stuck-at-1 fault. The fault simulator handles both with a
frame-1 condition on each fault.

Fault classes
~~~~~~~~~~~~~

Every node of the stuck-at fault list is a site with a slow-to-rise and a
slow-to-fall fault. Pins that share a node share its site, and each pin
fault is listed in ``faults.txt`` with the class of its site. The classes
come first from the stuck-at run, then from the structure, and the rest
from SAT:

.. list-table::
   :header-rows: 1

   * - class
     - faults in it
   * - ``shift``
     - sites where either stuck-at fault is in the stuck-at run's shift class
       (scan-in links and the buffers that feed only them, the lockup latch,
       clock pins and the clock tree, the scan-enable tree)
   * - ``constant``
     - sites that the tie cells hold, and faults whose stuck-at fault is
       constant
   * - ``redundant``
     - slow-to-rise where the stuck-at-0 fault at the site is redundant in
       the stuck-at run, slow-to-fall where the stuck-at-1 fault is
   * - ``unused``
     - faults whose stuck-at fault is unused
   * - ``sram_out``, ``sram_in``, ``offchain``, ``held``
     - faults whose stuck-at fault is in that class, sites that the test
       pins and the held resets keep constant (``held``), and faults that SAT
       sorts there. Freeing the test pins also lets ``scan_en`` differ
       between the frames, so ``held`` takes the faults that only a shift
       could launch as well.
   * - ``input``
     - a test exists once the primary inputs may change between the frames
   * - ``output``
     - a test exists once, in addition, the outputs are observed
   * - ``crossing``
     - a test exists once, in addition, the capture pulse may come from the
       other clock than the launch pulse
   * - ``launch``
     - a test exists only once, in addition, the launched state is free, so
       the transition cannot be launched from a loaded state in two frames
   * - ``aborted``
     - targeting or sorting reached its conflict limit
   * - ``power``
     - in the run within the switching limits, the fault's own single cube,
       filled, was above the capture limit, or only a pattern dropped
       after compaction detected it

The relaxations are taken in the order of the table (``sram_out``,
``sram_in``, ``offchain``, ``held``, ``input``, ``output``, ``crossing``,
``launch``). The launch pulse can change a site only through a scan flop of
the pulsed domain in its frame-1 fan-in, and the capture pulse observes it
only at a scan flop of that domain. A site without both in one domain is
classed by the first relaxation that its fan-in and fan-out do not rule out
(a macro output, flop off the chains, held port or primary input in the
fan-in, a macro input, flop off the chains or output port in the fan-out, or
a flop of the other domain on either side for ``crossing``), without a SAT
call. Every other fault is targeted. When SAT proves it untestable, the same
CNF is solved again with the relaxations switched on one after another, and
the first that admits a test names the class. The class of a structural
fault is therefore a lower bound of the relaxations it needs, where SAT gives
the exact first one. Both count against coverage alike.

We give two figures. At-speed coverage counts the faults detected by the
launch and capture pulses over all faults less the constant, redundant,
unused and shift classes. Test coverage follows the usual convention of the
stuck-at run, with the shift class counted as detected by the chain test:

* at-speed coverage = detected / (all faults - constant - redundant - unused - shift)
* test coverage = (detected + shift) / (all faults - constant - redundant - unused)
* fault coverage = (detected + shift) / all faults

Generation
~~~~~~~~~~

Random transition patterns come first. Each pulses ``core_clk`` with
probability 7/8, opens each clock gate of its domain (with the gates above
it) with probability 1/10 (1/20 in the run within the switching limits, see
below) and gives one flop in five a random care bit. The rest is filled for
low power as below. Blocks of 64 are drawn until three blocks in a row detect
fewer than 50 new faults or 16,384 patterns have been drawn.

The faults left are targeted with SAT on a dual-rail CNF of the site's
frame-2 fan-out cone and the fan-in of both frames, with the frame-1
condition as an assumption. A rail pair may be left unknown. The faults of a
batch are solved in groups of 64 neighbours in fault order, one solver to a
group. The good circuit of both frames is encoded once in that solver, as
far as the group's faults need it, and each fault adds its frame-2 faulty
cone and a detection literal of its own. The group's faults are solved one
after another, so the clauses learned on one fault help the next. A cube
holds the inputs of its fault's own fan-in only. The passes allow 1,000 and
then 3,000 conflicts a fault (``TRANSITION_CONFLICTS``), the second taking
the faults that the first aborted. An untestable fault is sorted into its
class by bisection over the eight cumulative relaxations: a test found at one
depth stands at every deeper one, so at most four calls find the shallowest
depth with a test, where stepping down the ladder took up to eight. Each
sorting call is limited to 1,000 conflicts or the pass's limit where that is
higher. As in the stuck-at run, each pass takes its faults in a fixed order
in batches of 512, merges the cubes in fault order, fills them and
fault-simulates the block before the next batch. A group's result depends on its faults alone, never on the
worker that solves it. The set is compacted by reverse-order fault simulation. Every
limit is a count, so a run depends on the netlist, the chain description,
the stuck-at fault list and the seed only, at any thread count.

Low-power fill
~~~~~~~~~~~~~~

For every clock gate, a small assignment of the scan flops and inputs that
closes its enable is found once (SAT, then each bit dropped that three-valued
simulation shows is not needed). A cube is filled in three steps:

* Every gate of the pulsed domain whose enable the cube leaves unknown gets
  its closing bits where the cube leaves them free. The flops behind it then
  hold through both pulses.
* Every other free flop repeats the previous care bit along its chain, in
  shift order from ``scan_in`` and in the values that the chain carries, so
  the load shifts in few toggles. Flops ahead of the first care bit take its
  value.
* Free primary inputs are 0.

Random patterns get the same fill. ``make atpg-transition-random`` runs the
same flow with every free bit drawn at random instead
(``transition/random_fill``), for the record below.

Switching activity
~~~~~~~~~~~~~~~~~~

The ATPG computes the weighted switching activity (WSA, toggles times net
load in fF) of every pattern in its own zero-delay good-circuit simulation,
so the figures are estimates that count no glitch.

* Capture: each net whose value differs between frame 1 and frame 2 counts
  its load once, and each clock net that the launch pulse reaches counts
  twice (rise and fall). An unknown on either side counts half.
* Shift: each scan flop's output load times the toggles it sees while the
  pattern shifts in and the previous pattern's response shifts out. The
  first pattern unloads the power-up state, which the ATPG does not know, so
  its unload counts half a toggle a bit.

A net's load is the sum of the Liberty input capacitances of its load pins
(SS corner) and a wire estimate of 0.35 fF a load pin. The estimate is release
1.2's routed wire length (503,152 um) over the netlist's load pins, at the
kit's signal wire capacitance of 0.173 fF/um. The load is the same for every
pattern. ``activity.csv`` holds both figures for every pattern, and beside
them the same two for a random fill of the same care bits.

Generation within the switching limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The final set is generated within two thresholds, which ``make
test-power-calibrate`` derives from the full power analysis of the worst
patterns (see doc/measurements.rst, Test power) and ``make atpg-screen``
reads from ``ATPG_WSA_LIMIT`` (lines ``capture WSA`` and ``shift WSA``). The
run fails without that file, or with a line it cannot parse. The calibration
sets are the unlimited run in ``transition/raw`` and its random-fill twin in
``transition/random_fill``, both the random phase alone
(``TRANSITION_RAW_CONFLICTS`` = 0), which span the activity of both fills in
five minutes each. Within the limits:

* A random pattern whose launch-to-capture WSA exceeds the capture threshold
  is discarded before it is graded. Such a pattern opens one gate in twenty
  rather than one in ten, which passes the threshold more often.
* The cubes of a SAT batch are merged as without a limit, and each merged
  pattern is filled and its capture WSA computed. A pattern above the
  threshold is split into two halves of its cubes, each merged, filled and
  measured again, down to single cubes. A fault whose own single cube is
  above the threshold is classed ``power`` and is not targeted again.
* The compacted set is checked against both thresholds, since compaction
  changes the shift of the patterns after a dropped one. A pattern above a
  threshold is dropped until none is left, and a fault that only a dropped
  pattern detected is classed ``power``.

An earlier version screened the unlimited set after the fact and targeted
the faults it lost again. At the calibrated thresholds it dropped 5,051 of
5,056 patterns and its re-targeting did not finish, so no set came of it.

Production set
~~~~~~~~~~~~~~

``scripts/atpg/production.py`` grades release 1.2's stuck-at fault list on
the final transition set. A stuck-at fault is credited to a transition
pattern when the fault, present in both frames from the loaded state through
the launch and the capture pulse, changes a known unload bit after the
capture pulse. Outputs are not compared. The faults that the stuck-at run
detected or aborted and that the transition set leaves are then graded on
the stuck-at patterns in their order. The patterns that detect one of them
are kept, and a reverse-order pass over those drops the ones that later
kept patterns make redundant. The kept patterns, unchanged, form the top-up
set ``topup/diorite_mld_topup.pat``.
The production set's stuck-at coverage uses the stuck-at run's convention,
and the script fails when it falls below the stuck-at run's own figure.

Tester time at the 100 MHz shift follows the STIL procedures. Each pattern's
load takes one settling cycle and one cycle per flop of the longest chain
(728), with the unload of the pattern before overlapped, and one more load
unloads the last pattern. A stuck-at capture takes one cycle, and a
transition capture two cycles and two pulses at its functional period::

  time = (P + 1) x (L + 1) x 10 ns + S x 10 ns + sum over T of (20 ns + 2 x period)

with P patterns in all, L the longest chain, S stuck-at patterns and T the
transition patterns.

Transition results
~~~~~~~~~~~~~~~~~~

``make atpg-cases`` passes on the small netlist of ``tests/cases/atpg``
(two chains, two clock gates, a lockup latch, a crossing each way, a TAP
flop and a flop that holds its value). ``simulate_small.py`` simulates each
pattern cell by cell from the Liberty functions, with every clock gate's
enable latched before each pulse, apart from the ATPG's model. All unload
bits of both sets matched, and each fault that the fault list calls detected,
planted as a net or pin that keeps its value through the capture pulse,
changed a known unload bit of the pattern that the list names.

On the final netlist of layout run 23, whose layout is release 1.2's, the two-frame model
has 1,439,080 nodes, 297,869 sites and 595,738 faults, of which 464,309 are
targets. The run at 4 threads, beside other work on the machine, gave:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - model, classes and fill assignments (405 gates, 10 without a closing
       assignment)
     - 464,309 targets
     - 84 s
   * - random patterns, low-power fill
     - 6,920 kept, 363,751 targets detected (78.3%)
     - 143 s
   * - SAT pass of 300 conflicts
     - 100,558 faults: 6,143 tests found, 10,936 untestable, 67,229 aborted,
       16,250 dropped as detected by earlier SAT patterns
     - 67 min

That run was stopped before the pass of 20,000 conflicts. We measured
where its time went on a sample of every 250th of the 100,558 faults that
the random phase left (403 faults, 300 conflicts, one fault to a CNF as in
that run):

.. list-table:: SAT calls of the sample, one CNF per fault
   :header-rows: 1

   * - result
     - faults
     - clauses, median
     - cone nodes, median
     - observed points, median
     - time per fault
   * - test found
     - 54
     - 11,241
     - 23
     - 1
     - 0.12 s
   * - untestable
     - 43
     - 7,721
     - 13
     - 1
     - 0.14 s
   * - aborted
     - 306
     - 31,491
     - 322
     - 14
     - 0.39 s

A profile of 30 aborted faults put 62% of the time into the encoding of
the CNF, 25% into loading it into the solver and 7% into the search. The
aborted faults lie in the datapaths: 155 in ``u_tree``, 96 in the six
lanes and 18 in ``u_combiner``. Their frame-2 cones are the 14-bit
log-add stages, whose operands after the launch pulse come from the
same arithmetic in frame 1. With 5,000 conflicts a fault, 120 of them
gave:

.. list-table:: 120 faults aborted at 300 conflicts, solved again at 5,000
   :header-rows: 1

   * - condition solved
     - test found
     - untestable
     - aborted
     - time per fault
   * - frame-1 value at the site alone
     - 120
     - 0
     - 0
     - 0.38 s
   * - frame-2 value at the site alone
     - 120
     - 0
     - 0
     - 0.34 s
   * - frame-2 stuck-at test from the launched state, no frame-1 value
     - 114
     - 0
     - 6
     - 0.69 s
   * - full transition test, unknown inputs preferred
     - 98
     - 7
     - 15
     - 0.76 s
   * - full transition test, no phase preference
     - 110
     - 8
     - 2
     - 0.61 s

Justification in either frame alone is easy. The hard part is the frame-2
propagation through the arithmetic, with its side inputs justified
through frame 1, and nearly every aborted fault has a test. The
preference for unknown inputs, which was meant to keep cubes small, slowed
the search: at 2,000 conflicts it found 53 tests for another 120 aborted
faults, and 79 without it. The cubes were about as large either way (a
median of 187 and 234 care bits for the faults solved at 300 conflicts).
A random phase that opens three or five gates in ten instead of one
detected fewer faults (355,245 and 345,428 against 363,751), so it was
left as it was.

Neighbouring faults share most of their good circuit, so a batch is now
solved in groups of 64 faults, one solver to a group (see Generation). On
two batches of 512 consecutive faults that the random phase left, at 4
threads on the loaded machine:

.. list-table:: Two batches of 512 faults
   :header-rows: 1

   * - batch
     - one CNF a fault, 300 conflicts
     - groups of 64, 2,000 conflicts
   * - from fault 30,000
     - 1 found, 3 untestable, 508 aborted, 35 s
     - 440 found, 18 untestable, 54 aborted, 46 s
   * - from fault 70,000
     - 512 aborted, 27 s
     - 494 found, 18 aborted, 35 s

A full run with the groups (``make atpg-transition``, passes of 1,000 and
10,000 conflicts, 4 threads, the machine loaded by other work) was stopped
after 55 minutes, before the end of its first pass, so it wrote no pattern
file and no class counts. Its progress, from the run's log and the status
file that it rewrites after each batch:

.. list-table:: Targets detected during the first SAT pass of 1,000 conflicts, groups of 64
   :header-rows: 1

   * - minutes from the start
     - targets detected
     - at-speed coverage
   * - 4 (random phase)
     - 363,751
     - 75.29%
   * - 17
     - 403,392
     - 83.49%
   * - 27
     - 411,177
     - 85.10%
   * - 33
     - 420,828
     - 87.10%
   * - 41
     - 438,356
     - 90.73%
   * - 53
     - 449,800
     - 93.10%

.. list-table:: Progress lines of the first pass
   :header-rows: 1

   * - minutes from the start
     - faults passed, of 100,558
     - found
     - untestable
     - aborted
     - dropped
   * - 18
     - 14,698
     - 3,046
     - 5,884
     - 1,310
     - 4,458
   * - 30
     - 43,891
     - 9,661
     - 8,032
     - 2,787
     - 23,411
   * - 38
     - 63,041
     - 16,274
     - 11,471
     - 2,975
     - 32,321

At the last point the test coverage was (449,800 + 88,038) / 571,189 =
94.16% and the fault coverage 90.28%, before compaction and before the
second pass. The 85% target was reached 27 minutes after the start. The
first pass did not end within 55 minutes, because its last batches took up
to four minutes each, so the whole run still does not fit 45 minutes at 4
threads. The second pass, the compaction, the class counts and ``make
atpg-repeat`` on the full design have not been run with the groups.
``make atpg-cases`` passed with them, including its repeat at 1 and 2
threads.

The last complete set is the random phase alone (``TRANSITION_CONFLICTS=0``),
which leaves the SAT top-off out and counts the faults it would have
targeted as aborted. It took 324 s at 4 threads.

.. list-table:: Transition faults by class, random phase alone
   :header-rows: 1

   * - class
     - slow-to-rise
     - slow-to-fall
   * - detected
     - 185,857
     - 177,894
   * - shift
     - 44,019
     - 44,019
   * - ``sram_out`` / ``sram_in``
     - 13 / 1,365
     - 218 / 1,405
   * - ``offchain``
     - 1,084
     - 1,106
   * - ``held``
     - 6,058
     - 3,583
   * - ``input`` / ``output`` / ``crossing``
     - 1,678 / 251 / 85
     - 1,660 / 251 / 85
   * - constant / redundant / unused
     - 25 / 5,797 / 405
     - 25 / 17,892 / 405
   * - aborted (not targeted)
     - 51,232
     - 49,326
   * - total
     - 297,869
     - 297,869

The redundant counts follow the stuck-at run, which has 5,800 redundant
stuck-at-0 and 17,846 stuck-at-1 faults after collapsing (the transition
counts are by site). At-speed coverage is 363,751 / 483,151 = 75.29%, test
coverage 79.10% and fault coverage 75.84%, with 5,056 patterns (5,010
``core_clk``, 46 ``reg_clk``). The first SAT pass above would have raised
at-speed coverage to 392,707 / 483,151 = 81.3% before its second pass.

.. list-table:: Weighted switching activity of the 5,056 patterns (fF, estimates from zero-delay activity)
   :header-rows: 1

   * - figure
     - low-power fill
     - random fill of the same care bits
   * - capture, mean
     - 66,703
     - 86,543
   * - capture, largest
     - 92,254
     - 110,494
   * - shift, mean
     - 7,558,520
     - 14,452,362
   * - shift, largest
     - 9,086,086
     - 15,356,099

``production.py`` on that set (147 s at 4 threads) credited 366,476 of the
394,881 stuck-at faults that the stuck-at run detects to the transition
patterns, and kept 5,641 of the 9,123 stuck-at patterns as the top-up for
the other 28,405. The production set of 10,697 patterns reaches 97.68%
stuck-at test coverage, the stuck-at run's figure, and takes 78.159 ms on
the tester against 66.6 ms for the stuck-at set alone. The same figures came
from ``make atpg-production`` on that set in run 23's build.

``make test-power-calibrate`` measured eight patterns of that set from their
own netlist activity (``doc/measurements.rst``) and set the capture
threshold at 58,884 fF and the shift threshold at 5.84 million fF. The
capture power follows the ATPG's activity closely (4.70 mW + 3.84e-4 mW/fF,
R2 0.9975), and by that fit 3,658 of the 5,056 patterns draw more than full
load (28.63 mW) in the launch-to-capture cycle, up to 40 mW. The shift power
(6.5 to 7.0 mW) follows no line, so the threshold is the bound through the
origin at pattern 0, which shifts in behind zeros, and it lies below most
patterns although no shift comes near the limit. ``make atpg-screen`` then
dropped 5,051 of the 5,056 patterns and began to target 357,209 faults again
one pattern each, which does not finish in the sign-off's time, so it was
stopped and no screened set exists. The transition STIL file, its
simulation and the production set of run 23 are therefore those of the
unscreened set. These power figures are estimates from zero-delay activity,
which counts no glitches.
``make atpg-repeat`` over the transition set ran only on the small netlist
(1 and 2 threads identical, seed 2 different). Run 23's ``make
atpg-transition`` at 6 threads gave the same counts as the earlier run at 4
(75.29%, 5,056 patterns), but its files were not compared byte for byte.

``make atpg-transition-random`` (random phase alone, as above) fills every
free bit at random instead. It reaches 78.99% at-speed coverage (381,637
detected), 82.23% test and 78.84% fault coverage, with 4,426 patterns
(4,385 ``core_clk``, 41 ``reg_clk``), in 261 s. The low-power fill thus costs
3.7 points of at-speed coverage and 630 patterns (14%) in the random phase,
for a mean capture activity 23% lower (66,703 against 86,543 fF).

Final set within the switching limits (run 24)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release run (layout run 24, the same layout as runs 20 and 23) generated
the final set with ``make atpg-screen`` at the calibrated thresholds
(capture 57,479.4 fF, shift 85,896,491.9 fF; doc/measurements.rst, Test
power), with passes of 1,000 and 3,000 conflicts at 8 threads, in 2,177 s:

.. list-table::
   :header-rows: 1

   * - step
     - result
     - time
   * - random patterns, one gate in twenty, those above the capture
       threshold discarded
     - 5,907 kept, 352,820 targets detected
     - 92 s
   * - SAT pass of 1,000 conflicts
     - 111,489 faults: 24,580 tests found, 12,543 untestable (192 not
       sorted), 5,183 aborted, none over the capture limit alone, 69,183
       dropped as detected by earlier patterns
     - 1,500 s
   * - SAT pass of 3,000 conflicts
     - 2,001 faults: 894 found, 307 untestable (57 not sorted), 780
       aborted, one over the capture limit alone, 20 dropped
     - 424 s
   * - compaction and limit check
     - 19,502 patterns (19,452 ``core_clk``, 50 ``reg_clk``), none above a
       threshold
     - 52 s

.. list-table:: Transition faults by class, final set of run 24
   :header-rows: 1

   * - class
     - slow-to-rise
     - slow-to-fall
   * - detected
     - 231,001
     - 219,948
   * - shift
     - 44,019
     - 44,019
   * - ``sram_out`` / ``sram_in``
     - 13 / 1,365
     - 218 / 1,405
   * - ``offchain``
     - 1,488
     - 1,513
   * - ``held``
     - 11,246
     - 10,027
   * - ``input`` / ``output`` / ``crossing``
     - 1,678 / 251 / 87
     - 1,660 / 251 / 86
   * - ``launch``
     - 108
     - 47
   * - constant / redundant / unused
     - 25 / 5,797 / 405
     - 25 / 17,892 / 405
   * - aborted
     - 386
     - 373
   * - ``power``
     - 0
     - 0
   * - total
     - 297,869
     - 297,869

At-speed coverage is 450,949 / 483,151 = 93.34%, against the target of 85%.
Test coverage is 94.36% and fault coverage 90.47%, with the shift class
(88,038) counted by the chain test on those lines only. The fault whose own
cube exceeded the capture limit was detected by a later pattern, so the
``power`` class is empty. Three faults have no test under every relaxation
but a testable stuck-at fault, and count as ``launch``.

The same generation without a limit, both passes included, on run 23's
netlist at 8 threads, gave 18,593 patterns at 93.34% at-speed coverage with
762 aborted faults, its capture activity up to 92,072 fF. The limit thus
costs 909 patterns (4.9%) and no coverage. That run's files were not kept.

Through the power fits, the final set's launch-to-capture cycle averages
12.08 mW with the low-power fill and would average 28.96 mW with random fill
of the same care bits (20,034 against 62,864 fF of mean capture activity),
and its shift 5.20 against 8.41 mW (estimates). ``production.py`` credited
the transition patterns with all but the stuck-at faults of a top-up of
1,045 stuck-at patterns: the production set of 20,547 patterns reaches
97.68% stuck-at test coverage and takes 150.245 ms on the tester at 100 MHz.

The first run of this generation merged a SAT cube that held the
``core_clk`` select alone with one that held the ``reg_clk`` select alone,
and two of its 19,501 patterns pulsed both domains in the ATPG's own
simulation, while their STIL procedure pulses ``core_clk`` only; the
netlist simulation failed them with 17 ``reg_clk`` flops each. A cube now
carries the other select as the complement. In run 24 no pattern changes a
flop of the domain it does not pulse (counted from the pattern file), and
every pattern passes on the netlist.

``make atpg-repeat`` on run 24's build at 4 threads, against the release
run's 4 threads for the stuck-at and calibration sets and 8 for the final
set, passed for all three sets (``ATPG_REPEAT_SETS`` ``stuck_at
transition`` in one run, ``limited`` in another beside it, with the same
limit file): the pattern files, fault lists, cubes and activity tables are
byte-identical, and the coverage reports equal but for their times line.
The repeat of the final set took 2,243 s at 4 threads. A run with another
seed was shown to differ on the small netlist only (``make atpg-cases``).

Pattern simulation
------------------

The netlist simulation reads the STIL files that go to the tester, so the
files handed off are the files simulated. ``scripts/stil_write.py`` writes a
STIL file (IEEE 1450) from one or more pattern files and the chain
description: signals and groups, the test pin settings, the 16 chains with
the inversion of every cell, a 10 ns shift table and one table per domain at
its functional period (``core_clk`` 1.25 ns, ``reg_clk`` 5 ns), the
procedures ``load_unload``, one capture procedure per domain for stuck-at
patterns and one launch-and-capture procedure per domain for transition
patterns, and then the patterns. ``make stil`` writes the stuck-at, the
transition and the production file, and ``make views`` copies them into
``views/``.

``scripts/stil_read.py`` parses the whole file and fails on any construct it
does not handle and on a file cut short. It holds the ports and chains to the
final netlist, and the procedures to the test procedure: the pulse spacing of
each domain, ``scan_en`` at least one shift period from each pulse, and the
resets held high through every shift and every launch and capture. It writes
the bench data of every ``N``-th pattern (``SCAN_TEST_EVERY``,
``TRANSITION_EVERY``, 1 by default), split into ``NETSIM_SHARDS`` (4) runs of
one thread each. ``tb/netlist/stil_test_tb.sv`` runs the file's own
procedures on the netlist: each pattern loads all chains at once, the inputs
are applied, the capture or the two pulses are given, and the unload is
compared bit by bit while the next pattern loads. Outputs are compared only
in stuck-at patterns, and bits that the ATPG gives as unknown are not
compared. The simulation runs at zero delay and checks the logic of the
patterns. No timing-annotated simulation was run, so the timing of the pulse
pairs rests on the capture-mode sign-off at SS and FF.

Each bad input must fail for its own reason:

* a file written from a chain description with two flops of chain 5 traded
  is refused, and with its true chains put back it fails in simulation
* a stuck-at fault planted in a copy of the netlist fails the pattern that
  first detects it
* a transition file cut short, one with the launch and capture 2.5 ns apart,
  and one whose launch and capture assert ``core_rst_n`` are refused
* one flipped expected bit of a transition pattern gives exactly that
  mismatch
* a copy of the netlist in which one net that a transition pattern claims
  rises one ``core_clk`` period late (a planted slow-to-rise) fails that
  pattern

``make stil-small`` runs the same targets and bad inputs on a small netlist
with the block's ports and 49 scan flops, whose sets its generator computes,
in about 10 s, and CI runs it.

.. list-table:: Pattern simulation on run 24's final netlist, 4 shards of one thread
   :header-rows: 1

   * - target and file
     - patterns
     - result
   * - ``make scan-test``, stuck-at STIL file
     - 9,123 (9,101 ``core_clk``, 22 ``reg_clk``)
     - pass, 107,250,075 bits compared, about 8 minutes of simulation
   * - ``make transition-test``, final transition set
     - 19,502 (19,452 ``core_clk``, 50 ``reg_clk``), each with its two
       pulses
     - pass, 226,920,145 bits compared, 11 minutes
   * - ``make production-test``, production file
     - the whole top-up set (1,045) and every 100th transition pattern,
       1,241 in all
     - pass, 14,565,599 bits compared
   * - traded chains, every 20th pattern
     - 457
     - refused by the reader; with the true chains put back, fail, 214
       mismatches in 115 patterns
   * - planted stuck-at fault
     - its first detecting pattern, 19
     - fail, 7 mismatches
   * - transition file cut at a third, a half and two thirds
     - 
     - refused, the file ends inside the pattern block
   * - launch and capture 2.5 ns apart, ``core_rst_n`` asserted in the
       launch and capture
     - 
     - refused
   * - one flipped expected bit in patterns 0 to 7
     - 8, in 4 shards
     - fail, exactly one mismatch, in exactly one shard
   * - planted slow-to-rise on net ``_6116_``, which pattern 13 claims
     - 13
     - fail, 5 mismatches; pass with the net on time

The table is run 24's, the release run, on the final set within the
switching limits; the stuck-at rows and the bad inputs of the stuck-at file
gave the same figures on run 23. (Run 23 simulated the random phase's 5,056
patterns, 58,804,672 bits, and planted its slow-to-rise on a net of pattern
39.) Every transition pattern fits well inside 30 minutes, so
``TRANSITION_EVERY`` stays at 1.

Memory BIST
-----------

``tb/netlist/bist_netlist_tb.sv`` runs in functional mode. It holds each reset
well past its minimum, reads ``IDCODE`` and an idle ``MBIST_STATUS``, then
shifts ``MBIST_START`` with session 0 and polls the three low bits of
``MBIST_STATUS`` until done. The final status must show done and pass with no
mismatch and no refusal. ``re_ready``, ``wm_ready`` and ``llr_valid`` must stay
low from the start of the run, whose core_clk cycle is taken from the fall of
``re_ready``. The polls are about 160 core_clk cycles apart, so the length of
the run is known to that step.

For the failure test the make target swaps one 256x128 macro of a copy of the
netlist for the faulty model (``FAULTY_MACRO``, ``metric_64qam_bank1`` by
default). The same bench must then fail and name that macro alone.

.. list-table::
   :header-rows: 1

   * - run
     - MBIST_STATUS
     - result
     - cycles to done
   * - corrected models
     - 0x0006
     - pass, no mismatch
     - 7,713 to 7,873
   * - faulty ``metric_64qam_bank1``
     - 0x0802
     - mismatch bit 11 only, no pass
     - 7,713 to 7,873

Three sessions of 2,560 accesses take 7,680 cycles. The rest is the read
pipeline, the session changes and the five tck edges that the status takes to
reach the TAP.

Four-state check
----------------

``tb/netlist/xcheck_tb.sv`` starts with every register unknown. The three
reset pins fall 0.1 ns after the start, so that the TAP's asynchronous reset
sees an edge, and each is released after its minimum length from the
interface specification (16 core_clk cycles, 8 reg_clk cycles, 20 ns of
``trst_n``). From the release on, every change of ``re_ready``, ``wm_ready``,
``llr_valid``, ``reg_ack``, ``reg_rdata``, ``tdo`` and ``scan_out`` is checked
for X and Z, through 4,000 idle core_clk cycles, reads of ``ID`` and
``STATUS``, a write and read of ``CARRIER_CFG`` 1, an ``IDCODE`` read through
the TAP and 1,000 more cycles. During each reset the stream handshakes and the
register port must be low from the third edge of their clock.

The RTL and the netlist pass, with every control output known for the
7,348 ns after the resets. On an earlier layout the netlist failed on
``scan_out`` alone: in functional mode each ``scan_out[i]`` was the last flop
of its chain, which holds data without a reset. The stitch script now ends
every chain in an AND gate with ``test_mode``, so ``scan_out`` is 0 outside
test mode, and the flush follows the gate.

Release 1.4 on the ECO netlist (run 25)
---------------------------------------

Every pattern set was generated again on the netlist of release 1.4's
functional ECO, with the same scripts, seeds and work limits as release 1.3
(``make eco1-test-patterns``), and every pattern was simulated from its STIL
file on that netlist. The 912 spare cells have tied inputs and open outputs, so
their faults are unobservable. The stuck-at ATPG gives them a class of their
own (``spare``) that leaves the denominator like the unused class.

.. list-table:: Coverage by class, release 1.3 (run 24) against release 1.4 (run 25)
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - stuck-at patterns, test coverage
     - 9,123, 97.68%
     - 9,316, 97.67%
   * - stuck-at detected (capture, shift)
     - 394,881, 63,257
     - 394,883, 63,257
   * - stuck-at ``offchain``, ``redundant``
     - 1,818, 23,584
     - 1,827, 23,585
   * - stuck-at ``spare``
     - none
     - 3,952
   * - transition patterns (``core_clk``, ``reg_clk``)
     - 19,502 (19,452, 50)
     - 19,684 (19,634, 50)
   * - at-speed, test, fault coverage
     - 93.34%, 94.36%, 90.47%
     - 93.33%, 94.36%, 89.87%
   * - transition detected, aborted
     - 450,949, 759
     - 450,935, 799
   * - transition ``offchain``, ``held``
     - 3,001, 21,273
     - 3,017, 21,256
   * - transition ``constant``, ``spare``
     - 50, none
     - 3,926, 76
   * - production set, stuck-at test coverage
     - 20,547 (1,045 top-up), 97.68%
     - 20,724 (1,040 top-up), 97.67%
   * - tester time at 100 MHz
     - 150.245 ms
     - 151.539 ms

The changes by class follow from the patch. The nine new ``offchain``
stuck-at faults and the sixteen transition faults are those of the new IDCODE
cone in the TAP, whose flops are off the chains. The raw-difference cone of
the combiner was rebuilt, which moves the detected and redundant counts by a
few faults. The 3,952 stuck-at faults of the spare cells leave the
denominator, so test coverage moves by 0.01 point while fault coverage, whose
denominator keeps them, falls from 92.84% to 92.10% (stuck-at) and from 90.47%
to 89.87% (transition). In the transition table the spare cells' 76 pin
faults take the spare class, and the 3,876 faults on their tie nets the
constant class, because the classification settles a site held by a tie
before it reads the stuck-at class. Both leave the denominator. The at-speed
target (85%) is met, and the production set's stuck-at test coverage lies
0.01 point below release 1.3's, within the 0.05 allowed.

* The stuck-at run took 854 s at 4 threads, the transition run within the
  limits 1,985 s at 8 threads (5,913 random patterns, passes of 1,000 and
  3,000 conflicts).
* Simulation from the STIL files passed for all 9,316 stuck-at patterns
  (109,518,946 bits), all 19,684 transition patterns with their two pulses
  (229,037,700 bits) and the 1,237 production patterns of the top-up set and
  every 100th transition pattern. Each bad input failed as in release 1.3:
  swapped chains (310 mismatches in 152 patterns), a planted stuck-at fault
  (6 mismatches in pattern 8), a flipped bit in each format and a planted
  slow-to-rise fault (5 mismatches in pattern 15).
* Memory BIST with its faulty-macro case, the scan flush and the four-state
  check pass on the ECO netlist from the patched copies of their benches.

Release 1.5 on the new layout (run 27)
--------------------------------------

Every pattern set was generated again, with the same scripts, seeds and work
limits, on the netlist of run 27, release 1.4's ECO on the base layout of
run 26 (``make eco1-test-patterns``), and every pattern was simulated from its
STIL file on that netlist. The base layout's own sets (run 26) gave the same
coverage to the hundredth (97.59%, 93.22% and 97.59%) with 9,165 stuck-at,
20,020 transition and 20,960 production patterns.

.. list-table:: Coverage by class, release 1.4 (run 25) against release 1.5 (run 27)
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.5
   * - stuck-at patterns, test coverage
     - 9,316, 97.67%
     - 9,187, 97.59%
   * - stuck-at detected (capture, shift)
     - 394,883, 63,257
     - 392,339, 63,083
   * - stuck-at ``offchain``, ``redundant``
     - 1,827, 23,585
     - 1,913, 24,065
   * - stuck-at ``held``, ``sram_out``
     - 6,286, 152 (release 1.3)
     - 6,465, 224
   * - stuck-at ``spare``
     - 3,952
     - 3,952
   * - transition patterns (``core_clk``, ``reg_clk``)
     - 19,684 (19,634, 50)
     - 19,870 (19,822, 48)
   * - at-speed, test, fault coverage
     - 93.33%, 94.36%, 89.87%
     - 93.22%, 94.27%, 89.68%
   * - transition detected, aborted
     - 450,935, 799
     - 447,186, 786
   * - transition ``offchain``, ``held``
     - 3,017, 21,256
     - 3,023, 21,633
   * - production set, stuck-at test coverage
     - 20,724 (1,040 top-up), 97.67%
     - 20,780 (910 top-up), 97.59%
   * - tester time at 100 MHz
     - 151.539 ms
     - 151.950 ms

The new synthesis and layout change every class a little, and the mends add
logic that scan cannot reach in the test setup. In capture ``trst_n`` is held
low, so ``trst_core`` refuses every BIST request and the decision's idle terms
(input buffers, open pair, banks and the transfers at the deciding edge)
observe nothing, and ``test_mode`` holds the handshakes' reset gates open. The
held class grows by 179 stuck-at faults against release 1.3, the off-chain
class by 86 and the SRAM-output class by 72, while the detected count falls by
2,716 in a denominator 2,357 smaller. Test coverage falls by 0.08 point, and
the production set's 97.59% misses the 97.63% (release 1.3's 97.68% less
0.05 point) that release 1.4 met, which release 1.6 mends. The at-speed
target (85%) is met.

* The stuck-at run took 1,098 s at 3 threads, the transition run within the
  limits 3,593 s at 4 threads, both on a machine shared with two sign-off
  runs.
* Simulation from the STIL files passed for all 9,187 stuck-at patterns
  (107,993,262 bits), all 19,870 transition patterns with their two pulses
  (231,175,467 bits) and the 1,110 production patterns of the top-up set and
  every 100th transition pattern (13,023,905 bits). Each bad input failed:
  swapped chains (312 mismatches in 143 patterns), a planted stuck-at fault
  (1 mismatch in pattern 44), a flipped bit in each format and a planted
  slow-to-rise fault.
* Memory BIST with its faulty-macro case, the scan flush and the four-state
  check pass on the netlist of run 27 from the patched copies of their
  benches.

Release 1.6 on the new layout (run 31)
--------------------------------------

Release 1.6 lets scan set the logic that release 1.5's mends had put out of
its reach. The handshake gates and the BIST refusal of ``trst_n`` take the
second stage of their synchronizer alone, a scan flop, instead of a term that
``test_mode`` held. With ``trst_n`` low in capture, ``trst_core`` no longer
refuses every request, so the BIST decision and its idle terms (input
buffers, open pair, banks, LLR buffer and the transfers at the deciding edge)
reach the controller's flops. Every pattern set was generated again, with the
same scripts, seeds and work limits, on the netlist of run 31, release 1.4's
ECO on the base layout of run 30 (``make eco1-test-patterns``).

.. list-table:: Coverage by class, release 1.5 (run 27) against release 1.6 (run 31)
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - stuck-at patterns, test coverage
     - 9,187, 97.59%
     - 9,423, 97.68%
   * - stuck-at detected (capture, shift)
     - 392,339, 63,083
     - 395,607, 63,145
   * - stuck-at ``offchain``, ``redundant``
     - 1,913, 24,065
     - 1,866, 23,835
   * - stuck-at ``held``, ``sram_out``
     - 6,465, 224
     - 6,273, 138
   * - stuck-at ``spare``, aborted
     - 3,952, 118
     - 3,952, 78
   * - transition patterns (``core_clk``, ``reg_clk``)
     - 19,870 (19,822, 48)
     - 19,725 (19,678, 47)
   * - at-speed, test, fault coverage
     - 93.22%, 94.27%, 89.68%
     - 93.71%, 94.66%, 90.12%
   * - transition detected, aborted
     - 447,186, 786
     - 453,955, 733
   * - production set, stuck-at test coverage
     - 20,780 (910 top-up), 97.59%
     - 20,693 (968 top-up), 97.68%
   * - tester time at 100 MHz
     - 151.950 ms
     - 151.313 ms

The held class falls by 192 faults, the SRAM-output class by 86 and the
off-chain class by 47, and the detected count rises by 3,268. The production
set's 97.68% meets release 1.3's 97.68% less 0.05 point (97.63%) again. The
same ATPG on the placed netlists before routing gave 97.58% for run 26 and
97.68% for the mended RTL.

* The stuck-at run took 1,094 s at 4 threads and the transition run within
  the limits 2,413 s at 8 threads, beside the ECO's release sign-off.
* Simulation from the STIL files passed for all 9,423 stuck-at patterns
  (110,767,236 bits), all 19,725 transition patterns with their two pulses
  (229,491,205 bits) and the 1,166 production patterns of the top-up set and
  every 100th transition pattern (13,682,527 bits). Each bad input failed:
  swapped chains (509 mismatches in 270 patterns), a planted stuck-at fault
  (1 mismatch in pattern 26), a flipped bit in each format and a planted
  slow-to-rise fault.
* Memory BIST with its faulty-macro case, the scan flush and the four-state
  check pass on the netlist of run 31 from the patched copies of their
  benches.

Bad inputs
----------

Each check was seen to fail on a spoiled input. The netlist cases are made
from the current netlist by ``tests/cases/netsim/spoil_netlist.py``, so they
follow a rebuild.

.. list-table::
   :header-rows: 1

   * - case
     - spoiled
     - caught by
   * - ``cut_chain``
     - SI of a flop in the middle of chain 5 tied low
     - trace, chain 5 reaches nothing
   * - ``crossed_domains``
     - first reg_clk flop and a core_clk flop of chain 0 trade places
     - trace, core_clk feeds reg_clk without a lockup latch
   * - ``scan_enable_low``
     - SE of a flop in the middle of chain 7 tied low
     - shift, chain 7 fails
   * - ``gate_test_low``
     - test enable of the clock gate ahead of a chain 9 flop tied low
     - shift, 4 chains fail (run 19)
   * - ``unreset_head_valid.sed``
     - stream buffer head valid bit without reset (RTL)
     - four-state check, ``llr_valid`` unknown
   * - faulty SRAM model
     - bit 77 of word 90 of ``metric_64qam_bank1`` stuck at 0
     - BIST, mismatch bit of that macro only
   * - ``atpg-screen`` without ``ATPG_WSA_LIMIT``, with a missing file and
       with ``tests/cases/atpg/bad_limit.txt``
     - no limit file, or a line without its figure
     - the screen refuses to run
   * - ``atpg-repeat ATPG_REPEAT_SETS=transition ATPG_REPEAT_SEED=2``
     - another seed for the transition run
     - the pattern files, fault lists and reports differ
   * - ``tests/cases/atpg/flip_unload.py``
     - the first known unload bit of pattern 1 inverted
     - ``simulate_small.py``, one mismatch
   * - transition set with ``core_rst_n 0`` on its held line
     - a reset asserted in every pattern
     - ``atpg-production`` refuses the set
   * - ``production.py --topup-limit 0``
     - no top-up patterns
     - production coverage below the stuck-at run's

Running
-------

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - time
   * - ``scan-flush``
     - chain trace and shift of every chain
     - 6 s
   * - ``bist-netlist``
     - BIST session 0 with the corrected models
     - 2 s
   * - ``bist-netlist-faulty``
     - the same with the faulty model, which must fail
     - 3 s
   * - ``xcheck``
     - four-state check on the RTL (``xcheck-rtl``) and the netlist (``xcheck-netlist``)
     - 1 s
   * - ``netsim-cases``
     - the spoiled netlists and RTL above, which must fail
     - 80 s
   * - ``atpg-cases``
     - the stuck-at, transition, screen, production and repeat targets on
       ``tests/cases/atpg/small.v``, ``simulate_small.py`` on both
       transition sets, and the ATPG's bad inputs above
     - 270 s

The targets are defined in ``tools/netsim.mk``, and logs go to
``netsim/logs`` in the build folder. A missing netlist, an unparsed netlist statement or a
simulator error fails the target.

Not covered
-----------

* The faults detected by the shift are counted from the chain structure,
  not simulated. The macro side of the read multiplexers is exercised only
  by the memory BIST, which is not graded as a stuck-at test.
* The shift checks the chains against the netlist they were traced from. Two
  flops of one clock that trade places inside a chain still shift correctly,
  and only the pattern simulation sees them.
* Only BIST session 0 is run. Sessions 1 to 3 alone, refusal and a ``trst_n``
  during a request are left to the unit bench.
* The four-state check applies the three resets together. Each reset alone,
  in mid-traffic and from a random start is left to the top-level testbench.
