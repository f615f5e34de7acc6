Diorite-MLD specification
=========================

Diorite-MLD detects the serving 64QAM layer of a two-antenna LTE receiver when
one co-scheduled interfering layer of unknown modulation is present. Each
resource element (RE) is whitened and reduced to triangular form. Six metric
lanes then enumerate every interferer point under the QPSK, 16QAM and 64QAM
hypotheses, slice the serving symbol for each point and form per-bit metrics.
A Jacobian log-sum tree marginalizes the interferer, an EM loop over each PRB
pair estimates how likely each interferer class is, and a combiner weights the
three classes' bit metrics by those posteriors to give six 8-bit LLRs per RE.

The block is one flat level, ``diorite_mld``, in ASAP7 at 800 MHz (SS, 0.63 V,
100 C). One instance is time-shared by up to four 20 MHz carriers. It sits
between the channel estimator (west) and the LLR buffer (east). The ports,
registers, framing rules, TAP and resets are specified in the interface
specification, and the unit boundaries in the microarchitecture note. The
reference model (``model/mld_model.py``) is the bit-exact form of the
arithmetic below.

Data path
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - job
     - rate
   * - whitening
     - ``mld_whiten``
     - whitens y, h_s and h_i with the resource block's matrix, then QR on [h_s h_i]
     - one RE every F cycles (9 at six lanes)
   * - tone buffer
     - 2 x fakeram_256x128
     - one PRB pair of reduced REs per bank, ping-pong
     -
   * - lane input
     - ``mld_lane_input``
     - scales R by the hypothesis's constellation and broadcasts it
     - one lane cycle per clock
   * - metric lanes
     - ``mld_lane`` x 6
     - one interferer point per lane per cycle, 12 bit metrics and the point's best metric
     - one point per lane per clock
   * - log-sum tree
     - ``mld_logsum_tree``
     - log-sum over lanes, accumulation over a hypothesis's cycles, class likelihood and bit-metric offsets
     - one lane cycle per clock
   * - metric buffer
     - 6 x fakeram_256x128
     - bit-metric offsets of one hypothesis for one pair per macro, 3 hypotheses x 2 banks
     -
   * - likelihood buffer
     - 2 x fakeram_256x64
     - three class log-likelihoods per RE, one bank per pair
     -
   * - posterior
     - ``mld_posterior``
     - four EM iterations per pair over the likelihood bank
     - one RE per cycle
   * - combiner
     - ``mld_combiner``
     - weighted log-sum over classes, scale and saturation to 8 bits
     - two LLR bits per cycle, one RE every 3 cycles (at six lanes)
   * - sequencer
     - ``mld_sequencer``
     - framing, pair tags, bank swaps, lane schedule, clock-gate and SRAM enables
     -

Each RE gets 84 interferer points (4 + 16 + 64). A lane cycle serves one
hypothesis only, so with L lanes an RE takes ceil(4/L) + ceil(16/L) +
ceil(64/L) cycles: 15 at L = 6, 11 at L = 8 and 9 at L = 12. The lane count
was set from the first synthesis to come nearest the planned size, which gave
L = 6 (the record of that run has the counts). At 15 cycles per RE the block
carries 53.3 M RE/s, three carriers of 16.8 M RE/s each, against the 67.2 M RE/s
of four. A carrier whose class is fixed by register runs only that
hypothesis, in 1, 3 or 11 lane cycles.

A PRB pair holds at most 168 REs. Three pairs can be in flight: whitening
fills one tone bank, the lanes read the other tone bank and write one metric
and likelihood bank, and the posterior and combiner work on the other. Banks
change hands by handshake. The lanes take a metric bank only after the
combiner has released it (its last LLR word accepted), and stall otherwise,
so ``re_ready`` falls under back-pressure and nothing is overwritten. The
posterior keeps one prior per bank. Every bank is single-port and is either
written or read at one time.

Rates
-----

