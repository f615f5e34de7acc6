`timescale 1ns/1ps

module diorite_mld_bist_accept_tb;

  // CONSTANTS
  localparam int FIRST_OFFSET = -16;
  localparam int LAST_OFFSET = 32;
  localparam int OFFSETS = LAST_OFFSET - FIRST_OFFSET + 1;
  localparam int LATEST_DECISION = 6;            // fifth core_clk edge after the request, sixth in the setup window
  localparam int SETTLE_EDGES = 8;               // after the later of decision and offer, before BIST_STATUS is read
  localparam int PAIR_MATRICES = 2;
  localparam int PAIR_RES = 4;
  localparam int SLOT_RES = 2;
  localparam logic [1:0] CARRIER = 2'd1;
  localparam logic [31:0] CFG_VALUE = 32'h0000_5000;  // automatic class mode, LLR scale 80
  localparam int CORE_RESET_EDGES = 20;          // at least the 16 of the interface
  localparam int REG_BOUND = 12;
  localparam int WORD_LIMIT = 5000;              // core cycles for a refused request's pair to come out
  localparam int DRAIN_CYCLES = 64;

  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_ERRORS = 16'h0008;
  localparam logic [15:0] ADDR_RE_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_PAIR_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0014;
  localparam logic [15:0] ADDR_CFG = 16'h0020;

  localparam logic [3:0] IR_MBIST_START = 4'b1000;

  localparam logic [31:0] BIST_REFUSED = 32'h0000_0008;
  localparam logic [31:0] STATUS_HOLD_RUNNING = 32'h0000_0003;

  typedef enum int {REFUSED, ACCEPTED, NEITHER} outcome_t;

  // CLOCKS
  real core_period = 1.25;
  real reg_period = 5.0;
  real tck_period = 20.0;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;

  // tck runs at 16 core periods and rises 0.32 of a core period after a core_clk edge, so that the request edge
  // keeps one phase to core_clk and never meets one of its edges.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    tck_period = 16.0 * core_period;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #1.37;
        forever #(reg_period / 2.0) reg_clk = ~reg_clk;
      end
      begin
        #(core_period * 0.82);
        forever begin
          tck = 1'b1;
          #(tck_period / 2.0);
          tck = 1'b0;
          #(tck_period / 2.0);
        end
      end
    join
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
  int accept_failures = 0;
  int other_failures = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    other_failures++;
  endfunction

  function automatic void accept_fail(input int offset, input string message);
    $display("ACCEPT FAIL offset %0d: %s", offset, message);
    accept_failures++;
  endfunction

  task automatic finish_run();
    if (accept_failures == 0 && other_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d ACCEPT FAIL lines, %0d other failures", accept_failures, other_failures);
    $finish;
  endtask

  // STIMULUS WORDS
  logic [2:0] pair_number = '0;

  function automatic logic [69:0] wm_word(input int index);
    // identity whitening, w11 = w22 = 1.0 in Q4.11
    return {pair_number, 1'(index), CARRIER, 16'h0000, 16'h0000, 16'h0800, 16'h0800};
  endfunction

  function automatic logic [164:0] re_word(input int index);
    logic [159:0] data;
    data = '0;
    data[15:0] = 16'(1200 - 150 * index);
    data[31:16] = 16'(-600 + 100 * index);
    data[47:32] = 16'(300);
    data[63:48] = 16'(900 - 200 * index);
    data[75:64] = 12'(600);
    data[87:76] = 12'(200);
    data[99:88] = 12'(-300);
    data[111:100] = 12'(500);
    data[123:112] = 12'(100);
    data[135:124] = 12'(-60);
    data[147:136] = 12'(40);
    data[159:148] = 12'(120);
    return {pair_number, 1'(index / SLOT_RES), 1'(index % SLOT_RES == SLOT_RES - 1), data};
  endfunction

  // SOURCES
  // Both sources stay valid from the offer until their last word is taken.
  bit sources_on = 1'b0;
  int wm_sent = 0;
  int re_sent = 0;
  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge core_clk) begin : wm_source
    int next;
    next = wm_sent + ((wm_valid === 1'b1 && wm_ready === 1'b1) ? 1 : 0);
    wm_sent <= next;
    if (sources_on && next < PAIR_MATRICES) begin
      wm_valid <= 1'b1;
      {wm_pair, wm_slot, wm_carrier, wm_data} <= wm_word(next);
    end else begin
      wm_valid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin : re_source
    int next;
    next = re_sent + ((re_valid === 1'b1 && re_ready === 1'b1) ? 1 : 0);
    re_sent <= next;
    if (sources_on && next < PAIR_RES) begin
      re_valid <= 1'b1;
      {re_pair, re_slot, re_last, re_data} <= re_word(next);
    end else begin
      re_valid <= 1'b0;
    end
  end

  // TRANSFER RECORD
  // Edges are numbered from power-on, the first after time 0 being 1, and turned into offsets from the
  // request edge at the end.
  localparam longint NO_EDGE = -1;

  bit window_on = 1'b0;
  int wm_transfers = 0;
  int re_transfers = 0;
  longint offer_edge = NO_EDGE;
  longint first_transfer_edge = NO_EDGE;
  longint last_transfer_edge = NO_EDGE;
  longint last_open_edge = NO_EDGE;       // last edge with re_ready, wm_ready or llr_valid high
  int unknown_edges = 0;

  always @(posedge core_clk) begin : transfer_monitor
    longint edge_number;
    bit taken;
    edge_number = core_cycle + 1;
    if (window_on) begin
      taken = 1'b0;
      if (wm_valid === 1'b1 && offer_edge == NO_EDGE)
        offer_edge = edge_number;
      if (wm_valid === 1'b1 && wm_ready === 1'b1) begin
        wm_transfers++;
        taken = 1'b1;
      end
      if (re_valid === 1'b1 && re_ready === 1'b1) begin
        re_transfers++;
        taken = 1'b1;
      end
      if (taken && first_transfer_edge == NO_EDGE)
        first_transfer_edge = edge_number;
      if (taken)
        last_transfer_edge = edge_number;
      if (re_ready === 1'b1 || wm_ready === 1'b1 || llr_valid === 1'b1)
        last_open_edge = edge_number;
      if (core_rst_n && $isunknown({re_ready, wm_ready, llr_valid}))
        unknown_edges++;
    end
  end

  // LLR SINK
  // Words are counted and their flags checked, but LLR values are not compared, so that the bench holds for any
  // LLR bit order.
  int llr_words = 0;
  int word_faults = 0;
  string word_fault = "";

  always @(posedge core_clk) begin : llr_sink
    string problem;
    if (window_on && llr_valid === 1'b1 && llr_ready) begin
      problem = "";
      if (llr_words >= PAIR_RES)
        problem = $sformatf("word %0d beyond the pair's %0d", llr_words + 1, PAIR_RES);
      else if ($isunknown(llr_data))
        problem = $sformatf("word %0d unknown: %h", llr_words + 1, llr_data);
      else if (llr_data[49:48] !== CARRIER)
        problem = $sformatf("word %0d carrier %0d", llr_words + 1, llr_data[49:48]);
      else if (llr_data[50] !== (llr_words % SLOT_RES == SLOT_RES - 1))
        problem = $sformatf("word %0d resource block last flag %b", llr_words + 1, llr_data[50]);
      else if (llr_data[51] !== (llr_words == PAIR_RES - 1))
        problem = $sformatf("word %0d pair last flag %b", llr_words + 1, llr_data[51]);
      else if (llr_data[63:52] !== 12'h000)
        problem = $sformatf("word %0d bits 63 to 52 are %h", llr_words + 1, llr_data[63:52]);
      if (problem != "") begin
        if (word_faults == 0)
          word_fault = problem;
        word_faults++;
      end
      llr_words++;
    end
  end

  // REGISTER ACCESS
  // The host drives and samples at the falling edge of reg_clk, away from the block's sampling edge.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : 32'h0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 2000);
    rdata = reg_rdata;
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", addr));
    else if (cycles > REG_BOUND)
      fail($sformatf("reg_ack after %0d reg_clk cycles for %s of %h", cycles, write ? "write" : "read", addr));
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 2000);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after %s of %h", write ? "write" : "read", addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    reg_access(1'b0, addr, 32'h0, data);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  // TAP ACCESS
  realtime request_time = 0.0;
  longint request_cycle = 0;      // core_clk edges before the request edge

  task automatic tap_clock(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  // From Run-Test/Idle back to Run-Test/Idle.
  task automatic load_instruction(input logic [3:0] code);
    logic [3:0] captured;
    logic out;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    for (int k = 0; k < 4; k++) begin
      tap_clock(k == 3, code[k], out);
      captured[k] = out;
    end
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  // Seven rising tck edges from Run-Test/Idle. The last leaves Update-DR, and the request takes effect there.
  task automatic bist_request(input logic [1:0] session);
    logic out;
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    tap_clock(1'b0, session[0], out);
    tap_clock(1'b1, session[1], out);
    tap_clock(1'b1, 1'b0, out);
    tap_clock(1'b0, 1'b0, out);
    request_time = $realtime;
    request_cycle = core_cycle;
  endtask

  // OFFER
  // Edge n of the request is the first core_clk edge after request + (n - 1) periods. The sources see
  // sources_on at edge offset - 1 and drive valid after it, so the slot-0 matrix can first be taken at
  // edge offset.
  task automatic start_offer(input int offset, input realtime request_expected);
    realtime mark;
    mark = request_expected + (offset - 3) * core_period;
    if (mark <= $realtime) begin
      fail($sformatf("offset %0d starts before the request scan", offset));
      return;
    end
    #(mark - $realtime);
    @(posedge core_clk);
    @(negedge core_clk);
    sources_on = 1'b1;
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
  endtask

  // The window closes at the third edge, from which the reset holds the handshakes low, and the sources
  // drop valid there.
  task automatic core_reset();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (3) @(posedge core_clk);
    #(core_period * 0.3);
    window_on = 1'b0;
    sources_on = 1'b0;
    repeat (CORE_RESET_EDGES - 3) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);
  endtask

  // ONE OFFSET
  outcome_t outcomes [OFFSETS];

  function automatic string edge_name(input longint edge_number);
    if (edge_number == NO_EDGE)
      return "none";
    return $sformatf("%0d", edge_number - request_cycle);
  endfunction

  task automatic run_offset(input int offset);
    logic [1:0] session;
    logic [31:0] bist_word;
    logic [31:0] status_word;
    logic [31:0] re_count;
    logic [31:0] pair_count;
    logic [31:0] errors;
    logic [31:0] running_word;
    logic [31:0] unused;
    realtime request_expected;
    longint settle_cycle;
    longint waited;
    outcome_t outcome;
    string seen;
    int index;

    index = offset - FIRST_OFFSET;
    session = 2'(index);
    pair_number = 3'(index);
    running_word = {16'h0, session, 10'b0, 4'b0001};

    // idle and configured
    reg_access(1'b1, ADDR_CFG + 16'(4 * CARRIER), CFG_VALUE, unused);
    reg_expect(ADDR_CFG + 16'(4 * CARRIER), 32'h0000_FF03, CFG_VALUE, "CARRIER_CFG");
    reg_expect(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("STATUS before offset %0d", offset));
    reg_expect(ADDR_BIST_STATUS, 32'hFFFF_FFFF, 32'h0, $sformatf("BIST_STATUS before offset %0d", offset));

    @(negedge core_clk);
    wm_sent = 0;
    re_sent = 0;
    wm_transfers = 0;
    re_transfers = 0;
    offer_edge = NO_EDGE;
    first_transfer_edge = NO_EDGE;
    last_transfer_edge = NO_EDGE;
    last_open_edge = NO_EDGE;
    unknown_edges = 0;
    llr_words = 0;
    word_faults = 0;
    word_fault = "";
    window_on = 1'b1;

    // request and offer
    @(posedge tck);
    request_expected = $realtime + 7.0 * tck_period;
    fork
      bist_request(session);
      start_offer(offset, request_expected);
    join
    if (request_time - request_expected > 0.0005 || request_expected - request_time > 0.0005)
      fail($sformatf("request edge at %0.3f ns, expected %0.3f ns", request_time, request_expected));

    // outcome
    settle_cycle = request_cycle + (offset > LATEST_DECISION ? offset : LATEST_DECISION) + SETTLE_EDGES;
    while (core_cycle < settle_cycle)
      @(posedge core_clk);
    if (offer_edge == NO_EDGE || offer_edge - request_cycle != offset)
      fail($sformatf("offset %0d: the matrix was offered first at edge %s", offset, edge_name(offer_edge)));
    reg_read(ADDR_BIST_STATUS, bist_word);
    if (bist_word === BIST_REFUSED)
      outcome = REFUSED;
    else if (bist_word === running_word)
      outcome = ACCEPTED;
    else
      outcome = NEITHER;

    if (outcome == REFUSED) begin
      waited = 0;
      while (llr_words < PAIR_RES && waited < WORD_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      repeat (DRAIN_CYCLES) @(posedge core_clk);
      reg_read(ADDR_STATUS, status_word);
      reg_read(ADDR_RE_COUNT, re_count);
      reg_read(ADDR_PAIR_COUNT, pair_count);
      reg_read(ADDR_ERRORS, errors);
      reg_read(ADDR_BIST_STATUS, bist_word);
    end else begin
      reg_read(ADDR_STATUS, status_word);
      reg_read(ADDR_RE_COUNT, re_count);
    end

    core_reset();

    // verdict
    if (unknown_edges > 0)
      fail($sformatf("offset %0d: unknown handshake at %0d edges", offset, unknown_edges));
    seen = $sformatf("%0d matrix and %0d RE transfers, edges %s to %s", wm_transfers, re_transfers,
                     edge_name(first_transfer_edge), edge_name(last_transfer_edge));
    case (outcome)
      REFUSED: begin
        if (wm_transfers != PAIR_MATRICES || re_transfers != PAIR_RES)
          accept_fail(offset, $sformatf("refused, but the pair was not taken whole: %s", seen));
        if (llr_words != PAIR_RES)
          accept_fail(offset, $sformatf("refused, but %0d LLR words of %0d came out", llr_words, PAIR_RES));
        if (word_faults > 0)
          accept_fail(offset, $sformatf("refused, but %0d LLR words are malformed, first: %s", word_faults, word_fault));
        if (status_word !== 32'h0)
          accept_fail(offset, $sformatf("refused, but STATUS reads %h after the pair", status_word));
        if (re_count !== PAIR_RES || pair_count !== 32'd1)
          accept_fail(offset, $sformatf("refused, but RE_COUNT %0d and PAIR_COUNT %0d after the pair", re_count, pair_count));
        if (errors !== 32'h0)
          accept_fail(offset, $sformatf("refused, but ERRORS reads %h", errors));
        if (bist_word !== BIST_REFUSED)
          accept_fail(offset, $sformatf("refused, but BIST_STATUS reads %h after the pair", bist_word));
        $display("offset %3d: refused, %s, %0d LLR words", offset, seen, llr_words);
      end
      ACCEPTED: begin
        if (wm_transfers != 0 || re_transfers != 0)
          accept_fail(offset, $sformatf("run accepted (BIST_STATUS %h) after %s; STATUS %h, RE_COUNT %0d, %0d LLR words",
                                        running_word, seen, status_word, re_count, llr_words));
        else if (llr_words != 0 || status_word !== STATUS_HOLD_RUNNING || re_count !== 32'h0)
          accept_fail(offset, $sformatf("run accepted with no transfer, but STATUS %h, RE_COUNT %0d, %0d LLR words",
                                        status_word, re_count, llr_words));
        if (last_open_edge == NO_EDGE || last_open_edge - request_cycle < LATEST_DECISION - 1
            || last_open_edge - request_cycle > LATEST_DECISION)
          accept_fail(offset, $sformatf("run accepted, but the handshakes were last high at edge %s, not at the decision",
                                        edge_name(last_open_edge)));
        $display("offset %3d: accepted, %s, handshakes last high at edge %s", offset, seen, edge_name(last_open_edge));
      end
      default: begin
        accept_fail(offset, $sformatf("neither refused nor accepted: BIST_STATUS %h, STATUS %h, %s, %0d LLR words",
                                      bist_word, status_word, seen, llr_words));
        $display("offset %3d: neither, BIST_STATUS %h", offset, bist_word);
      end
    endcase
    outcomes[index] = outcome;
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    fail("watchdog: the sweep took more than 1 ms");
    finish_run();
  end

  // MAIN
  initial begin
    int refused;
    int accepted;
    string flips;
    power_on();
    $display("BIST acceptance sweep, core_clk %0.3f ns, tck %0.3f ns, offsets %0d to %0d from the request edge",
             core_period, tck_period, FIRST_OFFSET, LAST_OFFSET);

    // TAP to Run-Test/Idle with MBIST_START
    @(negedge tck);
    tms = 1'b0;
    @(posedge tck);
    load_instruction(IR_MBIST_START);

    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
      run_offset(offset);

    // summary
    refused = 0;
    accepted = 0;
    flips = "";
    for (int k = 0; k < OFFSETS; k++) begin
      if (outcomes[k] == REFUSED)
        refused++;
      if (outcomes[k] == ACCEPTED)
        accepted++;
      if (k > 0 && outcomes[k] != outcomes[k - 1])
        flips = {flips, $sformatf(" %s to %s between %0d and %0d,", outcomes[k - 1].name(), outcomes[k].name(),
                                  FIRST_OFFSET + k - 1, FIRST_OFFSET + k)};
    end
    $display("summary: %0d offsets, %0d refused, %0d accepted, %0d neither; flips:%s %0d ACCEPT FAIL lines",
             OFFSETS, refused, accepted, OFFSETS - refused - accepted, flips == "" ? " none," : flips, accept_failures);
    if (outcomes[0] != REFUSED || outcomes[OFFSETS - 1] != ACCEPTED)
      fail($sformatf("the offsets do not bracket the decision: offset %0d %s, offset %0d %s", FIRST_OFFSET,
                     outcomes[0].name(), LAST_OFFSET, outcomes[OFFSETS - 1].name()));
    finish_run();
  end

endmodule
