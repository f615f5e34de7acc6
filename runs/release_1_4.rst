Release 1.4: LLR bit order by functional ECO, with spare cells (run 25)
=========================================================================

Release 1.4 gives the LLR bytes in the bit order of the 64QAM mapping of
3GPP TS 36.211, section 7.1.4, so that the modem top reads each word in
codeword order, and moves the IDCODE version to 2 (0x2D10D001). The change is
a functional ECO on release 1.3's final database, and the same stage seeds
spare cells for later metal-only changes. Release 1.3's RTL, constraints and
layout scripts are unchanged, and ``make`` rebuilds its database exactly as
before. Run 25 is the ECO's build: the patched copy of the sources, the
patched synthesis, the ECO stage on run 24's final database, its views,
sign-off, measurements and test patterns.

Patched sources
---------------

The change stands as three patches in ``eco/``. ``make eco-source`` applies
them to a copy of ``rtl/``, ``model/``, ``tb/`` and ``tests/cases`` under
``build/eco1/src``, generates the vectors again from the patched model and
writes the copy's ``design.json``. Only the 22 ``llr.hex`` files change; 12.5%
of their 126,606 LLR bytes saturate.

* RTL: the combiner's raw difference subtracts the value-1 sum from the
  value-0 sum, the output register takes byte k from label bit p(k) with
  p = (2, 5, 1, 4, 0, 3), and the TAP's IDCODE is 0x2D10D001.
* Model: ``combine`` forms each 3GPP bit from the complement of its label bit.
* Benches: the main, rate and test-register benches read the regenerated
  vectors and, with the TAP unit bench and the memory BIST and four-state
  netlist benches, the new IDCODE. The combiner unit bench reads the
  regenerated unit vectors.

The directed order bench (``tb/diorite_mld_order_tb.sv``) sends the 64
serving points of 64QAM without noise, with a zero interferer channel and the
identity whitening matrix, and checks the sign of every LLR byte against the
TS 36.211 labels typed into the bench. It passes on the patched RTL, and
``make order-bad-input`` shows that it fails on release 1.3's RTL with 192
``ORDER FAIL`` lines of its own, 32 on each byte.

Netlist patch
-------------

The patched RTL, synthesized with release 1.3's script and settings, has
76,969 cells and the same 11,765 registers. ``scripts/functional_eco.py``
simulates it and release 1.3's final netlist over the same 1,024 random
register states and inputs (``scan_en`` and ``test_mode`` held low) and finds
78 registers with a new next state: the 48 bits of the output word, 28 bits of
the two raw differences (bit 0 of a - b equals bit 0 of b - a) and IDCODE bits
28 and 29.

* Each output-word bit takes the D net of the old byte p(k), an existing net,
  so no scale multiplier is copied.
* The 30 other registers take cones copied from the patched netlist, down to
  nets that the routed netlist already has.
* Every net taken from the routed netlist, for a D pin or as the edge of a
  copied cone, is proved equal by SAT over both cones: 58 proofs held and 9
  failed, and a failed candidate is copied instead.
* Gates that then drive nothing are removed, back to the registers.

===========================  =====  ==============================================
Patch                        Cells  Types
===========================  =====  ==============================================
added, ``u_combiner``        70     42 INVx1, 26 FAx1, 2 OR2x2
added, ``u_tap``             7      3 INVx1, AND3x1, OA332x1, OAI22x1, OR3x1
removed, ``u_combiner``      66     40 INVx1, 26 FAx1
removed, ``u_tap``           4      AO32x1, OA331x1, 2 INVx1
===========================  =====  ==============================================

The first version of the script took nets on their random signatures alone.
It reconnected raw bits 13 of both differences and bit 11 of one to old nets
of the same signature, bit 13 of a - b against bit 13 of not (b - a), which
differ only where the twelve bits below are all zero (1 in 4,096). The
sign-off's equiv and rtl checks named exactly these three registers, and the
netlist workload run failed on eight LLR words. The proof of every match
replaced the signature test (commit cdb8333).

