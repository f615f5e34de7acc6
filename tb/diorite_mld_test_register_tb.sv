`timescale 1ns/1ps

module diorite_mld_test_register_tb;

  // CONSTANTS
  localparam int MAX_WM = 64;
  localparam int MAX_RE = 4096;
  localparam logic [31:0] IDCODE_VALUE = 32'h1D10_D001;
  localparam logic [15:0] ADDR_CFG = 16'h0020;
  localparam logic [3:0] IR_MBIST_START = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam int STALL_LIMIT = 20000;            // core cycles with no transfer before a wait gives up
  localparam int CAPTURE_CYCLES = 4000;          // capture cycles with traffic under the memory test select
  localparam int SHIFT_CYCLES = 1000;            // shift-like cycles under the select
  localparam int MIN_CHANGES = 20;               // register changes each wrapper must show under the select
  localparam string BANKS [10] = '{"tone_bank0", "tone_bank1", "metric_qpsk_bank0", "metric_qpsk_bank1",
                                   "metric_16qam_bank0", "metric_16qam_bank1", "metric_64qam_bank0",
                                   "metric_64qam_bank1", "llh_bank0", "llh_bank1"};

  // CLOCKS
  real core_period = 1.25;
  real reg_period = 5.015;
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
  int failures = 0;
  string phase = "power-on";

  function automatic void fail(input string message);
    $display("BENCH FAIL at %0.3f ns (%s): %s", $realtime, phase, message);
    failures++;
    if (failures >= 8) begin
      $display("BENCH FAIL: stopped after %0d failures", failures);
      $finish;
    end
  endfunction

  task automatic finish_run();
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d failures", failures);
    $finish;
  endtask

  // RANDOM NUMBERS
  function automatic int unsigned next_random(input int unsigned state);
    int unsigned value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int unsigned test_random = 32'h4567_89AB;

  function automatic int pick(input int range);
    test_random = next_random(test_random);
    return int'(test_random % unsigned'(range));
  endfunction

  // WRAPPER PROBES
  // The RTL has no scan chains, so each wrapper's test register, read data and macro pins are read by name.
  // The 256x64 wrappers fill the upper half with zeros.
  logic [127:0] probe_register [10];
  logic [127:0] probe_rdata [10];
  logic [127:0] probe_rd_out [10];
  logic [127:0] probe_wd_in [10];
  logic [7:0] probe_addr_in [10];
  logic probe_we_in [10];
  logic probe_ce_in [10];
  logic probe_request [10];        // ce before the select holds it low
  logic probe_rst [10];

`define PROBE(INDEX, BANK) \
  assign probe_register[INDEX] = 128'(dut.BANK.test_word); \
  assign probe_rdata[INDEX] = 128'(dut.BANK.rdata); \
  assign probe_rd_out[INDEX] = 128'(dut.BANK.u_macro.rd_out); \
  assign probe_wd_in[INDEX] = 128'(dut.BANK.u_macro.wd_in); \
  assign probe_addr_in[INDEX] = dut.BANK.u_macro.addr_in; \
  assign probe_we_in[INDEX] = dut.BANK.u_macro.we_in; \
  assign probe_ce_in[INDEX] = dut.BANK.u_macro.ce_in; \
  assign probe_request[INDEX] = dut.BANK.bist_active ? dut.BANK.bist_ce : dut.BANK.ce; \
  assign probe_rst[INDEX] = dut.BANK.rst;

  `PROBE(0, u_tone_bank0)
  `PROBE(1, u_tone_bank1)
  `PROBE(2, u_metric_qpsk_bank0)
  `PROBE(3, u_metric_qpsk_bank1)
  `PROBE(4, u_metric_16qam_bank0)
  `PROBE(5, u_metric_16qam_bank1)
  `PROBE(6, u_metric_64qam_bank0)
  `PROBE(7, u_metric_64qam_bank1)
  `PROBE(8, u_llh_bank0)
  `PROBE(9, u_llh_bank1)
