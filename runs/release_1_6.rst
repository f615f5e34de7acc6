Release 1.6: read data through a register reset, test access to the mends (runs 28 to 31)
=========================================================================================

Release 1.6 mends a register read that a register reset cut, and wins back
the stuck-at coverage that release 1.5's mends cost. Both change ``rtl/``, so
we laid the design out again from synthesis (run 28), as for release 1.5, and
applied release 1.4's functional ECO unchanged to its final database (run 29).
Run 29's release sign-off found an input without its port buffer, which the
ECO stage now restores (run 30), and the functional ECO ran again on that
(run 31). Run 31's build, ``build/eco1``, is the hand-off.

Faults
------

Read data cleared under a live completion. The core side of the register
port held the read data in ``complete_rdata`` while its completion flag was
high, and the reg_clk side loaded it one edge after its two-stage
synchronizer had shown the flag. ``reg_rst_n`` reaches the core side within
three core_clk edges and cleared both the flag and the data there. The reg_clk
side has no reset on its completion synchronizer and enters its own reset only
after two reg_clk edges, so a read whose completion it had already seen was
acknowledged in the reset's first two edges with ``reg_rdata`` 0. Of the
crossings under a synchronized flag, only this one cleared its data on a
reset: the register request's data has no reset, and the BIST session is
cleared by ``trst_n`` only together with a request that ``trst_core`` then
refuses.

Coverage. In capture the tester holds ``trst_n`` low, so ``trst_core``
refused every BIST request, and the BIST decision with its new idle terms
(input buffers, open pair, banks, LLR buffer and the transfers at the
deciding edge) observed nothing. The handshake gates took the synchronized
reset without the test-mode bypass, ``~test_mode & ~stage2``, which
``test_mode`` held open. Release 1.5's production set reached 97.59%
stuck-at test coverage against the 97.63% that release 1.4 was held to.

Mends
-----

* ``complete_rdata`` has no reset. It changes only at an access, which the
  register reset holds, so the reg_clk side loads the value that was read,
  whenever it sees the completion.
* ``mld_reset_sync`` gives its second stage alone, ``~stage2``, as
  ``rst_sync``, without ``test_mode``. In normal operation this is the same
  signal as before. In test mode the second stage is a scan flop, so each
  pattern sets the five handshake gates and ``reg_rdata``'s gates.
* ``trst_core`` comes from a plain two-stage synchronizer (``mld_sync``)
  without a test-mode bypass, so in test mode too it follows the scan flop of
  the second stage, and the BIST decision and its idle terms become testable.
  In normal operation the refusal is unchanged.

In test mode, the handshakes now open two edges after a reset pin rises,
while the logic behind them is released at once, as before. The lock bench's
test-mode runs pass with this.

Benches
-------

The register reset bench (``tb/diorite_mld_reg_reset_tb.sv``) has a second
sweep. It holds an ``ID`` read through a reset that falls 0.1, 0.5, 0.9 or
1.3 ns after each of five reg_clk edges around the acknowledge, and requires
0x4D4C4431 with every acknowledge in the reset's first two edges.

.. code-block:: text

   mended RTL       held read summary: 5 offsets at 4 fall times, 12 resets with reg_ack in edges 1 and 2, 0 violations
   reset restored   RESET FAIL held read offset 5 fall 0.1 ns edge 2: reg_ack 1, reg_rdata 00000000, expected 4d4c4431
                    (and at 0.5, 0.9 and 1.3 ns)
                    reg-reset-rdata-bad-input: 4 held read RESET FAIL lines on the reset_rdata copy

``tests/cases/reg_reset/reset_rdata.patch`` restores the reset, and ``make
reg-reset-rdata-bad-input`` is a CI step. The BIST acceptance patch and the
ungated read data patch were written again against the new RTL. The unit
benches, the lock bench and every extra bench pass (``signoff run
signoff/diorite_mld.toml --only bench``, 17 of 17 items).

Coverage before the layout
--------------------------

We judged the test mends on the placed netlists before routing, with the
stuck-at ATPG at the same work limits: run 26's placed netlist against the
mended RTL's.

