// PRB-pair framing of the RE and whitening-matrix streams.
module mld_sequencer_framer (
    input  logic       clk,
    input  logic       rst,

    // RE BUFFER HEAD
    input  logic       re_head_valid,
    input  logic       re_head_last,
    input  logic       re_head_slot,
    input  logic [2:0] re_head_pair,
    output logic       re_pop,

    // MATRIX BUFFER HEAD
    input  logic       wm_head_valid,
    input  logic [1:0] wm_head_carrier,
    input  logic       wm_head_slot,
    input  logic [2:0] wm_head_pair,
    output logic       wm_pop,

    // WHITENING
    input  logic       whiten_ready,
    output logic       wm_load,
    output logic       re_take,
    output logic [7:0] re_index,
    output logic       fill_bank,

    // PAIR EVENTS
    input  logic [1:0] tone_free,
    output logic       pair_open,
    output logic       open_pair,
    output logic [1:0] open_carrier,
    output logic       close_pair,
    output logic [7:0] close_count,
    output logic [7:0] close_slot0_count,
    output logic       close_discard,
    output logic [4:0] error_set
);

    localparam int MAX_RES_PER_RB = 84;

    logic [2:0] pair_tag;
    logic [1:0] pair_carrier;
    logic       rb_open;
    logic       rb_slot;
    logic [6:0] rb_count;
    logic [7:0] pair_count;
    logic [7:0] slot0_count;

    logic       wm_turn;
    logic       re_turn;
    logic       slot1_match;
    logic [3:0] step;
    logic       key_equal;
    logic       key_stale;
    logic       rb_full;
    logic       rb_end;
    logic       take_re;
    logic       drop_overlong;
    logic       drop_stale;
    logic       missing_last;
    logic       open_slot1;
    logic       wm_bad_slot1;
    logic       wm_early_slot0;
    logic       wm_stray_slot1;
    logic [7:0] pair_count_next;
    logic [7:0] slot0_count_next;

    // MATRIX DECISIONS
    assign wm_turn = ~rb_open & wm_head_valid;
    assign slot1_match = (wm_head_pair == pair_tag) & (wm_head_carrier == pair_carrier);
    assign open_slot1 = wm_turn & pair_open & wm_head_slot & slot1_match;
    assign wm_bad_slot1 = wm_turn & pair_open & wm_head_slot & ~slot1_match;
    // A slot-0 matrix while a pair waits closes the pair in one cycle and opens the next in the following one.
    assign wm_early_slot0 = wm_turn & pair_open & ~wm_head_slot;
    assign wm_stray_slot1 = wm_turn & ~pair_open & wm_head_slot;
    assign open_pair = wm_turn & ~pair_open & ~wm_head_slot & tone_free[fill_bank];
    assign open_carrier = wm_head_carrier;

    // RE DECISIONS
    assign re_turn = rb_open & re_head_valid;
    assign step = {re_head_pair, re_head_slot} - {pair_tag, rb_slot};
    assign key_equal = step == 4'd0;
    assign key_stale = step[3] & (step[2:0] != 3'd0);
    assign rb_full = rb_count == 7'(MAX_RES_PER_RB);
    assign take_re = re_turn & key_equal & ~rb_full & whiten_ready;
    assign drop_overlong = re_turn & key_equal & rb_full;
    assign drop_stale = re_turn & key_stale;
    assign missing_last = re_turn & ~key_equal & ~key_stale;
    assign rb_end = ((take_re | drop_overlong) & re_head_last) | missing_last;

    // HANDSHAKES
    assign re_pop = take_re | drop_overlong | drop_stale;
    assign wm_pop = open_pair | open_slot1 | wm_bad_slot1 | wm_stray_slot1;
    assign wm_load = open_pair | open_slot1;
    assign re_take = take_re;
    assign re_index = pair_count;

    // PAIR CLOSE
    assign pair_count_next = pair_count + {7'd0, take_re};
    assign slot0_count_next = slot0_count + {7'd0, take_re & ~rb_slot};
    assign close_pair = wm_bad_slot1 | wm_early_slot0 | (rb_end & rb_slot);
    assign close_count = pair_count_next;
    assign close_slot0_count = slot0_count_next;
    assign close_discard = pair_count_next == 8'd0;

    // ERRORS
    assign error_set[0] = (wm_bad_slot1 & (wm_head_pair != pair_tag)) | wm_early_slot0 | wm_stray_slot1;
    assign error_set[1] = wm_bad_slot1 & (wm_head_pair == pair_tag);
    assign error_set[2] = drop_overlong;
    assign error_set[3] = drop_stale;
    assign error_set[4] = missing_last;

    // STATE
    always_ff @(posedge clk) begin
        if (rst) begin
            pair_open <= 1'b0;
            rb_open <= 1'b0;
            fill_bank <= 1'b0;
        end else begin
            if (open_pair) begin
                pair_open <= 1'b1;
            end else if (close_pair) begin
                pair_open <= 1'b0;
            end

            if (open_pair | open_slot1) begin
                rb_open <= 1'b1;
            end else if (rb_end) begin
                rb_open <= 1'b0;
            end

            if (close_pair & ~close_discard) begin
                fill_bank <= ~fill_bank;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            pair_tag <= 3'd0;
            pair_carrier <= 2'd0;
            rb_slot <= 1'b0;
            rb_count <= 7'd0;
            pair_count <= 8'd0;
            slot0_count <= 8'd0;
        end else if (open_pair) begin
            pair_tag <= wm_head_pair;
            pair_carrier <= wm_head_carrier;
            rb_slot <= 1'b0;
            rb_count <= 7'd0;
            pair_count <= 8'd0;
            slot0_count <= 8'd0;
        end else if (open_slot1) begin
            rb_slot <= 1'b1;
            rb_count <= 7'd0;
        end else if (take_re | drop_overlong) begin
            rb_count <= rb_count + {6'd0, take_re};
            pair_count <= pair_count_next;
            slot0_count <= slot0_count_next;
        end
    end

endmodule
