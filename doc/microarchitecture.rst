Microarchitecture
=================

This note fixes the unit boundaries of ``diorite_mld``. Arithmetic is defined
bit for bit by the reference model (``model/mld_model.py``) and by the
arithmetic section of the specification. Every unit is written for a 1.25 ns
clock at the slow corner, so a stage holds at most one 14-bit add and compare
or one small multiply.

Conventions
-----------

* All resets inside the core are synchronous and active high (``rst``), taken
  from a reset synchronizer. Only the TAP uses ``trst_n`` asynchronously.
* Every unit clock arrives through a block-level ``mld_clock_gate`` (ports
  ``clk``, ``enable``, ``test_enable``, ``gated_clk``). Leaf gates inside a
  unit are ``mld_clock_gate`` instances too, and every gate gets ``scan_en``
  on its test enable. A gate is forced open while its domain's
  reset is asserted, so that every register sees reset edges.
* ``LANES`` is a top-level parameter (6 as built). Cycles per hypothesis are
  ``ceil(points / LANES)``. Cycle numbers are 4 bits wide so that 6 lanes fit.
* Metrics are 14-bit unsigned, 16383 (``INF``) meaning an empty sum.
* SRAM reads return data on the clock edge after the request. Each macro's
  clock is gated by its own ``ce``, so its output holds until its next access.

Instances and clocks
--------------------

.. list-table::
   :header-rows: 1

   * - instance
     - module
     - clock
   * - ``u_sequencer``
     - ``mld_sequencer``
     - core_clk, ungated
   * - ``u_whiten``
     - ``mld_whiten``
     - whitening gate
   * - ``u_lane_input``, ``u_lane[i]``, ``u_tree``
     - ``mld_lane_input``, ``mld_lane``, ``mld_logsum_tree``
     - lane gate, with per-stage and per-hypothesis leaf gates
   * - ``u_posterior``
     - ``mld_posterior``
     - posterior gate
   * - ``u_combiner``
     - ``mld_combiner``
     - combiner gate
   * - ``u_mbist``
     - ``mld_mbist``
     - BIST gate
   * - ``u_regs``
     - ``mld_regs``
     - reg_clk and core_clk, ungated
   * - ``u_tap``
     - ``mld_tap``
     - tck
   * - ``u_tone_bank0/1``, ``u_metric_qpsk_bank0/1``, ``u_metric_16qam_bank0/1``, ``u_metric_64qam_bank0/1``
     - ``mld_sram_256x128``
     - own gate, enabled by ce
   * - ``u_llh_bank0/1``
     - ``mld_sram_256x64``
     - own gate, enabled by ce

Stream buffers
--------------

``re_*``, ``wm_*`` and ``llr_*`` each pass through an ``mld_skid`` two-entry
buffer (ports ``clk``, ``rst``, ``scan_en``, ``hold``, ``in_valid``,
``in_ready``, ``in_data``, ``out_valid``, ``out_ready``, ``out_data``), so every
port meets a flop and every ready leaves a flop. The sequencer sees the head
entry of each input buffer and pops it. ``hold`` is the BIST hold, which drops
the ready flop from the next cycle.

Memory requests
---------------

A unit drives a request ``(ce, we, bank, addr, wdata)`` and receives the read
data of the bank it named. The top forms each macro's inputs as an AND-OR of
the requests whose bank matches, which is safe because the sequencer never
gives one bank to two units at once. The BIST request replaces all of them
while ``bist_active`` is high.

Unit ports
----------

``mld_whiten`` (clock ``clk``, reset ``rst``)

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``wm_data``, ``wm_load``
     - in
     - 64, 1
     - matrix for every RE taken after this cycle
   * - ``re_data``, ``re_take``
     - in
     - 160, 1
     - RE taken this cycle (only when ``ready``)
   * - ``re_index``, ``re_bank``
     - in
     - 8, 1
     - tone address and bank, carried with the RE
   * - ``ready``
     - out
     - 1
     - an RE can be taken this cycle; at most one every F cycles
   * - ``busy``
     - out
     - 1
     - an RE is inside the pipeline
   * - ``tone_ce``, ``tone_bank``, ``tone_addr``, ``tone_wdata``
     - out
     - 1, 1, 8, 128
     - tone write, in the order REs were taken

The whitening moves each RE on a fixed schedule of ages counted from its
take, with a frame of F = ceil(64 / LANES) - 2 cycles. A take is allowed only
when every RE inside is at a whole number of frames, so takes are whole frames
apart. Each shared unit does its jobs at ages with distinct residues modulo F,
so no two REs meet in a unit. An RE needs 62 real 16 x 16 multiplies, which
run on ceil(9 / F) 3-product units (first-antenna products, the
second-antenna sums and the QR residual) and ceil(9 / F) 4-product units (the
eight Gram sums and the z2 numerator), and 8 roots and divisions, which run on
ceil(8 / F) divider and root pipelines of 9 cycles. Operands are selected and
registered a cycle before each job, so no selection sits in front of a
multiplier. ``model/gen_whiten_schedule.py`` searches the ages for each frame
and writes them into ``rtl/mld_whiten_schedule.sv``. At six lanes (F = 9) one
unit of each kind and one pipeline do every job:

.. list-table::
   :header-rows: 1

   * - unit
     - jobs at their ages
   * - 3-product
     - h_s second antenna imaginary 2, h_i second antenna imaginary 3, h_s
       second antenna real 5, w11 times h_s and h_i first antenna real 6, h_i
       second antenna real 7, w11 times h_i first antenna imaginary and y 8,
       y second antenna real 9 and imaginary 10, residual 31
   * - 4-product
     - P 8, a real 10, a imaginary 11, b imaginary 12, c 13, b real 14, d real
       15, d imaginary 16, z2 numerator 36
   * - divider and root
     - isqrt r11 9, r12 real 19 and imaginary 20, z1 imaginary 21 and real 22,
       isqrt r22 33, z2 real 43 and imaginary 44