Layout
------

``flow/functional_eco.tcl`` starts from run 24's final database. It removes
the fill, applies the netlist patch, places each new cell at the middle of the
cells it connects to and legalizes it with every start cell locked, then
places the spare cells (``doc/floorplan.rst``, Spare cells) the same way. The
wires of the 262 nets whose pins changed are removed and routed again
incrementally, the fill is restored and the touched paths are timed. The stage
took 70 s at 8 threads.

===========================================  ==========================
ECO record (``build/eco1/eco/layout.txt``)   run 25
===========================================  ==========================
cells added                                  77, and 912 spare cells
cells removed                                70
start cells resized or moved                 0
nets rerouted by the stage                   262
router violations                            0 after four passes
flow setup / hold, whole design              +0.026 / +0.019 ns
flow setup / hold, touched paths             +0.069 / +0.019 ns
===========================================  ==========================

No touched path missed timing, so no repair ran. The stage stops where one
misses, since a repair of the whole design would reach paths that the ECO did
not touch. The sign-off counts 382 rerouted nets, because the router also
rerouted neighbours of the touched nets.

Sign-off
--------

``signoff run signoff/diorite_mld_eco1.toml`` judges the ECO with the locked
limits, the patched RTL and benches, files.synth the patched netlist and a
[frozen] table against run 24's final DEF. The first whole run passed 29
checks and failed only the record check, since ``runs/signoff.csv`` had no row
for the new configuration. The second run, with ``--record``, wrote those rows
and gave SIGNOFF PASS in 64 minutes (``runs/signoff_report_1_4.rst``).

.. code-block:: text

   PASS  frozen       10 of 10 items passed, 264 s
           note: placement: frozen.except allows 70 changes
           note: clock_tree: frozen.except allows 38 changes
   PASS  equiv        6 of 6 items passed, 730 s
   PASS  bench        17 of 17 items passed, 1859 s
   PASS  slack        72 of 72 items passed, 1978 s
   PASS  rtl          7 of 7 items passed, 2597 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS diorite_mld_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================================  ==================  ==================
Figure                                  run 24 (1.3)        run 25 (1.4)
======================================  ==================  ==================
setup slack, SS (func, capture, bist)   +0.035 ns           +0.035 ns
setup slack, SS (shift)                 +0.321 ns           +0.321 ns
hold slack, FF                          +0.021 ns           +0.019 ns
cell area                               12,296.6 um2        12,391.3 um2
utilization                             54.3%               54.5%
wire length                             503,152 um          504,672 um
static IR drop, worst rail              1.34%               1.34%
synthesized cells                       77,368              76,959
cells added / removed / moved           (start)             989 / 70 / 0
nets rerouted                           (start)             382
======================================  ==================  ==================

Lines and branches reach 99.6% and 99.0%, and the mutant draws catch 28 of 30
and 19 of 20, with every bench counted, the order bench among them (a release
run counts the main bench alone).

Measurements
------------

Every measurement of ``make signoff`` ran on the ECO's build and passed. The
clock tree is release 1.3's, and the insertion delays read the same (198 to
263 ps at SS, 129 to 176 ps at FF, 31.2 and 24.8 ps of skew) with the 912
spare cells and their 38 tied clock pins passed over. Power of the three
workloads from the patched bench is release 1.3's to the microwatt: 25.908 mW
at full load, 7.824 mW partial (30.2%) and 1.384 mW idle (5.3%). BIST sessions
draw 17.64, 16.67 and 16.66 mW against 28.63 mW. SLVT cells are 12.1%, and
93.6% of the flops are behind a clock gate (93.9% in release 1.3, the 38 spare
flops counting as ungated). ``make check-views parent-timing`` passes with
770, 806 and 802 slacks compared in func, shift and capture.

