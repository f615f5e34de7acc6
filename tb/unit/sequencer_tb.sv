// Sequencer testbench: framing, bank handshakes and lane schedule against the model's vector cases.
module sequencer_tb;

    parameter string CASE = "framing";
    parameter int SEED = 1;
    parameter int LANES = 8;
    localparam int MAX_WM = 64;
    localparam int MAX_RE = 4096;
    localparam int LANE_LATENCY = 24;
    localparam int TIMEOUT_CYCLES = 200000;
    localparam int QUIET_CYCLES = 3000;

    logic clk = 1'b0;
    logic rst = 1'b1;
    int   cycle = 0;

    always #1 clk = !clk;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // VECTORS
    logic [71:0]  wm_words [MAX_WM];
    logic [167:0] re_words [MAX_RE];
    logic [63:0]  llr_words [MAX_RE];
    logic [31:0]  meta [9];
    string        folder;
    int           wm_total;
    int           re_total;
    int           llr_total;
    int           pair_total;
    logic [4:0]   errors_expected;
    logic [39:0]  carrier_cfg;
    bit           check_scale;
    bit           check_positions;          // the case's words hold the RE's stream position
    int           valid_percent;
    int           ready_percent;

    // SOURCES
    logic         re_valid = 1'b0;
    logic         re_ready;
    logic [164:0] re_word = '0;
    logic         wm_valid = 1'b0;
    logic         wm_ready;
    logic [69:0]  wm_word = '0;
    int           re_sent = 0;
    int           wm_sent = 0;

    // BUFFER HEADS
    logic         bist_hold = 1'b0;
    logic         re_head_valid;
    logic [164:0] re_head;
    logic         re_pop;
    logic         wm_head_valid;
    logic [69:0]  wm_head;
    logic         wm_pop;
    int           re_popped = 0;

    // SEQUENCER OUTPUTS
    logic        wm_load;
    logic        re_take;
    logic [7:0]  re_index;
    logic        re_bank;
    logic        tone_read_ce;
    logic        tone_read_bank;
    logic [7:0]  tone_read_addr;
    logic        issue_valid;
    logic        issue_new_re;
    logic [1:0]  issue_hyp;
    logic [3:0]  issue_cycle;
    logic        issue_hyp_last;
    logic        issue_re_last;
    logic [2:0]  issue_mask;
    logic [7:0]  issue_index;
    logic        issue_bank;
    logic        post_start;
    logic        post_bank;
    logic [8:0]  post_count;
    logic [1:0]  post_mode;
    logic        comb_start;
    logic        comb_bank;
    logic [8:0]  comb_count;
    logic [7:0]  comb_slot0_count;
    logic [1:0]  comb_carrier;
    logic [7:0]  comb_scale;
    logic [41:0] comb_prior;
    logic        whiten_clock_en;
    logic        lanes_clock_en;
    logic        posterior_clock_en;
    logic        combiner_clock_en;
    logic [4:0]  error_set;
    logic        re_taken;
    logic        pair_done;
    logic        empty;

    // UNIT MODELS
    logic        whiten_ready;
    logic        whiten_busy;
    logic        tone_write_ce = 1'b0;
    logic        tone_write_bank = 1'b0;
    logic        lanes_busy;
    logic [2:0]  metric_write_ce;
    logic        metric_write_bank;
    logic        llh_write_ce;
    logic        llh_write_bank;
    logic        post_done = 1'b0;
    logic        post_busy = 1'b0;
    logic        comb_done = 1'b0;
    logic        comb_busy = 1'b0;
    logic        out_valid = 1'b0;
    logic        out_ready;
    logic [63:0] out_data = '0;
    logic        llr_valid;
    logic        llr_ready = 1'b0;
    logic [63:0] llr_data;

    // RESULTS
    int          last_activity = 0;
    int          failures = 0;
    int          llr_seen = 0;
    int          taken = 0;
    int          pairs_done = 0;
    logic [4:0]  errors_seen = '0;
    int          issue_cycles = 0;
    int          issue_res = 0;
    int          first_issue = -1;
    int          last_issue = 0;
    int          last_position = -1;

    mld_skid #(
        .WIDTH (165)
    ) u_re_buffer (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .hold      (bist_hold),
        .in_valid  (re_valid),
        .in_ready  (re_ready),
        .in_data   (re_word),
        .out_valid (re_head_valid),
        .out_ready (re_pop),
        .out_data  (re_head)
    );

    mld_skid #(
        .WIDTH (70)
    ) u_wm_buffer (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .hold      (bist_hold),
        .in_valid  (wm_valid),
        .in_ready  (wm_ready),
        .in_data   (wm_word),
        .out_valid (wm_head_valid),
        .out_ready (wm_pop),
        .out_data  (wm_head)
    );

    mld_skid #(
        .WIDTH (64)
    ) u_llr_buffer (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .hold      (bist_hold),
        .in_valid  (out_valid),
        .in_ready  (out_ready),
        .in_data   (out_data),
        .out_valid (llr_valid),
        .out_ready (llr_ready),
        .out_data  (llr_data)
    );

    mld_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                (clk),
        .rst                (rst),
        .bist_hold          (bist_hold),
        .carrier_cfg        (carrier_cfg),
        .re_head_valid      (re_head_valid),
        .re_head_last       (re_head[160]),
        .re_head_slot       (re_head[161]),
        .re_head_pair       (re_head[164:162]),
        .re_pop             (re_pop),
        .wm_head_valid      (wm_head_valid),
        .wm_head_carrier    (wm_head[65:64]),
        .wm_head_slot       (wm_head[66]),
        .wm_head_pair       (wm_head[69:67]),
        .wm_pop             (wm_pop),
        .wm_load            (wm_load),
        .re_take            (re_take),
        .re_index           (re_index),
        .re_bank            (re_bank),
        .whiten_ready       (whiten_ready),
        .whiten_busy        (whiten_busy),
        .tone_write_ce      (tone_write_ce),
        .tone_write_bank    (tone_write_bank),
        .tone_read_ce       (tone_read_ce),
        .tone_read_bank     (tone_read_bank),
        .tone_read_addr     (tone_read_addr),
        .issue_valid        (issue_valid),
        .issue_new_re       (issue_new_re),
        .issue_hyp          (issue_hyp),
        .issue_cycle        (issue_cycle),
        .issue_hyp_last     (issue_hyp_last),
        .issue_re_last      (issue_re_last),
        .issue_mask         (issue_mask),
        .issue_index        (issue_index),
        .issue_bank         (issue_bank),
        .lanes_busy         (lanes_busy),
        .metric_write_ce    (metric_write_ce),
        .metric_write_bank  (metric_write_bank),
        .llh_write_ce       (llh_write_ce),
        .llh_write_bank     (llh_write_bank),
        .post_start         (post_start),
        .post_bank          (post_bank),
        .post_count         (post_count),
        .post_mode          (post_mode),
        .post_done          (post_done),
        .post_busy          (post_busy),
        .prior0             (42'd0),
        .prior1             (42'd0),
        .comb_start         (comb_start),
        .comb_bank          (comb_bank),
        .comb_count         (comb_count),
        .comb_slot0_count   (comb_slot0_count),
        .comb_carrier       (comb_carrier),
        .comb_scale         (comb_scale),
        .comb_prior         (comb_prior),
        .comb_done          (comb_done),
        .comb_busy          (comb_busy),
        .llr_buffer_valid   (llr_valid),
        .llr_last_accept    (llr_valid & llr_ready & llr_data[51]),
        .whiten_clock_en    (whiten_clock_en),
        .lanes_clock_en     (lanes_clock_en),
        .posterior_clock_en (posterior_clock_en),
        .combiner_clock_en  (combiner_clock_en),
        .error_set          (error_set),
        .re_taken           (re_taken),
        .pair_done          (pair_done),
        .empty              (empty),
        .idle               ()
    );

    task automatic fail(string message);
        $error("%s", message);
        failures++;
    endtask

    // One generator for every process, so that +seed moves all of them.
    int unsigned random_state = 1;

    function automatic int unsigned draw();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit chance(int percent);
        return (draw() % 100) < percent;
    endfunction

    // STREAM SOURCES
    always @(posedge clk) begin
        if (rst) begin
            re_valid <= 1'b0;
            wm_valid <= 1'b0;
        end else begin
            if (re_valid & re_ready) begin
                re_sent <= re_sent + 1;
            end
            if ((~re_valid | re_ready) & (re_sent + int'(re_valid & re_ready) < re_total)) begin
                re_valid <= chance(valid_percent);
                re_word <= re_words[re_sent + int'(re_valid & re_ready)][164:0];
            end else if (re_valid & re_ready) begin
                re_valid <= 1'b0;
            end

            if (wm_valid & wm_ready) begin
                wm_sent <= wm_sent + 1;
            end
            if ((~wm_valid | wm_ready) & (wm_sent + int'(wm_valid & wm_ready) < wm_total)) begin
                wm_valid <= chance(valid_percent);
                wm_word <= wm_words[wm_sent + int'(wm_valid & wm_ready)][69:0];
            end else if (wm_valid & wm_ready) begin
                wm_valid <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (re_pop | wm_pop | issue_valid | out_valid | llr_valid) begin
            last_activity <= cycle;
        end
        if (re_valid & re_ready) begin
            assert (re_word == re_words[re_sent][164:0]) else fail($sformatf("RE source order"));
        end
        if (re_head_valid & re_pop) begin
            re_popped <= re_popped + 1;
        end
    end

    // WHITENING MODEL
    // One RE every four cycles; tone writes land in order after a random delay and carry the RE's stream position.
    int   whiten_gap = 0;
    bit   matrix_loaded = 1'b0;
    int   tone_queue_index [$];
    int   tone_queue_bank [$];
    int   tone_queue_position [$];
    int   tone_queue_due [$];
    int   tone_memory [2][256];

    assign whiten_ready = whiten_gap == 0;
    assign whiten_busy = tone_queue_due.size() != 0;

    always @(posedge clk) begin
        if (rst) begin
            whiten_gap <= 0;
            matrix_loaded <= 1'b0;
            tone_write_ce <= 1'b0;
        end else begin
            if (wm_load) begin
                matrix_loaded <= 1'b1;
            end
            if (re_take) begin
                assert (matrix_loaded && !wm_load) else fail($sformatf("RE taken without a matrix"));
                whiten_gap <= 3 + (chance(10) ? draw() % 4 : 0);
                tone_queue_index.push_back(int'(re_index));
                tone_queue_bank.push_back(int'(re_bank));
                tone_queue_position.push_back(re_popped);
                tone_queue_due.push_back(cycle + 6 + draw() % 6);
            end else if (whiten_gap != 0) begin
                whiten_gap <= whiten_gap - 1;
            end

            tone_write_ce <= 1'b0;
            if (tone_queue_due.size() != 0 && tone_queue_due[0] <= cycle) begin
                tone_write_ce <= 1'b1;
                tone_write_bank <= tone_queue_bank[0][0];
                tone_memory[tone_queue_bank[0]][tone_queue_index[0]] <= tone_queue_position[0];
                void'(tone_queue_index.pop_front());
                void'(tone_queue_bank.pop_front());
                void'(tone_queue_position.pop_front());
                void'(tone_queue_due.pop_front());
            end
        end
    end

    // LANE MODEL
    int   tone_read_value;
    bit   tone_read_last = 1'b0;
    logic [7:0] tone_read_last_addr;
    int   lane_position;
    bit   expect_new_re = 1'b1;
    int   expect_index = 0;
    logic [1:0] expect_hyp;
    logic [3:0] expect_cycle;
    bit   pipe_valid [LANE_LATENCY];
    bit   pipe_llh [LANE_LATENCY];
    logic [2:0] pipe_metric [LANE_LATENCY];
    bit   pipe_bank [LANE_LATENCY];
    logic [7:0] pipe_index [LANE_LATENCY];
    int   pipe_position [LANE_LATENCY];
    int   llh_memory [2][256];

    function automatic logic [3:0] cycles_of(logic [1:0] hyp);
        return hyp == 2'd0 ? 4'((4 + LANES - 1) / LANES) : hyp == 2'd1 ? 4'((16 + LANES - 1) / LANES) : 4'((64 + LANES - 1) / LANES);
    endfunction

    function automatic logic [1:0] first_of(logic [2:0] mask);
        return mask[0] ? 2'd0 : mask[1] ? 2'd1 : 2'd2;
    endfunction

    function automatic logic [1:0] last_of(logic [2:0] mask);
        return mask[2] ? 2'd2 : mask[1] ? 2'd1 : 2'd0;
    endfunction

    always_comb begin
        lanes_busy = 1'b0;
        for (int stage = 0; stage < LANE_LATENCY; stage++) begin
            lanes_busy = lanes_busy | pipe_valid[stage];
        end
    end

    assign llh_write_ce = pipe_valid[LANE_LATENCY - 1] & pipe_llh[LANE_LATENCY - 1];
    assign llh_write_bank = pipe_bank[LANE_LATENCY - 1];
    assign metric_write_ce = pipe_valid[LANE_LATENCY - 1] ? pipe_metric[LANE_LATENCY - 1] : 3'd0;
    assign metric_write_bank = pipe_bank[LANE_LATENCY - 1];

    always @(posedge clk) begin
        tone_read_last <= tone_read_ce;
        tone_read_last_addr <= tone_read_addr;
        if (tone_read_ce) begin
            tone_read_value <= tone_memory[tone_read_bank][tone_read_addr];
        end

        if (rst) begin
            expect_new_re <= 1'b1;
            for (int stage = 0; stage < LANE_LATENCY; stage++) begin
                pipe_valid[stage] <= 1'b0;
            end
        end else begin
            for (int stage = 1; stage < LANE_LATENCY; stage++) begin
                pipe_valid[stage] <= pipe_valid[stage - 1];
                pipe_llh[stage] <= pipe_llh[stage - 1];
                pipe_metric[stage] <= pipe_metric[stage - 1];
                pipe_bank[stage] <= pipe_bank[stage - 1];
                pipe_index[stage] <= pipe_index[stage - 1];
                pipe_position[stage] <= pipe_position[stage - 1];
            end
            pipe_valid[0] <= issue_valid & issue_hyp_last;
            pipe_llh[0] <= issue_re_last;
            pipe_metric[0] <= 3'b001 << issue_hyp;
            pipe_bank[0] <= issue_bank;
            pipe_index[0] <= issue_index;
            pipe_position[0] <= issue_new_re ? tone_read_value : lane_position;
            if (llh_write_ce) begin
                llh_memory[llh_write_bank][pipe_index[LANE_LATENCY - 1]] <= pipe_position[LANE_LATENCY - 1];
            end

            if (issue_valid) begin
                issue_cycles <= issue_cycles + 1;
                last_issue <= cycle;
                if (first_issue < 0) begin
                    first_issue <= cycle;
                end
                assert (issue_new_re == expect_new_re) else fail($sformatf("new_re out of place at index %0d", issue_index));
                if (issue_new_re) begin
                    issue_res <= issue_res + 1;
                    lane_position <= tone_read_value;
                    assert (tone_read_last && tone_read_last_addr == issue_index) else fail($sformatf("tone read missing before RE %0d", issue_index));
                    assert (issue_index == 8'd0 || issue_index == 8'(expect_index)) else fail($sformatf("RE index %0d, expected %0d", issue_index, expect_index));
                    assert (issue_hyp == first_of(issue_mask) && issue_cycle == 4'd0) else fail($sformatf("RE starts at hypothesis %0d", issue_hyp));
                end else begin
                    assert (issue_hyp == expect_hyp && issue_cycle == expect_cycle) else fail($sformatf("lane cycle out of order"));
                end
                assert (issue_hyp_last == (issue_cycle == cycles_of(issue_hyp) - 4'd1)) else fail($sformatf("hyp_last wrong"));
                assert (issue_re_last == (issue_hyp_last && issue_hyp == last_of(issue_mask))) else fail($sformatf("re_last wrong"));
                expect_new_re <= issue_re_last;
                expect_index <= int'(issue_index) + 1;
                expect_hyp <= issue_hyp_last ? issue_hyp + 2'd1 : issue_hyp;
                expect_cycle <= issue_hyp_last ? 4'd0 : issue_cycle + 4'd1;
            end else begin
                assert (expect_new_re) else fail($sformatf("bubble inside an RE"));
            end
        end
    end

    // POSTERIOR MODEL
    int post_left = 0;
    logic [1:0] mode_of [2];

    always @(posedge clk) begin
        if (rst) begin
            post_busy <= 1'b0;
            post_done <= 1'b0;
        end else begin
            post_done <= 1'b0;
            if (post_start) begin
                assert (!post_busy) else fail($sformatf("posterior started while busy"));
                post_busy <= 1'b1;
                post_left <= post_mode == 2'd0 ? 4 * post_count + 30 : 4;
                mode_of[post_bank] <= post_mode;
            end else if (post_busy) begin
                if (post_left == 0) begin
                    post_busy <= 1'b0;
                    post_done <= 1'b1;
                end else begin
                    post_left <= post_left - 1;
                end
            end
        end
    end

    // COMBINER MODEL
    int comb_next = 0;
    int comb_total = 0;
    int comb_slot0 = 0;
    logic [1:0] comb_carrier_held;
    logic comb_bank_held;

    always @(posedge clk) begin
        if (rst) begin
            comb_busy <= 1'b0;
            comb_done <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            comb_done <= 1'b0;
            if (comb_start) begin
                assert (!comb_busy) else fail($sformatf("combiner started while busy"));
                if (check_scale) begin
                    assert (comb_scale == carrier_cfg[10 * comb_carrier + 2 +: 8]) else fail($sformatf("pair scale %0d", comb_scale));
                    assert (mode_of[comb_bank] == carrier_cfg[10 * comb_carrier +: 2]) else fail($sformatf("pair mode %0d", mode_of[comb_bank]));
                end
                comb_busy <= 1'b1;
                comb_next <= 0;
                comb_total <= int'(comb_count);
                comb_slot0 <= int'(comb_slot0_count);
                comb_carrier_held <= comb_carrier;
                comb_bank_held <= comb_bank;
            end else if (comb_busy) begin
                if (out_valid & out_ready) begin
                    out_valid <= 1'b0;
                    if (comb_next == comb_total) begin
                        comb_busy <= 1'b0;
                        comb_done <= 1'b1;
                    end
                end
                if ((~out_valid | out_ready) && comb_next < comb_total && chance(80)) begin
                    out_valid <= 1'b1;
                    out_data <= {12'd0, comb_next == comb_total - 1, comb_next == comb_slot0 - 1 || comb_next == comb_total - 1,
                                 comb_carrier_held, 16'd0, 32'(llh_memory[comb_bank_held][comb_next])};
                    comb_next <= comb_next + 1;
                end
            end
        end
    end

    // BIST HOLD
    // The hold is raised for a while in mid-traffic; no transfer or pop may happen from the cycle after it rises.
    int hold_cycles = 0;

    always @(posedge clk) begin
        bist_hold <= cycle >= 2000 && cycle < 2000 + hold_cycles;
        if (bist_hold && cycle > 2001) begin
            assert (!re_ready && !wm_ready && !re_pop && !wm_pop) else fail("transfer during the BIST hold");
        end
    end

    // LLR SINK
    int stall_cycles = 0;

    always @(posedge clk) begin
        llr_ready <= chance(ready_percent) && !(cycle >= 3000 && cycle < 3000 + stall_cycles);
        if (!rst) begin
            errors_seen <= errors_seen | error_set;
            taken <= taken + re_taken;
            pairs_done <= pairs_done + pair_done;
        end
        if (llr_valid & llr_ready) begin
            if (llr_data[51:48] != llr_words[llr_seen][51:48]) begin
                fail($sformatf("word %0d flags %h, expected %h", llr_seen, llr_data[51:48], llr_words[llr_seen][51:48]));
            end
            if (check_positions && llr_data[31:0] != llr_words[llr_seen][31:0]) begin
                fail($sformatf("word %0d comes from RE %0d, expected %0d", llr_seen, llr_data[31:0], llr_words[llr_seen][31:0]));
            end
            if (int'(llr_data[31:0]) <= last_position) begin
                fail($sformatf("word %0d comes from RE %0d, not after %0d", llr_seen, llr_data[31:0], last_position));
            end
            last_position <= llr_data[31:0];
            llr_seen <= llr_seen + 1;
        end
    end

    // RUN
    initial begin
        string name;
        int seed;
        name = CASE;
        seed = SEED;
        void'($value$plusargs("case=%s", name));
        void'($value$plusargs("seed=%d", seed));
        valid_percent = 90;
        ready_percent = 80;
        void'($value$plusargs("valid=%d", valid_percent));
        void'($value$plusargs("ready=%d", ready_percent));
        void'($value$plusargs("stall=%d", stall_cycles));
        void'($value$plusargs("hold=%d", hold_cycles));
        random_state = 32'h9E3779B9 ^ seed;
        folder = {"tests/cases/", name};
        void'($value$plusargs("folder=%s", folder));
        check_positions = $test$plusargs("positions");
        $readmemh({folder, "/wm.hex"}, wm_words);
        $readmemh({folder, "/re.hex"}, re_words);
        $readmemh({folder, "/llr.hex"}, llr_words);
        $readmemh({folder, "/meta.hex"}, meta);
        wm_total = meta[0];
        re_total = meta[1];
        llr_total = meta[2];
        errors_expected = meta[3][4:0];
        pair_total = meta[4];
        for (int carrier = 0; carrier < 4; carrier++) begin
            carrier_cfg[10 * carrier +: 10] = {meta[5 + carrier][15:8], meta[5 + carrier][1:0]};
        end
        check_scale = name != "cfg_change";

        repeat (8) @(posedge clk);
        rst = 1'b0;
        // A stream may end inside a pair, where the model stops too, so the run ends once the block has been quiet.
        while ((llr_seen < llr_total || cycle - last_activity < QUIET_CYCLES) && cycle < TIMEOUT_CYCLES) begin
            @(posedge clk);
        end
        repeat (4) @(posedge clk);

        if (cycle >= TIMEOUT_CYCLES) begin
            fail($sformatf("timeout: %0d of %0d words, %0d of %0d REs sent, empty %0d", llr_seen, llr_total, re_sent, re_total, empty));
        end
        if (errors_seen != errors_expected) begin
            fail($sformatf("errors %h, expected %h", errors_seen, errors_expected));
        end
        if ((empty ? taken != llr_total : taken < llr_total) || pairs_done != pair_total) begin
            fail($sformatf("%0d REs taken and %0d pairs done, expected %0d and %0d", taken, pairs_done, llr_total, pair_total));
        end
        $display("%s: %0d words, %0d pairs, errors %h, %0d issue cycles for %0d REs, issue span %0d cycles",
                 name, llr_seen, pairs_done, errors_seen, issue_cycles, issue_res, last_issue - first_issue + 1);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d", failures);
        end
        $finish;
    end

endmodule
