// Miter of the whitening unit against its mutant copy, from one common start and with reset free.
module whiten_miter (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [63:0]  wm_data,
    input  logic         wm_load,
    input  logic [159:0] re_data,
    input  logic         re_take,
    input  logic [7:0]   re_index,
    input  logic         re_bank
);

    // OUTPUTS OF BOTH COPIES
    logic         gold_ready, mutant_ready;
    logic         gold_busy, mutant_busy;
    logic         gold_tone_ce, mutant_tone_ce;
    logic         gold_tone_bank, mutant_tone_bank;
    logic [7:0]   gold_tone_addr, mutant_tone_addr;
    logic [127:0] gold_tone_wdata, mutant_tone_wdata;

    mld_whiten #(
        .LANES (6)
    ) u_gold (
        .*,
        .ready      (gold_ready),
        .busy       (gold_busy),
        .tone_ce    (gold_tone_ce),
        .tone_bank  (gold_tone_bank),
        .tone_addr  (gold_tone_addr),
        .tone_wdata (gold_tone_wdata)
    );

    mld_whiten_mutant #(
        .LANES (6)
    ) u_mutant (
        .*,
        .ready      (mutant_ready),
        .busy       (mutant_busy),
        .tone_ce    (mutant_tone_ce),
        .tone_bank  (mutant_tone_bank),
        .tone_addr  (mutant_tone_addr),
        .tone_wdata (mutant_tone_wdata)
    );

    // STATE OF BOTH COPIES
    // Stages 2 to 5 of u_place are left out of same_state, since they may differ while no RE will read them.
    logic same_state;
    logic same_place;
    logic [5:2] place_read;
    logic [8:1] same_stage;

    for (genvar s = 1; s <= 8; s++) begin : g_divider_stage
        assign same_stage[s] = u_gold.u_divider[0].u_unit.g_stage[s].held_word == u_mutant.u_divider[0].u_unit.g_stage[s].held_word
                            && u_gold.u_divider[0].u_unit.g_stage[s].held_remainder == u_mutant.u_divider[0].u_unit.g_stage[s].held_remainder
                            && u_gold.u_divider[0].u_unit.g_stage[s].held_flags == u_mutant.u_divider[0].u_unit.g_stage[s].held_flags
                            && u_gold.u_divider[0].u_unit.g_stage[s].g_root.held_root == u_mutant.u_divider[0].u_unit.g_stage[s].g_root.held_root;
    end

    `define SAME(path) same_state &= u_gold.path == u_mutant.path;

    always_comb begin
        same_state = 1'b1;
        `SAME(live)
        `SAME(u_matrix_held.out_data)
        `SAME(u_w11.out_data)
        `SAME(u_w_rest.out_data)
        `SAME(u_y1.out_data)
        `SAME(u_y2.out_data)
        `SAME(u_hs1.out_data)
        `SAME(u_hs2.out_data)
        `SAME(u_hi1.out_data)
        `SAME(u_hi2.out_data)
        `SAME(u_place.out_data[0])
        `SAME(u_place.out_data[1])
        `SAME(u_product3[0].u_operands.out_data)
        `SAME(u_white_a.out_data)
        `SAME(u_white_b.out_data)
        `SAME(u_white_hs_re.out_data)
        `SAME(u_white_hs_im.out_data)
        `SAME(u_white_hi_re.out_data)
        `SAME(u_white_hi_im.out_data)
        `SAME(u_white_y_re.out_data)
        `SAME(u_white_y_im.out_data)
        `SAME(u_product4[0].u_operands.out_data)
        `SAME(u_power_s.out_data)
        `SAME(u_cross_re.out_data)
        `SAME(u_cross_im.out_data)
        `SAME(u_proj_y_re.out_data)
        `SAME(u_proj_y_im.out_data)
        `SAME(u_power_i.out_data)
        `SAME(u_proj_iy_re.out_data)
        `SAME(u_proj_iy_im.out_data)
        `SAME(u_residual.out_data)
        `SAME(u_numerator.out_data)
        `SAME(u_r11.out_data)
        `SAME(u_r12_re.out_data)
        `SAME(u_r12_im.out_data)
        `SAME(u_z1_re.out_data)
        `SAME(u_z1_im.out_data)
        `SAME(u_r22.out_data)
        `SAME(u_z2_re.out_data)
        `SAME(u_z2_im.out_data)
        `SAME(u_divider[0].u_unit.valid)
        `SAME(u_divider[0].u_unit.magnitude)
        `SAME(u_divider[0].u_unit.divisor)
        `SAME(u_divider[0].u_unit.negative)
        `SAME(u_divider[0].u_unit.saturate)
        `SAME(u_divider[0].u_unit.zero)
        `SAME(u_divider[0].u_unit.g_root_input.held_root)
        same_state &= &same_stage;

        // Stage s loads at age 9 s. Once an RE is older than that, the stage has been loaded since the
        // last reset and holds the same value in both copies.
        same_place = 1'b1;
        for (int s = 2; s <= 5; s++) begin
            place_read[s] = |(u_gold.live >> (9 * s));
            same_place &= u_gold.u_place.out_data[s] == u_mutant.u_place.out_data[s] || !place_read[s];
        end
    end

    `undef SAME

    // DATAPATH CUT
    // The proof's script replaces the products of both copies by free values, which are tied together here
    // whenever their operands agree, so the solver is spared from showing two copies of a multiplier equal.
    always_comb begin
        if (u_gold.u_product3[0].u_operands.out_data == u_mutant.u_product3[0].u_operands.out_data) begin
            assume (u_gold.u_product3[0].u_unit.product[0] == u_mutant.u_product3[0].u_unit.product[0]);
            assume (u_gold.u_product3[0].u_unit.product[1] == u_mutant.u_product3[0].u_unit.product[1]);
            assume (u_gold.u_product3[0].u_unit.product[2] == u_mutant.u_product3[0].u_unit.product[2]);
        end
        if (u_gold.u_product4[0].u_operands.out_data == u_mutant.u_product4[0].u_operands.out_data) begin
            assume (u_gold.u_product4[0].u_unit.product[0] == u_mutant.u_product4[0].u_unit.product[0]);
            assume (u_gold.u_product4[0].u_unit.product[1] == u_mutant.u_product4[0].u_unit.product[1]);
            assume (u_gold.u_product4[0].u_unit.product[2] == u_mutant.u_product4[0].u_unit.product[2]);
            assume (u_gold.u_product4[0].u_unit.product[3] == u_mutant.u_product4[0].u_unit.product[3]);
        end
    end

    // COMMON START
    // Both copies start in one state, any state, because the data registers have no reset. Reset is
    // free from the first edge on, since only a reset can set the copies apart.
    logic started = 1'b0;

    always_ff @(posedge clk) started <= 1'b1;

    always_comb begin
        if (!started) begin
            assume (same_state);
            for (int s = 2; s <= 5; s++) begin
                assume (u_gold.u_place.out_data[s] == u_mutant.u_place.out_data[s]);
            end
`ifdef PORTS_ONLY
            // The searches begin with a reset, so that they find only traces the block can run.
            assume (rst);
