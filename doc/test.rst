Scan, memory BIST and reset simulations
=======================================

The block is tested through 16 scan chains of SDFH flops, a March C- memory
BIST started from the TAP, and its resets. We check all three in simulation on
the final netlist, and the resets also on the RTL. The netlist is read from
``final/diorite_mld.v`` in the build folder unless ``NETSIM_NETLIST`` names
another, and nothing about the chains is taken from the flow's settings. Every
figure below is read off the netlist or the simulation each time, and those
quoted here come from the final netlist of release 1.1 (layout run 12, the
working build, which layout run 13 rebuilt from a clean checkout).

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
   * - 0 to 3
     - 656
     - no
     - core_clk
   * - 4 to 11, 13 to 15
     - 655
     - yes
     - core_clk
   * - 12
     - 655
     - yes
     - reg_clk flops, lockup latch ``scan_lockup_12``, then core_clk flops

All 16 chains shifted without a mismatch (10,484 flops and one latch, 720
tester cycles at 10 ns). Release 1.0 had 12,179 flops in chains of 761 and
762.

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
from the fault to an observed point. The first pass allows 300 conflicts a
fault and the second 1,000 (``ATPG_CONFLICTS``) for the faults aborted in the
first. Each pass takes its faults in a fixed order, in batches of 512 that are
still undetected. The workers solve a batch, the cubes they return are merged
in fault order, each merged cube is filled twice at random from the seeded
generator, and the block is fault-simulated before the next batch starts, so
the next batch skips what it detects. The pattern set is then compacted by
reverse-order fault simulation.

Every limit is a count of conflicts or faults and no step reads the clock, so
a run depends only on the netlist, the chain description and the seed. Two
runs give byte-identical pattern files and fault lists at any thread count.
``make atpg-repeat`` runs the ATPG again into ``atpg/repeat`` and fails unless
the pattern file, the fault list, the two untestable reports and the coverage
report (less its line of times) are identical.

Coverage convention
~~~~~~~~~~~~~~~~~~~

We state coverage by the usual ATPG convention:

* test coverage = detected / (all faults - constant - redundant - unused)
* fault coverage = detected / all faults

Only faults that no test can detect in the netlist leave the denominator.
Faults behind an SRAM, on flops off the chains, held by the test pins, and
aborted faults all count against test coverage. Faults detected by the
shift count as detected.

.. list-table:: Release 1.1 by the usual convention (final netlist of layout run 12)
   :header-rows: 1

   * - figure
     - faults
     - share
   * - all faults, collapsed
     - 460,485
     -
   * - less constant (8) and redundant (21,793)
     - 438,684
     -
   * - detected (356,952 by capture, 56,944 by shift)
     - 413,896
     - 94.35% test coverage, 89.88% fault coverage
   * - behind an SRAM
     - 21,850
     - 4.98%
   * - off the chains
     - 1,949
     - 0.44%
   * - held by test mode
     - 310
     - 0.07%
   * - aborted
     - 679
     - 0.15%

Release 1.1 stands under the usual 95%. The faults behind an SRAM are most
of the gap: 4,504 lie in the wrappers, 13,136 in the top-level bank logic
and 4,210 in the units.

Untestable faults
~~~~~~~~~~~~~~~~~

When SAT proves a fault untestable, the same CNF is solved again under
assumptions that switch on three relaxations of the capture model. The
first relaxation that admits a test names the class, in this order:

.. list-table::
   :header-rows: 1

   * - class
     - SAT definition
     - structural cases
   * - behind an SRAM
     - a test exists once the macro outputs are free inputs and the macro
       inputs are observed
     - the fault's fan-out reaches macro inputs and no observed point, or
       its site is unknown in capture with macro outputs and no free input
       in its fan-in
   * - off the chains
     - a test exists once, in addition, the flops off the chains (TAP and
       synchronizer first stages) are free inputs and their inputs observed
     - the same with those flops, and the clock cells of ``tck``
   * - held by test mode
     - a test exists once, in addition, ``test_mode``, ``scan_en``,
       ``trst_n``, ``tck``, ``tms`` and ``tdi`` are free
     - the site takes its stuck value in every capture with those ports
       held (three-valued propagation)
   * - constant
     - with all three relaxations the site still cannot take the opposite
       value of its stuck value
     - tie cells and nets that the ties alone hold constant
   * - redundant
     - the site can be excited, but no assignment of the relaxed model
       propagates the fault
     - the fault's fan-out reaches no observed point and no macro or
       off-chain flop input

