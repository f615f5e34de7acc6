// Prior-weighted bit LLRs of one PRB pair, one RE per cycle.
module mld_combiner (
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
    logic              advance;
    logic              capture;
    logic              llh_lost;
    logic              issue_llh;
    logic              issue_metric;
    logic [8:0]        next_index;
    logic              llh_fresh;
    logic [7:0]        llh_index;
    logic              metric_fresh;

    logic              weight_valid;
    logic [13:0]       weight [3];
    logic [7:0]        weight_index;
    logic [1:0]        weight_clock;

    logic              term_load;
    logic              term_valid;
    logic              term_rb_last;
    logic              term_pair_last;
    logic [13:0]       term [3][12];
    logic [8:0]        next_count;

    logic              pair_valid;
    logic              pair_rb_last;
    logic              pair_pair_last;
    logic [13:0]       pair_sum [12];
    logic [13:0]       pair_third [12];
    logic [11:0]       pair_clock;

    logic              total_valid;
    logic              total_rb_last;
    logic              total_pair_last;
    logic [13:0]       total [12];
    logic [5:0]        total_clock;

    logic              raw_valid;
    logic              raw_rb_last;
    logic              raw_pair_last;
    logic signed [14:0] raw [6];
    logic [2:0]        raw_clock;

    logic              out_rb_last;
    logic              out_pair_last;
    logic [7:0]        llr [6];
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
    // The likelihood word is read one cycle ahead of the metric words, so that each stage captures read data in
    // the cycle after its request. Nothing is read while the output stalls. The likelihood read in flight when a
    // stall begins is lost and issued again, and the metric words of a held RE are read again when the stall ends.
    assign move = !out_valid || out_ready;
    assign advance = move && (!weight_valid || metric_fresh);
    assign capture = advance && llh_fresh;
    assign llh_lost = llh_fresh && !advance;
    assign issue_llh = move && running && next_index < tag_count;
    assign issue_metric = move && (capture || (weight_valid && !advance));

    always_ff @(posedge clk) begin
        if (rst) begin
            running <= 1'b0;
            next_index <= 9'd0;
            llh_fresh <= 1'b0;
            metric_fresh <= 1'b0;
            done <= 1'b0;
        end else begin
            if (start_accept) begin
                running <= 1'b1;
            end else if (out_valid && out_ready && out_pair_last) begin
                running <= 1'b0;
            end
            if (start_accept) begin
                next_index <= 9'd0;
            end else if (issue_llh) begin
                next_index <= next_index + 9'd1;
            end else if (llh_lost) begin
                next_index <= {1'b0, llh_index};
            end
            llh_fresh <= issue_llh;
            metric_fresh <= issue_metric;
            done <= out_valid && out_ready && out_pair_last;
        end
    end

    always_ff @(posedge clk) begin
        if (issue_llh) begin
            llh_index <= next_index[7:0];
        end
    end

    assign busy = running;
    assign llh_ce = issue_llh;
    assign llh_bank = tag_bank;
    assign llh_addr = next_index[7:0];
    assign metric_bank = tag_bank;
    assign metric_addr = capture ? llh_index : weight_index;

    for (genvar c = 0; c < 3; c++) begin : g_metric_ce
        assign metric_ce[c] = issue_metric && !empty[c];
    end

    // WEIGHTS
    always_ff @(posedge clk) begin
        if (rst) begin
            weight_valid <= 1'b0;
        end else if (advance) begin
            weight_valid <= llh_fresh;
        end
    end

    for (genvar g = 0; g < 2; g++) begin : g_weight_gate
        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      (capture || rst),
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
        weight_index <= llh_index;
    end

    // TERMS
    // A class with an empty weight takes INF by select, because its metric word may never have been written.
    assign term_load = move && weight_valid && metric_fresh;
    assign next_count = {1'b0, weight_index} + 9'd1;

    always_ff @(posedge clk) begin
        if (rst) begin
            term_valid <= 1'b0;
        end else if (move) begin
            term_valid <= weight_valid && metric_fresh;
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_term_class
        for (genvar b = 0; b < 6; b++) begin : g_term_bit
            logic        term_clock;
            logic [13:0] value [2];

            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (term_load || rst),
                .test_enable (scan_en),
                .gated_clk   (term_clock)
            );

            for (genvar v = 0; v < 2; v++) begin : g_value
                logic [14:0] raw_term;

                assign raw_term = {1'b0, weight[c]} + {5'd0, metric_rdata[128*c + 10*(2*b + v) +: 10]};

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
                    term_rb_last <= next_count == tag_count || next_count == {1'b0, tag_slot0};
                    term_pair_last <= next_count == tag_count;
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

    for (genvar k = 0; k < 12; k++) begin : g_pair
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

    for (genvar b = 0; b < 6; b++) begin : g_total_gate
        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      ((move && pair_valid) || rst),
            .test_enable (scan_en),
            .gated_clk   (total_clock[b])
        );
    end

    for (genvar k = 0; k < 12; k++) begin : g_total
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

    for (genvar g = 0; g < 3; g++) begin : g_raw_gate
        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      ((move && total_valid) || rst),
            .test_enable (scan_en),
            .gated_clk   (raw_clock[g])
        );
    end

    for (genvar b = 0; b < 6; b++) begin : g_raw
        logic signed [14:0] value;

        always_ff @(posedge raw_clock[b / 2]) begin
            value <= $signed({1'b0, total[2*b + 1]}) - $signed({1'b0, total[2*b]});
        end

        assign raw[b] = value;
    end

    always_ff @(posedge raw_clock[0]) begin
        raw_rb_last <= total_rb_last;
        raw_pair_last <= total_pair_last;
    end

    // SCALE AND SATURATE
    always_ff @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
        end else if (move) begin
            out_valid <= raw_valid;
        end
    end

    for (genvar g = 0; g < 2; g++) begin : g_out_gate
        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      ((move && raw_valid) || rst),
            .test_enable (scan_en),
            .gated_clk   (out_clock[g])
        );
    end

    for (genvar b = 0; b < 6; b++) begin : g_llr
        logic signed [23:0] product;
        logic signed [17:0] scaled;
        logic [7:0]         value;

        assign product = raw[b] * $signed({1'b0, tag_scale});
        assign scaled = 18'(product >>> 6);

        always_ff @(posedge out_clock[b / 3]) begin
            if (scaled > 18'sd127) begin
                value <= 8'sd127;
            end else if (scaled < -18'sd127) begin
                value <= -8'sd127;
            end else begin
                value <= scaled[7:0];
            end
        end

        assign llr[b] = value;
    end

    always_ff @(posedge out_clock[0]) begin
        out_rb_last <= raw_rb_last;
        out_pair_last <= raw_pair_last;
    end

    assign out_data = {12'd0, out_pair_last, out_rb_last, tag_carrier, llr[5], llr[4], llr[3], llr[2], llr[1], llr[0]};

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!(start && running));
            assert (!(start && (count == 9'd0 || count > 9'd256)));
            assert (!(llh_lost && move));
        end
    end

endmodule