The tone word is written at age 54. The latency is 52, 49, 50 and 48 cycles
at F = 8, 6, 5 and 4, always within the 336 cycles that the tone-bank
ping-pong hides.

``mld_lane_input``, ``mld_lane``, ``mld_logsum_tree`` (lane clock, ``rst``)

The sequencer issues one lane cycle per clock. The tone word of an RE is read
one cycle before its first issue cycle and captured by ``mld_lane_input`` in
the cycle that has ``issue_new_re`` set.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``issue_valid``
     - in
     - 1
     - a lane cycle this clock
   * - ``issue_new_re``
     - in
     - 1
     - first cycle of an RE; capture ``tone_rdata``
   * - ``issue_hyp``
     - in
     - 2
     - 0 QPSK, 1 16QAM, 2 64QAM
   * - ``issue_cycle``
     - in
     - 4
     - cycle within the hypothesis; lane ``j`` takes point ``cycle * LANES + j``
   * - ``issue_hyp_last``
     - in
     - 1
     - last cycle of this hypothesis for this RE
   * - ``issue_re_last``
     - in
     - 1
     - last cycle of this RE
   * - ``issue_mask``
     - in
     - 3
     - classes that this RE runs; the others get ``INF`` in the likelihood word
   * - ``issue_index``, ``issue_bank``
     - in
     - 8, 1
     - RE address and metric bank
   * - ``tone_rdata``
     - in
     - 128
     - tone word of the bank being read
   * - ``metric_ce[h]``, ``metric_addr[h]``, ``metric_wdata[h]``, ``metric_bank``
     - out
     - 3, 3x8, 3x128, 1
     - bit-metric write of hypothesis ``h``
   * - ``llh_ce``, ``llh_bank``, ``llh_addr``, ``llh_wdata``
     - out
     - 1, 1, 8, 64
     - likelihood write, one per RE, after its last hypothesis
   * - ``busy``
     - out
     - 1
     - some point or accumulation is in flight

``mld_posterior`` (posterior clock, ``rst``)

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``start``, ``bank``, ``count``, ``mode``
     - in
     - 1, 1, 9, 2
     - run EM on ``count`` REs of a likelihood bank (mode 0), or set a fixed prior
   * - ``llh_ce``, ``llh_bank``, ``llh_addr``, ``llh_rdata``
     - out, out, out, in
     - 1, 1, 8, 64
     - likelihood reads of ``bank``
   * - ``done``
     - out
     - 1
     - one-cycle pulse; the bank's prior is valid
   * - ``prior0``, ``prior1``
     - out
     - 42, 42
     - ``A_c`` of each bank, class ``c`` at ``[14c+13:14c]``, held until that bank's next start
   * - ``busy``
     - out
     - 1
     - running

``mld_combiner`` (combiner clock, ``rst``)

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``start``, ``bank``, ``count``, ``slot0_count``
     - in
     - 1, 1, 9, 8
     - emit ``count`` REs of a bank
   * - ``carrier``, ``scale``, ``prior``
     - in
     - 2, 8, 42
     - pair tag and the bank's prior
   * - ``llh_ce``, ``llh_bank``, ``llh_addr``, ``llh_rdata``
     - out, out, out, in
     - 1, 1, 8, 64
     - likelihood reads
   * - ``metric_ce``, ``metric_bank``, ``metric_addr``, ``metric_rdata``
     - out, out, out, in
     - 3, 1, 8, 3x128
     - bit-metric reads; a class whose prior is ``INF`` is not read
   * - ``out_valid``, ``out_ready``, ``out_data``
     - out, in, out
     - 1, 1, 64
     - LLR words into the output buffer
   * - ``done``, ``busy``
     - out
     - 1, 1
     - last word accepted; running

The combiner reads the likelihood word and the metric words of an RE once,
in one cycle, and holds the three weights and the twelve offsets of each class
for the RE's 6 / B cycles. Each cycle forms B bits, both values of each,
through the term, two log-sum, difference and scale stages. The LLRs of the
earlier phases wait in a holding register, and the last phase loads the whole
word with its flags into the output register. Only that load waits for
``out_ready``, so a read is issued only when its RE cannot meet a full output
register before its slot is free. At B = 6 a spare output word takes the RE
that meets a stall.

The posterior latches nothing from ``bank`` after its start, and the combiner
latches its prior at start. A start while a unit is busy is ignored and fires
an assertion.

``mld_sram_256x128`` and ``mld_sram_256x64`` (core_clk, ``rst``)

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``ce``, ``we``, ``addr``, ``wdata``, ``rdata``
     - in, in, in, in, out
     - 1, 1, 8, W, W
     - functional access
   * - ``bist_active``, ``bist_ce``, ``bist_we``, ``bist_addr``, ``bist_ones``
     - in
     - 1, 1, 1, 8, 1
     - BIST access with a solid background (all ones or all zeros)
   * - ``bist_compare``, ``bist_expect_ones``, ``bist_clear``
     - in
     - 1, 1, 1
     - compare ``rdata`` this cycle with the background; clear the flag
   * - ``bist_fail``
     - out
     - 1
     - sticky mismatch
   * - ``scan_en``
     - in
     - 1
     - test enable of the macro's clock gate

``mld_mbist`` (BIST clock, ``rst``), ``mld_tap`` (tck, ``trst_n``) and
``mld_regs`` (reg_clk and core_clk) are described with their registers and
instructions in the interface specification.
