// Prior-weighted bit LLRs of one PRB pair, a few LLR bits per cycle.
module mld_combiner #(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         start,
    input  logic         bank,
    input  logic [8:0]   count,
    input  logic [7:0]   slot0_count,
    input  logic [1:0]   carrier,
    input  logic [7:0]   scale,
    input  logic [41:0]  prior,
    output logic         llh_ce,
    output logic         llh_bank,
    output logic [7:0]   llh_addr,
    // Bits 15:14 of each likelihood field, the fourth field and bits 127:120 of each metric word are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0]  llh_rdata,
    output logic [2:0]   metric_ce,
    output logic         metric_bank,
    output logic [7:0]   metric_addr,
    input  logic [383:0] metric_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic         out_valid,
    input  logic         out_ready,
    output logic [63:0]  out_data,
    output logic         done,
    output logic         busy
);

    localparam logic [13:0] INF = 14'd16383;
    localparam logic [14:0] WIDE_INF = 15'd16383;

    // BITS PER CYCLE
    // The posterior (4 x (168 + 15) cycles) and 168 REs at 6 / BITS cycles must fit in the lanes' time for the
    // next full pair, 168 x (ceil(64 / LANES) - 2) cycles, so the fewest bits that fit are taken, and 6 if none do.
    localparam int FILL = (64 + LANES - 1) / LANES - 2;
    localparam int BUDGET = 168 * FILL - 4 * (168 + 15);
    localparam int BITS = BUDGET >= 1008 ? 1 : BUDGET >= 504 ? 2 : BUDGET >= 336 ? 3 : 6;
    localparam int PHASES = 6 / BITS;
    localparam int SUMS = 2 * BITS;
    localparam int PHASE_WIDTH = PHASES > 1 ? $clog2(PHASES) : 1;
    localparam int RAW_GATES = (BITS + 1) / 2;

    logic              start_accept;
    logic              tag_bank;
    logic [8:0]        tag_count;
    logic [7:0]        tag_slot0;
    logic [1:0]        tag_carrier;
    logic [7:0]        tag_scale;
    logic [13:0]       tag_prior [3];
    logic [2:0]        empty;
    logic [3:0]        tag_clock;

    logic              running;
    logic              move;
    logic              sure_next;
    logic              issue;
    int                left_next;
    logic [8:0]        next_index;
    logic [8:0]        next_count;
    logic              fresh;
    logic              fetch_rb_last;
    logic              fetch_pair_last;

    logic              slot_valid;
    logic [PHASE_WIDTH-1:0] phase;
    logic              slot_last;
    logic              form;
    logic              slot_rb_last;
    logic              slot_pair_last;
    logic [13:0]       weight [3];
    logic [9:0]        offset [3][12];
    logic [1:0]        weight_clock;

    logic              term_valid;
    logic              term_rb_last;
    logic              term_pair_last;
    logic [13:0]       term [3][SUMS];

    logic              pair_valid;
    logic              pair_rb_last;
    logic              pair_pair_last;
    logic [13:0]       pair_sum [SUMS];
    logic [13:0]       pair_third [SUMS];
    logic [SUMS-1:0]   pair_clock;

    logic              total_valid;
    logic              total_last;
    logic              total_rb_last;
    logic              total_pair_last;
    logic [13:0]       total [SUMS];
    logic [BITS-1:0]   total_clock;

    logic              raw_valid;
    logic              raw_last;
    logic              raw_rb_last;
    logic              raw_pair_last;
    logic signed [14:0] raw [BITS];
    logic [RAW_GATES-1:0] raw_clock;

    logic [7:0]        llr [BITS];
    logic              out_load;
    logic [47:0]       out_llr;
    logic              out_rb_last;
    logic              out_pair_last;
    logic [1:0]        out_clock;

    // PAIR TAG
    assign start_accept = start && !running;

    mld_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (start_accept || rst),
        .test_enable (scan_en),
        .gated_clk   (tag_clock[3])
    );

    always_ff @(posedge tag_clock[3]) begin
        tag_bank <= bank;
        tag_count <= count;
        tag_slot0 <= slot0_count;
        tag_carrier <= carrier;
        tag_scale <= scale;
    end

    for (genvar c = 0; c < 3; c++) begin : g_tag
        logic [13:0] value;

        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      (start_accept || rst),
            .test_enable (scan_en),
            .gated_clk   (tag_clock[c])
        );

        always_ff @(posedge tag_clock[c]) begin
            value <= prior[14*c +: 14];
        end

        assign tag_prior[c] = value;
        assign empty[c] = value == INF;
    end

    // READ CONTROL
    // The likelihood and metric words of an RE are read together, once, and always taken into the slot in the
    // next cycle. A read is issued only if the slot will then be free, or will form its last phase in a cycle that
    // cannot stall, so read data is never dropped and nothing is read again.
    assign form = move && slot_valid;
    assign slot_last = phase == PHASE_WIDTH'(PHASES - 1);
    assign next_count = next_index + 9'd1;

    always_comb begin
        if (fresh) begin
            left_next = PHASES;
        end else if (slot_valid) begin
            left_next = PHASES - int'(phase) - int'(form);
        end else begin
            left_next = 0;
        end
    end

    assign issue = move && running && next_index < tag_count && (left_next == 0 || (left_next == 1 && sure_next));

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            next_index <= 9'd0;
            fresh <= 1'b0;
            slot_valid <= 1'b0;
            done <= 1'b0;
        end else begin
            if (start_accept) begin
                running <= 1'b1;
            end else if (out_valid && out_ready && out_pair_last) begin
                running <= 1'b0;
            end
            if (start_accept) begin
                next_index <= 9'd0;
            end else if (issue) begin
                next_index <= next_count;
            end
            fresh <= issue;
            if (fresh) begin
                slot_valid <= 1'b1;
            end else if (form && slot_last) begin
                slot_valid <= 1'b0;
            end
            done <= out_valid && out_ready && out_pair_last;
        end
    end

    // PHASES AND LAST FLAGS
    if (PHASES > 1) begin : g_phase
        logic term_last;
        logic pair_last;

        always_ff @(posedge clk) begin
            if (rst) begin
                phase <= '0;
                term_last <= 1'b0;
                pair_last <= 1'b0;
                total_last <= 1'b0;
                raw_last <= 1'b0;
            end else begin
                if (fresh) begin
                    phase <= '0;
                end else if (form) begin
                    phase <= slot_last ? '0 : phase + 1'b1;
                end
                if (move) begin
                    term_last <= slot_last;
                    pair_last <= term_last;
                    total_last <= pair_last;
                    raw_last <= total_last;
                end
            end
        end
    end else begin : g_single
        assign phase = '0;
        assign total_last = 1'b1;
        assign raw_last = 1'b1;
    end

    always_ff @(posedge clk) begin
        if (issue) begin
            fetch_rb_last <= next_count == tag_count || next_count == {1'b0, tag_slot0};
            fetch_pair_last <= next_count == tag_count;
        end
    end

    assign busy = running;
    assign llh_ce = issue;
    assign llh_bank = tag_bank;
    assign llh_addr = next_index[7:0];
    assign metric_bank = tag_bank;
    assign metric_addr = next_index[7:0];

    for (genvar c = 0; c < 3; c++) begin : g_metric_ce
        assign metric_ce[c] = issue && !empty[c];
    end

    // SLOT
    for (genvar g = 0; g < 2; g++) begin : g_weight_gate
        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      (fresh || rst),
            .test_enable (scan_en),
            .gated_clk   (weight_clock[g])
        );
    end

    for (genvar c = 0; c < 3; c++) begin : g_weight
        logic [14:0] raw_weight;
        logic [13:0] value;

        assign raw_weight = {1'b0, tag_prior[c]} + {1'b0, llh_rdata[16*c +: 14]};

        always_ff @(posedge weight_clock[c / 2]) begin
            value <= raw_weight > WIDE_INF ? INF : raw_weight[13:0];
        end

        assign weight[c] = value;
    end

    always_ff @(posedge weight_clock[1]) begin
        slot_rb_last <= fetch_rb_last;
        slot_pair_last <= fetch_pair_last;
    end

    // The offsets of a class with an empty prior are not read and not taken.
    for (genvar c = 0; c < 3; c++) begin : g_offset_class
        for (genvar g = 0; g < 4; g++) begin : g_offset_group
            logic offset_clock;

            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      ((fresh && !empty[c]) || rst),
                .test_enable (scan_en),
                .gated_clk   (offset_clock)
            );

            for (genvar k = 3 * g; k < 3 * g + 3; k++) begin : g_value
                logic [9:0] value;

                always_ff @(posedge offset_clock) begin
                    value <= metric_rdata[128*c + 10*k +: 10];
                end

                assign offset[c][k] = value;
            end
        end
    end

    // TERMS
    // A class with an empty weight takes INF by select, because its offsets may never have been written.
    always_ff @(posedge clk) begin
        if (rst) begin
            term_valid <= 1'b0;
        end else if (move) begin
            term_valid <= slot_valid;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_term_class
        for (genvar b = 0; b < BITS; b++) begin : g_term_bit
            logic        term_clock;
            logic [13:0] value [2];

            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (form || rst),
                .test_enable (scan_en),
                .gated_clk   (term_clock)
            );

            for (genvar v = 0; v < 2; v++) begin : g_value
                logic [9:0]  chosen;
                logic [14:0] raw_term;

                // Each phase picks its own offsets, so no index can pass the end of the held word.
                always_comb begin
                    chosen = offset[c][2*b + v];
                    for (int p = 1; p < PHASES; p++) begin
                        if (int'(phase) == p) begin
                            chosen = offset[c][SUMS*p + 2*b + v];
                        end
                    end
                end
                assign raw_term = {1'b0, weight[c]} + {5'd0, chosen};

                always_ff @(posedge term_clock) begin
                    if (weight[c] == INF || raw_term > WIDE_INF) begin
                        value[v] <= INF;
                    end else begin
                        value[v] <= raw_term[13:0];
                    end
                end

                assign term[c][2*b + v] = value[v];
            end

            if (c == 0 && b == 0) begin : g_flags
                always_ff @(posedge term_clock) begin
                    term_rb_last <= slot_rb_last;
                    term_pair_last <= slot_pair_last;
                end
            end
        end
    end

    // FIRST LOG-SUM
    always_ff @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
        end else if (move) begin
            pair_valid <= term_valid;
        end
    end

    for (genvar k = 0; k < SUMS; k++) begin : g_pair
        logic [13:0] sum;
        logic [13:0] value;
        logic [13:0] third;

        mld_combiner_lse u_lse (
            .a   (term[0][k]),
            .b   (term[1][k]),
            .sum (sum)
        );

        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      ((move && term_valid) || rst),
            .test_enable (scan_en),
            .gated_clk   (pair_clock[k])
        );

        always_ff @(posedge pair_clock[k]) begin
            value <= sum;
            third <= term[2][k];
        end

        assign pair_sum[k] = value;
        assign pair_third[k] = third;
    end

    always_ff @(posedge pair_clock[0]) begin
        pair_rb_last <= term_rb_last;
        pair_pair_last <= term_pair_last;
    end

    // SECOND LOG-SUM
    always_ff @(posedge clk) begin
        if (rst) begin
            total_valid <= 1'b0;
        end else if (move) begin
            total_valid <= pair_valid;
        end
    end

    for (genvar b = 0; b < BITS; b++) begin : g_total_gate
        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      ((move && pair_valid) || rst),
            .test_enable (scan_en),
            .gated_clk   (total_clock[b])
        );
    end

    for (genvar k = 0; k < SUMS; k++) begin : g_total
        logic [13:0] sum;
        logic [13:0] value;

        mld_combiner_lse u_lse (
            .a   (pair_sum[k]),
            .b   (pair_third[k]),
            .sum (sum)
        );

        always_ff @(posedge total_clock[k / 2]) begin
            value <= sum;
        end

        assign total[k] = value;
    end

    always_ff @(posedge total_clock[0]) begin
        total_rb_last <= pair_rb_last;
        total_pair_last <= pair_pair_last;
    end

    // DIFFERENCE
    always_ff @(posedge clk) begin
        if (rst) begin
            raw_valid <= 1'b0;
        end else if (move) begin
            raw_valid <= total_valid;
        end
    end

    for (genvar g = 0; g < RAW_GATES; g++) begin : g_raw_gate
        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      ((move && total_valid) || rst),
            .test_enable (scan_en),
            .gated_clk   (raw_clock[g])
        );
    end

    for (genvar b = 0; b < BITS; b++) begin : g_raw
        logic signed [14:0] value;

        always_ff @(posedge raw_clock[b / 2]) begin
            value <= $signed({1'b0, total[2*b + 1]}) - $signed({1'b0, total[2*b]});
        end

        assign raw[b] = value;
    end

    always_ff @(posedge raw_clock[RAW_GATES - 1]) begin
        raw_rb_last <= total_rb_last;
        raw_pair_last <= total_pair_last;
    end

    // SCALE AND SATURATE
    for (genvar b = 0; b < BITS; b++) begin : g_llr
        logic signed [23:0] product;
        logic signed [17:0] scaled;

        assign product = raw[b] * $signed({1'b0, tag_scale});
        assign scaled = 18'(product >>> 6);

        always_comb begin
            if (scaled > 18'sd127) begin
                llr[b] = 8'sd127;
            end else if (scaled < -18'sd127) begin
                llr[b] = -8'sd127;
            end else begin
                llr[b] = scaled[7:0];
            end
        end
    end

    // COLLECTION
    if (PHASES > 1) begin : g_collect
        localparam int HELD = 6 - BITS;
        localparam int GATES = (HELD + 3) / 4;

        logic [7:0]       held [HELD];
        logic [GATES-1:0] held_clock;
        logic             shift;

        // Only a last phase waits for the output register, and the phase behind it is never a last one.
        assign move = !(raw_valid && raw_last && out_valid && !out_ready);
        assign sure_next = !(total_valid && total_last && out_valid && !out_ready);
        assign shift = move && raw_valid && !raw_last;
        assign out_load = move && raw_valid && raw_last;

        // Earlier phases shift down, so the first phase's LLRs end at the bottom.
        for (genvar g = 0; g < GATES; g++) begin : g_held_gate
            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (shift || rst),
                .test_enable (scan_en),
                .gated_clk   (held_clock[g])
            );
        end

        for (genvar n = 0; n < HELD; n++) begin : g_held
            logic [7:0] value;

            if (n + BITS < HELD) begin : g_shift
                always_ff @(posedge held_clock[n / 4]) begin
                    value <= held[n + BITS];
                end
            end else begin : g_enter
                always_ff @(posedge held_clock[n / 4]) begin
                    value <= llr[n + BITS - HELD];
                end
            end

            assign held[n] = value;
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                out_valid <= 1'b0;
            end else if (out_load) begin
                out_valid <= 1'b1;
            end else if (out_ready) begin
                out_valid <= 1'b0;
            end
        end

        for (genvar g = 0; g < 2; g++) begin : g_out_gate
            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (out_load || rst),
                .test_enable (scan_en),
                .gated_clk   (out_clock[g])
            );
        end

        for (genvar n = 0; n < 6; n++) begin : g_out
            logic [7:0] value;

            if (n < HELD) begin : g_held_llr
                always_ff @(posedge out_clock[n / 3]) begin
                    value <= held[n];
                end
            end else begin : g_last_llr
                always_ff @(posedge out_clock[n / 3]) begin
                    value <= llr[n - HELD];
                end
            end

            assign out_llr[8*n +: 8] = value;
        end

        always_ff @(posedge out_clock[0]) begin
            out_rb_last <= raw_rb_last;
            out_pair_last <= raw_pair_last;
        end

        always_ff @(posedge clk) begin
            if (!rst) begin
                assert (!(raw_valid && raw_last && total_valid && total_last));
            end
        end
    end else begin : g_spare
        // With one phase per RE every cycle holds a last phase, so a spare word behind the output register takes
        // the RE that meets a stall, and reads go on while the spare is empty.
        logic        spare_valid;
        logic        spare_next;
        logic        out_free;
        logic        spare_load;
        logic        spare_rb_last;
        logic        spare_pair_last;
        logic [47:0] word;
        logic [1:0]  spare_clock;

        assign out_free = !out_valid || out_ready;
        assign move = !(raw_valid && raw_last && spare_valid && !out_free);
        assign out_load = out_free && (spare_valid || raw_valid);
        assign spare_load = move && raw_valid && (spare_valid == out_free);
        assign spare_next = spare_valid ? (!out_free || raw_valid) : (!out_free && raw_valid);
        assign sure_next = !(total_valid && total_last && spare_next);

        for (genvar n = 0; n < 6; n++) begin : g_word
            assign word[8*n +: 8] = llr[n];
        end

        always_ff @(posedge clk) begin
            if (rst) begin
                out_valid <= 1'b0;
                spare_valid <= 1'b0;
            end else begin
                out_valid <= out_load || !out_free;
                spare_valid <= spare_next;
            end
        end

        for (genvar g = 0; g < 2; g++) begin : g_gate
            mld_clock_gate u_out_gate (
                .clk         (clk),
                .enable      (out_load || rst),
                .test_enable (scan_en),
                .gated_clk   (out_clock[g])
            );

            mld_clock_gate u_spare_gate (
                .clk         (clk),
                .enable      (spare_load || rst),
                .test_enable (scan_en),
                .gated_clk   (spare_clock[g])
            );
        end

        for (genvar g = 0; g < 2; g++) begin : g_halves
            logic [23:0] out_half;
            logic [23:0] spare_half;

            always_ff @(posedge out_clock[g]) begin
                out_half <= spare_valid ? spare_half : word[24*g +: 24];
            end

            always_ff @(posedge spare_clock[g]) begin
                spare_half <= word[24*g +: 24];
            end

            assign out_llr[24*g +: 24] = out_half;
        end

        always_ff @(posedge out_clock[0]) begin
            out_rb_last <= spare_valid ? spare_rb_last : raw_rb_last;
            out_pair_last <= spare_valid ? spare_pair_last : raw_pair_last;
        end

        always_ff @(posedge spare_clock[0]) begin
            spare_rb_last <= raw_rb_last;
            spare_pair_last <= raw_pair_last;
        end
    end

    assign out_data = {12'd0, out_pair_last, out_rb_last, tag_carrier, out_llr};

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(start && running));
            assert (!(start && (count == 9'd0 || count > 9'd256)));
            assert (!(fresh && slot_valid && !(form && slot_last)));
        end
    end

endmodule
