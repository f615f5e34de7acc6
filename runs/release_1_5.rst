Release 1.5: reset entry and BIST acceptance mended, laid out again (runs 26 and 27)
====================================================================================

Release 1.5 mends two faults at the ports that lost transfers which a source
had handed over. Both need RTL changes, so we changed ``rtl/`` and laid the
design out again from synthesis (run 26) rather than patching release 1.4's
database. Release 1.4's functional ECO (the LLR order of TS 36.211, IDCODE
0x2D10D001 and 912 spare cells) then runs unchanged, from the same patches in
``eco/`` and the same scripts, on run 26's final database (run 27). Run 27's
build, ``build/eco1``, is the hand-off. A functional ECO of the mends on
release 1.4's database would have needed release 1.3's database rebuilt first,
a second ECO on top of the first and a third sign-off configuration, while the
new layout closed in one pass with the flow's settings unchanged.

Faults
------

Reset entry. A reset pin that falls between two clock edges reaches the
synchronizer's first stage at the first edge and its second stage at the
second, so the synchronized reset rises after the second edge and clears the
registers at the third. The stream buffers' ``ready_q`` and ``head_valid``
and the register port's ``reg_ack`` and ``reg_rdata`` were such registers, so
``re_ready``, ``wm_ready``, ``llr_valid`` and ``reg_ack`` were still high
when the third edge sampled them. An RE or matrix transferred there went into
a buffer that the same edge cleared. The locked top-level bench now checks the
value that the third edge samples, and on release 1.4's RTL it failed in five
runs:

.. code-block:: text

   framing         BENCH FAIL at 19274.375 ns: handshake high in core reset: re_ready 1 wm_ready 1 llr_valid 1
                   BENCH FAIL at 19274.375 ns: case cut_slot1 LLR word 0: expected 0000817f817f7f7f, seen 0001db05fe2304fe
   reset_core      BENCH FAIL at 6551.875 ns: handshake high in core reset: re_ready 1 wm_ready 1 llr_valid 0
   reset_reg       BENCH FAIL at 1393.310 ns: register port active in reg reset: reg_ack 1 reg_rdata 00000000
   reset_trst      BENCH FAIL: 1 failures
   resets seed 1   BENCH FAIL: 1 failures

BIST acceptance. The request was decided on ``sequencer_empty``, a flop that
showed the cycle before and did not look at the RE and matrix buffers, and
``accept`` set ``hold`` at the deciding edge, after which ``ready_q`` fell one
edge later. A pair whose slot-0 matrix the framing took at the edge before
the decision was therefore accepted into a run, and the transfers at the two
edges after the decision went into buffers that the held sequencer never
read.

Mends
-----

* ``mld_reset_sync`` gives its synchronized reset without the test-mode
  bypass as a second output. It gates ``re_ready``, ``wm_ready`` and
  ``llr_valid`` at the top and ``reg_ack`` and ``reg_rdata`` in
  ``mld_regs_port`` from the moment it rises, so the third edge samples them
  low. A first-stage tap would have cleared the flops an edge earlier too, but
  the crossing rules allow a synchronizer's first stage to feed only its
  second. In test mode the pins reach the flops directly, as before.
* The sequencer gives ``idle``, the present cycle's state: no head in either
  input buffer, no open pair, no LLR word held, every tone and metric bank
  free. The BIST decision takes ``idle`` and no RE or matrix transfer at the
  deciding edge itself. The accepting edge clears the three buffers' ready
  flops (``stream_hold``) and starts the engine, whose clock gate opens on the
  accept, so done still rises in the 2,565th cycle after ``re_ready`` falls.
* The ``start`` flop of the BIST controller is gone, and the register port's
  flops are named ``ack_q`` and ``rdata_q`` (the crossing entry follows).

Benches
-------

The lock's copy of ``tb/diorite_mld_tb.sv`` checks the handshakes on the value
that the third edge of a reset samples (the second in test mode), and resumes
a cut case two edges after the reset is asserted. On the mended RTL all twelve
runs pass in the simulator and in the sign-off's bench and gatesim checks.

``tb/diorite_mld_bist_accept_tb.sv`` offers one pair at each core_clk offset
from -16 to +32 around the rising ``tck`` edge that leaves Update-DR of
``MBIST_START`` (``doc/verification.rst``, BIST acceptance bench).

