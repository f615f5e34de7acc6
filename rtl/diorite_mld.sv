// Interference-aware ML detector: streams, units, memories, clocks and resets.
module diorite_mld #(
    parameter int LANES = 6
) (
    input  logic         core_clk,
    input  logic         core_rst_n,

    // RE STREAM
    input  logic         re_valid,
    output logic         re_ready,
    input  logic [159:0] re_data,
    input  logic         re_last,
    input  logic         re_slot,
    input  logic [2:0]   re_pair,

    // WHITENING MATRIX STREAM
    input  logic         wm_valid,
    output logic         wm_ready,
    input  logic [63:0]  wm_data,
    input  logic [1:0]   wm_carrier,
    input  logic         wm_slot,
    input  logic [2:0]   wm_pair,

    // LLR STREAM
    output logic         llr_valid,
    input  logic         llr_ready,
    output logic [63:0]  llr_data,

    // REGISTER PORT
    input  logic         reg_clk,
    input  logic         reg_rst_n,
    input  logic         reg_req,
    input  logic         reg_write,
    input  logic [15:0]  reg_addr,
    input  logic [31:0]  reg_wdata,
    output logic         reg_ack,
    output logic [31:0]  reg_rdata,

    // TEST ACCESS PORT
    input  logic         tck,
    // The TAP takes trst_n asynchronously and a core_clk synchronizer samples it to refuse BIST requests.
    /* verilator lint_off SYNCASYNCNET */
    input  logic         trst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic         tms,
    input  logic         tdi,
    output logic         tdo,

    // SCAN
    input  logic         test_mode,
    input  logic         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0]  scan_in,           // chains are stitched after placement
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0]  scan_out
);

    // Macro order on the BIST buses
    localparam int TONE0 = 0;
    localparam int QPSK0 = 2;
    localparam int QAM16_0 = 4;
    localparam int QAM64_0 = 6;
    localparam int LLH0 = 8;

    // RESETS
    logic core_rst;
    logic core_rst_sync;
    logic reg_rst;
    logic reg_rst_sync;
    logic reg_rst_core;
    logic trst_released;
    logic trst_core;

    // CLOCKS
    logic whiten_clk;
    logic lanes_clk;
    logic posterior_clk;
    logic combiner_clk;
    logic bist_clk;
    logic whiten_clock_en;
    logic lanes_clock_en;
    logic posterior_clock_en;
    logic combiner_clock_en;

    // STREAM BUFFERS
    logic         re_head_valid;
    logic         re_head_last;
    logic         re_head_slot;
    logic [2:0]   re_head_pair;
    logic [159:0] re_head_data;
    logic         re_pop;
    logic         wm_head_valid;
    logic [1:0]   wm_head_carrier;
    logic         wm_head_slot;
    logic [2:0]   wm_head_pair;
    logic [63:0]  wm_head_data;
    logic         wm_pop;
    logic         llr_in_valid;
    logic         llr_in_ready;
    logic [63:0]  llr_in_data;
    logic         llr_buffer_valid;
    logic         re_buffer_ready;
    logic         wm_buffer_ready;

    // SEQUENCER
    logic         wm_load;
    logic         re_take;
    logic [7:0]   re_index;
    logic         re_bank;
    logic         seq_tone_ce;
    logic         seq_tone_bank;
    logic [7:0]   seq_tone_addr;
    logic         tone_select;
    logic         issue_valid;
    logic         issue_new_re;
    logic [1:0]   issue_hyp;
    logic [3:0]   issue_cycle;
    logic         issue_hyp_last;
    logic         issue_re_last;
    logic [2:0]   issue_mask;
    logic [7:0]   issue_index;
    logic         issue_bank;
    logic         post_start;
    logic         post_bank;
    logic [8:0]   post_count;
    logic [1:0]   post_mode;
    logic         comb_start;
    logic         comb_bank;
    logic [8:0]   comb_count;
    logic [7:0]   comb_slot0_count;
    logic [1:0]   comb_carrier;
    logic [7:0]   comb_scale;
    logic [41:0]  comb_prior;
    logic [4:0]   error_set;
    logic         re_taken;
    logic         pair_done;
    logic         sequencer_empty;
    logic         sequencer_idle;

    // WHITENING
    logic         whiten_ready;
    logic         whiten_busy;
    logic         whiten_tone_ce;
    logic         whiten_tone_bank;
    logic [7:0]   whiten_tone_addr;
    logic [127:0] whiten_tone_wdata;

    // LANES AND TREE
    logic [127:0]           tone_rdata;
    logic                   lane_valid;
    logic [1:0]             lane_hyp;
    logic [3:0]             lane_cycle;
    logic [63:0]            lane_z;
    logic [67:0]            lane_r22h;
    logic [67:0]            lane_r12h_re;
    logic [67:0]            lane_r12h_im;
    logic [33:0]            lane_step;
    logic [67:0]            lane_level;
    logic                   tree_valid;
    logic [1:0]             tree_hyp;
    logic [3:0]             tree_cycle;
    logic                   tree_hyp_last;
    logic                   tree_re_last;
    logic [2:0]             tree_mask;
    logic [7:0]             tree_index;
    logic                   tree_bank;
    logic                   lane_input_busy;
    logic [LANES*182-1:0]   lane_metrics;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [LANES-1:0]       point_valid;    // read by the lane testbench only
    /* verilator lint_on UNUSEDSIGNAL */
    logic [2:0]             tree_metric_ce;
    logic [23:0]            tree_metric_addr;
    logic [383:0]           tree_metric_wdata;
    logic                   tree_metric_bank;
    logic                   tree_llh_ce;
    logic                   tree_llh_bank;
    logic [7:0]             tree_llh_addr;
    logic [63:0]            tree_llh_wdata;
    logic                   tree_busy;

    // POSTERIOR AND COMBINER
    logic         post_llh_ce;
    logic         post_llh_bank;
    logic [7:0]   post_llh_addr;
    logic [63:0]  post_llh_rdata;
    logic         post_done;
    logic [41:0]  prior0;
    logic [41:0]  prior1;
    logic         post_busy;
    logic         comb_llh_ce;
    logic         comb_llh_bank;
    logic [7:0]   comb_llh_addr;
    logic [63:0]  comb_llh_rdata;
    logic [2:0]   comb_metric_ce;
    logic         comb_metric_bank;
    logic [7:0]   comb_metric_addr;
    logic [383:0] comb_metric_rdata;
    logic         comb_done;
    logic         comb_busy;

    // REGISTERS, TAP AND BIST
    logic [39:0]  carrier_cfg;
    logic         mbist_request_toggle;
    logic [1:0]   mbist_session;
    logic [15:0]  mbist_status;
    logic         bist_active;
    logic         bist_clock_enable;
    logic         bist_hold;
    logic         bist_stream_hold;
    logic         streams_idle;
    logic [9:0]   bist_ce;
    logic         bist_we;
    logic [7:0]   bist_addr;
    logic         bist_ones;
    logic         bist_compare;
    logic         bist_expect_ones;
    logic         bist_clear;
    logic [9:0]   macro_fail;

    // MEMORY REQUESTS
    logic         tone_ce [2];
    logic         tone_we [2];
    logic [7:0]   tone_addr [2];
    logic [127:0] tone_rd [2];
    logic         metric_ce [3][2];
    logic         metric_we [3][2];
    logic [7:0]   metric_addr [3][2];
    logic [127:0] metric_rd [3][2];
    logic         llh_ce [2];
    logic         llh_we [2];
    logic [7:0]   llh_addr [2];
    logic [63:0]  llh_rd [2];

    assign scan_out = 16'd0;

    // MEMORY TEST SELECT
    // The scan test setup holds test_mode high and the TAP in reset. test_mode alone does not select the SRAM test
    // registers, since a test-mode register reset may come while traffic runs with the TAP out of reset.
    logic mem_test_select;
    assign mem_test_select = test_mode & ~trst_n;

    // RESET SYNCHRONIZERS
    mld_reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_n_in  (core_rst_n),
        .test_mode (test_mode),
        .rst_out   (core_rst),
        .rst_sync  (core_rst_sync)
    );

    mld_reset_sync u_reg_reset (
        .clk       (reg_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out   (reg_rst),
        .rst_sync  (reg_rst_sync)
    );

    mld_reset_sync u_reg_reset_core (
        .clk       (core_clk),
        .rst_n_in  (reg_rst_n),
        .test_mode (test_mode),
        .rst_out   (reg_rst_core),
        .rst_sync  ()
    );

    // trst_n only refuses BIST requests here, so it needs no test-mode bypass, and scan sets the synchronizer.
    mld_sync #(
        .WIDTH(1)
    ) u_trst_core (
        .clk(core_clk),
        .rst(1'b0),
        .d  (trst_n),
        .q  (trst_released)
    );

    assign trst_core = ~trst_released;

    // BLOCK-LEVEL CLOCK GATES
    // Each gate is held open by the core reset so that every register behind it sees reset edges.
    mld_clock_gate u_cg_whiten (
        .clk         (core_clk),
        .enable      (whiten_clock_en | core_rst),
        .test_enable (scan_en),
        .gated_clk   (whiten_clk)
    );

    mld_clock_gate u_cg_lanes (
        .clk         (core_clk),
        .enable      (lanes_clock_en | core_rst),
        .test_enable (scan_en),
        .gated_clk   (lanes_clk)
    );

    mld_clock_gate u_cg_posterior (
        .clk         (core_clk),
        .enable      (posterior_clock_en | core_rst),
        .test_enable (scan_en),
        .gated_clk   (posterior_clk)
    );

    mld_clock_gate u_cg_combiner (
        .clk         (core_clk),
        .enable      (combiner_clock_en | core_rst),
        .test_enable (scan_en),
        .gated_clk   (combiner_clk)
    );

    mld_clock_gate u_cg_bist (
        .clk         (core_clk),
        .enable      (bist_clock_enable | core_rst),
        .test_enable (scan_en),
        .gated_clk   (bist_clk)
    );

    // STREAM BUFFERS
    mld_skid #(
        .WIDTH (165)
    ) u_re_buffer (
        .clk       (core_clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .hold      (bist_stream_hold),
        .in_valid  (re_valid),
        .in_ready  (re_buffer_ready),
        .in_data   ({re_pair, re_slot, re_last, re_data}),
        .out_valid (re_head_valid),
        .out_ready (re_pop),
        .out_data  ({re_head_pair, re_head_slot, re_head_last, re_head_data})
    );

    mld_skid #(
        .WIDTH (70)
    ) u_wm_buffer (
        .clk       (core_clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .hold      (bist_stream_hold),
        .in_valid  (wm_valid),
        .in_ready  (wm_buffer_ready),
        .in_data   ({wm_pair, wm_slot, wm_carrier, wm_data}),
        .out_valid (wm_head_valid),
        .out_ready (wm_pop),
        .out_data  ({wm_head_pair, wm_head_slot, wm_head_carrier, wm_head_data})
    );

    mld_skid #(
        .WIDTH (64)
    ) u_llr_buffer (
        .clk       (core_clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .hold      (bist_stream_hold),
        .in_valid  (llr_in_valid),
        .in_ready  (llr_in_ready),
        .in_data   (llr_in_data),
        .out_valid (llr_buffer_valid),
        .out_ready (llr_ready),
        .out_data  (llr_data)
    );

    // PORT HANDSHAKES
    // The synchronized core reset rises one edge before it clears the buffers, and it blocks the handshakes at
    // once, so that the third core_clk edge of a reset already samples them low. In test mode the pin clears the
    // buffers directly, and the handshakes open two edges after its release.
    assign re_ready = re_buffer_ready & ~core_rst_sync;
    assign wm_ready = wm_buffer_ready & ~core_rst_sync;
    assign llr_valid = llr_buffer_valid & ~core_rst_sync;

    // A BIST request is taken only with nothing in the buffers, the framing or the banks, and with no transfer at
    // the deciding edge itself.
    assign streams_idle = sequencer_idle & ~(re_valid & re_ready) & ~(wm_valid & wm_ready);

    // SEQUENCER
    mld_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk                (core_clk),
        .rst                (core_rst),
        .bist_hold          (bist_hold),
        .carrier_cfg        (carrier_cfg),
        .re_head_valid      (re_head_valid),
        .re_head_last       (re_head_last),
        .re_head_slot       (re_head_slot),
        .re_head_pair       (re_head_pair),
        .re_pop             (re_pop),
        .wm_head_valid      (wm_head_valid),
        .wm_head_carrier    (wm_head_carrier),
        .wm_head_slot       (wm_head_slot),
        .wm_head_pair       (wm_head_pair),
        .wm_pop             (wm_pop),
        .wm_load            (wm_load),
        .re_take            (re_take),
        .re_index           (re_index),
        .re_bank            (re_bank),
        .whiten_ready       (whiten_ready),
        .whiten_busy        (whiten_busy),
        .tone_write_ce      (whiten_tone_ce),
        .tone_write_bank    (whiten_tone_bank),
        .tone_read_ce       (seq_tone_ce),
        .tone_read_bank     (seq_tone_bank),
        .tone_read_addr     (seq_tone_addr),
        .issue_valid        (issue_valid),
        .issue_new_re       (issue_new_re),
        .issue_hyp          (issue_hyp),
        .issue_cycle        (issue_cycle),
        .issue_hyp_last     (issue_hyp_last),
        .issue_re_last      (issue_re_last),
        .issue_mask         (issue_mask),
        .issue_index        (issue_index),
        .issue_bank         (issue_bank),
        .lanes_busy         (tree_busy),
        .metric_write_ce    (tree_metric_ce),
        .metric_write_bank  (tree_metric_bank),
        .llh_write_ce       (tree_llh_ce),
        .llh_write_bank     (tree_llh_bank),
        .post_start         (post_start),
        .post_bank          (post_bank),
        .post_count         (post_count),
        .post_mode          (post_mode),
        .post_done          (post_done),
        .post_busy          (post_busy),
        .prior0             (prior0),
        .prior1             (prior1),
        .comb_start         (comb_start),
        .comb_bank          (comb_bank),
        .comb_count         (comb_count),
        .comb_slot0_count   (comb_slot0_count),
        .comb_carrier       (comb_carrier),
        .comb_scale         (comb_scale),
        .comb_prior         (comb_prior),
        .comb_done          (comb_done),
        .comb_busy          (comb_busy),
        .llr_buffer_valid   (llr_buffer_valid),
        .llr_last_accept    (llr_valid & llr_ready & llr_data[51]),
        .whiten_clock_en    (whiten_clock_en),
        .lanes_clock_en     (lanes_clock_en),
        .posterior_clock_en (posterior_clock_en),
        .combiner_clock_en  (combiner_clock_en),
        .error_set          (error_set),
        .re_taken           (re_taken),
        .pair_done          (pair_done),
        .empty              (sequencer_empty),
        .idle               (sequencer_idle)
    );

    // WHITENING
    mld_whiten #(
        .LANES (LANES)
    ) u_whiten (
        .clk        (whiten_clk),
        .rst        (core_rst),
        .scan_en    (scan_en),
        .wm_data    (wm_head_data),
        .wm_load    (wm_load),
        .re_data    (re_head_data),
        .re_take    (re_take),
        .re_index   (re_index),
        .re_bank    (re_bank),
        .ready      (whiten_ready),
        .busy       (whiten_busy),
        .tone_ce    (whiten_tone_ce),
        .tone_bank  (whiten_tone_bank),
        .tone_addr  (whiten_tone_addr),
        .tone_wdata (whiten_tone_wdata)
    );

    // LANES AND TREE
    mld_lane_input u_lane_input (
        .clk            (lanes_clk),
        .rst            (core_rst),
        .scan_en        (scan_en),
        .issue_valid    (issue_valid),
        .issue_new_re   (issue_new_re),
        .issue_hyp      (issue_hyp),
        .issue_cycle    (issue_cycle),
        .issue_hyp_last (issue_hyp_last),
        .issue_re_last  (issue_re_last),
        .issue_mask     (issue_mask),
        .issue_index    (issue_index),
        .issue_bank     (issue_bank),
        .tone_rdata     (tone_rdata),
        .lane_valid     (lane_valid),
        .lane_hyp       (lane_hyp),
        .lane_cycle     (lane_cycle),
        .lane_z         (lane_z),
        .lane_r22h      (lane_r22h),
        .lane_r12h_re   (lane_r12h_re),
        .lane_r12h_im   (lane_r12h_im),
        .lane_step      (lane_step),
        .lane_level     (lane_level),
        .tree_valid     (tree_valid),
        .tree_hyp       (tree_hyp),
        .tree_cycle     (tree_cycle),
        .tree_hyp_last  (tree_hyp_last),
        .tree_re_last   (tree_re_last),
        .tree_mask      (tree_mask),
        .tree_index     (tree_index),
        .tree_bank      (tree_bank),
        .busy           (lane_input_busy)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : u_lane
        mld_lane #(
            .LANE  (lane),
            .LANES (LANES)
        ) u_unit (
            .clk          (lanes_clk),
            .rst          (core_rst),
            .scan_en      (scan_en),
            .lane_valid   (lane_valid),
            .lane_hyp     (lane_hyp),
            .lane_cycle   (lane_cycle),
            .lane_z       (lane_z),
            .lane_r22h    (lane_r22h),
            .lane_r12h_re (lane_r12h_re),
            .lane_r12h_im (lane_r12h_im),
            .lane_step    (lane_step),
            .lane_level   (lane_level),
            .metrics      (lane_metrics[182 * lane +: 182]),
            .point_valid  (point_valid[lane])
        );
    end

    mld_logsum_tree #(
        .LANES (LANES)
    ) u_tree (
        .clk           (lanes_clk),
        .rst           (core_rst),
        .scan_en       (scan_en),
        .lane_metrics  (lane_metrics),
        .tree_valid    (tree_valid),
        .tree_hyp      (tree_hyp),
        .tree_cycle    (tree_cycle),
        .tree_hyp_last (tree_hyp_last),
        .tree_re_last  (tree_re_last),
        .tree_mask     (tree_mask),
        .tree_index    (tree_index),
        .tree_bank     (tree_bank),
        .lane_busy     (lane_input_busy),
        .metric_ce     (tree_metric_ce),
        .metric_addr   (tree_metric_addr),
        .metric_wdata  (tree_metric_wdata),
        .metric_bank   (tree_metric_bank),
        .llh_ce        (tree_llh_ce),
        .llh_bank      (tree_llh_bank),
        .llh_addr      (tree_llh_addr),
        .llh_wdata     (tree_llh_wdata),
        .busy          (tree_busy)
    );

    // POSTERIOR
    mld_posterior u_posterior (
        .clk       (posterior_clk),
        .rst       (core_rst),
        .scan_en   (scan_en),
        .start     (post_start),
        .bank      (post_bank),
        .count     (post_count),
        .mode      (post_mode),
        .llh_ce    (post_llh_ce),
        .llh_bank  (post_llh_bank),
        .llh_addr  (post_llh_addr),
        .llh_rdata (post_llh_rdata),
        .done      (post_done),
        .prior0    (prior0),
        .prior1    (prior1),
        .busy      (post_busy)
    );

    // COMBINER
    mld_combiner #(
        .LANES (LANES)
    ) u_combiner (
        .clk          (combiner_clk),
        .rst          (core_rst),
        .scan_en      (scan_en),
        .start        (comb_start),
        .bank         (comb_bank),
        .count        (comb_count),
        .slot0_count  (comb_slot0_count),
        .carrier      (comb_carrier),
        .scale        (comb_scale),
        .prior        (comb_prior),
        .llh_ce       (comb_llh_ce),
        .llh_bank     (comb_llh_bank),
        .llh_addr     (comb_llh_addr),
        .llh_rdata    (comb_llh_rdata),
        .metric_ce    (comb_metric_ce),
        .metric_bank  (comb_metric_bank),
        .metric_addr  (comb_metric_addr),
        .metric_rdata (comb_metric_rdata),
        .out_valid    (llr_in_valid),
        .out_ready    (llr_in_ready),
        .out_data     (llr_in_data),
        .done         (comb_done),
        .busy         (comb_busy)
    );

    // MEMORY REQUESTS
    // Requests are AND-OR merged per macro. The sequencer never gives one bank to two units, so at most one term is live.
    for (genvar bank = 0; bank < 2; bank++) begin : g_requests
        logic tone_write;
        logic tone_read;
        logic llh_write;
        logic llh_post;
        logic llh_comb;

        assign tone_write = whiten_tone_ce & (whiten_tone_bank == bank[0]);
        assign tone_read = seq_tone_ce & (seq_tone_bank == bank[0]);
        assign tone_ce[bank] = tone_write | tone_read;
        assign tone_we[bank] = tone_write;
        assign tone_addr[bank] = ({8{tone_write}} & whiten_tone_addr) | ({8{tone_read}} & seq_tone_addr);

        for (genvar hyp = 0; hyp < 3; hyp++) begin : g_hyp
            logic metric_write;
            logic metric_read;

            assign metric_write = tree_metric_ce[hyp] & (tree_metric_bank == bank[0]);
            assign metric_read = comb_metric_ce[hyp] & (comb_metric_bank == bank[0]);
            assign metric_ce[hyp][bank] = metric_write | metric_read;
            assign metric_we[hyp][bank] = metric_write;
            assign metric_addr[hyp][bank] = ({8{metric_write}} & tree_metric_addr[8 * hyp +: 8])
                                          | ({8{metric_read}} & comb_metric_addr);
        end

        assign llh_write = tree_llh_ce & (tree_llh_bank == bank[0]);
        assign llh_post = post_llh_ce & (post_llh_bank == bank[0]);
        assign llh_comb = comb_llh_ce & (comb_llh_bank == bank[0]);
        assign llh_ce[bank] = llh_write | llh_post | llh_comb;
        assign llh_we[bank] = llh_write;
        assign llh_addr[bank] = ({8{llh_write}} & tree_llh_addr) | ({8{llh_post}} & post_llh_addr)
                              | ({8{llh_comb}} & comb_llh_addr);
    end

    // READ DATA SELECT
    // Tone data returns in the cycle after the read, so its bank select is registered with the request.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            tone_select <= 1'b0;
        end else if (seq_tone_ce) begin
            tone_select <= seq_tone_bank;
        end
    end

    assign tone_rdata = tone_rd[tone_select];
    assign post_llh_rdata = llh_rd[post_llh_bank];
    assign comb_llh_rdata = llh_rd[comb_llh_bank];
    for (genvar hyp = 0; hyp < 3; hyp++) begin : g_metric_read
        assign comb_metric_rdata[128 * hyp +: 128] = metric_rd[hyp][comb_metric_bank];
    end

    // TONE BUFFER
    mld_sram_256x128 u_tone_bank0 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (tone_ce[0]),
        .we               (tone_we[0]),
        .addr             (tone_addr[0]),
        .wdata            (whiten_tone_wdata),
        .rdata            (tone_rd[0]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[TONE0]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[TONE0])
    );

    mld_sram_256x128 u_tone_bank1 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (tone_ce[1]),
        .we               (tone_we[1]),
        .addr             (tone_addr[1]),
        .wdata            (whiten_tone_wdata),
        .rdata            (tone_rd[1]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[TONE0 + 1]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[TONE0 + 1])
    );

    // METRIC BUFFER
    mld_sram_256x128 u_metric_qpsk_bank0 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (metric_ce[0][0]),
        .we               (metric_we[0][0]),
        .addr             (metric_addr[0][0]),
        .wdata            (tree_metric_wdata[127:0]),
        .rdata            (metric_rd[0][0]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[QPSK0]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[QPSK0])
    );

    mld_sram_256x128 u_metric_qpsk_bank1 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (metric_ce[0][1]),
        .we               (metric_we[0][1]),
        .addr             (metric_addr[0][1]),
        .wdata            (tree_metric_wdata[127:0]),
        .rdata            (metric_rd[0][1]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[QPSK0 + 1]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[QPSK0 + 1])
    );

    mld_sram_256x128 u_metric_16qam_bank0 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (metric_ce[1][0]),
        .we               (metric_we[1][0]),
        .addr             (metric_addr[1][0]),
        .wdata            (tree_metric_wdata[255:128]),
        .rdata            (metric_rd[1][0]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[QAM16_0]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[QAM16_0])
    );

    mld_sram_256x128 u_metric_16qam_bank1 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (metric_ce[1][1]),
        .we               (metric_we[1][1]),
        .addr             (metric_addr[1][1]),
        .wdata            (tree_metric_wdata[255:128]),
        .rdata            (metric_rd[1][1]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[QAM16_0 + 1]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[QAM16_0 + 1])
    );

    mld_sram_256x128 u_metric_64qam_bank0 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (metric_ce[2][0]),
        .we               (metric_we[2][0]),
        .addr             (metric_addr[2][0]),
        .wdata            (tree_metric_wdata[383:256]),
        .rdata            (metric_rd[2][0]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[QAM64_0]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[QAM64_0])
    );

    mld_sram_256x128 u_metric_64qam_bank1 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (metric_ce[2][1]),
        .we               (metric_we[2][1]),
        .addr             (metric_addr[2][1]),
        .wdata            (tree_metric_wdata[383:256]),
        .rdata            (metric_rd[2][1]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[QAM64_0 + 1]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[QAM64_0 + 1])
    );

    // LIKELIHOOD BUFFER
    mld_sram_256x64 u_llh_bank0 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (llh_ce[0]),
        .we               (llh_we[0]),
        .addr             (llh_addr[0]),
        .wdata            (tree_llh_wdata),
        .rdata            (llh_rd[0]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[LLH0]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[LLH0])
    );

    mld_sram_256x64 u_llh_bank1 (
        .clk              (core_clk),
        .rst              (core_rst),
        .scan_en          (scan_en),
        .test_select      (mem_test_select),
        .ce               (llh_ce[1]),
        .we               (llh_we[1]),
        .addr             (llh_addr[1]),
        .wdata            (tree_llh_wdata),
        .rdata            (llh_rd[1]),
        .bist_active      (bist_active),
        .bist_ce          (bist_ce[LLH0 + 1]),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .bist_fail        (macro_fail[LLH0 + 1])
    );

    // MEMORY BIST
    mld_mbist u_mbist (
        .clk              (bist_clk),
        .free_clk         (core_clk),
        .rst              (core_rst),
        .request_toggle   (mbist_request_toggle),
        .session          (mbist_session),
        .trst_core        (trst_core),
        .streams_idle     (streams_idle),
        .bist_active      (bist_active),
        .clock_enable     (bist_clock_enable),
        .hold             (bist_hold),
        .stream_hold      (bist_stream_hold),
        .bist_ce          (bist_ce),
        .bist_we          (bist_we),
        .bist_addr        (bist_addr),
        .bist_ones        (bist_ones),
        .bist_compare     (bist_compare),
        .bist_expect_ones (bist_expect_ones),
        .bist_clear       (bist_clear),
        .macro_fail       (macro_fail),
        .status           (mbist_status)
    );

    // REGISTER FILE
    mld_regs u_regs (
        .reg_clk      (reg_clk),
        .reg_rst      (reg_rst),
        .reg_rst_sync (reg_rst_sync),
        .core_clk     (core_clk),
        .core_rst     (core_rst),
        .reg_rst_core (reg_rst_core),
        .reg_req      (reg_req),
        .reg_write    (reg_write),
        .reg_addr     (reg_addr),
        .reg_wdata    (reg_wdata),
        .reg_ack      (reg_ack),
        .reg_rdata    (reg_rdata),
        .carrier_cfg  (carrier_cfg),
        .error_set    (error_set),
        .re_taken     (re_taken),
        .pair_done    (pair_done),
        .status       ({~sequencer_empty, bist_active, bist_hold}),
        .bist_status  (mbist_status)
    );

    // TEST ACCESS PORT
    mld_tap u_tap (
        .tck                  (tck),
        .trst_n               (trst_n),
        .tms                  (tms),
        .tdi                  (tdi),
        .tdo                  (tdo),
        .mbist_request_toggle (mbist_request_toggle),
        .mbist_session        (mbist_session),
        .mbist_status         (mbist_status)
    );

endmodule
