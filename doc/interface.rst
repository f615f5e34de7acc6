Interface specification
=======================

``diorite_mld`` takes resource elements (REs) and whitening matrices from the
channel estimator on its west edge and gives six 8-bit LLRs per RE to the LLR
buffer on its east edge. A register port and an IEEE 1149.1 TAP sit on the
south edge. Everything a testbench needs to predict the outputs is given here
or in the arithmetic section of the specification, whose bit-exact form is the
reference model.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``core_clk``
     - in
     - 1
     -
     - 800 MHz core clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``re_valid``, ``re_ready``
     - in, out
     - 1, 1
     - core_clk
     - RE stream handshake
   * - ``re_data``
     - in
     - 160
     - core_clk
     - samples and channel estimates
   * - ``re_last``
     - in
     - 1
     - core_clk
     - last RE of a resource block
   * - ``re_slot``
     - in
     - 1
     - core_clk
     - slot of the RE's resource block (0 first, 1 second)
   * - ``re_pair``
     - in
     - 3
     - core_clk
     - sequence number of the RE's PRB pair
   * - ``wm_valid``, ``wm_ready``
     - in, out
     - 1, 1
     - core_clk
     - whitening matrix handshake, one transfer per resource block
   * - ``wm_data``
     - in
     - 64
     - core_clk
     - whitening matrix
   * - ``wm_carrier``
     - in
     - 2
     - core_clk
     - carrier of the resource block
   * - ``wm_slot``, ``wm_pair``
     - in
     - 1, 3
     - core_clk
     - slot and pair sequence number of the resource block
   * - ``llr_valid``, ``llr_ready``
     - out, in
     - 1, 1
     - core_clk
     - LLR stream handshake
   * - ``llr_data``
     - out
     - 64
     - core_clk
     - six LLRs and flags
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     -
     - 200 MHz register clock, asynchronous to core_clk; reset active low
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 1, 16, 32
     - reg_clk
     - four-phase request
   * - ``reg_ack``, ``reg_rdata``
     - out
     - 1, 32
     - reg_clk
     - acknowledge and read data
   * - ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``
     - in, in, in, in, out
     - 1 each
     - tck
     - test access port, 50 MHz at most
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - test mode and scan shift enable, both 0 in normal operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - core_clk
     - scan chains

Streams
-------

All three streams transfer on a rising ``core_clk`` edge when valid and ready
are both high. A source holds valid and its data until the transfer. The
block never makes ``llr_valid`` depend on ``llr_ready``. ``re_ready``,
``wm_ready`` and ``llr_valid`` depend on no input: each is a flop of its
stream buffer, gated by the synchronized core reset (Resets).

``re_data`` holds two's-complement fields, I before Q at each position:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``[15:0]``, ``[31:16]``
     - y1 (16-bit I, Q)
   * - ``[47:32]``, ``[63:48]``
     - y2
   * - ``[75:64]``, ``[87:76]``
     - serving channel at antenna 1 (12-bit I, Q)
   * - ``[99:88]``, ``[111:100]``
     - serving channel at antenna 2
   * - ``[123:112]``, ``[135:124]``
     - interferer channel at antenna 1
   * - ``[147:136]``, ``[159:148]``
     - interferer channel at antenna 2

``wm_data`` holds the lower-triangular whitening matrix in Q4.11: w11 in
``[15:0]``, w22 in ``[31:16]``, and w21 as I in ``[47:32]`` and Q in
``[63:48]``.

``llr_data`` holds the six LLRs of the RE in bytes 0 to 5 (two's complement,
-127 to 127, positive when the bit is more likely 0), the carrier in
``[49:48]``, a flag in bit 50 on the last RE of each resource block and one in
bit 51 on the last RE of the PRB pair. Bits 63 to 52 are 0. Byte k
(``[8k+7:8k]``) is the LLR of bit b\ :sub:`k` of the serving 64QAM symbol,
labelled as in the 64QAM mapping of 3GPP TS 36.211, section 7.1.4, so that the
top reads the word in codeword bit order with b0 first. b0 and b1 give the
signs of I and Q (0 for positive). b2 and b3 are 1 where the magnitude of I or
Q is 5 or 7, and b4 and b5 are 1 where it is 1 or 7. In units of 1/sqrt(42)::

    I = (1 - 2 b0) (4 - (1 - 2 b2) (2 - (1 - 2 b4)))
    Q = (1 - 2 b1) (4 - (1 - 2 b3) (2 - (1 - 2 b5)))

