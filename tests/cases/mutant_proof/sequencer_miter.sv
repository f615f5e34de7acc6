// Miter of the sequencer against its mutant copy, with reset on the first cycle.
module sequencer_miter (
    input  logic clk,
    input  logic rst,
    input  logic bist_hold,
    input  logic [39:0] carrier_cfg,
    input  logic re_head_valid,
    input  logic re_head_last,
    input  logic re_head_slot,
    input  logic [2:0] re_head_pair,
    input  logic wm_head_valid,
    input  logic [1:0] wm_head_carrier,
    input  logic wm_head_slot,
    input  logic [2:0] wm_head_pair,
    input  logic whiten_ready,
    input  logic whiten_busy,
    input  logic tone_write_ce,
    input  logic tone_write_bank,
    input  logic lanes_busy,
    input  logic [2:0] metric_write_ce,
    input  logic metric_write_bank,
    input  logic llh_write_ce,
    input  logic llh_write_bank,
    input  logic post_done,
    input  logic post_busy,
    input  logic [41:0] prior0,
    input  logic [41:0] prior1,
    input  logic comb_done,
    input  logic comb_busy,
    input  logic llr_buffer_valid,
    input  logic llr_last_accept
);

    // OUTPUTS OF BOTH COPIES
    logic gold_re_pop, mutant_re_pop;
    logic gold_wm_pop, mutant_wm_pop;
    logic gold_wm_load, mutant_wm_load;
    logic gold_re_take, mutant_re_take;
    logic [7:0] gold_re_index, mutant_re_index;
    logic gold_re_bank, mutant_re_bank;
    logic gold_tone_read_ce, mutant_tone_read_ce;
    logic gold_tone_read_bank, mutant_tone_read_bank;
    logic [7:0] gold_tone_read_addr, mutant_tone_read_addr;
    logic gold_issue_valid, mutant_issue_valid;
    logic gold_issue_new_re, mutant_issue_new_re;
    logic [1:0] gold_issue_hyp, mutant_issue_hyp;
    logic [3:0] gold_issue_cycle, mutant_issue_cycle;
    logic gold_issue_hyp_last, mutant_issue_hyp_last;
    logic gold_issue_re_last, mutant_issue_re_last;
    logic [2:0] gold_issue_mask, mutant_issue_mask;
    logic [7:0] gold_issue_index, mutant_issue_index;
    logic gold_issue_bank, mutant_issue_bank;
    logic gold_post_start, mutant_post_start;
    logic gold_post_bank, mutant_post_bank;
    logic [8:0] gold_post_count, mutant_post_count;
    logic [1:0] gold_post_mode, mutant_post_mode;
    logic gold_comb_start, mutant_comb_start;
    logic gold_comb_bank, mutant_comb_bank;
    logic [8:0] gold_comb_count, mutant_comb_count;
    logic [7:0] gold_comb_slot0_count, mutant_comb_slot0_count;
    logic [1:0] gold_comb_carrier, mutant_comb_carrier;
    logic [7:0] gold_comb_scale, mutant_comb_scale;
    logic [41:0] gold_comb_prior, mutant_comb_prior;
    logic gold_whiten_clock_en, mutant_whiten_clock_en;
    logic gold_lanes_clock_en, mutant_lanes_clock_en;
    logic gold_posterior_clock_en, mutant_posterior_clock_en;
    logic gold_combiner_clock_en, mutant_combiner_clock_en;
    logic [4:0] gold_error_set, mutant_error_set;
    logic gold_re_taken, mutant_re_taken;
    logic gold_pair_done, mutant_pair_done;
    logic gold_empty, mutant_empty;
    logic gold_idle, mutant_idle;

    mld_sequencer #(
        .LANES (6)
    ) u_gold (
        .*,
        .re_pop (gold_re_pop),
        .wm_pop (gold_wm_pop),
        .wm_load (gold_wm_load),
        .re_take (gold_re_take),
        .re_index (gold_re_index),
        .re_bank (gold_re_bank),
        .tone_read_ce (gold_tone_read_ce),
        .tone_read_bank (gold_tone_read_bank),
        .tone_read_addr (gold_tone_read_addr),
        .issue_valid (gold_issue_valid),
        .issue_new_re (gold_issue_new_re),
        .issue_hyp (gold_issue_hyp),
        .issue_cycle (gold_issue_cycle),
        .issue_hyp_last (gold_issue_hyp_last),
        .issue_re_last (gold_issue_re_last),
        .issue_mask (gold_issue_mask),
        .issue_index (gold_issue_index),
        .issue_bank (gold_issue_bank),
        .post_start (gold_post_start),
        .post_bank (gold_post_bank),
        .post_count (gold_post_count),
        .post_mode (gold_post_mode),
        .comb_start (gold_comb_start),
        .comb_bank (gold_comb_bank),
        .comb_count (gold_comb_count),
        .comb_slot0_count (gold_comb_slot0_count),
        .comb_carrier (gold_comb_carrier),
        .comb_scale (gold_comb_scale),
        .comb_prior (gold_comb_prior),
        .whiten_clock_en (gold_whiten_clock_en),
        .lanes_clock_en (gold_lanes_clock_en),
        .posterior_clock_en (gold_posterior_clock_en),
        .combiner_clock_en (gold_combiner_clock_en),
        .error_set (gold_error_set),
        .re_taken (gold_re_taken),
        .pair_done (gold_pair_done),
        .empty (gold_empty),
        .idle (gold_idle)
    );

    mld_sequencer_mutant #(
        .LANES (6)
    ) u_mutant (
        .*,
        .re_pop (mutant_re_pop),
        .wm_pop (mutant_wm_pop),
        .wm_load (mutant_wm_load),
        .re_take (mutant_re_take),
        .re_index (mutant_re_index),
        .re_bank (mutant_re_bank),
        .tone_read_ce (mutant_tone_read_ce),
        .tone_read_bank (mutant_tone_read_bank),
        .tone_read_addr (mutant_tone_read_addr),
        .issue_valid (mutant_issue_valid),
        .issue_new_re (mutant_issue_new_re),
        .issue_hyp (mutant_issue_hyp),
        .issue_cycle (mutant_issue_cycle),
        .issue_hyp_last (mutant_issue_hyp_last),
        .issue_re_last (mutant_issue_re_last),
        .issue_mask (mutant_issue_mask),
        .issue_index (mutant_issue_index),
        .issue_bank (mutant_issue_bank),
        .post_start (mutant_post_start),
        .post_bank (mutant_post_bank),
        .post_count (mutant_post_count),
        .post_mode (mutant_post_mode),
        .comb_start (mutant_comb_start),
        .comb_bank (mutant_comb_bank),
        .comb_count (mutant_comb_count),
        .comb_slot0_count (mutant_comb_slot0_count),
        .comb_carrier (mutant_comb_carrier),
        .comb_scale (mutant_comb_scale),
        .comb_prior (mutant_comb_prior),
        .whiten_clock_en (mutant_whiten_clock_en),
        .lanes_clock_en (mutant_lanes_clock_en),
        .posterior_clock_en (mutant_posterior_clock_en),
        .combiner_clock_en (mutant_combiner_clock_en),
        .error_set (mutant_error_set),
        .re_taken (mutant_re_taken),
        .pair_done (mutant_pair_done),
        .empty (mutant_empty),
        .idle (mutant_idle)
    );

    // RESET ON THE FIRST CYCLE
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) assume (rst);
    end

    // EQUAL OUTPUTS
    always_comb begin
        if (started) begin
            re_pop_equal: assert (gold_re_pop == mutant_re_pop);
            wm_pop_equal: assert (gold_wm_pop == mutant_wm_pop);
            wm_load_equal: assert (gold_wm_load == mutant_wm_load);
            re_take_equal: assert (gold_re_take == mutant_re_take);
            re_index_equal: assert (gold_re_index == mutant_re_index);
            re_bank_equal: assert (gold_re_bank == mutant_re_bank);
            tone_read_ce_equal: assert (gold_tone_read_ce == mutant_tone_read_ce);
            tone_read_bank_equal: assert (gold_tone_read_bank == mutant_tone_read_bank);
            tone_read_addr_equal: assert (gold_tone_read_addr == mutant_tone_read_addr);
            issue_valid_equal: assert (gold_issue_valid == mutant_issue_valid);
            issue_new_re_equal: assert (gold_issue_new_re == mutant_issue_new_re);
            issue_hyp_equal: assert (gold_issue_hyp == mutant_issue_hyp);
            issue_cycle_equal: assert (gold_issue_cycle == mutant_issue_cycle);
            issue_hyp_last_equal: assert (gold_issue_hyp_last == mutant_issue_hyp_last);
            issue_re_last_equal: assert (gold_issue_re_last == mutant_issue_re_last);
            issue_mask_equal: assert (gold_issue_mask == mutant_issue_mask);
            issue_index_equal: assert (gold_issue_index == mutant_issue_index);
            issue_bank_equal: assert (gold_issue_bank == mutant_issue_bank);
            post_start_equal: assert (gold_post_start == mutant_post_start);
            post_bank_equal: assert (gold_post_bank == mutant_post_bank);
            post_count_equal: assert (gold_post_count == mutant_post_count);
            post_mode_equal: assert (gold_post_mode == mutant_post_mode);
            comb_start_equal: assert (gold_comb_start == mutant_comb_start);
            comb_bank_equal: assert (gold_comb_bank == mutant_comb_bank);
            comb_count_equal: assert (gold_comb_count == mutant_comb_count);
            comb_slot0_count_equal: assert (gold_comb_slot0_count == mutant_comb_slot0_count);
            comb_carrier_equal: assert (gold_comb_carrier == mutant_comb_carrier);
            comb_scale_equal: assert (gold_comb_scale == mutant_comb_scale);
            comb_prior_equal: assert (gold_comb_prior == mutant_comb_prior);
            whiten_clock_en_equal: assert (gold_whiten_clock_en == mutant_whiten_clock_en);
            lanes_clock_en_equal: assert (gold_lanes_clock_en == mutant_lanes_clock_en);
            posterior_clock_en_equal: assert (gold_posterior_clock_en == mutant_posterior_clock_en);
            combiner_clock_en_equal: assert (gold_combiner_clock_en == mutant_combiner_clock_en);
            error_set_equal: assert (gold_error_set == mutant_error_set);
            re_taken_equal: assert (gold_re_taken == mutant_re_taken);
            pair_done_equal: assert (gold_pair_done == mutant_pair_done);
            empty_equal: assert (gold_empty == mutant_empty);
            idle_equal: assert (gold_idle == mutant_idle);
        end
    end