The whitening takes one RE every F cycles, with F = ceil(64 / L) - 2 (9 at
L = 6, 6 at L = 8, 4 at L = 12). A tone bank is written or read, never both,
so the lanes start a pair only when its bank is full, and the whitening starts
a pair only when the lanes have released its bank. The ping-pong then hides
the whitening's latency L_w only while 168 F + L_w stays within the lanes'
time for a full pair of the largest hypothesis, 168 ceil(64 / L). With F two
cycles short of that time, any L_w up to 336 cycles is hidden. A frame equal
to the lanes' time would lose rate for any L_w above about 20 cycles.

With input always valid and output always ready, a stream of full pairs runs
at max(F, c) cycles per RE, where c is the lanes' cycles for the pair's class
mode:

.. list-table::
   :header-rows: 1

   * - class mode
     - lane cycles c
     - cycles per RE at L = 6
   * - automatic (all hypotheses)
     - 15
     - 15
   * - QPSK fixed
     - 1
     - 9
   * - 16QAM fixed
     - 3
     - 9
   * - 64QAM fixed
     - 11
     - 11

Four carriers need 11.9 cycles per RE, so four carriers whose classes are all
fixed still fit, and three carriers fit in automatic mode.

The posterior and combiner of pair k work while the lanes fill the other
metric and likelihood bank with pair k+1, and the lanes can start pair k+2
only when the combiner has released pair k's bank. The posterior takes four
passes of n + 15 cycles over a pair of n REs in automatic mode, and the
combiner forms B LLR bits a cycle, so an RE takes 6 / B cycles. B is the
smallest of 1, 2, 3 and 6 for which a full automatic pair fits in the lanes'
time of a following full pair at the whitening's rate,
4 (168 + 15) + 168 x 6 / B <= 168 F, and 6 where none fits. That gives B = 2
at six and seven lanes and B = 6 from eight lanes on. At six lanes the
posterior and combiner take these cycles, from the posterior's start to the
combiner's done, with output always ready:

.. list-table::
   :header-rows: 1

   * - REs in the pair
     - automatic
     - fixed class
   * - 168
     - 1,234
     - 514
   * - 144
     - 1,066
     - 442
   * - 100
     - 758
     - 310

Two bounds set the time that a pair following a full automatic pair can take
before the lanes wait. The combiner must release the full pair's bank, which
takes 1,234 cycles. The whitening must also fill a tone bank with the next
pair, and it can start only when the lanes release the full pair's tone bank.
That takes 168 F + L_w cycles (1,566 at six lanes, L_w = 54) less the lane
cycles that remain after the last tone read, and the rate bench measures it
as 1,547 cycles. The rates of the table above therefore hold for a pair that
follows a full automatic pair if n max(F, c) >= 1,547, which takes at least
141 REs with 64QAM fixed and 104 in automatic mode. A QPSK or 16QAM pair
(9 cycles per RE) after a full automatic pair always waits for the
whitening, and a full one loses 35 cycles. Behind a shorter pair the lanes
wait, so ``re_ready`` falls.

A stream of couples, each a full automatic pair followed by a pair of n REs,
takes 2,520 + max(n max(F, c), 1,234, 1,547) cycles a couple, with input
always valid and output always ready:

.. list-table::
   :header-rows: 1

   * - second pair of the couple
     - cycles per RE of the couple
   * - 144 REs, 64QAM fixed
     - 13.15
   * - 100 REs, 64QAM fixed
     - 15.18 (the lanes wait 447 cycles a couple)
   * - 144 REs, automatic
     - 15.0
   * - 100 REs, automatic
     - 15.18 (the lanes wait 47 cycles a couple)

Arithmetic
----------

All values are two's complement integers. Metrics are 14-bit unsigned in
units of 1/8 nat of negative log-likelihood, smaller being more likely, and
16383 (``INF``) stands for an empty sum. Shifts are arithmetic and round
toward minus infinity.

Log-sum. ``lse(a, b)`` returns the other operand when one is ``INF``.
Otherwise it returns ``max(min(a, b) - c(|a - b|), 0)``, where ``c(d)`` is
``floor(8 ln(1 + exp(-d/8)) + 0.5)`` for d below 22 and 0 from 22 on. The
table starts 6, 5, 5, 4 and ends with 1 at d = 21. A log-sum of several
values is reduced pairwise, (0,1), (2,3) and so on, with an odd last value
passed to the next level. Three values are reduced as ``lse(lse(a, b), c)``.

