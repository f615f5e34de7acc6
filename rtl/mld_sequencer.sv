// Pair tags, bank ownership and unit control of the detector.
module mld_sequencer #(
    parameter int LANES = 8
) (
    input  logic        clk,
    input  logic        rst,

    // BIST HOLD AND CONFIGURATION
    input  logic        bist_hold,
    input  logic [39:0] carrier_cfg,

    // RE BUFFER HEAD
    input  logic        re_head_valid,
    input  logic        re_head_last,
    input  logic        re_head_slot,
    input  logic [2:0]  re_head_pair,
    output logic        re_pop,

    // MATRIX BUFFER HEAD
    input  logic        wm_head_valid,
    input  logic [1:0]  wm_head_carrier,
    input  logic        wm_head_slot,
    input  logic [2:0]  wm_head_pair,
    output logic        wm_pop,

    // WHITENING
    output logic        wm_load,
    output logic        re_take,
    output logic [7:0]  re_index,
    output logic        re_bank,
    input  logic        whiten_ready,
    input  logic        whiten_busy,
    input  logic        tone_write_ce,
    input  logic        tone_write_bank,

    // TONE READ
    output logic        tone_read_ce,
    output logic        tone_read_bank,
    output logic [7:0]  tone_read_addr,

    // LANES
    output logic        issue_valid,
    output logic        issue_new_re,
    output logic [1:0]  issue_hyp,
    output logic [3:0]  issue_cycle,
    output logic        issue_hyp_last,
    output logic        issue_re_last,
    output logic [2:0]  issue_mask,
    output logic [7:0]  issue_index,
    output logic        issue_bank,
    input  logic        lanes_busy,
    input  logic [2:0]  metric_write_ce,
    input  logic        metric_write_bank,
    input  logic        llh_write_ce,
    input  logic        llh_write_bank,

    // POSTERIOR
    output logic        post_start,
    output logic        post_bank,
    output logic [8:0]  post_count,
    output logic [1:0]  post_mode,
    input  logic        post_done,
    input  logic        post_busy,
    input  logic [41:0] prior0,
    input  logic [41:0] prior1,

    // COMBINER
    output logic        comb_start,
    output logic        comb_bank,
    output logic [8:0]  comb_count,
    output logic [7:0]  comb_slot0_count,
    output logic [1:0]  comb_carrier,
    output logic [7:0]  comb_scale,
    output logic [41:0] comb_prior,
    input  logic        comb_done,
    input  logic        comb_busy,

    // OUTPUT BUFFER
    input  logic        llr_buffer_valid,
    input  logic        llr_last_accept,

    // CLOCK ENABLES
    output logic        whiten_clock_en,
    output logic        lanes_clock_en,
    output logic        posterior_clock_en,
    output logic        combiner_clock_en,

    // STATUS
    output logic [4:0]  error_set,
    output logic        re_taken,
    output logic        pair_done,
    output logic        empty,
    output logic        idle           // nothing buffered, open or in a bank in this cycle
);

    // TONE BANK STATES
    localparam logic [2:0] TONE_FREE = 3'd0;
    localparam logic [2:0] TONE_FILL = 3'd1;
    localparam logic [2:0] TONE_CLOSED = 3'd2;
    localparam logic [2:0] TONE_FULL = 3'd3;
    localparam logic [2:0] TONE_READ = 3'd4;

    // METRIC AND LIKELIHOOD BANK STATES
    localparam logic [2:0] BANK_FREE = 3'd0;
    localparam logic [2:0] BANK_WRITE = 3'd1;
    localparam logic [2:0] BANK_DRAIN = 3'd2;
    localparam logic [2:0] BANK_FULL = 3'd3;
    localparam logic [2:0] BANK_POST = 3'd4;
    localparam logic [2:0] BANK_WAIT = 3'd5;
    localparam logic [2:0] BANK_COMB = 3'd6;

    // FRAMER
    logic       pair_open;
    logic       open_pair;
    logic [1:0] open_carrier;
    logic       close_pair;
    logic [7:0] close_count;
    logic [7:0] close_slot0_count;
    logic       close_discard;
    logic       fill_bank;
    logic [1:0] tone_free;
    logic [4:0] frame_errors;
    logic [9:0] open_cfg;

    // TONE BANKS
    logic [2:0] tone_state [2];
    logic [7:0] tone_landed [2];
    logic [1:0] tone_carrier [2];
    logic [1:0] tone_mode [2];
    logic [7:0] tone_scale [2];
    logic [7:0] tone_count [2];
    logic [7:0] tone_slot0_count [2];
    logic       read_bank;                  // next tone bank for the lanes

    // SCHEDULE
    logic       next_ready;
    logic       load;
    logic       tone_release;
    logic       release_bank;
    logic       pair_issued;
    logic       issued_bank;

    // METRIC AND LIKELIHOOD BANKS
    logic [2:0] bank_state [2];
    logic [7:0] llh_landed [2];
    logic [1:0] bank_carrier [2];
    logic [1:0] bank_mode [2];
    logic [7:0] bank_scale [2];
    logic [7:0] bank_count [2];
    logic [7:0] bank_slot0_count [2];
    logic       write_bank;                 // next bank for the lanes
    logic       post_pointer;
    logic       comb_pointer;
    logic       post_running;
    logic       comb_running;
    logic       post_go;
    logic       comb_go;
    logic       post_finish;
    logic       comb_finish;
    logic [7:0] post_count_q;
    logic [7:0] comb_count_q;

    mld_sequencer_framer u_framer (
        .clk               (clk),
        .rst               (rst),
        .re_head_valid     (re_head_valid & ~bist_hold),
        .re_head_last      (re_head_last),
        .re_head_slot      (re_head_slot),
        .re_head_pair      (re_head_pair),
        .re_pop            (re_pop),
        .wm_head_valid     (wm_head_valid & ~bist_hold),
        .wm_head_carrier   (wm_head_carrier),
        .wm_head_slot      (wm_head_slot),
        .wm_head_pair      (wm_head_pair),
        .wm_pop            (wm_pop),
        .whiten_ready      (whiten_ready),
        .wm_load           (wm_load),
        .re_take           (re_take),
        .re_index          (re_index),
        .fill_bank         (fill_bank),
        .tone_free         (tone_free),
        .pair_open         (pair_open),
        .open_pair         (open_pair),
        .open_carrier      (open_carrier),
        .close_pair        (close_pair),
        .close_count       (close_count),
        .close_slot0_count (close_slot0_count),
        .close_discard     (close_discard),
        .error_set         (frame_errors)
    );

    assign re_bank = fill_bank;
    assign open_cfg = carrier_cfg[10 * open_carrier +: 10];

    // TONE BANK OWNERSHIP
    always_comb begin
        for (int bank = 0; bank < 2; bank++) begin
            tone_free[bank] = tone_state[bank] == TONE_FREE;
        end
    end

    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (rst) begin
                tone_state[bank] <= TONE_FREE;
                tone_landed[bank] <= 8'd0;
            end else begin
                case (tone_state[bank])
                    TONE_FREE: begin
                        if (open_pair & (fill_bank == bank[0])) begin
                            tone_state[bank] <= TONE_FILL;
                        end
                    end
                    TONE_FILL: begin
                        if (close_pair & close_discard) begin
                            tone_state[bank] <= TONE_FREE;
                        end else if (close_pair) begin
                            tone_state[bank] <= TONE_CLOSED;
                        end
                    end
                    TONE_CLOSED: begin
                        if (tone_landed[bank] == tone_count[bank]) begin
                            tone_state[bank] <= TONE_FULL;
                        end
                    end
                    TONE_FULL: begin
                        if (load & (read_bank == bank[0])) begin
                            tone_state[bank] <= TONE_READ;
                        end
                    end
                    default: begin
                        if (tone_release & (release_bank == bank[0])) begin
                            tone_state[bank] <= TONE_FREE;
                        end
                    end
                endcase

                if (open_pair & (fill_bank == bank[0])) begin
                    tone_landed[bank] <= 8'd0;
                end else if (tone_write_ce & (tone_write_bank == bank[0])) begin
                    tone_landed[bank] <= tone_landed[bank] + 8'd1;
                end
            end
        end
    end

    // TONE BANK TAGS
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (open_pair & (fill_bank == bank[0])) begin
                tone_carrier[bank] <= open_carrier;
                tone_mode[bank] <= open_cfg[1:0];
                tone_scale[bank] <= open_cfg[9:2];
            end
            if (close_pair & (fill_bank == bank[0])) begin
                tone_count[bank] <= close_count;
                tone_slot0_count[bank] <= close_slot0_count;
            end
        end
    end

    // LANE SCHEDULE
    assign next_ready = (tone_state[read_bank] == TONE_FULL) & (bank_state[write_bank] == BANK_FREE);

    mld_sequencer_issue #(
        .LANES (LANES)
    ) u_issue (
        .clk              (clk),
        .rst              (rst),
        .next_ready       (next_ready),
        .next_count       (tone_count[read_bank]),
        .next_mode        (tone_mode[read_bank]),
        .next_tone_bank   (read_bank),
        .next_metric_bank (write_bank),
        .load             (load),
        .tone_release     (tone_release),
        .release_bank     (release_bank),
        .pair_issued      (pair_issued),
        .issued_bank      (issued_bank),
        .tone_read_ce     (tone_read_ce),
        .tone_read_bank   (tone_read_bank),
        .tone_read_addr   (tone_read_addr),
        .issue_valid      (issue_valid),
        .issue_new_re     (issue_new_re),
        .issue_hyp        (issue_hyp),
        .issue_cycle      (issue_cycle),
        .issue_hyp_last   (issue_hyp_last),
        .issue_re_last    (issue_re_last),
        .issue_mask       (issue_mask),
        .issue_index      (issue_index),
        .issue_bank       (issue_bank)
    );

    // BANK POINTERS
    assign post_go = ~post_running & (bank_state[post_pointer] == BANK_FULL);
    assign comb_go = ~comb_running & (bank_state[comb_pointer] == BANK_WAIT);
    // Done pulses count only while the unit runs, so a pulse held by a stopped clock is taken once.
    assign post_finish = post_running & post_done;
    assign comb_finish = comb_running & comb_done;

    always_ff @(posedge clk) begin
        if (rst) begin
            read_bank <= 1'b0;
            write_bank <= 1'b0;
            post_pointer <= 1'b0;
            comb_pointer <= 1'b0;
        end else begin
            if (load) begin
                read_bank <= ~read_bank;
                write_bank <= ~write_bank;
            end
            if (post_go) begin
                post_pointer <= ~post_pointer;
            end
            if (comb_go) begin
                comb_pointer <= ~comb_pointer;
            end
        end
    end

    // METRIC AND LIKELIHOOD BANK OWNERSHIP
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (rst) begin
                bank_state[bank] <= BANK_FREE;
                llh_landed[bank] <= 8'd0;
            end else begin
                case (bank_state[bank])
                    BANK_FREE: begin
                        if (load & (write_bank == bank[0])) begin
                            bank_state[bank] <= BANK_WRITE;
                        end
                    end
                    BANK_WRITE: begin
                        if (pair_issued & (issued_bank == bank[0])) begin
                            bank_state[bank] <= BANK_DRAIN;
                        end
                    end
                    BANK_DRAIN: begin
                        if (llh_landed[bank] == bank_count[bank]) begin
                            bank_state[bank] <= BANK_FULL;
                        end
                    end
                    BANK_FULL: begin
                        if (post_go & (post_pointer == bank[0])) begin
                            bank_state[bank] <= BANK_POST;
                        end
                    end
                    BANK_POST: begin
                        if (post_finish & (post_bank == bank[0])) begin
                            bank_state[bank] <= BANK_WAIT;
                        end
                    end
                    BANK_WAIT: begin
                        if (comb_go & (comb_pointer == bank[0])) begin
                            bank_state[bank] <= BANK_COMB;
                        end
                    end
                    default: begin
                        if (comb_finish & (comb_bank == bank[0])) begin
                            bank_state[bank] <= BANK_FREE;
                        end
                    end
                endcase

                if (load & (write_bank == bank[0])) begin
                    llh_landed[bank] <= 8'd0;
                end else if (llh_write_ce & (llh_write_bank == bank[0])) begin
                    llh_landed[bank] <= llh_landed[bank] + 8'd1;
                end
            end
        end
    end

    // METRIC AND LIKELIHOOD BANK TAGS
    always_ff @(posedge clk) begin
        for (int bank = 0; bank < 2; bank++) begin
            if (load & (write_bank == bank[0])) begin
                bank_carrier[bank] <= tone_carrier[read_bank];
                bank_mode[bank] <= tone_mode[read_bank];
                bank_scale[bank] <= tone_scale[read_bank];
                bank_count[bank] <= tone_count[read_bank];
                bank_slot0_count[bank] <= tone_slot0_count[read_bank];
            end
        end
    end

    // POSTERIOR
    always_ff @(posedge clk) begin
        if (rst) begin
            post_start <= 1'b0;
            post_running <= 1'b0;
            post_bank <= 1'b0;
            post_count_q <= 8'd0;
            post_mode <= 2'd0;
        end else begin
            post_start <= post_go;
            if (post_go) begin
                post_running <= 1'b1;
                post_bank <= post_pointer;
                post_count_q <= bank_count[post_pointer];
                post_mode <= bank_mode[post_pointer];
            end else if (post_finish) begin
                post_running <= 1'b0;
            end
        end
    end

    // COMBINER
    always_ff @(posedge clk) begin
        if (rst) begin
            comb_start <= 1'b0;
            comb_running <= 1'b0;
            comb_bank <= 1'b0;
            comb_count_q <= 8'd0;
            comb_slot0_count <= 8'd0;
            comb_carrier <= 2'd0;
            comb_scale <= 8'd0;
        end else begin
            comb_start <= comb_go;
            if (comb_go) begin
                comb_running <= 1'b1;
                comb_bank <= comb_pointer;
                comb_count_q <= bank_count[comb_pointer];
                comb_slot0_count <= bank_slot0_count[comb_pointer];
                comb_carrier <= bank_carrier[comb_pointer];
                comb_scale <= bank_scale[comb_pointer];
            end else if (comb_finish) begin
                comb_running <= 1'b0;
            end
        end
    end

    assign post_count = {1'b0, post_count_q};
    assign comb_count = {1'b0, comb_count_q};
    assign comb_prior = comb_bank ? prior1 : prior0;

    // CLOCK ENABLES
    // A unit whose clock stops with ready low would never recover, so its clock also runs while ready is low.
    assign whiten_clock_en = whiten_busy | ~whiten_ready | re_take | wm_load | tone_write_ce;
    assign lanes_clock_en = issue_valid | lanes_busy | llh_write_ce | (|metric_write_ce);
    assign posterior_clock_en = post_busy | post_start | post_done;
    assign combiner_clock_en = comb_busy | comb_start | comb_done;

    // STATUS
    assign idle = ~re_head_valid & ~wm_head_valid & ~pair_open & ~llr_buffer_valid
                  & (tone_state[0] == TONE_FREE) & (tone_state[1] == TONE_FREE)
                  & (bank_state[0] == BANK_FREE) & (bank_state[1] == BANK_FREE);

    always_ff @(posedge clk) begin
        if (rst) begin
            error_set <= 5'd0;
            re_taken <= 1'b0;
            pair_done <= 1'b0;
            empty <= 1'b1;
        end else begin
            error_set <= frame_errors;
            re_taken <= re_take;
            pair_done <= llr_last_accept;
            empty <= ~pair_open & ~llr_buffer_valid
                     & (tone_state[0] == TONE_FREE) & (tone_state[1] == TONE_FREE)
                     & (bank_state[0] == BANK_FREE) & (bank_state[1] == BANK_FREE);
        end
    end

    // BANK HANDSHAKE CHECKS
    tone_write_owned: assert property (@(posedge clk) disable iff (rst)
        tone_write_ce |-> (tone_state[tone_write_bank] == TONE_FILL) || (tone_state[tone_write_bank] == TONE_CLOSED));

    tone_read_owned: assert property (@(posedge clk) disable iff (rst)
        tone_read_ce |-> tone_state[tone_read_bank] == TONE_READ);

    tone_writes_counted: assert property (@(posedge clk) disable iff (rst)
        (tone_state[0] == TONE_CLOSED) |-> tone_landed[0] <= tone_count[0]);

    llh_write_owned: assert property (@(posedge clk) disable iff (rst)
        llh_write_ce |-> (bank_state[llh_write_bank] == BANK_WRITE) || (bank_state[llh_write_bank] == BANK_DRAIN));

    metric_write_owned: assert property (@(posedge clk) disable iff (rst)
        (|metric_write_ce) |-> (bank_state[metric_write_bank] == BANK_WRITE) || (bank_state[metric_write_bank] == BANK_DRAIN));

    llh_writes_counted: assert property (@(posedge clk) disable iff (rst)
        (bank_state[0] == BANK_DRAIN) |-> llh_landed[0] <= bank_count[0]);

    posterior_owns_bank: assert property (@(posedge clk) disable iff (rst)
        post_running |-> bank_state[post_bank] == BANK_POST);

    combiner_owns_bank: assert property (@(posedge clk) disable iff (rst)
        comb_running |-> bank_state[comb_bank] == BANK_COMB);

    lanes_apart_from_readers: assert property (@(posedge clk) disable iff (rst)
        issue_valid |-> !(post_running && post_bank == issue_bank) && !(comb_running && comb_bank == issue_bank));

endmodule