`undef PROBE

  // TEST REGISTER CHECKS
  // At each core_clk edge the register must hold what the model took at the last edge that clocked it: the
  // macro's write data with address, write enable and requested chip enable folded in. The register is clocked
  // when scan_en is high, or when the select registered at the edge before was high and the wrapper is out of rst.
  logic [127:0] expected_register [10];
  bit register_known [10];
  bit select_registered [10];
  int clockings [10];
  int changes [10];
  int macro_reads = 0;

  function automatic logic [127:0] folded(input int bank);
    logic [127:0] word;
    word = probe_wd_in[bank];
    word[7:0] = word[7:0] ^ probe_addr_in[bank];
    word[8] = word[8] ^ probe_we_in[bank];
    word[9] = word[9] ^ probe_request[bank];
    return word;
  endfunction

  always @(posedge core_clk) begin : register_monitor
    bit select;
    logic [127:0] next_word;
    select = test_mode === 1'b1 && trst_n === 1'b0;
    for (int m = 0; m < 10; m++) begin
      if (register_known[m] && probe_register[m] !== expected_register[m])
        fail($sformatf("%s register %h, expected the fold %h of its last clocking edge", BANKS[m],
                       probe_register[m], expected_register[m]));
      if (select) begin
        if (probe_ce_in[m] !== 1'b0)
          fail($sformatf("%s ce_in %b under the select", BANKS[m], probe_ce_in[m]));
        if (probe_rdata[m] !== probe_register[m])
          fail($sformatf("%s rdata %h under the select, register %h", BANKS[m], probe_rdata[m], probe_register[m]));
      end else begin
        if (probe_rdata[m] !== probe_rd_out[m])
          fail($sformatf("%s rdata %h with the select low, macro rd_out %h", BANKS[m], probe_rdata[m],
                         probe_rd_out[m]));
        if (probe_ce_in[m] === 1'b1 && probe_we_in[m] === 1'b0)
          macro_reads++;
      end

      if (scan_en === 1'b1 || select_registered[m]) begin
        next_word = folded(m);
        if (register_known[m] && next_word !== expected_register[m])
          changes[m]++;
        expected_register[m] = next_word;
        register_known[m] = 1'b1;
        clockings[m]++;
      end
      select_registered[m] = probe_rst[m] !== 1'b1 && select;
    end
  end

  task automatic clear_counts();
    for (int m = 0; m < 10; m++) begin
      clockings[m] = 0;
      changes[m] = 0;
    end
    macro_reads = 0;
  endtask

  // CASE FILES
  logic [71:0] wm_mem [MAX_WM];
  logic [167:0] re_mem [MAX_RE];
  logic [63:0] llr_mem [MAX_RE];
  logic [167:0] hex_words [MAX_RE];
  int wm_total;
  int re_total;
  int llr_total;
  logic [31:0] case_config [4];
  string case_name;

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
      if (line.len() != digits || $sscanf(line, "%h", value) != 1) begin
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
    for (int c = 0; c < 4; c++)
      case_config[c] = hex_words[5 + c][31:0];
    if (wm_total > MAX_WM || re_total > MAX_RE || llr_total > MAX_RE)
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

  // SOURCES AND SINK
  longint core_cycle = 0;
  int wm_sent = 0;
  int re_sent = 0;
  int llr_seen = 0;
  bit sources_on = 1'b0;
  bit llr_check = 1'b0;
  longint last_progress = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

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
  end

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

  // Under the select the LLR words come from test-register data and are only counted.
  always @(posedge core_clk) begin : llr_sink
    if (llr_valid === 1'b1 && llr_ready) begin
      if (llr_check) begin
        if (llr_seen >= llr_total)
          fail($sformatf("case %s: LLR word %h with none expected", case_name, llr_data));
        else if (llr_data !== llr_mem[llr_seen])
          fail($sformatf("case %s LLR word %0d: expected %h, seen %h", case_name, llr_seen, llr_mem[llr_seen],
                         llr_data));
      end
      llr_seen <= llr_seen + 1;
      last_progress <= core_cycle;
    end
  end

  task automatic core_negedge();
    @(negedge core_clk);
  endtask

  task automatic start_sources();
    core_negedge();
    wm_sent = 0;
    re_sent = 0;
    llr_seen = 0;
    last_progress = core_cycle;
    sources_on = 1'b1;
  endtask

  task automatic stop_sources();
    core_negedge();
    sources_on = 1'b0;
  endtask

  task automatic finish_case();
    last_progress = core_cycle;
    while (llr_seen < llr_total && core_cycle - last_progress < STALL_LIMIT)
      @(posedge core_clk);
    repeat (64) @(posedge core_clk);
    if (llr_seen != llr_total)
      fail($sformatf("case %s: %0d LLR words, expected %0d (%0d of %0d REs taken)", case_name, llr_seen, llr_total,
                     re_sent, re_total));
  endtask

  // REGISTER ACCESS
  // The host drives and samples at the falling edge of reg_clk.
  task automatic reg_write_word(input logic [15:0] addr, input logic [31:0] data);
    int cycles;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 2000);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for a write of %h", addr));
    reg_req = 1'b0;
    cycles = 0;
    do begin
      @(negedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b0 && cycles < 2000);
    if (reg_ack !== 1'b0)
      fail($sformatf("reg_ack stuck high after a write of %h", addr));
  endtask

  task automatic configure();
    for (int c = 0; c < 4; c++)
      reg_write_word(ADDR_CFG + 16'(4 * c), case_config[c]);
  endtask

  // RESETS
  // In test mode the core reset reaches the logic from its pin, outside it through the synchronizer.
  task automatic pulse_core_reset();
    @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b0;
    repeat (16) @(posedge core_clk);
    #(core_period * 0.3);
    core_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
  endtask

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
    repeat (8) @(posedge core_clk);
  endtask

  // TAP ACCESS
  bit tap_idle_state = 1'b0;  // Run-Test/Idle, else Test-Logic-Reset after trst_n

  task automatic tap_clock(input logic mode, input logic data, output logic out);
    @(negedge tck);
    tms = mode;
    tdi = data;
    @(posedge tck);
    out = tdo;
  endtask

  task automatic tap_moves(input int count, input logic mode);
    logic unused;
    repeat (count) tap_clock(mode, 1'b0, unused);
  endtask

  task automatic tap_idle();
    if (!tap_idle_state)
      tap_moves(1, 1'b0);
    tap_idle_state = 1'b1;
  endtask

  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    logic bit_out;
    tap_idle();
    tap_moves(2, 1'b1);
    tap_moves(2, 1'b0);
    for (int k = 0; k < 4; k++) begin
      tap_clock(k == 3, code[k], bit_out);
      captured[k] = bit_out;
    end
    tap_moves(1, 1'b1);
    tap_moves(1, 1'b0);
  endtask

  task automatic tap_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    logic bit_out;
    captured = '0;
    tap_idle();
    tap_moves(1, 1'b1);
    tap_moves(2, 1'b0);
    for (int k = 0; k < length; k++) begin
      tap_clock(k == length - 1, data[k], bit_out);
      captured[k] = bit_out;
    end
    tap_moves(1, 1'b1);
    tap_moves(1, 1'b0);
  endtask

  task automatic tap_instruction(input logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captured %b, expected 0001", captured));
  endtask

  task automatic bist_request(input logic [1:0] session);
    logic [31:0] unused;
    tap_instruction(IR_MBIST_START);
    tap_dr({30'b0, session}, 2, unused);
  endtask

  // A status change needs five tck edges to reach the TAP, so two cycles in Run-Test/Idle come first.
  task automatic bist_status(output logic [15:0] status);
    logic [31:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_moves(2, 1'b0);
    tap_dr(32'h0, 16, captured);
    status = captured[15:0];
  endtask

  // Register writes under the select run beside the traffic, from a process of their own.
  bit register_writes = 1'b0;

  initial begin : register_host
    wait (register_writes);
    for (int k = 0; k < 4; k++) begin
      reg_write_word(ADDR_CFG + 16'(4 * k), 32'h0000_0100 * (k + 1) | 32'(k));
      repeat (100) @(posedge reg_clk);
    end
    register_writes = 1'b0;
  end

  // TESTS
  task automatic report_changes(input bit required);
    for (int m = 0; m < 10; m++) begin
      $display("  %s: %0d clockings, register changed %0d times", BANKS[m], clockings[m], changes[m]);
      if (required && changes[m] < MIN_CHANGES)
        fail($sformatf("%s register changed %0d times under the select, expected %0d or more", BANKS[m], changes[m],
                       MIN_CHANGES));
    end
  endtask

  // The select rises and falls while REs stream in, so that the first edges on either side show when the
  // register is clocked. One shift cycle while idle gives every register a known value before that.
  task automatic test_select_capture();
    phase = "preload";
    core_negedge();
    scan_en = 1'b1;
    core_negedge();
    scan_en = 1'b0;
    pulse_core_reset();
    start_sources();
    repeat (200) core_negedge();

    phase = "select high, capture";
    test_mode = 1'b1;
    trst_n = 1'b0;
    tap_idle_state = 1'b0;
    clear_counts();
    register_writes = 1'b1;
    repeat (CAPTURE_CYCLES) core_negedge();
    wait (!register_writes);
    $display("capture under the select: %0d REs and %0d matrices taken, %0d LLR words", re_sent, wm_sent, llr_seen);
    report_changes(1'b1);

    phase = "select fall";
    trst_n = 1'b1;
    repeat (200) core_negedge();
    stop_sources();
    core_negedge();
    trst_n = 1'b0;
  endtask

  // Open clock gates scramble the control state, and the sequencer's own assertions fail when REs arrive after
  // that, so no traffic runs here. The scrambled pipelines still move the macro inputs.
  task automatic test_select_shift();
    int burst;
    int shift_cycles;
    phase = "select high, shift";
    clear_counts();
    shift_cycles = 0;
    while (shift_cycles < SHIFT_CYCLES) begin
      burst = 1 + pick(40);
      scan_en = 1'b1;
      repeat (burst) core_negedge();
      shift_cycles += burst;
      scan_en = 1'b0;
      repeat (2 + pick(60)) core_negedge();
    end
    $display("%0d shift-like cycles under the select, between capture cycles", shift_cycles);
    report_changes(1'b0);
  endtask

  // test_mode high with the TAP out of reset: functional traffic, bit-exact, with every register still.
  task automatic test_select_low();
    phase = "test mode, select low";
    core_negedge();
    trst_n = 1'b1;
    pulse_core_reset();
    configure();
    clear_counts();
    llr_check = 1'b1;
    start_sources();
    finish_case();
    llr_check = 1'b0;
    stop_sources();
    $display("test mode with the TAP out of reset: %0d LLR words of %s checked, %0d macro reads", llr_seen, case_name,
             macro_reads);
    for (int m = 0; m < 10; m++) begin
      if (clockings[m] != 0)
        fail($sformatf("%s register clocked %0d times with the select low", BANKS[m], clockings[m]));
    end
    if (macro_reads == 0)
      fail("no macro read with the select low");
  endtask

  task automatic test_bist();
    logic [31:0] captured;
    logic [15:0] status;
    longint started;
    phase = "memory BIST";
    core_negedge();
    test_mode = 1'b0;
    pulse_core_reset();
    clear_counts();
    tck_run = 1'b1;

    tap_dr(32'hFFFF_FFFF, 32, captured);
    if (captured !== IDCODE_VALUE)
      fail($sformatf("IDCODE reads %h, expected %h", captured, IDCODE_VALUE));

    bist_request(2'd0);
    started = core_cycle;
    status = '0;
    while (!(status[1] && !status[0]) && core_cycle - started < 40000)
      bist_status(status);
    if (status !== 16'h0006)
      fail($sformatf("MBIST_STATUS %h after sessions 1 to 3, expected 0006", status));
    $display("BIST sessions 1 to 3 done within %0d core cycles, MBIST_STATUS %h, %0d macro reads", core_cycle - started,
             status, macro_reads);
    for (int m = 0; m < 10; m++) begin
      if (clockings[m] != 0)
        fail($sformatf("%s register clocked %0d times during BIST", BANKS[m], clockings[m]));
    end
  endtask

  // WATCHDOG
  initial begin
    #1ms;
    fail($sformatf("watchdog: phase %s still running", phase));
    finish_run();
  end

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "classes";
    if ($value$plusargs("seed=%d", seed))
      test_random = next_random(32'h9E37_79B9 ^ seed);
    $display("case %s, core_clk %0.3f ns", case_name, core_period);
    load_case(case_name);

    power_on();
    test_select_capture();
    test_select_shift();
    test_select_low();
    test_bist();
    finish_run();
  end

endmodule