Whitening. The matrix W is applied to y, h_s and h_i in turn: the first
antenna gives ``(w11 v1) >> 11`` and the second
``(w21 v1 + w22 v2) >> 11``, complex, each part saturated to 16 bits. The
source scales W so that whitened noise has a standard deviation of 64 (one
complex LSB squared is 1/4096 of the noise power).

QR. With inner products over both antennas, ``P = |h_s|^2``,
``a = h_s^H h_i``, ``b = h_s^H y``, ``c = |h_i|^2`` and ``d = h_i^H y``:

* ``r11 = min(isqrt(P), 32767)``
* ``r12 = a / r11`` and ``z1 = b / r11``
* ``r22 = min(isqrt(max(c - |r12|^2, 0)), 32767)``
* ``z2 = (d - conj(r12) z1) / r22``

A division truncates the magnitude, keeps the sign, saturates to 16 bits and
gives 0 for a zero divisor. ``isqrt`` is the integer square root. The tone
word packs z1, z2, r12 (I then Q), r11 and r22 as 16-bit fields from bit 0
up.

Hypothesis scaling. For hypothesis h the interferer terms are scaled by
K = 23170, 10362 or 5056 (2^15 over the square root of 2, 10 or 42):
``r22h = (r22 K) >> 15`` and ``r12h = (r12 K) >> 15`` per part. The serving
symbol uses ``r11s = (r11 5056) >> 15``. Points sit on the odd grid, with
``(2i - (n - 1), 2q - (n - 1))`` for point ``p = q n + i`` of a class with n
levels per dimension.

Lane metric. For interferer point (a, b):

* residual of row 2: ``e = z2 - r22h (a + jb)``, with r22h real
* serving estimate: ``u = z1 - r12h (a + jb)``
* distance of a value v: ``m(v) = min(|v >> 2|, 2047)^2 >> 5``
* ``m2 = min(m(Re e) + m(Im e), INF)``

Each dimension of u is sliced to the nearest of the eight levels
``r11s (2i - 7)``: i is the count of j in 1 to 7 with
``u >= r11s (2j - 8)``. Its distance is the dimension's best. For each of the
three label bits, the level with the other bit value nearest in index to i
gives the second distance. That level is unique for the Gray labels used, and
so for the TS 36.211 labels, which split the levels in the same way. Each
of the 12 bit metrics is ``64 + m2`` plus the dimension's distance for that
bit value plus the other dimension's best, and the best metric is
``64 + m2`` plus both bests, each capped at ``INF``. The bias of 64 keeps
log-sums of many small metrics above zero. A lane with no valid point gives
13 times ``INF``.

Tree and accumulation. The 13 values are reduced over the lanes. A
hypothesis's cycles go alternately into an even and an odd accumulator, each
starting at ``INF``, so that each log-sum recurrence has two cycles to close,
and the two are merged after the last cycle. The class log-likelihood is the
merged best plus 11, 22 or 33 (8 ln 4, 8 ln 16, 8 ln 64, rounded), so that
each class's likelihood is a log-mean over its points and a weak interferer
does not favour 64QAM. Each stored bit-metric offset is the merged bit metric
minus the merged best, clamped to 0 to 1023, and 1023 where either is
``INF``. Offset k = 2 bit + value occupies bits ``[10k+9:10k]`` of the metric
word. The likelihood word holds QPSK, 16QAM and 64QAM at bits 0, 16 and 32,
with ``INF`` for a class that the pair does not run.

Posterior. In automatic mode the prior ``A`` (negative log prior, per class)
starts at 0 and four iterations run over the pair. For each RE the weighted
likelihood is ``T_c = A_c + L_c`` (``INF`` if either is ``INF``, else capped),
the normalizer ``N = lse(lse(T_0, T_1), T_2)``, and the share
``t_c = min(max(T_c - N, 0) + 64, INF)`` (``INF`` stays ``INF``). Even and odd REs
(REs numbered over the pair, slot 0 first) accumulate into separate log-sums per class, merged at the end of the
iteration into ``S_c``. The new prior is ``A_c = max(S_c - Z, 0)`` with
``Z = lse(lse(S_0, S_1), S_2)``, and ``INF`` where ``S_c`` is ``INF``. A fixed
class c gets ``A_c = 0`` and ``INF`` for the other two, without EM.