Revisions
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - byte k of ``llr_data``
     - IDCODE
   * - 1.4
     - b\ :sub:`k` of the TS 36.211 64QAM mapping
     - 0x2D10D001
   * - 1.3 and earlier
     - bit k of the in-phase Gray label (k = 0 to 2) or bit k - 3 of the
       quadrature one (k = 3 to 5)
     - 0x1D10D001

In release 1.3 the level index i (symbol value 2i - 7) of each dimension
carries the Gray label i XOR (i >> 1), whose bits we call I0 to I2 and Q0 to
Q2, and bytes 0 to 5 hold I0, I1, I2, Q0, Q1 and Q2. Each 3GPP bit is the
complement of one of them: b0 = not I2, b1 = not Q2, b2 = not I1,
b3 = not Q1, b4 = not I0 and b5 = not Q0. The LLR keeps its formula on the new
labels (the value-1 sum minus the value-0 sum, scaled, shifted right by 6 and
saturated), so new byte k is old byte p(k) with its two sums swapped, where
p = (2, 5, 1, 4, 0, 3). Because the shift rounds toward minus infinity, the
new value is exactly minus the old one where the scaled difference is a
multiple of 64 or either value saturates, and one lower than that elsewhere.
A raw difference of 201 at scale 100, for example, scales to 314.06 and gives
127 in release 1.3 and -127 in release 1.4, while one of 10 at scale 100
(15.63) gives 15 and -16.

PRB pairs and framing
---------------------

A PRB pair is two resource blocks of the same carrier, slot 0 then slot 1,
each introduced by one whitening matrix and holding 1 to 84 REs. The source
numbers its pairs with ``re_pair`` and ``wm_pair``, which count modulo 8. The
block handles the two streams in a fixed order, so its outputs depend only on
the two transfer sequences and never on their relative timing:

1. With no resource block open, the block takes the next matrix and holds REs
   back.

   * Slot 0 with no pair open opens a pair. The carrier's class mode and LLR
     scale are copied into the pair's tag at this moment.
   * Slot 1 of the open pair, with the pair's carrier, opens its second
     resource block.
   * Slot 1 of the open pair with another carrier closes the open pair and is
     dropped (``ERR_CARRIER``).
   * Slot 1 of another pair, whatever its carrier, or slot 1 with no pair
     open, is dropped and closes any open pair (``ERR_ORDER``).
   * Slot 0 while a pair waits for its slot 1 closes that pair and opens a new
     one (``ERR_ORDER``).

2. With a resource block open, the block compares the head RE's key
   ``2 * re_pair + re_slot`` with the block's key, modulo 16.

   * Equal: the RE is taken. The 85th and later REs of a resource block are
     dropped (``ERR_OVERLONG``). An RE with ``re_last`` closes the resource
     block, and the slot-1 block closes the pair.
   * The RE is 1 to 7 keys behind: it is dropped (``ERR_STALE_RE``). This
     clears REs of a pair that was cut short, for example by a reset.
   * The RE is 1 to 8 keys ahead: the resource block closes without taking it
     (``ERR_MISSING_LAST``), and a slot-1 block also closes its pair.

A pair that closes with no RE is discarded at once and gives no output. Every
other pair gives one LLR word per RE, in the order the REs were taken, and
pairs come out in the order they were opened. Errors set sticky bits in the
``ERRORS`` register and never stop the streams.

Throughput
----------

The block is built with six metric lanes, which spend 15 cycles on an RE whose
carrier is in automatic class mode, and 1, 3 or 11 cycles in fixed QPSK,
16QAM or 64QAM mode. With input always valid and output always ready, a
stream of full pairs in automatic mode therefore runs at 15 cycles per RE. The block back-pressures the RE and matrix
streams when the next bank is not free, and never loses a transfer.
``llr_ready`` can stay low for any time.

Registers
---------

