Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it. Each row gives the failing case, its severity, the fix that went
into the plan, and the test or run that shows the fix. Runs named
``test=...`` are testbench runs. A second reading of the plan gave the last
five rows.

.. list-table::
   :header-rows: 1
   :widths: 30 8 32 30

   * - failing case
     - severity
     - fix
     - test or run
   * - A per-lane gate closed by the next RE's QPSK cycle froze 64QAM points inside lanes 4 to 7, so a point reached the tree twice and another landed in the next RE's sum.
     - serious
     - Each lane stage is gated by the valid bit of its own point. A lane with no point enters the tree as ``INF``.
     - ``test=workload`` bit-exact at full load; the tree's assertion that each RE's hypothesis takes 4, 16 or 64 points.
   * - Bank swaps by timing failed for a short pair after a full one and at 12 lanes, because EM and the combiner needed more cycles than the lanes took.
     - serious
     - Two interleaved accumulators per class take EM to one RE per cycle, and banks change hands by handshake.
     - ``test=short_pairs`` bit-exact.
   * - Each SRAM's clock sat behind one unit's gate, but writer and reader differ, so the combiner read stale data at partial load.
     - serious
     - One gate per macro in its channel, enabled by its ``ce`` from any unit or the BIST.
     - ``test=partial`` and ``test=idle`` (idle, then traffic) bit-exact.
   * - Class likelihoods were log-sums, so a weak interferer made every RE favour 64QAM by 2.77 nats.
     - serious
     - Likelihoods are log-means: 8 ln M is added to each class's log-sum, in the RTL and the model.
     - Model class decisions on a weak interferer and on a QPSK interferer at 10 dB; the RTL runs bit-exact on the same arithmetic.
   * - Per-carrier registers were read while a pair was in flight, so one pair could get two scales.
     - minor
     - Class mode, scale and carrier are copied into the pair's tag at its slot-0 matrix.
     - ``test=regs``, a ``CARRIER_CFG`` write during traffic.
   * - BIST started during traffic kept the handshakes alive and wiped live banks.
     - serious
     - BIST is refused unless the sequencer is empty, an ungated flag holds the handshakes low, and a core reset is needed before traffic.
     - ``test=bist``: refused request during traffic, then run, hold and reset.
   * - A core reset during a read could give a one-cycle ``reg_ack`` with cleared data, and a request raised during ``reg_rst_n`` was carried out after it.
     - serious
     - The handshake belongs to ``reg_rst_n``. The core reset only holds the access engine.
     - ``test=reset_core`` and ``test=reset_reg``, each reset at its minimum length with an access right after it.
   * - Bank swaps failed under back-pressure, and the posterior overwrote the prior of a bank still being read.
     - serious
     - Handshake swaps and one prior per bank.
     - ``test=stalls``: ``llr_ready`` low for 5,000 cycles mid-pair.
   * - One lost ``re_last`` misframed all later traffic.
     - serious
     - ``re_slot`` and pair checks with a sticky error and resynchronization.
     - ``test=framing`` bit-exact after each fault.
   * - Shift clocks were asynchronous while one chain must cross from reg_clk to core_clk.
     - serious
     - In shift mode core_clk and reg_clk are one tester clock, timed together.
     - Shift-mode timing at both corners and the chain flush on the final netlist.
   * - The register port could not meet 2.0 ns under the 1.25 ns crossing bound.
     - serious
     - Every reg_ port ends in a reg_clk flop, and data crosses flop to flop.
     - Sign-off timing in every mode.
   * - Three gate levels did not fit in 350 ps of insertion.
     - serious
     - At most two gates on any path.
     - The insertion and skew script at SS and FF.
   * - Macro power for IR was overcounted with ungated macro clocks.
     - minor
     - The locked macro power stays at the specification's figures, since each macro clock is gated to its accesses.
     - Sign-off power report, per instance.
   * - A saturated full-load run made the power ratios look 7% better.
     - minor
     - The workload run has a saturated phase for throughput and a paced phase for power.
     - ``test=workload`` window figures.
   * - The BIST power check could not see SRAM access power.
     - minor
     - SRAM accesses are counted at 5.0 and 3.1 pJ in both runs.
     - The BIST session power script.
   * - With ``tck`` stopped and ``trst_n`` low, the TAP could power up in ``MBIST_START`` and take the detector into BIST.
     - serious
     - TAP state, instruction and request flops are reset asynchronously by ``trst_n``, and BIST requests are refused in core_clk while ``trst_n`` is low.
     - ``test=reset_trst`` with ``tck`` stopped.
   * - A one-bit slot could not realign REs and matrices after a core reset, so every later pair used the wrong matrix.
     - serious
     - A 3-bit pair number on both streams. Stale REs are dropped and a stale resource block is closed until the keys agree.
     - ``test=framing``, a core reset mid-pair with the source continuing its old stream.
   * - A ``reg_rst_n`` during a write could repeat the write with a changing address.
     - serious
     - The access engine is also held by the core-synchronized ``reg_rst_n`` and takes no access until the request has been seen low.
     - ``test=reset_reg`` with address and data changing during the reset.
   * - Synchronous resets did not reach flops whose gates were closed during reset.
     - serious
     - Every block and leaf gate is held open while its domain's synchronized reset is asserted.
     - ``test=resets`` from a random start state.
   * - A pair closed by a framing error before its first RE never released its bank.
     - serious
     - A pair that closes with no RE is discarded at once.
     - ``test=framing``, an empty pair followed by traffic.