Combiner. For each RE the class weights are ``W_c = A_c + L_c``. For each bit
and value the sum ``lse(lse(W_0 + D_0, W_1 + D_1), W_2 + D_2)`` is formed with
the stored offsets D, where a class whose weight is ``INF`` contributes
``INF``. ``W_c`` and each ``W_c + D`` are capped at ``INF``, as ``T_c`` is.
The LLR is the value-1 sum minus the value-0 sum, times the pair's
scale, shifted right by 6 and saturated to -127 to 127. The bits are those of
the 64QAM mapping of TS 36.211, and each is the complement of one label bit
above (b0 to b5 are label bits 2, 5, 1, 4, 0 and 3, where 3 to 5 are the
quadrature dimension's), so the value-1 sum of b\ :sub:`k` is formed from the
offsets of its label bit's value 0. Output byte k holds b\ :sub:`k`
(interface specification, ``llr_data``).

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - func
     - shift
     - capture
     - bist
   * - core_clk
     - 1.25 ns
     - 10 ns
     - 1.25 ns
     - 1.25 ns
   * - reg_clk
     - 5 ns
     - 10 ns
     - 5 ns
     - 5 ns
   * - tck
     - 20 ns
     - 20 ns
     - 20 ns
     - 20 ns

The three clocks are asynchronous to each other, except in shift mode, where
the tester pulses ``core_clk`` and ``reg_clk`` in phase and they are timed together.
Every crossing and asynchronous input is bounded by ``set_max_delay`` of one
core period (1.25 ns), with hold cut. Setup uncertainty is 35 ps and hold
uncertainty 8 ps on every clock, with a 5% derate on cells and nets and 10%
on the SRAMs, which have a typical view only. Port budgets are 0.5 ns in and
0.6 ns out on the stream ports, 2.0 ns on the register port, 6 ns on the TAP
pins and 4 ns on every port in shift mode, counted from the mean clock
arrival at the registers. Every ``reg_*`` input is captured by a reg_clk flop and
every ``reg_*`` output leaves one, so the 2.0 ns budgets fall in the 5 ns period.

Clock gating
------------

Gating is hierarchical, with at most two gates on any clock path. Block-level
gates sit next to the core_clk root, one each for whitening, the lanes with
their tree, the posterior, the combiner and the BIST controller. Below them
are the leaf gates: one per lane pipeline stage, enabled by the valid bit
that travels with its point, so that an idle lane stops without freezing
points already inside it, and one per hypothesis for its accumulators and
metric staging. Each SRAM has its own gate in its channel, enabled by its
``ce`` from any unit or the BIST. Every gate is an ``mld_clock_gate`` around
an ICG cell, with its test enable on ``scan_en``. The synchronized core reset
holds every block and leaf gate open, so that all registers see reset edges.

.. list-table::
   :header-rows: 1

   * - stage at SS
     - estimate
   * - port buffer to block-level gates
     - 30 ps
   * - block-level gate
     - 45 ps
   * - trunk, about 150 um, two buffer stages
     - 95 ps
   * - branch buffer to leaf gates
     - 50 ps
   * - leaf gate into 16 to 32 flops
     - 55 ps
   * - total, with 5% late derate
     - about 290 ps

The limit is 350 ps of insertion to every flop and macro clock pin, and 80 ps
of skew, at SS and FF.

Start-up
--------

Both edges of ``core_rst_n`` and ``reg_rst_n``, and of ``trst_n`` on its way
into core_clk, pass a two-stage synchronizer. The synchronized reset rises
after the second clock edge after the pin falls, and the registers behind it
clear at the third. The port handshakes of its domain (``re_ready``,
``wm_ready`` and ``llr_valid``, or ``reg_ack`` and ``reg_rdata``) are gated by
the synchronized reset itself, so they are already low when the third edge
samples them. The TAP is reset by ``trst_n`` asynchronously. Before that,
and at power-up, registers hold no defined value. In simulation the core
reset itself is unknown at the first two core_clk edges, and the posterior's
``unique case`` on its state register (line 120 of ``mld_posterior``) then
matches no item, which the simulator reports twice in every run. The code is
right as it stands. Reset has priority over the case, the fourth state code
is unreachable once reset has been seen, and the interface asks for no
defined output before the synchronized reset has taken effect. An
asynchronously asserted synchronizer would remove the two unknown edges, but
it would put the reset pin straight onto every register's synchronous reset
input, which the block's reset scheme (assertion and release both
synchronous) avoids.

