// Miter of the combiner against its mutant copy, from one common start and with reset on the first edge.
module combiner_miter (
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
    input  logic [63:0]  llh_rdata,
    input  logic [383:0] metric_rdata,
    input  logic         out_ready
);

    // OUTPUTS OF BOTH COPIES
    logic         gold_llh_ce, mutant_llh_ce;
    logic         gold_llh_bank, mutant_llh_bank;
    logic [7:0]   gold_llh_addr, mutant_llh_addr;
    logic [2:0]   gold_metric_ce, mutant_metric_ce;
    logic         gold_metric_bank, mutant_metric_bank;
    logic [7:0]   gold_metric_addr, mutant_metric_addr;
    logic         gold_out_valid, mutant_out_valid;
    logic [63:0]  gold_out_data, mutant_out_data;
    logic         gold_done, mutant_done;
    logic         gold_busy, mutant_busy;

    mld_combiner #(
        .LANES (6)
    ) u_gold (
        .*,
        .llh_ce      (gold_llh_ce),
        .llh_bank    (gold_llh_bank),
        .llh_addr    (gold_llh_addr),
        .metric_ce   (gold_metric_ce),
        .metric_bank (gold_metric_bank),
        .metric_addr (gold_metric_addr),
        .out_valid   (gold_out_valid),
        .out_data    (gold_out_data),
        .done        (gold_done),
        .busy        (gold_busy)
    );

    mld_combiner_mutant #(
        .LANES (6)
    ) u_mutant (
        .*,
        .llh_ce      (mutant_llh_ce),
        .llh_bank    (mutant_llh_bank),
        .llh_addr    (mutant_llh_addr),
        .metric_ce   (mutant_metric_ce),
        .metric_bank (mutant_metric_bank),
        .metric_addr (mutant_metric_addr),
        .out_valid   (mutant_out_valid),
        .out_data    (mutant_out_data),
        .done        (mutant_done),
        .busy        (mutant_busy)
    );

    // STATE OF BOTH COPIES
    // The last flags of a stage are left out of same_state, since they may differ while the stage holds no RE.
    logic same_state;
    logic same_flags;
    logic hidden_flags;

    always_comb begin
        same_state = 1'b1;
        same_state &= u_gold.tag_bank == u_mutant.tag_bank;
        same_state &= u_gold.tag_count == u_mutant.tag_count;
        same_state &= u_gold.tag_slot0 == u_mutant.tag_slot0;
        same_state &= u_gold.tag_carrier == u_mutant.tag_carrier;
        same_state &= u_gold.tag_scale == u_mutant.tag_scale;
        same_state &= u_gold.running == u_mutant.running;
        same_state &= u_gold.next_index == u_mutant.next_index;
        same_state &= u_gold.fresh == u_mutant.fresh;
        same_state &= u_gold.slot_valid == u_mutant.slot_valid;
        same_state &= u_gold.done == u_mutant.done;
        same_state &= u_gold.phase == u_mutant.phase;
        same_state &= u_gold.fetch_rb_last == u_mutant.fetch_rb_last;
        same_state &= u_gold.fetch_pair_last == u_mutant.fetch_pair_last;
        same_state &= u_gold.slot_rb_last == u_mutant.slot_rb_last;
        same_state &= u_gold.slot_pair_last == u_mutant.slot_pair_last;
        same_state &= u_gold.term_valid == u_mutant.term_valid;
        same_state &= u_gold.term_rb_last == u_mutant.term_rb_last;
        same_state &= u_gold.term_pair_last == u_mutant.term_pair_last;
        same_state &= u_gold.pair_valid == u_mutant.pair_valid;
        same_state &= u_gold.pair_rb_last == u_mutant.pair_rb_last;
        same_state &= u_gold.pair_pair_last == u_mutant.pair_pair_last;
        same_state &= u_gold.total_valid == u_mutant.total_valid;
        same_state &= u_gold.total_rb_last == u_mutant.total_rb_last;
        same_state &= u_gold.total_pair_last == u_mutant.total_pair_last;
        same_state &= u_gold.raw_valid == u_mutant.raw_valid;
        same_state &= u_gold.raw_rb_last == u_mutant.raw_rb_last;
        same_state &= u_gold.raw_pair_last == u_mutant.raw_pair_last;
        same_state &= u_gold.out_valid == u_mutant.out_valid;
        same_state &= u_gold.out_llr == u_mutant.out_llr;
        same_state &= u_gold.out_rb_last == u_mutant.out_rb_last;
        same_state &= u_gold.out_pair_last == u_mutant.out_pair_last;
        for (int c = 0; c < 3; c++) begin
            same_state &= u_gold.tag_prior[c] == u_mutant.tag_prior[c];
            same_state &= u_gold.weight[c] == u_mutant.weight[c];
            for (int k = 0; k < 12; k++) begin
                same_state &= u_gold.offset[c][k] == u_mutant.offset[c][k];
            end
            for (int k = 0; k < 4; k++) begin
                same_state &= u_gold.term[c][k] == u_mutant.term[c][k];
            end
        end
        for (int k = 0; k < 4; k++) begin
            same_state &= u_gold.pair_sum[k] == u_mutant.pair_sum[k];
            same_state &= u_gold.pair_third[k] == u_mutant.pair_third[k];
            same_state &= u_gold.total[k] == u_mutant.total[k];
        end
        for (int b = 0; b < 2; b++) begin
            same_state &= u_gold.raw[b] == u_mutant.raw[b];
        end
        for (int n = 0; n < 4; n++) begin
            same_state &= u_gold.g_collect.held[n] == u_mutant.g_collect.held[n];
        end

        same_flags = u_gold.g_phase.term_last == u_mutant.g_phase.term_last
            && u_gold.g_phase.pair_last == u_mutant.g_phase.pair_last
            && u_gold.total_last == u_mutant.total_last
            && u_gold.raw_last == u_mutant.raw_last;

        hidden_flags = (u_gold.g_phase.term_last == u_mutant.g_phase.term_last || !u_gold.term_valid)
            && (u_gold.g_phase.pair_last == u_mutant.g_phase.pair_last || !u_gold.pair_valid)
            && (u_gold.total_last == u_mutant.total_last || !u_gold.total_valid)
            && (u_gold.raw_last == u_mutant.raw_last || !u_gold.raw_valid);
    end

    // DATAPATH CUT
    // The script replaces the log-sums and scaling products of both copies by free values, which are tied
    // together here whenever their operands agree. Every real datapath behaves so, and the solver is spared
    // from showing two copies of a multiplier equal.
    for (genvar k = 0; k < 4; k++) begin : g_pair_cut
        always_comb begin
            if (u_gold.term[0][k] == u_mutant.term[0][k] && u_gold.term[1][k] == u_mutant.term[1][k]) begin
                assume (u_gold.g_pair[k].sum == u_mutant.g_pair[k].sum);
            end
        end
    end

    for (genvar k = 0; k < 4; k++) begin : g_total_cut
        always_comb begin
            if (u_gold.pair_sum[k] == u_mutant.pair_sum[k] && u_gold.pair_third[k] == u_mutant.pair_third[k]) begin
                assume (u_gold.g_total[k].sum == u_mutant.g_total[k].sum);
            end
        end
    end

    for (genvar b = 0; b < 2; b++) begin : g_product_cut
        always_comb begin
            if (u_gold.raw[b] == u_mutant.raw[b] && u_gold.tag_scale == u_mutant.tag_scale) begin
                assume (u_gold.g_llr[b].product == u_mutant.g_llr[b].product);
            end
        end
    end

    // COMMON START AND FIRST RESET
    // Both copies start in one state, any state, because the data registers have no reset and two copies
    // from unrelated starts would put out different words.
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) begin
            assume (rst);
            assume (same_state && same_flags);
        end
    end

    // EQUAL OUTPUTS
    always_comb begin
        if (started) begin
            llh_ce_equal: assert (gold_llh_ce == mutant_llh_ce);
            llh_bank_equal: assert (gold_llh_bank == mutant_llh_bank);
            llh_addr_equal: assert (gold_llh_addr == mutant_llh_addr);
            metric_ce_equal: assert (gold_metric_ce == mutant_metric_ce);
            metric_bank_equal: assert (gold_metric_bank == mutant_metric_bank);
            metric_addr_equal: assert (gold_metric_addr == mutant_metric_addr);
            out_valid_equal: assert (gold_out_valid == mutant_out_valid);
            out_data_equal: assert (gold_out_data == mutant_out_data);
            done_equal: assert (gold_done == mutant_done);
            busy_equal: assert (gold_busy == mutant_busy);
        end
    end

`ifndef PORTS_ONLY
    // HELPER INVARIANTS
    always_comb begin
        if (started) begin
            state_equal: assert (same_state);
            flags_hidden: assert (hidden_flags);
        end
    end
`endif

endmodule
