`timescale 1ns / 1ps

// Scan patterns of a STIL file, run through its own load_unload and capture procedures on the netlist.
module stil_test_tb;

    // PINS
    logic         core_clk;
    logic         reg_clk;
    logic         core_rst_n;
    logic         re_valid;
    wire          re_ready;
    logic [159:0] re_data;
    logic         re_last;
    logic         re_slot;
    logic [2:0]   re_pair;
    logic         wm_valid;
    wire          wm_ready;
    logic [63:0]  wm_data;
    logic [1:0]   wm_carrier;
    logic         wm_slot;
    logic [2:0]   wm_pair;
    wire          llr_valid;
    logic         llr_ready;
    wire  [63:0]  llr_data;
    logic         reg_rst_n;
    logic         reg_req;
    logic         reg_write;
    logic [15:0]  reg_addr;
    logic [31:0]  reg_wdata;
    wire          reg_ack;
    wire  [31:0]  reg_rdata;
    logic         tck;
    logic         trst_n;
    logic         tms;
    logic         tdi;
    wire          tdo;
    logic         test_mode;
    logic         scan_en;
    logic [15:0]  scan_in;
    wire  [15:0]  scan_out;

    // PATTERN DATA
    // The include sets the sizes and the data folder that the reader wrote.
    `include "stil_test.svh"
    wire  [OUTPUT_BITS - 1:0] pattern_outputs;
    wire  [SCAN_BITS - 1:0]   shift_outputs;

    logic [SCAN_BITS - 1:0]   load [(PATTERNS + 1) * SHIFT];
    logic [SCAN_BITS - 1:0]   unload [PATTERNS * SHIFT];
    logic [SCAN_BITS - 1:0]   unload_mask [PATTERNS * SHIFT];
    logic [INPUT_BITS - 1:0]  inputs [PATTERNS];
    logic [OUTPUT_BITS - 1:0] outputs [PATTERNS];
    logic [OUTPUT_BITS - 1:0] outputs_mask [PATTERNS];
    logic [31:0]              procedure [PATTERNS];
    logic [31:0]              block [PATTERNS];
    logic [31:0]              number [PATTERNS];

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

    // CHECKS
    int compared = 0;
    int mismatches = 0;
    int failing [int];
    int current = 0;

    task automatic mismatch(input string where);
        mismatches++;
        failing[number[current]] = failing.exists(number[current]) ? failing[number[current]] + 1 : 1;
        if (mismatches <= 10) begin
            $display("pattern %0d %s", number[current], where);
        end
    endtask

    // The unload of a pattern is compared while the next one loads.
    task automatic check_unload(input int pattern, input int cycle);
        logic [SCAN_BITS - 1:0] expected;
        logic [SCAN_BITS - 1:0] mask;
        if (pattern < 0) begin
            return;
        end
        expected = unload[pattern * SHIFT + cycle];
        mask = unload_mask[pattern * SHIFT + cycle];
        current = pattern;
        for (int bit_index = 0; bit_index < SCAN_BITS; bit_index++) begin
            if (mask[bit_index]) begin
                compared++;
                if (shift_outputs[bit_index] !== expected[bit_index]) begin
                    mismatch($sformatf("unload cycle %0d scan bit %0d: %b, expected %b", cycle, bit_index,
                                       shift_outputs[bit_index], expected[bit_index]));
                end
            end
        end
    endtask

    task automatic check_outputs(input int pattern, input logic [OUTPUT_BITS - 1:0] group);
        current = pattern;
        for (int bit_index = 0; bit_index < OUTPUT_BITS; bit_index++) begin
            if (group[bit_index] && outputs_mask[pattern][bit_index]) begin
                compared++;
                if (pattern_outputs[bit_index] !== outputs[pattern][bit_index]) begin
                    mismatch($sformatf("output bit %0d: %b, expected %b", bit_index, pattern_outputs[bit_index],
                                       outputs[pattern][bit_index]));
                end
            end
        end
    endtask

    // WINDOWS
    realtime shift_start;
    realtime shift_end;
    realtime pulse_times [2];
    int pulses;

    task automatic note_pulse();
        if (pulses < 2) begin
            pulse_times[pulses] = $realtime;
        end
        pulses++;
    endtask

    `include "stil_procedures.svh"

    // LOAD, CAPTURE, UNLOAD
    // Each pattern loads while the pattern before it unloads. Where a pattern opens a block of the file, the
    // previous block is first closed by a load of the file's last load data, as the file closes each block.
    int dump_pattern = -1;
    string dump_file = "stil_test.vcd";
    bit windows = 0;

    initial begin
        realtime load_start;
        bit dump_found;

        void'($value$plusargs("dump_pattern=%d", dump_pattern));
        void'($value$plusargs("dump_file=%s", dump_file));
        windows = $test$plusargs("windows");
        $readmemh({DATA, "/load.memh"}, load);
        $readmemh({DATA, "/unload.memh"}, unload);
        $readmemh({DATA, "/unload_mask.memh"}, unload_mask);
        $readmemh({DATA, "/inputs.memh"}, inputs);
        $readmemh({DATA, "/outputs.memh"}, outputs);
        $readmemh({DATA, "/outputs_mask.memh"}, outputs_mask);
        $readmemh({DATA, "/procedure.memh"}, procedure);
        $readmemh({DATA, "/block.memh"}, block);
        $readmemh({DATA, "/number.memh"}, number);
        dump_found = dump_pattern < 0;
        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
            if ($isunknown({inputs[pattern], outputs_mask[pattern], procedure[pattern], block[pattern],
                            number[pattern]})) begin
                $fatal(1, "STIL TEST FAIL: pattern data %0d not read from %s", pattern, DATA);
            end
            dump_found |= number[pattern] == dump_pattern;
        end
        if ($isunknown(load[(PATTERNS + 1) * SHIFT - 1]) || $isunknown(unload_mask[PATTERNS * SHIFT - 1])) begin
            $fatal(1, "STIL TEST FAIL: shift data not read from %s", DATA);
        end
        if (!dump_found) begin
            $fatal(1, "STIL TEST FAIL: pattern %0d is not among the %0d chosen", dump_pattern, PATTERNS);
        end
        $display("stil test: %0d patterns, %0d shift cycles, %0d inputs, %0d outputs", PATTERNS, SHIFT, INPUT_BITS,
                 OUTPUT_BITS);

        for (int pattern = 0; pattern < PATTERNS; pattern++) begin
            int previous;
            previous = pattern - 1;
            if (pattern == 0 || block[pattern] != block[previous]) begin
                if (pattern > 0) begin
                    run_load_unload(PATTERNS, previous);
                end
                run_opening(block[pattern]);
                previous = -1;
            end
            if (number[pattern] == dump_pattern) begin
                $dumpfile(dump_file);
                $dumpvars(0, dut);
            end
            load_start = $realtime;
            run_load_unload(pattern, previous);
            run_capture(procedure[pattern], pattern);
            if (number[pattern] == dump_pattern || windows) begin
                if (pulses == 2) begin
                    $display("STIL WINDOW pattern %0d: shift %0.3f to %0.3f ns, launch %0.3f ns, capture %0.3f ns",
                             number[pattern], shift_start, shift_end, pulse_times[0], pulse_times[1]);
                end else begin
                    $display("STIL WINDOW pattern %0d: shift %0.3f to %0.3f ns, capture %0.3f ns", number[pattern],
                             shift_start, shift_end, pulse_times[0]);
                end
            end
            if (number[pattern] == dump_pattern) begin
                $dumpoff;
                $display("STIL DUMP pattern %0d: %s from %0.3f to %0.3f ns", dump_pattern, dump_file, load_start,
                         $realtime);
            end
        end
        run_load_unload(PATTERNS, PATTERNS - 1);

        // REPORT
        if (mismatches != 0 || compared == 0) begin
            foreach (failing[pattern]) begin
                $display("failing pattern %0d: %0d mismatches", pattern, failing[pattern]);
            end
            $error("STIL TEST FAIL: %0d mismatches in %0d compared bits, %0d patterns failing", mismatches, compared,
                   failing.size());
        end else begin
            $display("STIL TEST PASS: %0d patterns, %0d bits compared", PATTERNS, compared);
        end
        $finish;
    end

endmodule