Test
----

* Full scan with SDFH flops in 16 chains balanced within 2%, stitched by
  location after the first global placement. A chain stays in one clock
  domain, or crosses from reg_clk to core_clk flops through a DLLx1 lockup
  latch. The TAP and the first stages of synchronizers stay off the chains.
* In test mode each reset reaches its registers through the pin, but the
  port handshake gates and the BIST refusal of ``trst_n`` take the
  synchronizer's second stage alone, which is a scan flop. Scan therefore
  sets them in every pattern, and the gates, the BIST decision and the idle
  terms it reads are testable, although the tester holds ``trst_n`` low.
* Each SRAM wrapper holds a test register as wide as its macro's word (eight
  of 128 bits and two of 64, 1,152 flops), on the chains like any other
  flop. The memory test select is ``test_mode`` high with ``trst_n`` low,
  the scan test setup, in which the tester holds the TAP in reset. Under the
  select the macro's chip enable is held low, the read data comes from the
  register, and the register captures the macro's write data with address
  bit k folded by XOR into bit k, write enable into bit 8 and the requested
  chip enable into bit 9. The logic that ends at a macro input and the logic
  that starts at a macro output are then testable by scan. The register's
  gate takes its enable from a core_clk flop that registers the select, so
  the register is static in functional operation and BIST. With ``trst_n``
  high the select is low whatever ``test_mode`` does, so a test-mode register
  reset while traffic runs reads the macros as before.
* Memory BIST runs March C- at speed on every macro, with pattern generation
  in ``mld_mbist`` and comparison in each SRAM wrapper. Following
  "Testability Trade-offs for BIST Data Paths" (Section 2.3, test sessions
  under a power constraint), the macros run in three sessions with all
  untested logic gated off: tone 0 and 1 with likelihood 0 and 1, metric bank
  0, metric bank 1. For the comparison with full load an SRAM access costs
  5.0 pJ for a 256x128 and 3.1 pJ for a 256x64 macro. All ten macros at once
  would exceed full-load power, which is why the sessions are needed.
* The TAP offers ``IDCODE``, ``BYPASS``, ``MBIST_START`` and ``MBIST_STATUS``.
* Stuck-at coverage is stated by the usual ATPG convention. Test coverage is
  the detected faults over all faults less those that no test can detect in
  the netlist (constant, redundant and unused). Fault coverage is the
  detected faults over all faults. Faults that the test setup blocks (behind
  an SRAM, on flops off the chains, or held by the test pins) and aborted
  faults stay in the denominator of both. The usual bar for a block of this
  kind is 95% test coverage.
* At-speed test is launch on capture. The chains load at 100 MHz with
  ``scan_en`` high, ``core_clk`` and ``reg_clk`` pulsed together. ``scan_en``
  then falls, and at least one shift period later one domain's clock gives
  two pulses at its functional period, ``core_clk`` 1.25 ns apart or
  ``reg_clk`` 5 ns apart, while the other clocks stay low. The first pulse
  launches a transition from the loaded state and the second captures it.
  ``scan_en`` rises at least one shift period after the capture pulse, and
  the chains unload while the next pattern loads. ``test_mode`` stays high,
  ``trst_n`` low and ``tck`` low, so the memory test select holds and the
  macros stay disabled.
* In a transition pattern the primary inputs hold their values from the end
  of the load through the capture pulse, and outputs are not compared, since
  a modem top cannot strobe the block's ports within 1.25 ns.
  ``core_rst_n`` and ``reg_rst_n`` stay deasserted in every transition
  pattern. In test mode each reset reaches its registers past the
  synchronizer, and the core reset holds every block and leaf gate open, so
  a pattern that asserted it would clock every core_clk flop whatever was
  loaded into the gate-enable flops. The stuck-at set covers the reset logic.
  Paths between ``core_clk`` and ``reg_clk`` are synchronizers bounded by
  ``set_max_delay`` and are not tested at speed.
