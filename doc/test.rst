Scan, memory BIST and reset simulations
=======================================

The block is tested through 16 scan chains of SDFH flops, a March C- memory
BIST started from the TAP, and its resets. We check all three in simulation on
the final netlist, and the resets also on the RTL. The netlist is read from
``final/diorite_mld.v`` in the build folder unless ``NETSIM_NETLIST`` names
another, and nothing about the chains is taken from the flow's settings. Every
figure below is read off the netlist or the simulation each time, and those
quoted here come from the final netlist of layout run 9; runs 10 and 11 gave the same, and
the stuck-at figures are run 11's.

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
   * - 0 to 2
     - 762
     - no
     - core_clk
   * - 3 to 11, 13 to 15
     - 761
     - yes
     - core_clk
   * - 12
     - 761
     - yes
     - 68 reg_clk flops, lockup latch ``scan_lockup_12``, 693 core_clk flops

All 16 chains shifted without a mismatch, with 65 or 66 bits checked on each
(12,179 flops and one latch, 826 tester cycles at 10 ns).

Stuck-at patterns
-----------------

``scripts/atpg`` holds an ATPG of our own.
``atpg.py`` reads the final netlist, the cell functions from the kit's SS
Liberty files and the chain description that ``scripts/scan_chains.py --scan``
traces from the netlist. It builds a model of the capture cycle in which each
scan flop is an input (its loaded value) and an output (its value after the
capture pulse). A bit-parallel three-valued fault simulator in C++
(``faultsim.cpp``, compiled into ``atpg/`` in the build folder) grades 64
patterns at a time. Faults left by the random patterns are targeted by four SAT workers
(python-sat) on a dual-rail CNF of the fault's fan-out cone and the fan-in of
that cone, with good and faulty copies and clauses that require a path of
differing values from the fault to an observed point. The cubes found are
merged every few seconds, filled at random and fault-simulated, and the faults
they detect are dropped from the workers' lists. The pattern set is then
compacted by reverse-order fault simulation.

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

.. list-table:: Final netlist of layout run 11, ``make atpg`` of commit aa3de29, 4 threads
   :header-rows: 1

   * - class
     - faults
   * - detected by the capture patterns
     - 426,598
   * - detected by the scan shift (chain links, clock pins and tree, scan-enable tree stuck at 0)
     - 66,310
   * - SRAM shadow, seen or set only through the macros (memory BIST)
     - 20,327
   * - TAP off the chains
     - 1,830
   * - synchronizer first stages
     - 42
   * - tie cells
     - 8
   * - held by ``test_mode`` and the TAP pins
     - 41
   * - held by ``scan_en`` low in capture
     - 226
   * - no load
     - 304
   * - proven untestable by SAT, reason not sorted
     - 29,430
   * - aborted (SAT conflict limit or time budget)
     - 2,479
   * - total, collapsed (778,912 pin faults before collapsing)
     - 547,595

Test coverage is 99.50% (detected over total less untestable) and fault
coverage 90.01%, with 7,462 patterns. The run took 818 s, of which 722 s went
to SAT. The shift class is counted from the chain structure, not simulated.
The SRAM class rests on the macros as black boxes, so its size is an
estimate. The SAT step proved 33,536 faults untestable, and the sorting by
reason stops after 60 s, so 29,430 of them keep no reason. Most of these lie
behind the SRAMs or flops off the chains, which are unknown in capture; a run
that sorted them all (on run 10's netlist, without the time limit) put 25,285
of 31,000 such faults there. The run is not exactly repeatable, because the
workers return faults in an order that follows the machine's load.

On run 10's netlist, commit ea3dc78's version of the ATPG, with one SAT
worker and no path clauses, reached 92.48% test coverage in 1,060 s, with
39,240 faults aborted when its SAT budget ran out.

Pattern simulation
------------------

``tb/netlist/scan_test_tb.sv`` runs the first 16 ``core_clk`` patterns and
the first 4 ``reg_clk`` patterns on the netlist (``SCAN_TEST_COUNT``).
``scripts/atpg/scan_data.py`` turns them into ``$readmemh`` files through the
chain description. Each pattern is loaded into all chains at once with both
clocks pulsed, the inputs are applied with ``scan_en`` low, the outputs are
compared, one capture clock is pulsed, and the unload is compared bit by bit
while the next pattern loads. Bits that the ATPG gives as unknown are not
compared.

.. list-table:: ``make scan-test``, final netlist of layout run 11
   :header-rows: 1

   * - run
     - result
   * - 20 patterns
     - pass, 241,797 bits compared
   * - chain description with two core_clk flops of chain 5 traded
     - fail, 14 mismatches
   * - netlist with one detected fault planted (``_07524_/A`` tied to 0)
     - fail, 2 mismatches

Only 20 of the 7,462 patterns run in simulation, and the primary inputs stay
applied during the next load, which the ATPG's model assumes does no harm.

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

* Capture mode is not simulated, and no ATPG patterns are run.
* The shift checks the chains against the netlist they were traced from. Two
  flops of one clock that trade places inside a chain still shift correctly
  and are not seen. A chain order written by the flow with the netlist would
  let the trace compare against it.
* Only BIST session 0 is run. Sessions 1 to 3 alone, refusal and a ``trst_n``
  during a request are left to the unit bench.
* The four-state check applies the three resets together. Each reset alone,
  in mid-traffic and from a random start is left to the top-level testbench.
