Scan, memory BIST and reset simulations
=======================================

The block is tested through 16 scan chains of SDFH flops, a March C- memory
BIST started from the TAP, and its resets. We check all three in simulation on
the final netlist, and the resets also on the RTL. The netlist is read from
``final/diorite_mld.v`` in the build folder unless ``NETSIM_NETLIST`` names
another, and nothing about the chains is taken from the flow's settings. Every
figure below is read off the netlist or the simulation each time, and those
quoted here come from the final netlist of layout run 9; run 10 gave the same.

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