The abstract LEF of the ECO equals release 1.3's byte for byte, and the chain
description differs only in its first line, which names the netlist it was
traced from.

Test patterns
-------------

The stuck-at, transition and production sets were generated again on the ECO
netlist with release 1.3's scripts, seeds and limits, and every pattern was
simulated from its STIL file (``doc/test.rst``, Release 1.4 on the ECO
netlist). The chain description equals release 1.3's, so the tester's set-up
holds.

==================================  =====================  =====================
Set                                 release 1.3 (run 24)   release 1.4 (run 25)
==================================  =====================  =====================
stuck-at patterns, test coverage    9,123, 97.68%          9,316, 97.67%
spare class (out of denominator)    none                   3,952 faults
transition patterns, at speed       19,502, 93.34%         19,684, 93.33%
production set, stuck-at coverage   20,547, 97.68%         20,724, 97.67%
tester time at 100 MHz              150.245 ms             151.539 ms
==================================  =====================  =====================

The calibration of the ECO's set gives the capture threshold 57,532.0 fF
(57,479.4 in release 1.3) with R2 0.9974. Of the 50 patterns of the final set
measured from their own netlist activity, the worst draws 28.07 mW (98.0% of
full load), no residual against the fit exceeds +1.25 mW, under the
calibration's margin of +1.79 mW, and the 16 drawn at random lie from 3.76 mW
under the fit to 0.21 mW over it (``doc/measurements.rst``, Release 1.4). The
limit therefore stands. The worst cycle's static drop at 1.25 times its power
is 1.27% on VDD and 1.18% on VSS.

The delay-annotated simulation of the worst cycle (``make test-glitch``), with
the SS delays of the final layout as SDF on the kit's cell models, gives
31.23 mW against 28.07 mW without delays, a glitch share of 10.1%, and 32.38 mW
against 28.03 mW (13.4%) on release 1.3's pattern 2331. An Icarus run of
release 1.3's cycle with the same delays written into the cell models gave
31.96 mW; Icarus could not read the SDF itself, since it ignores the file's
time unit, cannot place the wire delays and splits escaped names at their dots.

CI
--

``.ci/run`` passed from a clean clone of commit 48a99eb with an empty HOME in
18.9 minutes (``ci: 13 passed, 0 failed``), with the ECO's sign-off and test
patterns running beside it, and from a clean clone of commit 8463c63 in 14.5
minutes with release 1.3's sign-off beside it. The new step ``eco1-function``
took 406 and 395 s, and the longest chain was still the flow step with its
followers (``ci-flow`` 993 and 725 s). Five steps now run side by side, where
four did (``runs/ci_time.rst``).

Not done or open
----------------

* Test power with glitches: with SS delays the worst cycle reads 109% of full
  load, which is a zero-delay figure. The workload run with delays was tried
  on release 1.3's build and reported unknown handshakes after the resets,
  which was not traced, so full load's own glitch share is not known, and the
  test power limit is met on the zero-delay basis alone.
* In the transition class table the 3,876 faults on the spare cells' tie nets
  fall into the constant class, and only their 76 pin faults into the spare
  class, because the classification settles a site held by a tie before it
  reads the stuck-at class. Both classes leave the denominator, so no figure
  moves.
* The ECO stage checks the touched paths and stops where one misses; no
  repair step has been run, since none was needed.
* The ECO's net matching rests on signatures from 1,024 random vectors and a
  SAT proof of each candidate. A true match that three candidates of the same
  signature hide is copied instead, which costs cells but no function.
* Release 1.3's sign-off (``signoff/diorite_mld.toml``) was run again on its
  unchanged build (run 24's layout) and gave SIGNOFF PASS with 29 checks
  passed, the record check among them. Its test patterns and own scripts were
  not run again (they are run 24's), and ``make signoff`` as one command, which
  runs both layouts one after the other, was run in its two parts.
