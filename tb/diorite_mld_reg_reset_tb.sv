`timescale 1ns/1ps

module diorite_mld_reg_reset_tb;

  // CONSTANTS
  localparam int FIRST_OFFSET = 0;
  localparam int LAST_OFFSET = 30;
  localparam int RESET_CYCLES = 8;               // the minimum length of the interface
  localparam int PHASES = 2;
  localparam real FALL_PHASES [PHASES] = '{0.25, 0.75};
  localparam real RELEASE_PHASE = 0.25;
  localparam int FIRST_QUIET_EDGE = 3;
  localparam int REG_BOUND = 12;
  localparam int MARGIN_CYCLES = 2;              // offsets beyond the fall of reg_ack that the sweep must reach
  localparam int IDLE_CYCLES = 4;
  localparam int WAIT_LIMIT = 2000;
  localparam int HELD_CYCLES = 2;                // cycles swept on each side of the load step
  localparam int HELD_FALLS = 4;
  // At the default period core_clk rises 0.505 ns and 1.755 ns after each reg_clk edge. The core side of the port
  // is cleared at the third core_clk edge after the fall, so a fall up to 1.75 ns after a reg_clk edge clears it
  // 4.255 ns after that edge at the latest, before edge 1 of the reset.
  localparam real HELD_FALL_NS [HELD_FALLS] = '{0.1, 0.5, 0.9, 1.3};

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [31:0] ID_VALUE = 32'h4D4C_4431;

  typedef enum int {NOT_RAISED, WAITING, ACKNOWLEDGED, COMPLETED} handshake_t;

  // CLOCKS
  // tck stays stopped, since the TAP takes no part.
  real core_period = 1.25;
  real reg_period = 5.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  // DUT
  logic core_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
  logic trst_n = 1'b1;

  logic re_valid = 1'b0;
  logic re_ready;
  logic [159:0] re_data = '0;
  logic re_last = 1'b0;
  logic re_slot = 1'b0;
  logic [2:0] re_pair = '0;
  logic wm_valid = 1'b0;
  logic wm_ready;
  logic [63:0] wm_data = '0;
  logic [1:0] wm_carrier = '0;
  logic wm_slot = 1'b0;
  logic [2:0] wm_pair = '0;
  logic llr_valid;
  logic llr_ready = 1'b1;
  logic [63:0] llr_data;

  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  diorite_mld dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .re_valid   (re_valid),
    .re_ready   (re_ready),
    .re_data    (re_data),
    .re_last    (re_last),
    .re_slot    (re_slot),
    .re_pair    (re_pair),
    .wm_valid   (wm_valid),
    .wm_ready   (wm_ready),
    .wm_data    (wm_data),
    .wm_carrier (wm_carrier),
    .wm_slot    (wm_slot),
    .wm_pair    (wm_pair),
    .llr_valid  (llr_valid),
    .llr_ready  (llr_ready),
    .llr_data   (llr_data),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // RESULT
  int reset_failures = 0;
  int other_failures = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    other_failures++;
  endfunction

  function automatic void reset_fail(input int offset, input real fall_phase, input int edge_number, input logic ack,
                                     input logic [31:0] rdata);
    $display("RESET FAIL offset %0d phase %0.2f edge %0d: reg_ack %b, reg_rdata %h, expected 0 and 00000000",
             offset, fall_phase, edge_number, ack, rdata);
    reset_failures++;
  endfunction

  function automatic void held_fail(input int offset, input real fall_ns, input int edge_number,
                                    input logic [31:0] rdata);
    $display("RESET FAIL held read offset %0d fall %0.1f ns edge %0d: reg_ack 1, reg_rdata %h, expected %h",
             offset, fall_ns, edge_number, rdata, ID_VALUE);
    reset_failures++;
  endfunction

  task automatic finish_run();
    if (reset_failures == 0 && other_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d RESET FAIL lines, %0d other failures", reset_failures, other_failures);
    $finish;
  endtask

  // RESET MONITOR
  // Values are taken in the active region of each edge, as that edge samples them, before the flops behind the
  // port update.
  int offset_now = 0;
  real phase_now = 0.0;
  bit reset_on = 1'b0;
  int reset_edges = 0;
  logic [1:0] early_ack = '0;
  logic [63:0] early_rdata = '0;

  always @(posedge reg_clk) begin : reset_monitor
    if (reset_on) begin
      reset_edges++;
      if (reset_edges < FIRST_QUIET_EDGE) begin
        early_ack[reset_edges - 1] = reg_ack;
        early_rdata[32 * (reset_edges - 1) +: 32] = reg_rdata;
      end else if (reg_ack !== 1'b0 || reg_rdata !== 32'h0) begin
        reset_fail(offset_now, phase_now, reset_edges, reg_ack, reg_rdata);
      end
    end
  end

  // REGISTER ACCESS
  // The host drives and samples at the falling edge of reg_clk, away from the block's sampling edge.
  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data, output int rise_cycles,
                          output int fall_cycles);
    @(negedge reg_clk);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack is %b before the read of %h", reg_ack, addr));
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = addr;
    reg_wdata = 32'h0;
    rise_cycles = 0;
    do begin
      @(negedge reg_clk);
      rise_cycles++;
    end while (reg_ack !== 1'b1 && rise_cycles < WAIT_LIMIT);
    data = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the read of %h", addr));
    else if (rise_cycles > REG_BOUND)
      fail($sformatf("reg_ack %0d reg_clk cycles after the read of %h was raised", rise_cycles, addr));
    reg_req = 1'b0;
    fall_cycles = 0;
    do begin
      @(negedge reg_clk);
      fall_cycles++;
    end while (reg_ack !== 1'b0 && fall_cycles < WAIT_LIMIT);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after the read of %h", addr));
    else if (fall_cycles > REG_BOUND)
      fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req for %h", fall_cycles, addr));
    if (reg_rdata !== 32'h0)
      fail($sformatf("reg_rdata %h with reg_ack low after the read of %h", reg_rdata, addr));
  endtask

  task automatic read_id(input string what, output int rise_cycles, output int fall_cycles);
    logic [31:0] data;
    reg_read(ADDR_ID, data, rise_cycles, fall_cycles);
    if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads %h, expected %h", what, data, ID_VALUE));
  endtask

  // RESETS
  task automatic power_on();
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    #(core_period * 20.3);
    #(reg_period * 8.0);
    trst_n = 1'b1;
    #(core_period * 0.4);
    reg_rst_n = 1'b1;
    #(core_period * 1.3);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
    repeat (4) @(posedge reg_clk);
  endtask

  // ONE OFFSET
  // The request edge is the first reg_clk edge that samples reg_req high. At offset n reg_rst_n falls a fraction
  // of a period, the fall phase, after the edge before the nth edge from it, so that edge 1 of the reset is
  // request edge + n. A late fall phase leaves the core side of the port no time to clear the read data before
  // edge 1 loads it. The release comes a quarter period after an edge, so that the host drops reg_req at the
  // falling edge before the first edge after the release.
  handshake_t handshake;
  bit released;

  task automatic host_cut_read(output logic [31:0] acked_rdata);
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_wdata = 32'h0;
    handshake = WAITING;
    acked_rdata = 'x;
    while (!released) begin
      @(negedge reg_clk);
      if (released)
        break;
      if (handshake == WAITING && reg_ack === 1'b1) begin
        acked_rdata = reg_rdata;
        reg_req = 1'b0;
        handshake = ACKNOWLEDGED;
      end else if (handshake == ACKNOWLEDGED && reg_ack === 1'b0) begin
        handshake = COMPLETED;
      end
    end
    // reg_req must be low at the first edge after the release
    reg_req = 1'b0;
  endtask

  task automatic register_reset(input int offset, input real fall_phase, input int low_edges,
                                output handshake_t handshake_at_fall);
    repeat (offset) @(posedge reg_clk);
    #(reg_period * fall_phase);
    reg_rst_n = 1'b0;
    reset_edges = 0;
    early_ack = 'x;
    early_rdata = 'x;
    reset_on = 1'b1;
    handshake_at_fall = handshake;
    repeat (low_edges) @(posedge reg_clk);
    #(reg_period * RELEASE_PHASE);
    reg_rst_n = 1'b1;
    reset_on = 1'b0;
    released = 1'b1;
  endtask

  task automatic run_offset(input int offset, input real fall_phase);
    logic [31:0] acked_rdata;
    handshake_t handshake_at_fall;
    int low_edges;
    int rise_cycles;
    int fall_cycles;
    int failures_before;
    string seen;

    low_edges = int'($ceil(RESET_CYCLES + fall_phase - RELEASE_PHASE));
    offset_now = offset;
    phase_now = fall_phase;
    failures_before = reset_failures;
    handshake = NOT_RAISED;
    released = 1'b0;

    // cut read and reset
    @(posedge reg_clk);
    fork
      host_cut_read(acked_rdata);
      register_reset(offset, fall_phase, low_edges, handshake_at_fall);
    join
    if (reset_edges != low_edges)
      fail($sformatf("offset %0d phase %0.2f: %0d reg_clk edges in the reset, expected %0d", offset, fall_phase,
                     reset_edges, low_edges));
    // Acknowledges in the first two edges of the reset are checked by the held read sweep, so only one seen
    // before the fall is checked here.
    if ((handshake_at_fall == ACKNOWLEDGED || handshake_at_fall == COMPLETED) && acked_rdata !== ID_VALUE)
      fail($sformatf("offset %0d phase %0.2f: the read was acknowledged with %h, expected %h", offset, fall_phase,
                     acked_rdata, ID_VALUE));

    // end of the reset
    // The first edge after the release ends the reset, and the next access is raised in the cycle after it.
    @(posedge reg_clk);
    read_id($sformatf("read after offset %0d phase %0.2f", offset, fall_phase), rise_cycles, fall_cycles);

    seen = (handshake == ACKNOWLEDGED || handshake == COMPLETED) ? $sformatf("reg_rdata %h", acked_rdata) : "no reg_ack";
    $display("offset %2d phase %0.2f: %s at the fall, %s at the release, host saw %s, edges 1 and 2 reg_ack %b %b reg_rdata %h %h, %0d violations, next ID read in %0d cycles",
             offset, fall_phase, handshake_at_fall.name(), handshake.name(), seen, early_ack[0], early_ack[1],
             early_rdata[31:0], early_rdata[63:32], reset_failures - failures_before, rise_cycles);
    repeat (IDLE_CYCLES) @(posedge reg_clk);
  endtask

  // HELD READ
  // The host raises a read of ID and holds reg_req high through a register reset that falls early in a reg_clk
  // cycle, from two cycles before the load step to two after it. A fall early in the load step clears the core
  // side before edge 1 of the reset, while the reg_clk half, whose completion synchronizer has no reset, still
  // loads the read data at edge 1 and raises reg_ack. An acknowledge at edge 1 or 2 must carry the value read.
  int held_acks = 0;

  task automatic host_held_read();
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b0;
    reg_addr = ADDR_ID;
    reg_wdata = 32'h0;
    handshake = WAITING;
    while (!released) begin
      @(negedge reg_clk);
      if (!released && handshake == WAITING && reg_ack === 1'b1)
        handshake = ACKNOWLEDGED;
    end
    // reg_req must be low at the first edge after the release
    reg_req = 1'b0;
  endtask

  task automatic run_held_read(input int offset, input real fall_ns);
    handshake_t handshake_at_fall;
    real fall_phase;
    int low_edges;
    int rise_cycles;
    int fall_cycles;
    int failures_before;
    bit acked;

    fall_phase = fall_ns / reg_period;
    low_edges = int'($ceil(RESET_CYCLES + fall_phase - RELEASE_PHASE));
    offset_now = offset;
    phase_now = fall_phase;
    failures_before = reset_failures;
    handshake = NOT_RAISED;
    released = 1'b0;

    // held read and reset
    @(posedge reg_clk);
    fork
      host_held_read();
      register_reset(offset, fall_phase, low_edges, handshake_at_fall);
    join
    if (reset_edges != low_edges)
      fail($sformatf("held read offset %0d fall %0.1f ns: %0d reg_clk edges in the reset, expected %0d", offset,
                     fall_ns, reset_edges, low_edges));

    // edges 1 and 2
    acked = 1'b0;
    for (int i = 0; i < FIRST_QUIET_EDGE - 1; i++) begin
      if (early_ack[i] === 1'b1) begin
        acked = 1'b1;
        if (early_rdata[32 * i +: 32] !== ID_VALUE)
          held_fail(offset, fall_ns, i + 1, early_rdata[32 * i +: 32]);
      end
    end
    if (acked)
      held_acks++;

    // end of the reset
    @(posedge reg_clk);
    read_id($sformatf("read after held read offset %0d fall %0.1f ns", offset, fall_ns), rise_cycles, fall_cycles);

    $display("held read offset %2d fall %0.1f ns: %s at the fall, edges 1 and 2 reg_ack %b %b reg_rdata %h %h, %0d violations, next ID read in %0d cycles",
             offset, fall_ns, handshake_at_fall.name(), early_ack[0], early_ack[1], early_rdata[31:0],
             early_rdata[63:32], reset_failures - failures_before, rise_cycles);
    repeat (IDLE_CYCLES) @(posedge reg_clk);
  endtask

  // WATCHDOG
  initial begin
    #200us;
    fail("watchdog: the sweep took more than 200 us");
    finish_run();
  end

  // MAIN
  initial begin
    int rise_cycles;
    int fall_cycles;
    int ack_offset;
    int failures_before;
    power_on();
    $display("register reset sweep, reg_clk %0.3f ns, reset %0d reg_clk cycles or a little more, offsets %0d to %0d from the request edge, fall phases %0.2f and %0.2f",
             reg_period, RESET_CYCLES, FIRST_OFFSET, LAST_OFFSET, FALL_PHASES[0], FALL_PHASES[1]);

    // undisturbed read
    read_id("read before the sweep", rise_cycles, fall_cycles);
    $display("undisturbed ID read: reg_ack rose %0d and fell %0d reg_clk cycles after reg_req did", rise_cycles,
             fall_cycles);
    if (LAST_OFFSET < rise_cycles + fall_cycles + MARGIN_CYCLES)
      fail($sformatf("offset %0d does not reach %0d cycles beyond the fall of reg_ack", LAST_OFFSET, MARGIN_CYCLES));
    repeat (IDLE_CYCLES) @(posedge reg_clk);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      for (int k = 0; k < PHASES; k++)
        run_offset(offset, FALL_PHASES[k]);

    $display("summary: %0d offsets at %0d fall phases, %0d violations", LAST_OFFSET - FIRST_OFFSET + 1, PHASES,
             reset_failures);

    // held read sweep
    // The host samples reg_ack at the falling edge after the edge that raises it, so at this offset the fall comes
    // in the load step and edge 1 of the reset raises reg_ack.
    ack_offset = rise_cycles - 1;
    failures_before = reset_failures;
    for (int offset = ack_offset - HELD_CYCLES; offset <= ack_offset + HELD_CYCLES; offset++)
      for (int k = 0; k < HELD_FALLS; k++)
        run_held_read(offset, HELD_FALL_NS[k]);
    $display("held read summary: %0d offsets at %0d fall times, %0d resets with reg_ack in edges 1 and 2, %0d violations",
             2 * HELD_CYCLES + 1, HELD_FALLS, held_acks, reset_failures - failures_before);
    if (held_acks == 0)
      fail("held read: no read was acknowledged in the first two edges of a reset");
    finish_run();
  end

endmodule