==================  ========================  ========================
class               run 26, placed            mended RTL, placed
==================  ========================  ========================
detected (capture)  391,482                   395,531
``held``            6,466                     6,273
``sram_out``        224                       138
``offchain``        1,882                     1,838
aborted             138                       80
test coverage       97.58%                    97.68%
==================  ========================  ========================

Base layout (run 28)
--------------------

Synthesis gave 77,295 cells with 11,764 registers (the sign-off counts
77,285). The flow ran with release 1.5's settings and scripts, unchanged, and
closed in one pass:

============  ========  ========  =========  ==========  ===========
Stage         WNS (ns)  TNS (ns)  Hold (ns)  Area (um2)  Utilization
============  ========  ========  =========  ==========  ===========
global place  -0.079    -0.77     -0.006     24,182      52.3%
placed        +0.030    0.00      +0.006     24,391      52.7%
clock tree    +0.027    0.00      +0.020     24,918      53.9%
global route  +0.025    0.00      +0.020     24,988      54.0%
routed        +0.030    0.00      +0.021     25,144      54.4%
final         +0.030    0.00      +0.021     25,144      54.4%
============  ========  ========  =========  ==========  ===========

Global routing wrote no congestion report, since no edge overflowed, and
detailed routing ended with no violation. The sign-off measures 510,293 um of
wire against run 26's 482,308 um, 5.8% more, so the record's size, placement
and routing figures of both configurations were written again (``signoff run
... --only size,placement,routing --record``).

ECO on the base layout (run 29)
-------------------------------

The patched copy of the sources synthesized to 76,946 cells (the sign-off
counts 76,936). ``scripts/functional_eco.py`` found the same 78 registers
with a new next state as in releases 1.4 and 1.5. The stage added 77 cells,
removed 70 dead gates, moved no start cell, placed the 912 spare cells in 38
clusters and routed 264 nets again, at +0.030 ns setup and +0.017 ns hold in
the flow. The frozen table's list of removed cells was written again from
the ECO record.

A port without its buffer (runs 30 and 31)
------------------------------------------

Run 29's release sign-off failed one item:

.. code-block:: text

   FAIL  electrical   24 of 25 items passed, 3026 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
   SIGNOFF FAIL diorite_mld_eco1 (not signed off): 29 passed; failed: electrical; not applicable: antenna, rebuilt, levels, faults

In run 28 the timing-driven global placement had put a buffer on
``core_rst_n``. The placement stage's ``buffer_ports`` then passed the port
by (``Skipping input port core_rst_n buffering``), and a later repair
removed that buffer, so the pin reached the synchronizer's first stage and
the test-mode bypass directly. The other 288 inputs kept their port buffers.
In release 1.5 the same steps left a buffer on the port.

The ECO stage on the routed database (``flow/eco.tcl``) now calls
``buffer_ports -inputs`` after its timing repairs, which buffers only ports
that drive no single buffer. On run 28's routed database it inserted one
buffer on ``core_rst_n`` and routed two nets again, with setup, hold and area
unchanged (run 30). Release 1.4's ECO then ran again on run 30's final
database with the same figures as in run 29 and the same 70 dead gates
(run 31, the hand-off).

Sign-off
--------

``signoff/diorite_mld_eco1.toml`` on run 31 and ``signoff/diorite_mld.toml``
on run 30 were each run whole under the release bars, one after the other
(``runs/signoff_report_1_6.rst``). Run 31 gave SIGNOFF PASS with 30 checks
passed in 82 minutes, and run 30 SIGNOFF PASS with 29 checks passed in 89
minutes (setup +0.039 ns at SS, hold +0.020 ns at FF, IR 1.33%). Under the release bars the extra benches
count for neither coverage nor mutants. The main bench alone covers 99.0% of
lines and 97.9% of branches and catches 28 of 30 mutants and 19 of 20 control
mutants. The survivors are 13 and 94, which ``make mutant-proof`` proves
equivalent, and 15, which the rate bench catches. With every bench counted,
``signoff run signoff/diorite_mld.toml --only mutants`` on the RTL caught 29
of 30 and 19 of 20, and the new draw set mutant 20 aside by rule.

Own scripts and test patterns
-----------------------------