`endif
        end
    end

    // EQUAL OUTPUTS
    // The top level reads tone_bank and tone_addr only through an AND with tone_ce, so they are compared
    // only while it is high.
    always_comb begin
        ready_equal: assert (gold_ready == mutant_ready);
        busy_equal: assert (gold_busy == mutant_busy);
        tone_ce_equal: assert (gold_tone_ce == mutant_tone_ce);
        tone_wdata_equal: assert (gold_tone_wdata == mutant_tone_wdata);
`ifdef RAW_PLACE
        tone_bank_equal: assert (gold_tone_bank == mutant_tone_bank);
        tone_addr_equal: assert (gold_tone_addr == mutant_tone_addr);
`else
        if (gold_tone_ce) begin
            tone_bank_equal: assert (gold_tone_bank == mutant_tone_bank);
            tone_addr_equal: assert (gold_tone_addr == mutant_tone_addr);
        end
`endif
    end

`ifndef PORTS_ONLY
    // HELPER INVARIANTS
    always_comb begin
        state_equal: assert (same_state);
        place_equal: assert (same_place);
    end
`else
    // The searches over the outputs alone start from all zeros, hold the data inputs at zero and take the
    // registers outside u_place as equal in every cycle. This spares the solver from proving the two
    // datapaths equal at each step. They also keep to the sequencer's side of the interface, so that
    // any trace they find is one the block can meet in operation.
    always_comb begin
        assume (re_data == '0);
        assume (wm_data == '0);
        assume (same_state);
        assume (!scan_en);
        assume (!re_take || gold_ready);
    end
`endif

endmodule
