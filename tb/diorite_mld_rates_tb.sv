`timescale 1ns/1ps

module diorite_mld_rates_tb;

  // EXPECTED FIGURES
  // Cycles per RE with input always valid and output always ready. A couple is one full automatic pair
  // and one shorter pair. The lanes start the next full pair only when the combiner has released the last
  // one and the whitening has filled a tone bank with the next, so a short second pair costs
  // max(n c, PAIR_TAIL, WHITEN_SLOT) cycles.
  localparam int WHITEN_CYCLES = 9;              // one RE every ceil(64 / 6) - 2 cycles
  localparam int AUTO_CYCLES = 15;               // 1 + 3 + 11 lane cycles
  localparam int QAM64_CYCLES = 11;
  localparam int PAIR_TAIL = 1234;               // posterior and combiner of a full automatic pair
  localparam int WHITEN_SLOT = 1547;             // whitening of the next full pair after the lanes release its bank
  localparam int FULL_PAIR = 168;
  localparam int FULL_LANES = FULL_PAIR * AUTO_CYCLES;

  function automatic real couple(input int count, input int cycles);
    int slot;
    slot = count * cycles;
    if (PAIR_TAIL > slot)
      slot = PAIR_TAIL;
    if (WHITEN_SLOT > slot)
      slot = WHITEN_SLOT;
    return real'(FULL_LANES + slot) / real'(FULL_PAIR + count);
  endfunction

  localparam real EXPECT_FIXED_QPSK = real'(WHITEN_CYCLES);
  localparam real EXPECT_FIXED_16QAM = real'(WHITEN_CYCLES);
  localparam real EXPECT_FIXED_64QAM = real'(QAM64_CYCLES);
  localparam real EXPECT_COUPLE_FIXED144 = couple(144, QAM64_CYCLES);
  localparam real EXPECT_COUPLE_FIXED100 = couple(100, QAM64_CYCLES);
  localparam real EXPECT_COUPLE_AUTO144 = couple(144, AUTO_CYCLES);
  localparam real EXPECT_COUPLE_AUTO100 = couple(100, AUTO_CYCLES);
  localparam real TOLERANCE = 0.01;

  // llr_ready is held low for HOLD_CYCLES, which is more than a pair's lane time. The RE input must then
  // stop for at least HOLD_STALL_MIN cycles in a row, which the lanes' own pace never causes.
  localparam int HOLD_CYCLES = 8000;
  localparam int HOLD_STALL_MIN = 2000;
  localparam int HOLD_PAIR = 1;                  // llr_ready falls a few words before this pair's last word
  localparam int HOLD_LEAD = 3;

  // CONSTANTS
  localparam int MAX_WM = 64;
  localparam int MAX_RE = 2048;
  localparam int MAX_PAIRS = 32;
  localparam logic [31:0] CFG_RESET = 32'h0000_4000;
  localparam int REG_BOUND = 12;                 // reg_clk cycles for each half of an access
  localparam int STALL_LIMIT = 20000;            // core cycles with no transfer before a wait gives up

  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_ERRORS = 16'h0008;
  localparam logic [15:0] ADDR_RE_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_PAIR_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_CFG = 16'h0020;

  // CLOCKS
  real core_period = 1.25;
  real reg_period = 5.015;   // slightly off 5 ns so that its phase to core_clk sweeps every value
  real tck_period = 20.05;

  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic tck = 1'b0;
  bit tck_run = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.25;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #(reg_period / 2.0) reg_clk = ~reg_clk;
  end

  initial begin
    forever begin
      wait (tck_run);
      #(tck_period / 2.0) tck = 1'b1;
      #(tck_period / 2.0) tck = 1'b0;
    end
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
  logic llr_ready = 1'b0;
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
  int failures = 0;
  string test_name = "";

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    failures++;
    if (failures >= 8) begin
      $error("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $error("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // A run may replace its expected figure with +expect=VALUE.
  function automatic real expected(input real value);
    real given;
    if ($value$plusargs("expect=%f", given))
      return given;
    return value;
  endfunction

  function automatic void check_figure(input string name, input real measured, input real value);
    $display("FIGURE %s %0.3f", name, measured);
    if (measured > value * (1.0 + TOLERANCE) || measured < value * (1.0 - TOLERANCE))
      fail($sformatf("%s is %0.3f, expected %0.3f within %0.0f%%", name, measured, value, TOLERANCE * 100.0));
  endfunction

  // CASE FILES
  logic [71:0] wm_mem [MAX_WM];
  logic [167:0] re_mem [MAX_RE];
  logic [63:0] llr_mem [MAX_RE];
  int wm_total;
  int re_total;
  int llr_total;
  logic [31:0] case_errors;
  int case_pairs;
  logic [31:0] case_config [4];
  string case_name;

  logic [167:0] hex_words [MAX_RE];

  function automatic bit hex_line(input string line, input int digits);
    if (line.len() != digits)
      return 1'b0;
    for (int k = 0; k < line.len(); k++) begin
      if (!((line[k] >= "0" && line[k] <= "9") || (line[k] >= "a" && line[k] <= "f") || (line[k] >= "A" && line[k] <= "F")))
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_hex(input string path, input int digits, output int count);
    int fd;
    int length;
    string line;
    logic [167:0] value;
    count = 0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      length = line.len();
      while (length > 0 && (line[length - 1] == "\n" || line[length - 1] == "\r"))
        length--;
      line = line.substr(0, length - 1);
      if (!hex_line(line, digits) || $sscanf(line, "%h", value) != 1) begin
        fail($sformatf("%s line %0d is not %0d hex digits: '%s'", path, count + 1, digits, line));
        break;
      end
      if (count == MAX_RE) begin
        fail($sformatf("%s has more than %0d lines", path, MAX_RE));
        break;
      end
      hex_words[count] = value;
      count++;
    end
    $fclose(fd);
  endtask

  task automatic load_case(input string name);
    string folder;
    int count;
    folder = {"tests/cases/", name};
    case_name = name;

    read_hex({folder, "/meta.hex"}, 8, count);
    if (count != 9)
      fail($sformatf("%s/meta.hex has %0d lines, not 9", folder, count));
    wm_total = int'(hex_words[0][31:0]);
    re_total = int'(hex_words[1][31:0]);
    llr_total = int'(hex_words[2][31:0]);
    case_errors = hex_words[3][31:0];
    case_pairs = int'(hex_words[4][31:0]);
    for (int c = 0; c < 4; c++)
      case_config[c] = hex_words[5 + c][31:0];
    if (wm_total > MAX_WM || re_total > MAX_RE || llr_total > MAX_RE || case_pairs > MAX_PAIRS)
      fail($sformatf("case %s is larger than the bench holds", name));

    read_hex({folder, "/wm.hex"}, 18, count);
    if (count != wm_total)
      fail($sformatf("%s/wm.hex has %0d lines, meta.hex says %0d", folder, count, wm_total));
    for (int k = 0; k < count && k < MAX_WM; k++)
      wm_mem[k] = hex_words[k][71:0];

    read_hex({folder, "/re.hex"}, 42, count);
    if (count != re_total)
      fail($sformatf("%s/re.hex has %0d lines, meta.hex says %0d", folder, count, re_total));
    for (int k = 0; k < count; k++)
      re_mem[k] = hex_words[k];

    read_hex({folder, "/llr.hex"}, 16, count);
    if (count != llr_total)
      fail($sformatf("%s/llr.hex has %0d lines, meta.hex says %0d", folder, count, llr_total));
    for (int k = 0; k < count; k++)
      llr_mem[k] = hex_words[k][63:0];
    if (failures > 0)
      finish_run();
  endtask

  // CORE DOMAIN STATE
  longint core_cycle = 0;
  int wm_sent = 0;
  int re_sent = 0;
  int llr_seen = 0;
  bit sources_on = 1'b0;
  bit llr_hold = 1'b0;
  longint last_progress = 0;
  int pairs_seen = 0;
  longint pair_cycle [MAX_PAIRS];   // cycle of each pair's last word
  int pair_words [MAX_PAIRS];       // words up to and including that word

  bit reset_acted = 1'b0;
  int core_reset_edges = 0;
  bit llr_pending = 1'b0;
  logic [63:0] llr_held = '0;

  bit stall_watch = 1'b0;
  int re_stall = 0;                 // cycles in a row with an RE offered and not taken
  int re_stall_max = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // RE SOURCE
  always @(posedge core_clk) begin : re_source
    int next;
    next = re_sent + ((re_valid && re_ready) ? 1 : 0);
    if (re_valid && re_ready)
      last_progress <= core_cycle;
    re_sent <= next;
    if (re_valid && !re_ready && sources_on) begin
      re_valid <= 1'b1;
    end else if (sources_on && next < re_total) begin
      re_valid <= 1'b1;
      {re_pair, re_slot, re_last, re_data} <= re_mem[next][164:0];
    end else begin
      re_valid <= 1'b0;
    end

    if (re_valid && re_ready === 1'b0) begin
      re_stall <= re_stall + 1;
      if (stall_watch && re_stall + 1 > re_stall_max)
        re_stall_max <= re_stall + 1;
    end else begin
      re_stall <= 0;
    end
  end

  // MATRIX SOURCE
  always @(posedge core_clk) begin : wm_source
    int next;
    next = wm_sent + ((wm_valid && wm_ready) ? 1 : 0);
    if (wm_valid && wm_ready)
      last_progress <= core_cycle;
    wm_sent <= next;
    if (wm_valid && !wm_ready && sources_on) begin
      wm_valid <= 1'b1;
    end else if (sources_on && next < wm_total) begin
      wm_valid <= 1'b1;
      {wm_pair, wm_slot, wm_carrier, wm_data} <= wm_mem[next][69:0];
    end else begin
      wm_valid <= 1'b0;
    end
  end

  // LLR SINK
  always @(posedge core_clk) begin : llr_sink
    if (!core_rst_n && core_reset_edges >= 3)
      reset_acted <= 1'b1;

    if (reset_acted && core_rst_n) begin
      if ($isunknown({re_ready, wm_ready, llr_valid}))
        fail($sformatf("unknown handshake: re_ready %b wm_ready %b llr_valid %b", re_ready, wm_ready, llr_valid));
      if (llr_valid && $isunknown(llr_data))
        fail($sformatf("llr_data unknown with llr_valid: %h", llr_data));
      if (llr_pending && !(llr_valid === 1'b1 && llr_data === llr_held))
        fail($sformatf("LLR word %0d withdrawn or changed before its transfer: held %h, now valid %b data %h",
                       llr_seen, llr_held, llr_valid, llr_data));
      if (llr_valid === 1'b1 && llr_seen >= llr_total)
        fail($sformatf("llr_valid with no word expected (case %s, %0d words taken): %h", case_name, llr_seen, llr_data));
      if (llr_valid === 1'b1 && llr_ready && llr_seen < llr_total) begin
        if (llr_data !== llr_mem[llr_seen])
          fail($sformatf("case %s LLR word %0d: expected %h, seen %h", case_name, llr_seen, llr_mem[llr_seen], llr_data));
        if (llr_data[51] && pairs_seen < MAX_PAIRS) begin
          pair_cycle[pairs_seen] <= core_cycle;
          pair_words[pairs_seen] <= llr_seen + 1;
        end
        if (llr_data[51])
          pairs_seen <= pairs_seen + 1;
        llr_seen <= llr_seen + 1;
        last_progress <= core_cycle;
      end
    end

    llr_pending <= core_rst_n && llr_valid === 1'b1 && !llr_ready;
    llr_held <= llr_data;
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    llr_ready <= !llr_hold;
  end

  // WAITING
  task automatic core_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_done();
    last_progress = core_cycle;
    while ((wm_sent < wm_total || re_sent < re_total || llr_seen < llr_total) && core_cycle - last_progress < STALL_LIMIT)
      @(posedge core_clk);
    if (llr_seen < llr_total)
      fail($sformatf("case %s stalled: %0d of %0d LLR words, %0d of %0d REs and %0d of %0d matrices taken",
                     case_name, llr_seen, llr_total, re_sent, re_total, wm_sent, wm_total));
  endtask

  // REGISTER ACCESS
  // The host drives and samples at the falling edge of reg_clk. A task that drives right after a rising
  // edge can be seen by the block at that same edge in Verilator.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] rdata);
    int cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = write ? data : ~data;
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

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_access(1'b0, addr, 32'h5A5A_A5A5, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  task automatic configure();
    logic [31:0] unused;
    for (int c = 0; c < 4; c++)
      reg_access(1'b1, ADDR_CFG + 16'(4 * c), case_config[c], unused);
    for (int c = 0; c < 4; c++)
      reg_expect(ADDR_CFG + 16'(4 * c), 32'h0000_FF03, case_config[c], $sformatf("CARRIER_CFG %0d", c));
  endtask

  // POWER-ON
  // The resets start high and fall after time 0, so that reset flops see an edge even with tck stopped.
  task automatic power_on();
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    trst_n = 1'b0;
    tck_run = 1'b0;
    #(core_period * 20.3);
    #(reg_period * 8.0);
    trst_n = 1'b1;
    #(core_period * 0.4);
    reg_rst_n = 1'b1;
    #(core_period * 1.3);
    core_rst_n = 1'b1;
    tck_run = 1'b1;
    core_cycles(8);
  endtask

  // CASE PLAYBACK
  task automatic start_case(input string name);
    load_case(name);
    power_on();
    configure();
    @(negedge core_clk);
    llr_seen = 0;
    pairs_seen = 0;
    wm_sent = 0;
    re_sent = 0;
    sources_on = 1'b1;
    last_progress = core_cycle;
  endtask

  // Checks that every word came out once, then the counters.
  task automatic finish_case();
    wait_done();
    core_cycles(64);
    if (llr_seen != llr_total)
      fail($sformatf("case %s: %0d LLR words, expected %0d", case_name, llr_seen, llr_total));
    if (pairs_seen != case_pairs)
      fail($sformatf("case %s: %0d pair-last flags, expected %0d", case_name, pairs_seen, case_pairs));
    reg_expect(ADDR_ERRORS, 32'h0000_001F, case_errors, "ERRORS");
    reg_expect(ADDR_RE_COUNT, 32'hFFFF_FFFF, llr_total, "RE_COUNT");
    reg_expect(ADDR_PAIR_COUNT, 32'hFFFF_FFFF, case_pairs, "PAIR_COUNT");
    reg_expect(ADDR_STATUS, 32'h0000_0007, 32'h0, "STATUS when idle");
  endtask

  // Cycles per RE between the last words of two pairs, counting the REs of the later pairs.
  function automatic real re_cycles(input int first, input int last);
    if (last >= pairs_seen || last >= MAX_PAIRS)
      return 0.0;
    return real'(pair_cycle[last] - pair_cycle[first]) / real'(pair_words[last] - pair_words[first]);
  endfunction

  // TESTS
  // The first pair and the first couple are left out as the pipeline fills.
  task automatic test_saturated(input string name, input real value);
    start_case({"rate_", name});
    finish_case();
    check_figure(name, re_cycles(1, case_pairs - 1), expected(value));
  endtask

  task automatic test_couples(input string name, input real value);
    start_case({"rate_", name});
    finish_case();
    check_figure(name, re_cycles(3, case_pairs - 1), expected(value));
  endtask

  // llr_ready falls a few words before a pair boundary and stays low for longer than a pair's lane time.
  task automatic test_llr_hold();
    int boundary;
    int held_at;
    real stall_min;
    start_case("rate_llr_hold");
    boundary = (HOLD_PAIR + 1) * FULL_PAIR;
    last_progress = core_cycle;
    while (llr_seen < boundary - HOLD_LEAD && core_cycle - last_progress < STALL_LIMIT)
      @(posedge core_clk);
    @(negedge core_clk);
    llr_hold = 1'b1;
    @(posedge core_clk);
    @(negedge core_clk);
    held_at = llr_seen;
    stall_watch = 1'b1;
    $display("llr_ready low after %0d words, %0d REs taken", held_at, re_sent);
    if (held_at >= boundary)
      fail($sformatf("hold started after word %0d, past the pair boundary at %0d", held_at, boundary));

    core_cycles(HOLD_CYCLES);
    @(negedge core_clk);
    if (llr_valid !== 1'b1)
      fail("llr_valid low at the end of the hold");
    if (llr_seen != held_at)
      fail($sformatf("%0d words taken while llr_ready was low", llr_seen - held_at));
    $display("hold ends with %0d REs and %0d matrices taken", re_sent, wm_sent);
    if (re_sent >= re_total)
      fail("every RE was taken while the output was held");
    stall_watch = 1'b0;
    stall_min = expected(real'(HOLD_STALL_MIN));
    $display("FIGURE llr_hold_re_stall %0d", re_stall_max);
    if (real'(re_stall_max) < stall_min)
      fail($sformatf("the RE input stopped for at most %0d cycles in a row during the hold, expected %0.0f or more",
                     re_stall_max, stall_min));
    llr_hold = 1'b0;
    finish_case();
  endtask

  // Short pairs of strong channels, checked for their words alone, with no rate figure.
  task automatic test_strong();
    start_case("rate_strong");
    finish_case();
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    fail($sformatf("watchdog: test %s still running", test_name));
    finish_run();
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "fixed_64qam";
    $display("test %s, core_clk %0.3f ns", test_name, core_period);

    case (test_name)
      "fixed_qpsk":      test_saturated("fixed_qpsk", EXPECT_FIXED_QPSK);
      "fixed_16qam":     test_saturated("fixed_16qam", EXPECT_FIXED_16QAM);
      "fixed_64qam":     test_saturated("fixed_64qam", EXPECT_FIXED_64QAM);
      "couple_fixed144": test_couples("couple_fixed144", EXPECT_COUPLE_FIXED144);
      "couple_fixed100": test_couples("couple_fixed100", EXPECT_COUPLE_FIXED100);
      "couple_auto144":  test_couples("couple_auto144", EXPECT_COUPLE_AUTO144);
      "couple_auto100":  test_couples("couple_auto100", EXPECT_COUPLE_AUTO100);
      "llr_hold":        test_llr_hold();
      "strong":          test_strong();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase
    $display("%0d LLR words checked, %0d core cycles", llr_seen, core_cycle);
    finish_run();
  end

endmodule