The structural checks run first and in the order of the table. Each sorting
call is limited to 3,000 conflicts. A fault whose targeting or sorting
reaches its limit is aborted, and aborted faults count against the test
coverage.

The run writes ``untestable.csv``, the untestable faults by unit (the first
part of the instance name, with ``(top)`` for cells without a unit prefix
and for the ports) and class, and ``redundant.txt``, the redundant faults grouped by the
register that the cell's name gives or, for logic, by the nearest scan flop in
its fan-out (breadth first, then in name order). Faults on a cell input that
shares its net with another input of the same cell, and faults on cells that
reach no flop or port, are listed by unit instead. The lane index is folded,
so the six lanes share their groups.

Results
~~~~~~~

.. list-table:: Final netlist of release 1.1 (layout run 12), ``make atpg``, seed 1, 4 threads
   :header-rows: 1

   * - class
     - faults
   * - detected by the capture patterns
     - 356,952
   * - detected by the scan shift (chain links, clock pins and tree, scan-enable tree stuck at 0)
     - 56,944
   * - behind an SRAM
     - 21,850
   * - off the chains
     - 1,949
   * - held by test mode
     - 310
   * - constant
     - 8
   * - redundant
     - 21,793
   * - aborted (666 in targeting, 13 in sorting)
     - 679
   * - total, collapsed (654,556 pin faults before collapsing)
     - 460,485

By the usual convention (see below) test coverage is 94.35% (413,896
detected of 438,684 faults, all less the constant and redundant ones) and
fault coverage 89.88%, with 7,809 patterns. The 99.84% that this run printed
divided by the faults testable under the test setup, leaving the SRAM,
off-chain and held classes out of the denominator, and no longer stands as
a test coverage figure. The run took 630 s, of which 556 s went
to SAT, beside the sign-off of the same build. The shift class is counted
from the chain structure, not simulated, and the SRAM class rests on the
macros as black boxes, so its size is an estimate. On release 1.0's final
netlist the same script gave 99.75% and 90.04% with 8,147 patterns and every
untestable fault sorted, where release 1.0's own run gave 99.50% and 90.01%
with 29,430 faults unsorted.

.. list-table:: Untestable and aborted faults by unit, release 1.1 (``untestable.csv``)
   :header-rows: 1

   * - unit
     - SRAM
     - off chains
     - held
     - constant
     - redundant
     - aborted
   * - ``u_whiten``
     - 507
     - 0
     - 0
     - 0
     - 2,785
     - 343
   * - ``u_lane[0]`` to ``u_lane[5]``
     - 0
     - 0
     - 0
     - 0
     - 10,171 (1,578 to 1,798 each)
     - 140
   * - ``u_lane_input``
     - 391
     - 0
     - 0
     - 0
     - 275
     - 10
   * - ``u_tree``
     - 618
     - 0
     - 0
     - 6
     - 3,778
     - 147
   * - ``u_posterior``
     - 883
     - 0
     - 0
     - 1
     - 414
     - 0
   * - ``u_combiner``
     - 1,759
     - 0
     - 0
     - 1
     - 1,144
     - 28
   * - ``u_sequencer``
     - 2
     - 0
     - 0
     - 0
     - 617
     - 3
   * - ``u_regs``
     - 0
     - 14
     - 0
     - 0
     - 382
     - 0
   * - ``u_tap``
     - 0
     - 1,854
     - 0
     - 0
     - 0
     - 0
   * - ``u_mbist``
     - 50
     - 31
     - 38
     - 0
     - 51
     - 0
   * - SRAM wrappers (10)
     - 4,504
     - 0
     - 0
     - 0
     - 0
     - 0
   * - reset synchronizers (4)
     - 0
     - 28
     - 6
     - 0
     - 0
     - 2
   * - top level
     - 13,136
     - 22
     - 266
     - 0
     - 2,176
     - 6
   * - total
     - 21,850
     - 1,949
     - 310
     - 8
     - 21,793
     - 679