.. code-block:: text

   mended RTL       refused at offsets -16 to 5 (22), accepted at 6 to 32 (27), no ACCEPT FAIL
   before the mend  refused at -16 to 2 (19), accepted at 3 to 32 (30)
                    ACCEPT FAIL offset 5: run accepted (BIST_STATUS 00004001) after 2 matrix and 2 RE transfers, edges 5 to 6
                    bist-accept-bad-input: 4 ACCEPT FAIL lines before the mend

The unit benches follow the new ports. The register bench now checks from
the third edge, as its comment always said; it had counted from the fourth.
The memory BIST bench left a compare due from a read that a core reset cut,
which the earlier start of the engine exposed, and now drops it.

Base layout (run 26)
--------------------

Synthesis gave 77,360 cells with 11,764 registers (the sign-off counts 77,350
against the goal of 77,368). The flow ran with release 1.3's settings and
scripts, unchanged, and closed in one pass:

============  ========  ========  =========  ==========  ===========
Stage         WNS (ns)  TNS (ns)  Hold (ns)  Area (um2)  Utilization
============  ========  ========  =========  ==========  ===========
global place  -0.022    -0.21     -0.006     24,139      52.2%
placed        +0.035    0.00      +0.006     24,228      52.4%
clock tree    +0.024    0.00      +0.020     24,777      53.6%
global route  +0.019    0.00      +0.020     24,864      53.8%
routed        +0.026    0.00      +0.021     25,018      54.1%
final         +0.026    0.00      +0.021     25,018      54.1%
============  ========  ========  =========  ==========  ===========

Global routing wrote no congestion report, since no edge overflowed, and
detailed routing ended with no violation. The timing ECO stage left every
figure as it found it. The new reset gates put each synchronizer's second
stage on the paths to the handshake ports, and the sign-off's port-register
skew, 15.3 ps against 30 ps, holds them.

ECO on the base layout (run 27)
-------------------------------

The patched copy of the sources synthesized to 77,073 cells with the same
11,764 registers. ``scripts/functional_eco.py`` found the same 78 registers
with a new next state as in release 1.4, and the stage placed the same 912
spare cells in 38 clusters. The gate names of the new synthesis differ, so the
frozen table's list of removed cells was written again from the new ECO record
(``build/eco1/eco/netlist.txt``).

==================================  ====================  ====================
ECO figure                          release 1.4 (run 25)  release 1.5 (run 27)
==================================  ====================  ====================
registers with a new next state     78                    78
output bits on existing nets        48                    48
cones copied                        30                    30
net matches proved, refuted by SAT  58, 9                 61, 10
cells added (and spare cells)       77 (912)              74 (912)
dead gates removed                  70                    75
start cells moved or resized        0                     0
nets rerouted by the stage          262                   259
touched paths, setup and hold       +69.3, +19.4 ps       +66.7, +17.6 ps
flow's slack after the stage        +0.026, +0.019 ns     +0.026, +0.018 ns
==================================  ====================  ====================

Sign-off
--------

``signoff/diorite_mld.toml`` on run 26 and ``signoff/diorite_mld_eco1.toml``
on run 27 each gave SIGNOFF PASS in a whole run with ``--record``
(``runs/signoff_report_1_5.rst``), 28 and 29 checks passed. The base layout's
wire length fell from 503,152 to 482,308 um, beyond the record check's 2%, so
the rows were written again. Both runs read the sources of commit c9fe609.
The ECO's run started at b1217a5, which differs only in the mutant proof's
sequencer miter.

Both whole runs left a new survivor, mutant 2, the reset gate of
``reg_rdata`` stuck open. The locked bench's register resets cut writes,
whose read data is 0, so no run could see it. The register reset bench
(``tb/diorite_mld_reg_reset_tb.sv``) was written for it, and ``signoff run
signoff/diorite_mld.toml --only bench,mutants`` on run 26 with that bench as an
extra bench passed with 28 of 30 and 19 of 20 mutants killed, every bench
counted, survivor 2 among the killed. The same run on run 27 (``signoff/diorite_mld_eco1.toml``, ``build/signoff/mutants27``), stopped once by mistake with the test-power run and started again, passed as well: 28 of 30 and 19 of 20, survivors 14, 20 and 94 left, which ``make mutant-proof`` proves equivalent.

