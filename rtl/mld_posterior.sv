// EM estimate of the interferer-class prior of one PRB pair.
module mld_posterior (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        start,
    input  logic        bank,
    input  logic [8:0]  count,
    input  logic [1:0]  mode,
    output logic        llh_ce,
    output logic        llh_bank,
    output logic [7:0]  llh_addr,
    // Bits 15:14 of each likelihood field and the fourth field are zero.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] llh_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        done,
    output logic [41:0] prior0,
    output logic [41:0] prior1,
    output logic        busy
);

    localparam logic [13:0] INF = 14'd16383;
    localparam logic [14:0] WIDE_INF = 15'd16383;
    localparam logic [14:0] SHARE_BIAS = 15'd64;
    localparam logic [1:0]  LAST_ITERATION = 2'd3;

    typedef enum logic [1:0] {
        IDLE,
        ISSUE,
        DRAIN
    } state_t;

    state_t      state;
    logic [7:0]  index;
    logic [1:0]  iteration;
    logic        run_bank;
    logic [8:0]  run_count;
    logic        start_run;
    logic        start_fixed;
    logic        issue;
    logic        issue_last;
    logic        tag_clock;

    logic        read_valid;
    logic        read_fresh;
    logic        read_last;

    logic [41:0] prior_select;
    logic        weight_load;
    logic        weight_valid;
    logic        weight_fresh;
    logic        weight_last;
    logic        weight_total;
    logic [14:0] weight [3];
    logic [2:0]  weight_clock;

    logic [14:0] pair_base;
    logic [2:0]  pair_correction;
    logic        pair_valid;
    logic        pair_fresh;
    logic        pair_last;
    logic        pair_total;
    logic [14:0] pair_sum;
    logic [14:0] pair_weight [3];
    logic [2:0]  pair_clock;

    logic [14:0] norm_base;
    logic [2:0]  norm_correction;
    logic        norm_valid;
    logic        norm_fresh;
    logic        norm_last;
    logic        norm_total;
    logic [14:0] norm;
    logic [14:0] norm_weight [3];
    logic [2:0]  norm_clock;

    logic [14:0] excess [3];
    logic        share_load;
    logic        prior_write;
    logic [13:0] prior_update [3];
    logic        share_valid;
    logic        share_fresh;
    logic        share_last;
    logic [14:0] share [3];
    logic [2:0]  share_clock;

    logic        merge;
    logic        half_load;
    logic        half_valid;
    logic        half_last;
    logic        half_merge;
    logic [2:0]  half_clock;

    logic [14:0] accumulator [3];
    logic [14:0] held [3];
    logic        hold_load;
    logic        sum_ready;
    logic [2:0]  accumulator_clock;
    logic [2:0]  hold_clock;

    logic [1:0]  prior_load;
    logic [13:0] prior_value [2][3];
    logic [2:0]  prior_clock [2];

    // CONTROL
    assign start_run = start && state == IDLE && mode == 2'd0;
    assign start_fixed = start && state == IDLE && mode != 2'd0;
    assign issue = state == ISSUE;
    assign issue_last = issue && {1'b0, index} + 9'd1 == run_count;

    always_ff @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            index <= 8'd0;
            iteration <= 2'd0;
            done <= 1'b0;
        end else begin
            done <= start_fixed || (prior_write && iteration == LAST_ITERATION);
            unique case (state)
                IDLE: begin
                    if (start_run) begin
                        state <= ISSUE;
                        iteration <= 2'd0;
                    end
                end
                ISSUE: begin
                    index <= issue_last ? 8'd0 : index + 8'd1;
                    if (issue_last) begin
                        state <= DRAIN;
                    end
                end
                DRAIN: begin
                    if (prior_write) begin
                        state <= iteration == LAST_ITERATION ? IDLE : ISSUE;
                        iteration <= iteration + 2'd1;
                    end
                end
            endcase
        end
    end

    mld_clock_gate u_tag_gate (
        .clk         (clk),
        .enable      (start_run || rst),
        .test_enable (scan_en),
        .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
        run_bank <= bank;
        run_count <= count;
    end

    assign busy = state != IDLE;
    assign llh_ce = issue;
    assign llh_bank = run_bank;
    assign llh_addr = index;

    // READ
    // The first two REs open the even and odd sums.
    always_ff @(posedge clk) begin
        if (rst) begin
            read_valid <= 1'b0;
        end else begin
            read_valid <= issue;
        end
    end

    always_ff @(posedge clk) begin
        read_fresh <= index[7:1] == 7'd0;
        read_last <= issue_last;
    end

    // WEIGHTED LIKELIHOODS
    // After the last RE the stage takes the three class sums instead, so that the normalizer below also forms
    // their total.
    assign prior_select = run_bank ? prior1 : prior0;
    assign weight_load = read_valid || sum_ready;

    always_ff @(posedge clk) begin
        if (rst) begin
            weight_valid <= 1'b0;
        end else begin
            weight_valid <= weight_load;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_weight
        logic [14:0] raw;
        logic [14:0] capped;
        logic [14:0] stage;

        assign raw = {1'b0, prior_select[14*c +: 14]} + {1'b0, llh_rdata[16*c +: 14]};
        assign capped = raw > WIDE_INF ? WIDE_INF : raw;

        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      (weight_load || rst),
            .test_enable (scan_en),
            .gated_clk   (weight_clock[c])
        );

        always_ff @(posedge weight_clock[c]) begin
            stage <= read_valid ? capped : accumulator[c];
        end

        assign weight[c] = stage;
    end

    always_ff @(posedge weight_clock[0]) begin
        weight_fresh <= read_valid && read_fresh;
        weight_last <= read_valid && read_last;
        weight_total <= !read_valid;
    end

    // NORMALIZER, FIRST PAIR
    mld_posterior_lse u_pair_lse (
        .a          (weight[0]),
        .b          (weight[1]),
        .base       (pair_base),
        .correction (pair_correction)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_valid <= 1'b0;
        end else begin
            pair_valid <= weight_valid;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_pair
        logic [14:0] stage;

        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      (weight_valid || rst),
            .test_enable (scan_en),
            .gated_clk   (pair_clock[c])
        );

        always_ff @(posedge pair_clock[c]) begin
            stage <= weight[c];
        end

        assign pair_weight[c] = stage;
    end

    always_ff @(posedge pair_clock[0]) begin
        pair_sum <= pair_base > {12'd0, pair_correction} ? pair_base - {12'd0, pair_correction} : 15'd0;
        pair_fresh <= weight_fresh;
        pair_last <= weight_last;
        pair_total <= weight_total;
    end

    // NORMALIZER, THIRD CLASS
    mld_posterior_lse u_norm_lse (
        .a          (pair_sum),
        .b          (pair_weight[2]),
        .base       (norm_base),
        .correction (norm_correction)
    );

    always_ff @(posedge clk) begin
        if (rst) begin
            norm_valid <= 1'b0;
        end else begin
            norm_valid <= pair_valid;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_norm
        logic [14:0] stage;

        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      (pair_valid || rst),
            .test_enable (scan_en),
            .gated_clk   (norm_clock[c])
        );

        always_ff @(posedge norm_clock[c]) begin
            stage <= pair_weight[c];
        end

        assign norm_weight[c] = stage;
    end

    always_ff @(posedge norm_clock[0]) begin
        norm <= norm_base > {12'd0, norm_correction} ? norm_base - {12'd0, norm_correction} : 15'd0;
        norm_fresh <= pair_fresh;
        norm_last <= pair_last;
        norm_total <= pair_total;
    end

    // SHARES AND NEW PRIOR
    // The normalizer never exceeds a finite weight, so the difference needs no clamp. A new prior above INF
    // acts as INF in the next weighting and in the combiner, so it is held saturated.
    assign share_load = norm_valid && !norm_total;
    assign prior_write = norm_valid && norm_total;

    for (genvar c = 0; c < 3; c++) begin : g_share
        logic [14:0] stage;

        assign excess[c] = norm_weight[c] - norm;
        assign prior_update[c] = excess[c] > WIDE_INF || norm_weight[c] == WIDE_INF ? INF : excess[c][13:0];

        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      (share_load || rst),
            .test_enable (scan_en),
            .gated_clk   (share_clock[c])
        );

        always_ff @(posedge share_clock[c]) begin
            stage <= norm_weight[c] == WIDE_INF ? WIDE_INF : excess[c] + SHARE_BIAS;
        end

        assign share[c] = stage;
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            share_valid <= 1'b0;
        end else begin
            share_valid <= share_load;
        end
    end

    always_ff @(posedge share_clock[0]) begin
        share_fresh <= norm_fresh;
        share_last <= norm_last;
    end

    // ACCUMULATORS
    // Even and odd REs alternate in the two registers of each loop, so every running sum closes in two cycles.
    // After the last RE the loop adds its two sums once more to merge them.
    assign half_load = share_valid || merge;

    for (genvar c = 0; c < 3; c++) begin : g_accumulate
        logic [14:0] first;
        logic [14:0] second;
        logic [14:0] next_base;
        logic [2:0]  next_correction;
        logic [14:0] base;
        logic [2:0]  correction;
        logic [14:0] sum;
        logic [14:0] other;

        assign first = share_fresh && !merge ? WIDE_INF : accumulator[c];
        assign second = merge ? held[c] : share[c];

        mld_posterior_lse u_lse (
            .a          (first),
            .b          (second),
            .base       (next_base),
            .correction (next_correction)
        );

        mld_clock_gate u_half_gate (
            .clk         (clk),
            .enable      (half_load || rst),
            .test_enable (scan_en),
            .gated_clk   (half_clock[c])
        );

        always_ff @(posedge half_clock[c]) begin
            base <= next_base;
            correction <= next_correction;
        end

        mld_clock_gate u_sum_gate (
            .clk         (clk),
            .enable      (half_valid || rst),
            .test_enable (scan_en),
            .gated_clk   (accumulator_clock[c])
        );

        always_ff @(posedge accumulator_clock[c]) begin
            sum <= base > {12'd0, correction} ? base - {12'd0, correction} : 15'd0;
        end

        assign accumulator[c] = sum;

        mld_clock_gate u_hold_gate (
            .clk         (clk),
            .enable      (hold_load || rst),
            .test_enable (scan_en),
            .gated_clk   (hold_clock[c])
        );

        // A one-RE pair leaves the odd sum empty.
        always_ff @(posedge hold_clock[c]) begin
            other <= run_count == 9'd1 ? WIDE_INF : sum;
        end

        assign held[c] = other;
    end

    always_ff @(posedge half_clock[0]) begin
        half_last <= share_last && !merge;
        half_merge <= merge;
    end

    assign hold_load = half_valid && half_last;

    always_ff @(posedge clk) begin
        if (rst) begin
            half_valid <= 1'b0;
            merge <= 1'b0;
            sum_ready <= 1'b0;
        end else begin
            half_valid <= half_load;
            merge <= hold_load;
            sum_ready <= half_valid && half_merge;
        end
    end

    // PRIOR PER BANK
    for (genvar b = 0; b < 2; b++) begin : g_bank
        assign prior_load[b] = ((start_run || start_fixed) && bank == b) || (prior_write && run_bank == b);

        for (genvar c = 0; c < 3; c++) begin : g_class
            logic [13:0] initial_value;
            logic [13:0] value;

            assign initial_value = mode == 2'd0 || mode == 2'(c + 1) ? 14'd0 : INF;

            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (prior_load[b] || rst),
                .test_enable (scan_en),
                .gated_clk   (prior_clock[b][c])
            );

            always_ff @(posedge prior_clock[b][c]) begin
                value <= prior_write ? prior_update[c] : initial_value;
            end

            assign prior_value[b][c] = value;
        end
    end

    assign prior0 = {prior_value[0][2], prior_value[0][1], prior_value[0][0]};
    assign prior1 = {prior_value[1][2], prior_value[1][1], prior_value[1][0]};

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst && start) begin
            assert (state == IDLE);
            assert (mode != 2'd0 || (count != 9'd0 && count <= 9'd256));
        end
    end

endmodule
