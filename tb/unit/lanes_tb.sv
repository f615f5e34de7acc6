// Unit testbench of the lane input, the metric lanes and the log-sum tree against model vectors.
module lanes_tb;

    timeunit 1ns;
    timeprecision 1ps;

    parameter int LANES = 8;

    localparam int MAX_RES = 512;
    localparam int MAX_WRITES = 3 * MAX_RES;
    localparam int POINTS [3] = '{4, 16, 64};

    logic clk = 1'b0;
    logic rst = 1'b1;
    logic scan_en = 1'b0;

    always #0.625 clk = ~clk;

    // DESIGN UNDER TEST
    logic         issue_valid;
    logic         issue_new_re;
    logic [1:0]   issue_hyp;
    logic [3:0]   issue_cycle;
    logic         issue_hyp_last;
    logic         issue_re_last;
    logic [2:0]   issue_mask;
    logic [7:0]   issue_index;
    logic         issue_bank;
    logic [127:0] tone_rdata;

    logic         lane_valid;
    logic [1:0]   lane_hyp;
    logic [3:0]   lane_cycle;
    logic [63:0]  lane_z;
    logic [67:0]  lane_r22h;
    logic [67:0]  lane_r12h_re;
    logic [67:0]  lane_r12h_im;
    logic [33:0]  lane_step;
    logic [67:0]  lane_level;
    logic         tree_valid;
    logic [1:0]   tree_hyp;
    logic [3:0]   tree_cycle;
    logic         tree_hyp_last;
    logic         tree_re_last;
    logic [2:0]   tree_mask;
    logic [7:0]   tree_index;
    logic         tree_bank;
    logic         lane_busy;

    logic [LANES*182-1:0] lane_metrics;
    logic [LANES-1:0]     point_valid;

    logic [2:0]   metric_ce;
    logic [23:0]  metric_addr;
    logic [383:0] metric_wdata;
    logic         metric_bank;
    logic         llh_ce;
    logic         llh_bank;
    logic [7:0]   llh_addr;
    logic [63:0]  llh_wdata;
    logic         busy;

    mld_lane_input u_lane_input (
        .clk            (clk),
        .rst            (rst),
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
        .busy           (lane_busy)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
        mld_lane #(
            .LANE  (lane),
            .LANES (LANES)
        ) u_lane (
            .clk          (clk),
            .rst          (rst),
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
        .clk           (clk),
        .rst           (rst),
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
        .lane_busy     (lane_busy),
        .metric_ce     (metric_ce),
        .metric_addr   (metric_addr),
        .metric_wdata  (metric_wdata),
        .metric_bank   (metric_bank),
        .llh_ce        (llh_ce),
        .llh_bank      (llh_bank),
        .llh_addr      (llh_addr),
        .llh_wdata     (llh_wdata),
        .busy          (busy)
    );

    // VECTORS
    logic [147:0] stimulus [MAX_RES];
    logic [138:0] metric_expect [MAX_WRITES];
    logic [72:0]  llh_expect [MAX_RES];
    logic [31:0]  counts [3];
    int re_count;
    int metric_count;
    int llh_count;
    int errors = 0;
    int gap_percent = 0;
    int seed = 1;

    initial begin
        string prefix;
        prefix = $sformatf("tests/cases/unit_lanes/lanes%0d_", LANES);
        $readmemh({prefix, "counts.hex"}, counts);
        $readmemh({prefix, "stimulus.hex"}, stimulus);
        $readmemh({prefix, "metric.hex"}, metric_expect);
        $readmemh({prefix, "llh.hex"}, llh_expect);
        re_count = int'(counts[0]);
        metric_count = int'(counts[1]);
        llh_count = int'(counts[2]);
        if (re_count == 0 || re_count > MAX_RES || metric_count > MAX_WRITES || llh_count != re_count) begin
            $error("vector files missing or malformed under %s", prefix);
            $finish;
        end
        void'($value$plusargs("gaps=%d", gap_percent));
        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
    end

    // ISSUE SEQUENCE
    // Hypotheses run in rising order, with random words on every input that is not qualified.
    task automatic idle_cycle();
        issue_valid <= 1'b0;
        issue_new_re <= 1'($urandom);
        issue_hyp <= 2'($urandom);
        issue_cycle <= 4'($urandom);
        issue_hyp_last <= 1'($urandom);
        issue_re_last <= 1'($urandom);
        issue_mask <= 3'($urandom);
        issue_index <= 8'($urandom);
        issue_bank <= 1'($urandom);
        tone_rdata <= {$urandom, $urandom, $urandom, $urandom};
        @(negedge clk);
    endtask

    int issued_res = 0;

    initial begin
        logic [147:0] entry;
        logic [2:0] mask;
        int first_hyp;
        int last_hyp;
        int cycles;
        idle_cycle();
        repeat (6) idle_cycle();
        rst <= 1'b0;
        repeat (3) idle_cycle();
        for (int n = 0; n < re_count; n++) begin
            entry = stimulus[n];
            mask = entry[130:128];
            repeat (int'(entry[147:140])) idle_cycle();
            first_hyp = mask[0] ? 0 : mask[1] ? 1 : 2;
            last_hyp = mask[2] ? 2 : mask[1] ? 1 : 0;
            for (int h = 0; h < 3; h++) begin
                if (mask[h]) begin
                    cycles = (POINTS[h] + LANES - 1) / LANES;
                    for (int c = 0; c < cycles; c++) begin
                        while (int'($urandom_range(99)) < gap_percent && !(h == first_hyp && c == 0)) begin
                            idle_cycle();
                        end
                        issue_valid <= 1'b1;
                        issue_new_re <= h == first_hyp && c == 0;
                        issue_hyp <= 2'(h);
                        issue_cycle <= 4'(c);
                        issue_hyp_last <= c == cycles - 1;
                        issue_re_last <= c == cycles - 1 && h == last_hyp;
                        issue_mask <= mask;
                        issue_index <= entry[138:131];
                        issue_bank <= entry[139];
                        tone_rdata <= h == first_hyp && c == 0 ? entry[127:0] : {$urandom, $urandom, $urandom, $urandom};
                        @(negedge clk);
                    end
                end
            end
            issued_res++;
        end
        idle_cycle();
        forever idle_cycle();
    end

    // WRITE CHECKS
    int metric_seen = 0;
    int llh_seen = 0;

    always @(posedge clk) begin
        if (!rst && metric_ce != 3'd0) begin
            logic [138:0] expected;
            logic [138:0] observed;
            int h;
            h = metric_ce[2] ? 2 : metric_ce[1] ? 1 : 0;
            if (metric_ce != 3'(1 << h)) begin
                $error("metric_ce %b is not one-hot", metric_ce);
                errors++;
            end
            observed = {2'(h), metric_bank, metric_addr[8 * h +: 8], metric_wdata[128 * h +: 128]};
            expected = metric_seen < metric_count ? metric_expect[metric_seen] : 'x;
            if (observed !== expected) begin
                $error("metric write %0d: got %h, expected %h", metric_seen, observed, expected);
                errors++;
            end
            metric_seen++;
        end
        if (!rst && llh_ce) begin
            logic [72:0] expected;
            logic [72:0] observed;
            observed = {llh_bank, llh_addr, llh_wdata};
            expected = llh_seen < llh_count ? llh_expect[llh_seen] : 'x;
            if (observed !== expected) begin
                $error("likelihood write %0d: got %h, expected %h", llh_seen, observed, expected);
                errors++;
            end
            llh_seen++;
        end
    end

    // POINT COUNT
    // Every valid point of a hypothesis reaches the tree exactly once.
    int points_seen = 0;

    always @(posedge clk) begin
        if (!rst) begin
            if (!tree_valid && point_valid != '0) begin
                $error("lane points %b outside a tree cycle", point_valid);
                errors++;
            end
            if (tree_valid) begin
                int total;
                total = points_seen + $countones(point_valid);
                if (tree_hyp_last) begin
                    if (total != POINTS[tree_hyp]) begin
                        $error("RE %0d class %0d: %0d points entered the tree", tree_index, tree_hyp, total);
                        errors++;
                    end
                    points_seen = 0;
                end else begin
                    points_seen = total;
                end
            end
        end
    end

    // END OF RUN
    initial begin
        int quiet;
        wait (!rst);
        wait (issued_res == re_count);
        quiet = 0;
        while (quiet < 40) begin
            @(posedge clk);
            quiet = busy ? 0 : quiet + 1;
        end
        if (metric_seen != metric_count || llh_seen != llh_count) begin
            $error("writes: %0d of %0d metric, %0d of %0d likelihood", metric_seen, metric_count, llh_seen, llh_count);
            errors++;
        end
        $display("FIGURE unit_lanes_writes %0d", metric_seen + llh_seen);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
            $error("unit bench failed");
        end
        $finish;
    end

    initial begin
        #200us;
        $error("watchdog: run did not finish");
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