Own scripts, each on run 27: ``make check-views parent-timing`` (770, 806
and 802 slacks compared, each bad input failing for its own reason),
``scan-flush`` (16 chains, 792 cycles), ``bist-netlist`` and its faulty case
(``metric_64qam_bank1`` alone), ``xcheck`` on the patched RTL and the netlist,
``clock-insertion``, ``power-ratios``, ``bist-power``, ``bist-power-cells``,
``outline-check``, ``netlist-targets`` and ``eco1-compare`` (the abstract LEF
equals run 26's byte for byte, and the chain description differs only in its
first line). All passed.

The parent timing check printed only its first 20 faults, and its bad input
of the shift view read as the functional one is recognized by the
unconstrained ``scan_out`` lines. The new reset gates moved the setup of
``llr_valid``, ``re_ready`` and the register outputs in that bad input, which
pushed those lines past the twentieth, so the check first failed for another
reason. It now prints every fault.

Release 1.4 against release 1.5
-------------------------------

======================================  =====================  =======================
Figure                                  release 1.4 (run 25)   release 1.5 (run 27)
======================================  =====================  =======================
setup at SS (func, capture, bist)       +0.035 ns              +0.033 ns
setup at SS (shift)                     +0.321 ns              +0.184 ns
hold at FF, at SS                       +0.019, +0.048 ns      +0.017, +0.045 ns
synthesized cells (sign-off count)      76,959                 77,063
placed cells                            89,918                 89,061
cell area                               12,391.3 um2           12,276.4 um2
wire length                             504,672 um             484,003 um
utilization                             54.5%                  54.3%
cells added, removed, moved; rerouted   989, 70, 0; 382        986, 75, 0; 387
power at TT, SRAM estimate              65.71 mW               65.20 mW
IR drop, worst rail                     1.34%                  1.42%
core_clk insertion at SS, skew          198 to 263, 31.2 ps    201 to 265, 28.9 ps
full, partial, idle (standard cells)    25.91, 7.82, 1.38 mW   25.40, 7.74, 1.47 mW
stuck-at patterns, test coverage        9,316, 97.67%          9,187, 97.59%
transition patterns, at-speed coverage  19,684, 93.33%         19,870, 93.22%
production set, coverage, tester time   20,724, 97.67%, 151.5  20,780, 97.59%, 152.0
                                        ms                     ms
worst test cycle against full load      28.07 mW, 98.0%        27.80 mW, 98.9% (26)
test-cycle drop at 1.25 times           1.27%, 1.18%           1.41%, 1.59% (run 26)
lines, branches                         99.6%, 99.0%           99.6%, 99.0%
mutants, every bench counted            28 of 30, 19 of 20     27 (28 with the new bench) of 30, 19 of 20
CI                                      14.5 to 18.9 min       18.5 min
======================================  =====================  =======================

Not done or open
----------------

* The production set's stuck-at test coverage, 97.59%, misses the 97.63%
  that release 1.4 was held to (release 1.3's 97.68% less 0.05 point). The
  mends' logic is partly out of reach of scan in the test setup
  (``doc/test.rst``, Release 1.5). It stands in ``signoff/pending``, after one
  attempt; no test point was added.
* Both whole sign-off runs predate the register reset bench; with it only the
  bench and mutant checks were run again.
* The IDCODE stays 0x2D10D001, so a host cannot tell release 1.5 from 1.4 by
  it.
* A BIST request toggle inside the synchronizer's setup window, which moves
  the decision to the sixth edge, cannot arise in a simulation without delays
  and was not run.
* An access cut by a register reset in its first two edges can still raise
  ``reg_ack``, with ``reg_rdata`` 0 for a read, as before the mend. The
  interface allows it (the handshakes must be 0 from the third edge), but it
  does not say what such an acknowledge returns.
* ``make signoff`` was stopped after the base layout's part, and the ECO's part
  was run as its own scripts, test patterns and sign-off beside the base's
  test patterns, to save time. A rebuild of the ECO's patched copy during the
  test-power measurement (``make eco-source``, after a new bench had been
  added to ``tb/``) removed files in use, and the measurement was run again.
* The release bars (``--release``) were not run on either configuration.
* Test power, the test-cycle drop and the glitch share were measured on run
  26's own sets (``doc/measurements.rst``), not on run 27's.
* The new layout placed the signal pins again (the floorplan places the
  register, TAP and reset pins for wire length, and the stream pins within
  their spans), so the modem top must route to the new places. Pins fixed at
  release 1.4's places would have kept the top's routing.
* The open items of ``runs/release_1_4.rst`` stand.