Most top-level cells are buffers that the layout added, so their faults
belong to the unit they buffer. Of the 21,793 redundant faults, 20,787 lie on
a cell input that shares its net with another input of the same cell
(synthesis uses an AO32 with A2 and A3 on one net as an AO22, for example),
which leaves the non-controlling fault of each such pin redundant, and 198 on
cells whose output reaches no flop or port. The remaining 808 are logic, in
groups of at most 41 faults by register in ``redundant.txt``: the candidate
and distance stages of the lanes (``u_lane[*].u_unit.g_stage[2]`` and
``[3]``), the stored slices of ``u_tree`` and one slice of ``u_lane_input``.
These are bits whose value range the arithmetic narrows, such as low bits of
sums of squares and bits next to an ``INF`` cap. We have not traced each group
to an RTL range argument, so no logic was removed for it. Release 1.0's
largest groups, the sign logic of the Gram sums in the whitening (up to 83
faults), left with the rewritten whitening.

Pattern simulation
------------------

``tb/netlist/scan_test_tb.sv`` runs every ``SCAN_TEST_EVERY``-th pattern of
the set, from the first, on the netlist. The default of 2 takes every second
one, and the first pattern of a capture clock that the stride misses is
added. ``scripts/atpg/scan_data.py`` turns them into ``$readmemh`` files
through the chain description. Each pattern is loaded into all chains at once
with both clocks pulsed, the inputs are applied with ``scan_en`` low, the
outputs are compared, one capture clock is pulsed, and the unload is compared
bit by bit while the next pattern loads. Bits that the ATPG gives as unknown
are not compared. The two bad inputs run every 20th pattern
(``SCAN_TEST_CASE_EVERY``), and the planted fault is a detected input-pin
fault whose first detecting pattern is among them.

.. list-table:: ``make scan-test``, release 1.1 netlist, patterns of the run above
   :header-rows: 1

   * - run
     - result
   * - every second pattern (3,905 of 7,809)
     - pass, 40,204,222 bits compared
   * - every 20th pattern, chain description with two core_clk flops of chain 5 traded
     - fail, 332 mismatches
   * - every 20th pattern, netlist with one detected fault planted
     - fail, 276 mismatches

A pattern costs about 0.12 s of simulation on 4 threads, so the half set
takes about 8 minutes and runs beside the sign-off in ``make signoff``. On
release 1.0's netlist all 8,147 patterns of the same script passed
(97,728,533 bits). The primary inputs stay applied during the next load,
which the ATPG's model assumes does no harm.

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
     - shift, 65 mismatches on chain 7
   * - ``gate_test_low``
     - test enable of the clock gate ahead of a chain 9 flop tied low
     - shift, mismatches on 5 chains
   * - ``unreset_head_valid.sed``
     - stream buffer head valid bit without reset (RTL)
     - four-state check, ``llr_valid`` unknown
   * - faulty SRAM model
     - bit 77 of word 90 of ``metric_64qam_bank1`` stuck at 0
     - BIST, mismatch bit of that macro only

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

The targets are defined in ``tools/netsim.mk``, and logs go to
``netsim/logs`` in the build folder. A missing netlist, an unparsed netlist statement or a
simulator error fails the target.

Not covered
-----------

* Half of the stuck-at patterns run on the netlist, and the faults detected
  by the shift are counted from the chain structure, not simulated.
* The shift checks the chains against the netlist they were traced from. Two
  flops of one clock that trade places inside a chain still shift correctly,
  and only the pattern simulation sees them.
* Only BIST session 0 is run. Sessions 1 to 3 alone, refusal and a ``trst_n``
  during a request are left to the unit bench.
* The four-state check applies the three resets together. Each reset alone,
  in mid-traffic and from a random start is left to the top-level testbench.
