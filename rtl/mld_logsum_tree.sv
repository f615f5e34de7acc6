// Log-sum tree over the lanes, per-hypothesis accumulation and the metric and likelihood writes.
module mld_logsum_tree #(
    parameter int LANES = 8,
    parameter int GATE_FLOPS = 32          // flops per leaf clock gate
) (
    input  logic                 clk,
    input  logic                 rst,
    input  logic                 scan_en,

    input  logic [LANES*182-1:0] lane_metrics,
    input  logic                 tree_valid,
    input  logic [1:0]           tree_hyp,
    input  logic [3:0]           tree_cycle,
    input  logic                 tree_hyp_last,
    input  logic                 tree_re_last,
    input  logic [2:0]           tree_mask,
    input  logic [7:0]           tree_index,
    input  logic                 tree_bank,
    input  logic                 lane_busy,

    output logic [2:0]           metric_ce,
    output logic [23:0]          metric_addr,
    output logic [383:0]         metric_wdata,
    output logic                 metric_bank,
    output logic                 llh_ce,
    output logic                 llh_bank,
    output logic [7:0]           llh_addr,
    output logic [63:0]          llh_wdata,
    output logic                 busy
);

    localparam int METRICS = 13;
    localparam int NODE_BITS = 14 * METRICS;
    localparam logic [13:0] INF = 14'h3fff;
    localparam logic [9:0] DELTA_MAX = 10'd1023;

    typedef struct packed {
        logic [1:0] hyp;
        logic [3:0] cycle;
        logic       hyp_last;
        logic       re_last;
        logic [2:0] mask;
        logic [7:0] index;
        logic       bank;
    } sideband_t;

    typedef struct packed {
        logic [1:0] hyp;
        logic       re_last;
        logic [2:0] mask;
        logic [7:0] index;
        logic       bank;
    } result_t;

    typedef struct packed {
        logic         bank;
        logic [7:0]   index;
        logic [119:0] offsets;
    } metric_word_t;

    typedef struct packed {
        logic        bank;
        logic [7:0]  index;
        logic [47:0] likelihoods;
    } likelihood_word_t;

    // TREE SHAPE
    function automatic int node_count(int level);
        int count;
        count = LANES;
        for (int l = 0; l < level; l++) begin
            count = (count + 1) / 2;
        end
        return count;
    endfunction

    function automatic int level_count();
        int levels;
        int count;
        levels = 0;
        count = LANES;
        while (count > 1) begin
            count = (count + 1) / 2;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_count();
    localparam int SIDE_BITS = $bits(sideband_t);

    // REGISTER GROUPS
    // One group per tree level, then the two partial sums, the merge and the write staging.
    localparam int ACC_EVEN = LEVELS;
    localparam int ACC_ODD = LEVELS + 1;
    localparam int ACC_SIDE = LEVELS + 2;
    localparam int MERGED = LEVELS + 3;
    localparam int METRIC = LEVELS + 4;
    localparam int LIKELIHOOD = LEVELS + 5;
    localparam int HOLD = LEVELS + 6;
    localparam int GROUPS = LEVELS + 9;

    function automatic int group_bits(int group);
        if (group < LEVELS) begin
            return node_count(group + 1) * NODE_BITS + SIDE_BITS;
        end
        if (group == ACC_EVEN || group == ACC_ODD) begin
            return NODE_BITS;
        end
        if (group == ACC_SIDE) begin
            return $bits(result_t) + 1;
        end
        if (group == MERGED) begin
            return NODE_BITS + $bits(result_t);
        end
        if (group == METRIC) begin
            return $bits(metric_word_t);
        end
        if (group == LIKELIHOOD) begin
            return $bits(likelihood_word_t);
        end
        return 14;
    endfunction

    function automatic int group_offset(int group);
        int offset;
        offset = 0;
        for (int g = 0; g < group; g++) begin
            offset += group_bits(g);
        end
        return offset;
    endfunction

    localparam int TOTAL_BITS = group_offset(GROUPS);

    wire  [TOTAL_BITS-1:0] data_d;
    wire  [TOTAL_BITS-1:0] data_q;
    logic [GROUPS-1:0] group_enable;

    // VALID AND CONTROL
    logic [LEVELS:1] level_valid_q;
    logic [LEVELS:0] level_valid;
    logic root_valid;
    logic merge_valid;
    logic write_valid;
    logic open;
    sideband_t root_side;

    assign level_valid = {level_valid_q, tree_valid};
    assign root_valid = level_valid[LEVELS];

    always_ff @(posedge clk) begin
        if (rst) begin
            level_valid_q <= '0;
            merge_valid <= 1'b0;
            write_valid <= 1'b0;
            open <= 1'b0;
        end else begin
            level_valid_q <= level_valid[LEVELS-1:0];
            merge_valid <= root_valid & root_side.hyp_last;
            write_valid <= merge_valid;
            if (root_valid) begin
                open <= ~root_side.hyp_last;
            end
        end
    end

    // TREE LEVELS
    // Pairs (0,1), (2,3) and so on at each level; an odd last node passes to the next level unchanged.
    wire  [LANES*NODE_BITS-1:0] level_value [LEVELS+1];
    wire  [SIDE_BITS-1:0] level_side [LEVELS+1];

    assign level_value[0] = lane_metrics;
    assign level_side[0] = {tree_hyp, tree_cycle, tree_hyp_last, tree_re_last, tree_mask, tree_index, tree_bank};

    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int BELOW = node_count(level - 1);
        localparam int COUNT = node_count(level);
        localparam int LOW = group_offset(level - 1);
        wire [COUNT*NODE_BITS-1:0] sums;

        for (genvar node = 0; node < COUNT; node++) begin : g_node
            if (2 * node + 1 < BELOW) begin : g_pair
                for (genvar k = 0; k < METRICS; k++) begin : g_metric
                    mld_lse u_lse (
                        .a   (level_value[level-1][2 * node * NODE_BITS + 14 * k +: 14]),
                        .b   (level_value[level-1][(2 * node + 1) * NODE_BITS + 14 * k +: 14]),
                        .sum (sums[node * NODE_BITS + 14 * k +: 14])
                    );
                end
            end else begin : g_pass
                assign sums[node * NODE_BITS +: NODE_BITS] = level_value[level-1][2 * node * NODE_BITS +: NODE_BITS];
            end
        end

        assign group_enable[level-1] = level_valid[level-1] | rst;
        assign data_d[LOW +: COUNT * NODE_BITS + SIDE_BITS] = {level_side[level-1], sums};
        assign level_side[level] = data_q[LOW + COUNT * NODE_BITS +: SIDE_BITS];
        assign level_value[level] = {{(LANES - COUNT) * NODE_BITS{1'b1}}, data_q[LOW +: COUNT * NODE_BITS]};
    end

    assign root_side = level_side[LEVELS];

    // ACCUMULATION AND MERGE
    // Even and odd cycles of a hypothesis go to separate partial sums, so each recurrence has two cycles.
    // The merge borrows the accumulating adders in the cycle after a hypothesis ends, when the root holds
    // at most a cycle 0, which only loads.
    logic [NODE_BITS-1:0] root_value;
    logic [NODE_BITS-1:0] acc_even;
    logic [NODE_BITS-1:0] acc_odd;
    logic [NODE_BITS-1:0] left;
    logic [NODE_BITS-1:0] right;
    wire  [NODE_BITS-1:0] combined;
    logic parity;
    logic first;
    result_t acc_side_d;
    result_t acc_side;
    logic odd_used;
    logic [NODE_BITS-1:0] merged;
    result_t merged_side;

    assign root_value = level_value[LEVELS][NODE_BITS-1:0];
    assign parity = root_side.cycle[0];
    assign first = root_side.cycle[3:1] == 3'd0;

    // A hypothesis of one cycle never wrote its odd sum, which then counts as empty.
    always_comb begin
        if (merge_valid) begin
            left = acc_even;
            right = odd_used ? acc_odd : {METRICS{INF}};
        end else begin
            left = parity ? acc_odd : acc_even;
            right = root_value;
        end
    end

    for (genvar k = 0; k < METRICS; k++) begin : g_combine
        mld_lse u_lse (
            .a   (left[14 * k +: 14]),
            .b   (right[14 * k +: 14]),
            .sum (combined[14 * k +: 14])
        );
    end

    assign acc_side_d.hyp = root_side.hyp;
    assign acc_side_d.re_last = root_side.re_last;
    assign acc_side_d.mask = root_side.mask;
    assign acc_side_d.index = root_side.index;
    assign acc_side_d.bank = root_side.bank;

    assign group_enable[ACC_EVEN] = (root_valid & ~parity) | rst;
    assign group_enable[ACC_ODD] = (root_valid & parity) | rst;
    assign group_enable[ACC_SIDE] = (root_valid & root_side.hyp_last) | rst;
    assign data_d[group_offset(ACC_EVEN) +: NODE_BITS] = first ? root_value : combined;
    assign data_d[group_offset(ACC_ODD) +: NODE_BITS] = first ? root_value : combined;
    assign data_d[group_offset(ACC_SIDE) +: $bits(result_t) + 1] = {acc_side_d, root_side.cycle != 4'd0};
    assign acc_even = data_q[group_offset(ACC_EVEN) +: NODE_BITS];
    assign acc_odd = data_q[group_offset(ACC_ODD) +: NODE_BITS];
    assign {acc_side, odd_used} = data_q[group_offset(ACC_SIDE) +: $bits(result_t) + 1];

    assign group_enable[MERGED] = merge_valid | rst;
    assign data_d[group_offset(MERGED) +: NODE_BITS + $bits(result_t)] = {acc_side, combined};
    assign {merged_side, merged} = data_q[group_offset(MERGED) +: NODE_BITS + $bits(result_t)];

    // CLASS LIKELIHOOD AND OFFSETS
    logic [13:0] best;
    logic [13:0] log_points;
    logic [14:0] likelihood_sum;
    logic [13:0] likelihood;
    logic [119:0] offsets;

    assign best = merged[14 * 12 +: 14];

    always_comb begin
        case (merged_side.hyp)
            2'd0: log_points = 14'd11;
            2'd1: log_points = 14'd22;
            default: log_points = 14'd33;
        endcase
    end

    assign likelihood_sum = {1'b0, best} + {1'b0, log_points};
    assign likelihood = best == INF || likelihood_sum > 15'(INF) ? INF : likelihood_sum[13:0];

    for (genvar k = 0; k < 12; k++) begin : g_offset
        logic [13:0] metric;
        logic [14:0] excess;
        assign metric = merged[14 * k +: 14];
        assign excess = {1'b0, metric} - {1'b0, best};
        always_comb begin
            if (metric == INF || best == INF) begin
                offsets[10 * k +: 10] = DELTA_MAX;
            end else if (excess[14]) begin
                offsets[10 * k +: 10] = 10'd0;
            end else if (excess[13:10] != 4'd0) begin
                offsets[10 * k +: 10] = DELTA_MAX;
            end else begin
                offsets[10 * k +: 10] = excess[9:0];
            end
        end
    end

    // WRITE STAGING
    // Likelihoods of earlier classes wait in their own registers until the RE's last class is merged.
    // The last class bypasses its register, and the next RE cannot write any class before that cycle.
    metric_word_t metric_word_d;
    metric_word_t metric_word;
    likelihood_word_t likelihood_word_d;
    likelihood_word_t likelihood_word;
    logic [2:0][13:0] held;
    logic [2:0] write_class;

    assign write_class = {merged_side.hyp == 2'd2, merged_side.hyp == 2'd1, merged_side.hyp == 2'd0};

    assign metric_word_d.bank = merged_side.bank;
    assign metric_word_d.index = merged_side.index;
    assign metric_word_d.offsets = offsets;

    assign likelihood_word_d.bank = merged_side.bank;
    assign likelihood_word_d.index = merged_side.index;
    for (genvar c = 0; c < 3; c++) begin : g_class
        assign likelihood_word_d.likelihoods[16 * c +: 16] = {2'd0, ~merged_side.mask[c] ? INF :
                                                                    write_class[c] ? likelihood : held[c]};
        assign group_enable[HOLD + c] = (write_valid & write_class[c]) | rst;
        assign data_d[group_offset(HOLD + c) +: 14] = likelihood;
        assign held[c] = data_q[group_offset(HOLD + c) +: 14];
    end

    assign group_enable[METRIC] = write_valid | rst;
    assign group_enable[LIKELIHOOD] = (write_valid & merged_side.re_last) | rst;
    assign data_d[group_offset(METRIC) +: $bits(metric_word_t)] = metric_word_d;
    assign data_d[group_offset(LIKELIHOOD) +: $bits(likelihood_word_t)] = likelihood_word_d;
    assign metric_word = data_q[group_offset(METRIC) +: $bits(metric_word_t)];
    assign likelihood_word = data_q[group_offset(LIKELIHOOD) +: $bits(likelihood_word_t)];

    always_ff @(posedge clk) begin
        if (rst) begin
            metric_ce <= 3'd0;
            llh_ce <= 1'b0;
        end else begin
            metric_ce <= {3{write_valid}} & write_class;
            llh_ce <= write_valid & merged_side.re_last;
        end
    end

    // STAGE REGISTERS
    // Each group is cut into slices of at most GATE_FLOPS flops with a leaf gate each, so no gate needs a buffer tree.
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int GROUP_LOW = group_offset(group);
        localparam int SLICES = (group_bits(group) + GATE_FLOPS - 1) / GATE_FLOPS;
        for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
            localparam int LOW = GROUP_LOW + slice * GATE_FLOPS;
            localparam int WIDTH = group_bits(group) - slice * GATE_FLOPS < GATE_FLOPS ?
                                   group_bits(group) - slice * GATE_FLOPS : GATE_FLOPS;
            logic gated_clk;
            logic [WIDTH-1:0] stored;

            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (group_enable[group]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                stored <= data_d[LOW +: WIDTH];
            end

            assign data_q[LOW +: WIDTH] = stored;
        end
    end

    // OUTPUTS
    // The three metric macros share one staging register; metric_ce selects the macro.
    assign metric_addr = {3{metric_word.index}};
    assign metric_wdata = {3{8'd0, metric_word.offsets}};
    assign metric_bank = metric_word.bank;
    assign llh_bank = likelihood_word.bank;
    assign llh_addr = likelihood_word.index;
    assign llh_wdata = {16'd0, likelihood_word.likelihoods};

    assign busy = lane_busy | (|level_valid_q) | merge_valid | write_valid | (|metric_ce) | llh_ce | open;

    // LIKELIHOOD HOLD
    // A held class is written once per RE and read by that RE's likelihood write, never overwritten before it.
    logic [2:0] held_written;

    always_ff @(posedge clk) begin
        if (rst) begin
            held_written <= 3'd0;
        end else if (write_valid) begin
            held_written <= merged_side.re_last ? 3'd0 : held_written | write_class;
        end
    end

    likelihood_not_overwritten: assert property (@(posedge clk) disable iff (rst)
        write_valid && !merged_side.re_last |-> (held_written & write_class) == 3'd0);
    likelihood_complete: assert property (@(posedge clk) disable iff (rst)
        write_valid && merged_side.re_last |-> (held_written | write_class) == merged_side.mask);

    // HYPOTHESIS ORDER
    // Cycles of one hypothesis arrive together, starting at cycle 0, so one pair of partial sums serves all classes.
    hypothesis_starts_closed: assert property (@(posedge clk) disable iff (rst)
        root_valid && root_side.cycle == 4'd0 |-> !open);
    hypothesis_continues_open: assert property (@(posedge clk) disable iff (rst)
        root_valid && root_side.cycle != 4'd0 |-> open);
    merge_adders_free: assert property (@(posedge clk) disable iff (rst)
        merge_valid |-> !(root_valid && !first));

endmodule