* Transition faults are a slow-to-rise and a slow-to-fall fault at every site
  of the stuck-at fault list. A slow-to-rise fault is detected when the site
  is 0 after the load and 1 after the launch pulse, and a stuck-at-0 at the
  site in the launched state reaches a scan flop at the capture pulse. A
  slow-to-fall fault is detected in the same way through a stuck-at-1. A
  slow-to-rise fault is redundant only where the stuck-at-0 fault at its
  site is, and a slow-to-fall fault only where the stuck-at-1 fault is.
* No launch-on-capture pulse exercises the shift class (scan-in pins and the
  buffers that feed only them, the lockup latches, clock pins and the clock
  tree, the scan-enable tree), and the 100 MHz shift finds only gross delays
  in it. It is therefore never counted as detected at speed. At-speed
  coverage is the faults detected by the launch and capture pulses over all
  faults less the constant, redundant, unused and shift classes, and must be
  at least 85%. Test coverage by the usual convention is given beside it,
  with the shift class counted as detected by the chain test on a line of
  its own.
* The production test set is the transition set and a top-up stuck-at set
  for the stuck-at faults that the transition set leaves. Its stuck-at test
  coverage must be at least that of the stuck-at set alone.
* Test power must stay at or under full-load power in the two phases that
  matter: the shift, averaged over one load and unload at 100 MHz, and the
  launch-to-capture cycle at 1.25 ns. Both are compared on the basis of the
  BIST sessions, standard cells from netlist activity plus the counted SRAM
  access energy. The static drop of the worst launch-to-capture cycle, with
  its per-instance power taken 1.25 times, must stay within 3% on each rail.
* The patterns are timed by the capture-mode sign-off at SS and FF, which
  times every launch-to-capture path at 1.25 ns or 5 ns with no multicycle or
  false path inside a clock, so no capture flop needs masking. In shift mode
  ``scan_en`` is timed against the 10 ns tester clock with the 4 ns budget of
  the test pins, which covers its fall before the launch pulse and its rise
  after the capture pulse.

Power workloads
---------------

Power is taken at the typical corner from the final netlist's activity with
extracted parasitics, from standard cells alone for the ratios.

* Full load: four carriers' pairs interleaved, class mode automatic. The
  testbench's workload run measures throughput with input always valid and
  output always ready, and then offers 168 REs per 2,000 cycles. At six lanes
  that offer is more than the block takes, so the paced window runs the
  lanes without a gap and its power is the peak.
* Partial load: one carrier at 16.8 M RE/s, class fixed to 64QAM.
* Idle: clocks running, no REs.

Idle must stay at or under 15% and partial load at or under 35% of full-load
standard-cell power.

Size
----

The plan was set at eight lanes, about 51,000 cells. The first synthesis gave
100,084 cells at eight lanes and 86,848 at six, and the block is built with
six lanes. At six lanes the whitening (one RE every 4 cycles) and the combiner
(one RE a cycle) of release 1.0 were built for far more than the lanes take,
so release 1.1 runs both at the lane rate. Release 1.2 adds the SRAM test
registers. The planned size is now the measured count per unit of each
release's synthesis:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0
     - release 1.1
     - release 1.2
   * - lanes (6) and lane input
     - 31,627
     - 31,953
     - 31,856
   * - log-sum tree
     - 15,620
     - 15,914
     - 15,668
   * - whitening
     - 22,418
     - 11,995
     - 12,147
   * - posterior
     - 2,180
     - 2,208
     - 2,194
   * - combiner
     - 9,118
     - 3,953
     - 3,958
   * - SRAM wrappers with their test registers
     -
     -
     - 5,612
   * - sequencer, registers, TAP, BIST and top level
     - 7,232
     - 7,225
     - 5,943
   * - total
     - 88,195
     - 73,248
     - 77,378

Up to release 1.1 the wrappers' logic was flattened into the top level. The
throughput target at this size is 15 cycles per RE (53.3 M RE/s, three
carriers). The sign-off ceiling stays 153,000 synthesized cells, and the
project's own goal holds release 1.2 at 77,378.
