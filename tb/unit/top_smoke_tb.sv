// Top-level smoke testbench: a few pairs of a vector case through the whole block, bit-exact.
`timescale 1ns/1ps

module top_smoke_tb;

    parameter string CASE = "short_pairs";
    localparam int MAX_WM = 64;
    localparam int MAX_RE = 4096;
    localparam int TIMEOUT_CYCLES = 400000;

    // CLOCKS
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic tck = 1'b0;
    int   cycle = 0;

    always #0.625 core_clk = !core_clk;
    always #2.5 reg_clk = !reg_clk;
    always #10 tck = !tck;

    always @(posedge core_clk) begin
        cycle <= cycle + 1;
    end

    // PORTS
    logic         core_rst_n = 1'b0;
    logic         reg_rst_n = 1'b0;
    logic         trst_n = 1'b0;
    logic         re_valid = 1'b0;
    logic         re_ready;
    logic [159:0] re_data = '0;
    logic         re_last = 1'b0;
    logic         re_slot = 1'b0;
    logic [2:0]   re_pair = '0;
    logic         wm_valid = 1'b0;
    logic         wm_ready;
    logic [63:0]  wm_data = '0;
    logic [1:0]   wm_carrier = '0;
    logic         wm_slot = 1'b0;
    logic [2:0]   wm_pair = '0;
    logic         llr_valid;
    logic         llr_ready = 1'b0;
    logic [63:0]  llr_data;
    logic         reg_req = 1'b0;
    logic         reg_write = 1'b0;
    logic [15:0]  reg_addr = '0;
    logic [31:0]  reg_wdata = '0;
    logic         reg_ack;
    logic [31:0]  reg_rdata;
    logic         tms = 1'b1;
    logic         tdi = 1'b0;
    logic         tdo;
    logic [15:0]  scan_out;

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
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (16'd0),
        .scan_out   (scan_out)
    );

    // VECTORS
    logic [71:0]  wm_words [MAX_WM];
    logic [167:0] re_words [MAX_RE];
    logic [63:0]  llr_words [MAX_RE];
    logic [31:0]  meta [9];
    int           wm_total;
    int           re_total;
    int           llr_total;
    int           failures = 0;
    int           ready_percent = 100;
    int unsigned  random_state = 32'h2545F491;

    function automatic bit chance(int percent);
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return (random_state % 100) < percent;
    endfunction

    // STREAMS
    int re_sent = 0;
    int wm_sent = 0;
    bit streaming = 1'b0;

    always @(posedge core_clk) begin
        if (re_valid & re_ready) begin
            re_sent <= re_sent + 1;
        end
        if (wm_valid & wm_ready) begin
            wm_sent <= wm_sent + 1;
        end
        if (streaming && (!re_valid || re_ready)) begin
            if (re_sent + int'(re_valid & re_ready) < re_total) begin
                {re_pair, re_slot, re_last, re_data} <= re_words[re_sent + int'(re_valid & re_ready)][164:0];
                re_valid <= 1'b1;
            end else begin
                re_valid <= 1'b0;
            end
        end
        if (streaming && (!wm_valid || wm_ready)) begin
            if (wm_sent + int'(wm_valid & wm_ready) < wm_total) begin
                {wm_pair, wm_slot, wm_carrier, wm_data} <= wm_words[wm_sent + int'(wm_valid & wm_ready)][69:0];
                wm_valid <= 1'b1;
            end else begin
                wm_valid <= 1'b0;
            end
        end
    end

    // LLR CHECK
    int llr_seen = 0;
    int pair_ends [$];
    int pair_end_words [$];

    always @(posedge core_clk) begin
        llr_ready <= chance(ready_percent);
        if (llr_valid & llr_ready) begin
            if (llr_data !== llr_words[llr_seen]) begin
                $error("word %0d is %h, expected %h", llr_seen, llr_data, llr_words[llr_seen]);
                failures++;
            end
            if (llr_data[51]) begin
                pair_ends.push_back(cycle);
                pair_end_words.push_back(llr_seen + 1);
            end
            llr_seen <= llr_seen + 1;
        end
    end

    // REGISTER PORT
    task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] data, output logic [31:0] value);
        @(posedge reg_clk);
        reg_write <= write;
        reg_addr <= addr;
        reg_wdata <= data;
        reg_req <= 1'b1;
        while (!reg_ack) begin
            @(posedge reg_clk);
        end
        value = reg_rdata;
        reg_req <= 1'b0;
        while (reg_ack) begin
            @(posedge reg_clk);
        end
    endtask

    // TEST ACCESS PORT
    task automatic tap_step(input bit mode_select, input bit data);
        @(negedge tck);
        tms <= mode_select;
        tdi <= data;
        @(posedge tck);
    endtask

    task automatic tap_shift(input int length, input logic [31:0] bits);
        for (int k = 0; k < length; k++) begin
            tap_step(k == length - 1, bits[k]);
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    // Runs every BIST session from Run-Test/Idle and checks the result and the stream hold.
    task automatic run_bist();
        logic [31:0] value;
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_shift(4, 32'b1000);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_shift(2, 32'd0);
        value = 32'd0;
        while (!value[1]) begin
            repeat (200) @(posedge core_clk);
            if (re_ready || wm_ready || llr_valid) begin
                $error("stream handshakes are open during BIST");
                failures++;
            end
            reg_access(1'b0, 16'h0014, 32'd0, value);
            if (cycle > 40000) begin
                $error("BIST never finished, status %h", value);
                failures++;
                break;
            end
        end
        if (value[15:0] != 16'h0006) begin
            $error("BIST_STATUS reads %h after session 0", value);
            failures++;
        end
        $display("BIST done at cycle %0d, status %h", cycle, value[15:0]);
        repeat (20) @(posedge core_clk);
        if (re_ready || wm_ready) begin
            $error("stream handshakes open after BIST without a core reset");
            failures++;
        end
        core_rst_n = 1'b0;
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        repeat (8) @(posedge core_clk);
    endtask

    // RUN
    initial begin
        string name;
        logic [31:0] value;
        name = CASE;
        void'($value$plusargs("case=%s", name));
        void'($value$plusargs("ready=%d", ready_percent));
        $readmemh({"tests/cases/", name, "/wm.hex"}, wm_words);
        $readmemh({"tests/cases/", name, "/re.hex"}, re_words);
        $readmemh({"tests/cases/", name, "/llr.hex"}, llr_words);
        $readmemh({"tests/cases/", name, "/meta.hex"}, meta);
        wm_total = meta[0];
        re_total = meta[1];
        llr_total = meta[2];

        // resets of 20 core and 8 register cycles
        repeat (20) @(posedge core_clk);
        core_rst_n = 1'b1;
        reg_rst_n = 1'b1;
        trst_n = 1'b1;
        repeat (8) @(posedge core_clk);
        if ($isunknown({re_ready, wm_ready, llr_valid, reg_ack, tdo})) begin
            $error("control outputs unknown after reset: %b", {re_ready, wm_ready, llr_valid, reg_ack, tdo});
            failures++;
        end

        if ($test$plusargs("bist")) begin
            run_bist();
        end

        reg_access(1'b0, 16'h0000, 32'd0, value);
        if (value != 32'h4D4C4431) begin
            $error("ID reads %h", value);
            failures++;
        end
        for (int carrier = 0; carrier < 4; carrier++) begin
            reg_access(1'b1, 16'h0020 + 16'(4 * carrier), meta[5 + carrier], value);
        end

        streaming = 1'b1;
        while (llr_seen < llr_total && cycle < TIMEOUT_CYCLES) begin
            @(posedge core_clk);
        end
        repeat (20) @(posedge core_clk);

        reg_access(1'b0, 16'h0008, 32'd0, value);
        if (value[4:0] != meta[3][4:0]) begin
            $error("ERRORS reads %h, expected %h", value, meta[3]);
            failures++;
        end
        reg_access(1'b0, 16'h000C, 32'd0, value);
        if (value != meta[2]) begin
            $error("RE_COUNT reads %0d, expected %0d", value, meta[2]);
            failures++;
        end
        reg_access(1'b0, 16'h0010, 32'd0, value);
        if (value != meta[4]) begin
            $error("PAIR_COUNT reads %0d, expected %0d", value, meta[4]);
            failures++;
        end
        reg_access(1'b0, 16'h0004, 32'd0, value);
        if (value[2:0] != 3'd0) begin
            $error("STATUS reads %h after the run", value);
            failures++;
        end

        if (cycle >= TIMEOUT_CYCLES) begin
            $error("timeout after %0d of %0d words", llr_seen, llr_total);
            failures++;
        end
        // cycles per RE between the last words of the first and the last pair
        if (pair_ends.size() > 1) begin
            $display("FIGURE re_cycles %0.2f", real'(pair_ends[$] - pair_ends[0]) / real'(pair_end_words[$] - pair_end_words[0]));
        end
        $display("%s: %0d of %0d words, %0d pairs", name, llr_seen, llr_total, pair_ends.size());
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d", failures);
        end
        $finish;
    end

endmodule