Each own script ran on run 31 and passed: ``make check-views parent-timing``
(770, 806 and 802 slacks compared, each bad input failing for its own
reason), ``scan-flush`` (16 chains, 792 cycles), ``bist-netlist`` and its
faulty case, ``xcheck`` on the patched RTL and the netlist,
``clock-insertion``, ``power-ratios``, ``bist-power``, ``bist-power-cells``,
``outline-check``, ``netlist-targets``, ``eco1-compare`` (the abstract LEF
equals run 30's byte for byte), ``worst-paths`` and ``pictures``. The same
scripts on run 29 gave the same figures, but for one cell more in run 31's
netlist target count. ``make eco1-test-patterns`` generated every pattern
set again on run 31 and simulated it from its STIL files (``doc/test.rst``,
Release 1.6), and measured test power, the test-cycle drop and the glitch
share on run 31's own sets (``doc/measurements.rst``). The base layout's
own scripts and test patterns were not run.

Release 1.5 against release 1.6
-------------------------------

======================================  =====================  =======================
Figure                                  release 1.5 (run 27)   release 1.6 (run 31)
======================================  =====================  =======================
setup at SS (func, capture, bist)       +0.033 ns              +0.039 ns
setup at SS (shift)                     +0.184 ns              +0.225 ns
hold at FF, at SS                       +0.017, +0.045 ns      +0.017, +0.046 ns
synthesized cells (sign-off count)      77,063                 76,936
placed cells                            89,061                 89,791
cell area                               12,276.4 um2           12,403.2 um2
wire length                             484,003 um             511,700 um
utilization                             54.3%                  54.6%
cells added, removed, moved; rerouted   986, 75, 0; 387        989, 70, 0; 385
power at TT, SRAM estimate              65.20 mW               65.57 mW
IR drop, worst rail                     1.42%                  1.33%
core_clk insertion at SS, skew          201 to 265, 28.9 ps    199 to 264, 32.2 ps
full, partial, idle (standard cells)    25.40, 7.74, 1.47 mW   25.77, 7.91, 1.51 mW
stuck-at patterns, test coverage        9,187, 97.59%          9,423, 97.68%
transition patterns, at-speed coverage  19,870, 93.22%         19,725, 93.71%
production set, coverage, tester time   20,780, 97.59%, 152.0  20,693, 97.68%, 151.3
                                        ms                     ms
worst test cycle against full load      27.80 mW, 98.9% (26)   26.89 mW, 94.4%
test-cycle drop at 1.25 times           1.41%, 1.59% (run 26)  1.22%, 1.19%
glitch share of the worst test cycle    16.2% (run 26)         11.6%
lines, branches (main bench)            99.0%, 97.9%           99.0%, 97.9%
mutants                                 27 (28 with the new    28 of 30, 19 of 20
                                        bench) of 30, 19 of    (main bench alone)
                                        20
CI                                      18.5 min               20.5 min
======================================  =====================  =======================

Not done or open
----------------

* The base layout (run 30) was signed off, but its own scripts and test
  patterns were not run. Only the hand-off (run 31) has them.
* The port buffer of ``core_rst_n`` is restored by the ECO stage. The
  placement stage still loses it when timing-driven placement buffers a port
  first, and the ECO stage would restore any such port.
* The new layout's wire length is 5.8% longer than run 26's. We did not look
  for the cause, since every target holds.
* The new layout placed the signal pins again, so the modem top must route
  to the new places (``doc/integration.rst``, Pins).
* In test mode the handshakes now open two edges after a reset pin rises.
  The lock bench's test-mode runs pass, and a tester that drives traffic in
  test mode must wait for them.
* The IDCODE stays 0x2D10D001, so a host cannot tell release 1.6 from 1.5 or
  1.4 by it.
* The full load's own glitch share was not measured, only the worst test
  cycle's.
* A BIST request toggle inside the synchronizer's setup window, which moves
  the decision to the sixth edge, cannot arise in a simulation without delays
  and was not run.
* CI took 20.5 minutes beside the ECO's release sign-off, above the
  20-minute aim (``runs/ci_time.rst``).
* The open items of ``runs/release_1_5.rst`` and earlier records stand where
  this record does not close them.