The register port follows a four-phase handshake. The host raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block raises
``reg_ack`` with ``reg_rdata`` valid, the host drops ``reg_req``, and the block
drops ``reg_ack``. The host may start the next access once ``reg_ack`` is low. ``reg_rdata`` is 0
on a write and while ``reg_ack`` is low.
The round trip crosses two synchronizers each way. ``reg_ack`` rises at most
12 ``reg_clk`` cycles after ``reg_req`` rises and falls at most 12 after it
falls, except across a core reset. Addresses are byte addresses of 32-bit registers, and
``reg_addr[1:0]`` is ignored. An unmapped address reads 0 and ignores writes,
and is acknowledged like any other.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4D4C4431
     - block identifier
   * - 0x0004
     - ``STATUS``
     - RO
     - 0
     - [0] BIST hold, [1] BIST running, [2] a pair is open or in flight
   * - 0x0008
     - ``ERRORS``
     - W1C
     - 0
     - [0] ``ERR_ORDER``, [1] ``ERR_CARRIER``, [2] ``ERR_OVERLONG``, [3] ``ERR_STALE_RE``, [4] ``ERR_MISSING_LAST``
   * - 0x000C
     - ``RE_COUNT``
     - RO
     - 0
     - REs taken into pairs at the framing step, modulo 2^32
   * - 0x0010
     - ``PAIR_COUNT``
     - RO
     - 0
     - pairs whose last LLR word was accepted, modulo 2^32
   * - 0x0014
     - ``BIST_STATUS``
     - RO
     - 0
     - as the TAP's ``MBIST_STATUS`` register
   * - 0x0020 + 4c
     - ``CARRIER_CFG`` c (c = 0 to 3)
     - RW
     - 0x00004000
     - [1:0] class mode (0 automatic, 1 QPSK, 2 16QAM, 3 64QAM), [15:8] LLR scale (64 is 1.0)

Other bits read 0 and ignore writes.

Requests that meet on one register:

* A write of ``CARRIER_CFG`` c reaches pairs of carrier c whose slot-0 matrix is
  taken after ``reg_ack`` rises. A matrix is taken at the framing step, which
  can follow its transfer by any time under back-pressure. A write therefore
  reaches every pair whose slot-0 matrix is transferred after ``reg_ack``
  rises. A pair whose first RE ``RE_COUNT`` counted before ``reg_req`` rose
  keeps the old value, and any other pair may take either. Every RE of a pair
  uses one value.
* An error raised in the same cycle as a write of 1 to its ``ERRORS`` bit
  stays set.
* Counters count in the cycle of the event. A read returns the value of one
  core_clk cycle within the access.

Test access port
----------------

The TAP is an IEEE 1149.1 controller with a 4-bit instruction register that
captures 0001. ``tdo`` changes on the falling edge of ``tck`` and is 0 outside
the Shift-DR and Shift-IR states. Registers shift least significant bit first.

.. list-table::
   :header-rows: 1

   * - instruction
     - code
     - data register
   * - ``IDCODE``
     - 0001, after reset
     - 32 bits, 0x2D10D001: version 2 in bits 31 to 28 (0x1D10D001 up to release 1.3; no manufacturer code is assigned)
   * - ``MBIST_START``
     - 1000
     - 2 bits: session 0 runs sessions 1, 2 and 3 in order, 1 to 3 run that session alone; Update-DR requests a run; captures the session last requested, 00 after ``trst_n``
   * - ``MBIST_STATUS``
     - 1001
     - 16 bits, captured in Capture-DR
   * - ``BYPASS``
     - 1111 and every other code
     - 1 bit, captures 0

``MBIST_STATUS`` fields: [0] running, [1] done, [2] pass (done with no
mismatch), [3] the last request was refused, [13:4] mismatch per macro (tone 0,
tone 1, metric QPSK 0 and 1, 16QAM 0 and 1, 64QAM 0 and 1, likelihood 0 and 1),
[15:14] the session field of the last accepted request. The mismatch bits are
updated at the end of each session. A change of the status reaches the TAP
five rising ``tck`` edges later, so the host clocks at least two cycles in
Run-Test/Idle before it reads ``MBIST_STATUS``. A ``trst_n`` clears the
request toggle, and that change is dropped in core_clk without setting the
refused bit.

Memory BIST
-----------

A request flips a toggle at the rising ``tck`` edge that leaves Update-DR of
``MBIST_START``. The toggle reaches core_clk through a synchronizer, and the
request is decided at the fifth core_clk edge after that ``tck`` edge, or at
the sixth where the toggle changes inside the first stage's setup window.
Until the decision the streams run as usual. While ``trst_n`` is low the
request is dropped with nothing changed. It is refused, and sets the refused
bit with nothing else changed, if a pair is open or in flight, if a matrix or
an RE is held in the block's input buffers or is transferred at the deciding
edge itself, or if a run is already going. A refused request leaves every
pair to be processed and output. Otherwise the run starts at the deciding
edge, which takes no transfer: ``re_ready``, ``wm_ready`` and ``llr_valid``
are low from the next edge on and stay low until the next core reset (BIST
hold), the mismatch bits clear, and each requested session runs March C- on
its macros with solid backgrounds:

