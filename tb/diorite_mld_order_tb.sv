`timescale 1ns/1ps

module diorite_mld_order_tb;

  // CONSTANTS
  localparam int POINTS = 64;
  localparam int SLOT_POINTS = 32;
  localparam int MATRICES = 2;
  localparam logic [1:0] CARRIER = 2'd2;
  localparam logic [1:0] MODE_64QAM = 2'd3;
  localparam logic [7:0] SCALE = 8'd16;
  localparam logic [31:0] CFG_VALUE = {16'h0000, SCALE, 6'b0, MODE_64QAM};
  localparam logic [63:0] IDENTITY = {16'h0000, 16'h0000, 16'h0800, 16'h0800};
  localparam int REG_BOUND = 12;
  localparam longint STALL_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 500;

  localparam logic [15:0] ADDR_ERRORS = 16'h0008;
  localparam logic [15:0] ADDR_RE_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_PAIR_COUNT = 16'h0010;
  localparam logic [15:0] ADDR_CFG = 16'h0020;

  // The serving channel 195 (3 + 4j) has |h| = 975, so r11s = (975 * 5056) >> 15 = 150. The sample
  // 30 (3 + 4j) x then gives z1 = 150 x exactly, on the slicer's levels.
  localparam int ROTATION_I = 3;
  localparam int ROTATION_Q = 4;
  localparam int CHANNEL_GAIN = 195;
  localparam int SAMPLE_GAIN = 30;

  // CLOCKS
  real core_period = 1.25;
  real reg_period = 5.0;
  real tck_period = 20.0;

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
  int order_failures = 0;
  int other_failures = 0;

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    other_failures++;
  endfunction

  task automatic finish_run();
    if (order_failures == 0 && other_failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d LLR sign mismatches, %0d other failures", order_failures, other_failures);
    $finish;
  endtask

  // 3GPP 64QAM LABELS
  // TS 36.211 7.1.4, in units of 1/sqrt(42): I = (1 - 2 b0)(4 - (1 - 2 b2)(2 - (1 - 2 b4)))
  function automatic int qam64_level(input int sign_bit, input int outer_bit, input int inner_bit);
    return (1 - 2 * sign_bit) * (4 - (1 - 2 * outer_bit) * (2 - (1 - 2 * inner_bit)));
  endfunction

  function automatic int point_i(input int point);
    return 2 * (point % 8) - 7;
  endfunction

  function automatic int point_q(input int point);
    return 2 * (point / 8) - 7;
  endfunction

  function automatic bit find_label(input int i_value, input int q_value, output logic [5:0] label);
    label = 'x;
    for (int b = 0; b < 64; b++) begin
      if (qam64_level(int'(b[0]), int'(b[2]), int'(b[4])) == i_value
          && qam64_level(int'(b[1]), int'(b[3]), int'(b[5])) == q_value) begin
        label = 6'(b);
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // STIMULUS WORDS
  function automatic logic [164:0] re_word(input int point);
    int i_value;
    int q_value;
    logic [159:0] data;
    logic slot;
    logic last;
    i_value = point_i(point);
    q_value = point_q(point);
    data = '0;
    data[15:0] = 16'(SAMPLE_GAIN * (ROTATION_I * i_value - ROTATION_Q * q_value));
    data[31:16] = 16'(SAMPLE_GAIN * (ROTATION_Q * i_value + ROTATION_I * q_value));
    data[75:64] = 12'(CHANNEL_GAIN * ROTATION_I);
    data[87:76] = 12'(CHANNEL_GAIN * ROTATION_Q);
    slot = point >= SLOT_POINTS;
    last = point == SLOT_POINTS - 1 || point == POINTS - 1;
    return {3'd0, slot, last, data};
  endfunction

  function automatic logic [69:0] wm_word(input int index);
    return {3'd0, 1'(index), CARRIER, IDENTITY};
  endfunction

  // SOURCES
  bit sources_on = 1'b0;
  int wm_sent = 0;
  int re_sent = 0;
  longint core_cycle = 0;
  longint last_progress = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge core_clk) begin : wm_source
    int next;
    next = wm_sent + ((wm_valid && wm_ready) ? 1 : 0);
    if (wm_valid && wm_ready)
      last_progress <= core_cycle;
    wm_sent <= next;
    if (sources_on && next < MATRICES) begin
      wm_valid <= 1'b1;
      {wm_pair, wm_slot, wm_carrier, wm_data} <= wm_word(next);
    end else begin
      wm_valid <= 1'b0;
    end
  end

  always @(posedge core_clk) begin : re_source
    int next;
    next = re_sent + ((re_valid && re_ready) ? 1 : 0);
    if (re_valid && re_ready)
      last_progress <= core_cycle;
    re_sent <= next;
    if (sources_on && next < POINTS) begin
      re_valid <= 1'b1;
      {re_pair, re_slot, re_last, re_data} <= re_word(next);
    end else begin
      re_valid <= 1'b0;
    end
  end

  // LLR CHECKS
  int llr_seen = 0;
  bit reset_done = 1'b0;

  function automatic void check_word(input int index, input logic [63:0] word);
    int i_value;
    int q_value;
    logic [5:0] label;
    logic signed [7:0] llr;
    string point_name;

    if (index >= POINTS) begin
      fail($sformatf("LLR word %0d beyond the %0d sent: %h", index, POINTS, word));
      return;
    end
    i_value = point_i(index);
    q_value = point_q(index);
    point_name = $sformatf("point I=%0d Q=%0d", i_value, q_value);
    if ($isunknown(word)) begin
      fail($sformatf("%s: LLR word %0d unknown: %h", point_name, index, word));
      return;
    end

    // flags
    if (word[49:48] !== CARRIER)
      fail($sformatf("%s: carrier %0d, expected %0d", point_name, word[49:48], CARRIER));
    if (word[50] !== (index == SLOT_POINTS - 1 || index == POINTS - 1))
      fail($sformatf("%s: resource block last flag %b in word %0d", point_name, word[50], index));
    if (word[51] !== (index == POINTS - 1))
      fail($sformatf("%s: pair last flag %b in word %0d", point_name, word[51], index));
    if (word[63:52] !== 12'h000)
      fail($sformatf("%s: bits 63 to 52 are %h", point_name, word[63:52]));

    // signs
    if (!find_label(i_value, q_value, label)) begin
      fail($sformatf("%s has no 3GPP label", point_name));
      return;
    end
    for (int k = 0; k < 6; k++) begin
      llr = word[8 * k +: 8];
      if (llr == 0 || (label[k] == 1'b0 && llr < 0) || (label[k] == 1'b1 && llr > 0)) begin
        $display("ORDER FAIL %s byte %0d: expected %s, seen 0x%h", point_name, k,
                 label[k] ? "negative" : "positive", llr);
        order_failures++;
      end
      if (llr == -128)
        fail($sformatf("%s byte %0d is -128, outside -127 to 127", point_name, k));
    end
  endfunction

  always @(posedge core_clk) begin : llr_sink
    if (reset_done && $isunknown(llr_valid))
      fail("llr_valid unknown");
    if (llr_valid === 1'b1 && llr_ready) begin
      check_word(llr_seen, llr_data);
      llr_seen <= llr_seen + 1;
      last_progress <= core_cycle;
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

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_access(1'b0, addr, 32'h0, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", what, addr, data, value, mask));
  endtask

  // RESET
  // The resets start high and fall after time 0, so that reset flops see an edge.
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
    tck_run = 1'b1;
    repeat (8) @(posedge core_clk);
    reset_done = 1'b1;
  endtask

  // WATCHDOG
  initial begin
    #100us;
    fail($sformatf("watchdog: %0d of %0d LLR words after 100 us", llr_seen, POINTS));
    finish_run();
  end

  // MAIN
  initial begin
    $display("LLR order check, core_clk %0.3f ns, carrier %0d, 64QAM fixed, scale %0d", core_period, CARRIER, SCALE);
    power_on();

    begin
      logic [31:0] unused;
      reg_access(1'b1, ADDR_CFG + 16'(4 * CARRIER), CFG_VALUE, unused);
    end
    reg_expect(ADDR_CFG + 16'(4 * CARRIER), 32'h0000_FF03, CFG_VALUE, "CARRIER_CFG");

    @(negedge core_clk);
    sources_on = 1'b1;
    last_progress = core_cycle;
    while (llr_seen < POINTS && core_cycle - last_progress < STALL_LIMIT)
      @(posedge core_clk);
    if (llr_seen < POINTS)
      fail($sformatf("stalled: %0d of %0d LLR words, %0d of %0d REs and %0d of %0d matrices taken",
                     llr_seen, POINTS, re_sent, POINTS, wm_sent, MATRICES));

    // no word after the last
    repeat (DRAIN_CYCLES) @(posedge core_clk);
    if (llr_seen != POINTS)
      fail($sformatf("%0d LLR words, expected %0d", llr_seen, POINTS));

    reg_expect(ADDR_ERRORS, 32'h0000_001F, 32'h0, "ERRORS");
    reg_expect(ADDR_RE_COUNT, 32'hFFFF_FFFF, POINTS, "RE_COUNT");
    reg_expect(ADDR_PAIR_COUNT, 32'hFFFF_FFFF, 32'd1, "PAIR_COUNT");

    $display("%0d LLR words checked, %0d core cycles", llr_seen, core_cycle);
    finish_run();
  end

endmodule