`ifndef PORTS_ONLY
    // SAME STATE IN BOTH COPIES
    // The tags have no reset, so they are compared only while their bank holds a pair.
    always_comb begin
        if (started) begin
            assert (u_gold.comb_bank == u_mutant.comb_bank);
            assert (u_gold.comb_carrier == u_mutant.comb_carrier);
            assert (u_gold.comb_count_q == u_mutant.comb_count_q);
            assert (u_gold.comb_pointer == u_mutant.comb_pointer);
            assert (u_gold.comb_running == u_mutant.comb_running);
            assert (u_gold.comb_scale == u_mutant.comb_scale);
            assert (u_gold.comb_slot0_count == u_mutant.comb_slot0_count);
            assert (u_gold.comb_start == u_mutant.comb_start);
            assert (u_gold.empty == u_mutant.empty);
            assert (u_gold.error_set == u_mutant.error_set);
            assert (u_gold.pair_done == u_mutant.pair_done);
            assert (u_gold.post_bank == u_mutant.post_bank);
            assert (u_gold.post_count_q == u_mutant.post_count_q);
            assert (u_gold.post_mode == u_mutant.post_mode);
            assert (u_gold.post_pointer == u_mutant.post_pointer);
            assert (u_gold.post_running == u_mutant.post_running);
            assert (u_gold.post_start == u_mutant.post_start);
            assert (u_gold.re_taken == u_mutant.re_taken);
            assert (u_gold.read_bank == u_mutant.read_bank);
            assert (u_gold.write_bank == u_mutant.write_bank);
            assert (u_gold.u_framer.fill_bank == u_mutant.u_framer.fill_bank);
            assert (u_gold.u_framer.pair_carrier == u_mutant.u_framer.pair_carrier);
            assert (u_gold.u_framer.pair_count == u_mutant.u_framer.pair_count);
            assert (u_gold.u_framer.pair_open == u_mutant.u_framer.pair_open);
            assert (u_gold.u_framer.pair_tag == u_mutant.u_framer.pair_tag);
            assert (u_gold.u_framer.rb_count == u_mutant.u_framer.rb_count);
            assert (u_gold.u_framer.rb_open == u_mutant.u_framer.rb_open);
            assert (u_gold.u_framer.rb_slot == u_mutant.u_framer.rb_slot);
            assert (u_gold.u_framer.slot0_count == u_mutant.u_framer.slot0_count);
            assert (u_gold.u_issue.cycle == u_mutant.u_issue.cycle);
            assert (u_gold.u_issue.first_hyp == u_mutant.u_issue.first_hyp);
            assert (u_gold.u_issue.hyp == u_mutant.u_issue.hyp);
            assert (u_gold.u_issue.index == u_mutant.u_issue.index);
            assert (u_gold.u_issue.issue_bank == u_mutant.u_issue.issue_bank);
            assert (u_gold.u_issue.issue_cycle == u_mutant.u_issue.issue_cycle);
            assert (u_gold.u_issue.issue_hyp == u_mutant.u_issue.issue_hyp);
            assert (u_gold.u_issue.issue_hyp_last == u_mutant.u_issue.issue_hyp_last);
            assert (u_gold.u_issue.issue_index == u_mutant.u_issue.issue_index);
            assert (u_gold.u_issue.issue_mask == u_mutant.u_issue.issue_mask);
            assert (u_gold.u_issue.issue_new_re == u_mutant.u_issue.issue_new_re);
            assert (u_gold.u_issue.issue_re_last == u_mutant.u_issue.issue_re_last);
            assert (u_gold.u_issue.issue_valid == u_mutant.u_issue.issue_valid);
            assert (u_gold.u_issue.last_hyp == u_mutant.u_issue.last_hyp);
            assert (u_gold.u_issue.last_index == u_mutant.u_issue.last_index);
            assert (u_gold.u_issue.mask == u_mutant.u_issue.mask);
            assert (u_gold.u_issue.metric_bank == u_mutant.u_issue.metric_bank);
            assert (u_gold.u_issue.new_re == u_mutant.u_issue.new_re);
            assert (u_gold.u_issue.tone_bank == u_mutant.u_issue.tone_bank);
            assert (u_gold.u_issue.valid == u_mutant.u_issue.valid);
            for (int bank = 0; bank < 2; bank++) begin
                assert (u_gold.bank_state[bank] == u_mutant.bank_state[bank]);
                assert (u_gold.tone_state[bank] == u_mutant.tone_state[bank]);
                assert (u_gold.llh_landed[bank] == u_mutant.llh_landed[bank]);
                assert (u_gold.tone_landed[bank] == u_mutant.tone_landed[bank]);
                if (u_gold.tone_state[bank] != 3'd0) begin
                    assert (u_gold.tone_carrier[bank] == u_mutant.tone_carrier[bank]);
                    assert (u_gold.tone_mode[bank] == u_mutant.tone_mode[bank]);
                    assert (u_gold.tone_scale[bank] == u_mutant.tone_scale[bank]);
                end
                if (u_gold.tone_state[bank] >= 3'd2) begin
                    assert (u_gold.tone_count[bank] == u_mutant.tone_count[bank]);
                    assert (u_gold.tone_slot0_count[bank] == u_mutant.tone_slot0_count[bank]);
                end
                if (u_gold.bank_state[bank] != 3'd0) begin
                    assert (u_gold.bank_carrier[bank] == u_mutant.bank_carrier[bank]);
                    assert (u_gold.bank_mode[bank] == u_mutant.bank_mode[bank]);
                    assert (u_gold.bank_scale[bank] == u_mutant.bank_scale[bank]);
                    assert (u_gold.bank_count[bank] == u_mutant.bank_count[bank]);
                    assert (u_gold.bank_slot0_count[bank] == u_mutant.bank_slot0_count[bank]);
                end
            end
        end
    end

    // TONE BANK READ
    // A bank being read is the issue unit's own, and its last RE is reached only on a new-RE cycle.
    always_comb begin
        if (started) begin
            for (int bank = 0; bank < 2; bank++) begin
                assert (u_gold.tone_state[bank] <= 3'd4);
                if (u_gold.tone_state[bank] == 3'd1) begin
                    assert (u_gold.u_framer.fill_bank == bank[0]);
                end
                if (u_gold.tone_state[bank] == 3'd4) begin
                    assert (u_gold.u_issue.valid && u_gold.u_issue.tone_bank == bank[0]);
                    assert (u_gold.u_issue.index < u_gold.u_issue.last_index || u_gold.u_issue.new_re);
                end
            end
        end
    end
`endif

endmodule