.. list-table::
   :header-rows: 1

   * - session
     - macros
   * - 1
     - tone 0 and 1, likelihood 0 and 1
   * - 2
     - metric QPSK, 16QAM and 64QAM of bank 0
   * - 3
     - metric QPSK, 16QAM and 64QAM of bank 1

A session takes 10 accesses per address, 2,560 cycles plus five for the read
pipeline. A single session requested with no traffic sets done and pass in the
2,565th core_clk cycle after ``re_ready`` falls. The banks are left cleared, so
traffic needs a core reset after a run, which the BIST hold enforces.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asynchronous at their pins, and both edges
of each pass a two-stage synchronizer of its own domain. The synchronized reset
rises after the second clock edge of the reset. From then on it holds the port
handshakes of its domain low, and the third edge clears the logic behind them.
``trst_n`` resets the TAP asynchronously, and reaches core_clk through a
synchronizer of the same kind. No port takes a transfer while the logic behind
it is in reset, and an access in the first cycle after a reset ends is served
normally.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect alone
   * - ``core_rst_n``
     - 16 core_clk cycles
     - Clears the data path, every pair open or in flight (their LLRs are lost), the BIST controller and its hold, ``ERRORS``, the counters and ``CARRIER_CFG``. The synchronizer takes two core_clk edges to assert, so ``re_ready``, ``wm_ready`` and ``llr_valid`` are low from the third core_clk edge of the reset until after it, and a transfer in the first two cycles is lost with the rest of the pair. A pulse of a single core_clk cycle already clears the data path and every pair. A register access pending at the reset is completed after the reset ends. A BIST request that reaches core_clk during the reset is dropped.
   * - ``reg_rst_n``
     - 8 reg_clk cycles
     - Clears the register handshake on both sides. ``reg_ack`` and ``reg_rdata`` are 0 from the third reg_clk edge of the reset, since the synchronizer takes two edges to assert. An access cut by the reset is carried out at most once, and a read that is acknowledged in the first two edges returns the register's value. The reset ends at the first reg_clk edge after ``reg_rst_n`` rises, and an access is served only if ``reg_req`` was low at that edge. A request held or raised during the reset is therefore not served until ``reg_req`` has been low, and the first access may be raised in the cycle after that edge. Register contents are kept.
   * - ``trst_n``
     - 20 ns, ``tck`` running or not
     - Puts the TAP in Test-Logic-Reset with ``IDCODE`` selected and clears its BIST request, without a ``tck`` edge, and sets ``tdo`` to 0 at once. It ends as ``trst_n`` rises, and the TAP follows ``tms`` from the next rising ``tck`` edge. While it is low, BIST requests are dropped in core_clk. A BIST run already going completes.

The synchronized core reset holds every block and leaf clock gate open, so
that every register sees reset edges. The SRAM gates follow their ``ce`` and
stay closed, since the macros hold no reset state. Resets may be asserted together and in any order.

Test modes
----------

With ``test_mode`` high the reset synchronizers are bypassed by their pins and
clock gates are opened by ``scan_en``. The handshakes of each port are still
held low by the synchronizer's second stage, so after a reset pin rises they
open two edges later than the logic behind them. BIST requests are dropped
while the synchronized ``trst_n`` is low, as in normal operation. In shift mode (``scan_en`` high)
``core_clk`` and ``reg_clk`` are one 100 MHz tester clock. Chains are stitched
after placement, and their order, length and the inversion of each chain are
given with the netlist.

``test_mode`` high with ``trst_n`` low is the memory test select, the setup in
which the tester holds the TAP in reset through shift and capture. Under it
every SRAM is disabled, each wrapper's read data comes from its test register
(one flop a macro data bit, on the chains), and a capture loads that register
with the write data, with address bit k, write enable and chip enable folded in
by XOR into bits k, 8 and 9. With ``trst_n`` high the macros work as in
functional operation whatever ``test_mode`` does, so a test-mode register reset
during traffic reads them unchanged.
