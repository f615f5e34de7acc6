// Unit testbench of the posterior and the combiner against the reference model's vectors.
module posterior_tb;

    parameter string CASES = "tests/cases/unit_posterior";
    localparam int MAX_CASES = 64;
    localparam int MAX_RES = 4096;
    localparam int STALL_CYCLES = 3000;
    localparam int TIMEOUT_CYCLES = 400000;
    localparam logic [13:0] INF = 14'd16383;

    logic clk;
    logic rst = 1'b1;

    initial begin
        clk = 1'b0;
        forever #1 clk = !clk;
    end

    // VECTORS
    logic [63:0]  header [MAX_CASES];
    logic [41:0]  expected_prior [MAX_CASES];
    logic [63:0]  llh_words [MAX_RES];
    logic [127:0] metric_words [3 * MAX_RES];
    logic [2:0]   written [MAX_RES];
    logic [63:0]  llr_words [MAX_RES];
    int           cases;

    // MEMORIES
    logic [63:0]  llh_memory [2][256];
    logic [127:0] metric_memory [2][3][256];

    // POSTERIOR
    logic         p_start = 1'b0;
    logic         p_bank = 1'b0;
    logic [8:0]   p_count = 9'd0;
    logic [1:0]   p_mode = 2'd0;
    logic         p_llh_ce;
    logic         p_llh_bank;
    logic [7:0]   p_llh_addr;
    logic [63:0]  p_llh_rdata;
    logic         p_done;
    logic [41:0]  prior0;
    logic [41:0]  prior1;
    logic         p_busy;

    mld_posterior u_posterior (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (1'b0),
        .start     (p_start),
        .bank      (p_bank),
        .count     (p_count),
        .mode      (p_mode),
        .llh_ce    (p_llh_ce),
        .llh_bank  (p_llh_bank),
        .llh_addr  (p_llh_addr),
        .llh_rdata (p_llh_rdata),
        .done      (p_done),
        .prior0    (prior0),
        .prior1    (prior1),
        .busy      (p_busy)
    );

    // COMBINER
    logic         c_start = 1'b0;
    logic         c_bank = 1'b0;
    logic [8:0]   c_count = 9'd0;
    logic [7:0]   c_slot0 = 8'd0;
    logic [1:0]   c_carrier = 2'd0;
    logic [7:0]   c_scale = 8'd0;
    logic         c_llh_ce;
    logic         c_llh_bank;
    logic [7:0]   c_llh_addr;
    logic [63:0]  c_llh_rdata;
    logic [2:0]   c_metric_ce;
    logic         c_metric_bank;
    logic [7:0]   c_metric_addr;
    logic [383:0] c_metric_rdata;
    logic         out_valid;
    logic         out_ready;
    logic [63:0]  out_data;
    logic         c_done;
    logic         c_busy;

    mld_combiner u_combiner (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .start        (c_start),
        .bank         (c_bank),
        .count        (c_count),
        .slot0_count  (c_slot0),
        .carrier      (c_carrier),
        .scale        (c_scale),
        .prior        (c_bank ? prior1 : prior0),
        .llh_ce       (c_llh_ce),
        .llh_bank     (c_llh_bank),
        .llh_addr     (c_llh_addr),
        .llh_rdata    (c_llh_rdata),
        .metric_ce    (c_metric_ce),
        .metric_bank  (c_metric_bank),
        .metric_addr  (c_metric_addr),
        .metric_rdata (c_metric_rdata),
        .out_valid    (out_valid),
        .out_ready    (out_ready),
        .out_data     (out_data),
        .done         (c_done),
        .busy         (c_busy)
    );

    // READ PORTS
    // Read data is unknown in every cycle that does not follow a read, which is stricter than the macro.
    always @(posedge clk) begin
        p_llh_rdata <= p_llh_ce ? llh_memory[p_llh_bank][p_llh_addr] : 'x;
        c_llh_rdata <= c_llh_ce ? llh_memory[c_llh_bank][c_llh_addr] : 'x;
        for (int c = 0; c < 3; c++) begin
            c_metric_rdata[128*c +: 128] <= c_metric_ce[c] ? metric_memory[c_metric_bank][c][c_metric_addr] : 'x;
        end
    end

    // MONITOR
    int           errors = 0;
    int           cycle = 0;
    int           p_case = -1;
    int           c_case = -1;
    int           c_words = 0;
    int           ready_pattern = 0;
    int           stall_left = 0;
    bit           stalled_once = 1'b0;
    logic         last_valid = 1'b0;
    logic         last_ready = 1'b0;
    logic [63:0]  last_data;
    logic         last_p_done = 1'b0;
    logic         last_c_done = 1'b0;

    function automatic int case_count(int index);
        return int'(header[index][8:0]);
    endfunction

    function automatic logic [13:0] prior_of(int index, int c);
        return expected_prior[index][14*c +: 14];
    endfunction

    task automatic fail(string message);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, message);
    endtask

    initial begin
        out_ready = 1'b0;
        forever begin
            @(negedge clk);
            cycle++;
            if (!rst) begin
                if ($isunknown({p_llh_ce, p_done, p_busy, c_llh_ce, c_metric_ce, out_valid, c_done, c_busy})) begin
                    fail("control output unknown");
                end
                if (p_llh_ce && (p_case < 0 || p_llh_bank != 1'(p_case % 2) || int'(p_llh_addr) >= case_count(p_case))) begin
                    fail($sformatf("posterior read of bank %0d address %0d", p_llh_bank, p_llh_addr));
                end
                if (c_llh_ce && (c_case < 0 || c_llh_bank != 1'(c_case % 2) || int'(c_llh_addr) >= case_count(c_case))) begin
                    fail($sformatf("combiner likelihood read of bank %0d address %0d", c_llh_bank, c_llh_addr));
                end
                if (c_metric_ce != 3'd0 && (c_case < 0 || c_metric_bank != 1'(c_case % 2) || int'(c_metric_addr) >= case_count(c_case))) begin
                    fail($sformatf("combiner metric read of bank %0d address %0d", c_metric_bank, c_metric_addr));
                end
                for (int c = 0; c < 3; c++) begin
                    if (c_metric_ce[c] && c_case >= 0 && prior_of(c_case, c) == INF) begin
                        fail($sformatf("metric read of class %0d whose prior is INF", c));
                    end
                end
                if (p_llh_ce && c_llh_ce && p_llh_bank == c_llh_bank) begin
                    fail("both units read one likelihood bank");
                end
                if (last_valid && !last_ready && (!out_valid || out_data !== last_data)) begin
                    fail("output word changed while stalled");
                end
                if ((p_done && last_p_done) || (c_done && last_c_done)) begin
                    fail("done longer than one cycle");
                end

                // back-pressure of this cycle
                case (ready_pattern)
                    0: out_ready = 1'b1;
                    1: out_ready = ($urandom % 100) < 80;
                    2: out_ready = ($urandom % 100) < 30;
                    default: begin
                        if (stall_left > 0) begin
                            stall_left--;
                            out_ready = 1'b0;
                        end else begin
                            if (!stalled_once && c_case >= 0 && c_words == case_count(c_case) / 2 && out_valid) begin
                                stalled_once = 1'b1;
                                stall_left = STALL_CYCLES;
                                out_ready = 1'b0;
                            end else begin
                                out_ready = 1'b1;
                            end
                        end
                    end
                endcase

                if (out_valid && out_ready) begin
                    if (c_case < 0 || c_words >= case_count(c_case)) begin
                        fail("output word outside a pair");
                    end else begin
                        automatic int offset = int'(header[c_case][55:40]);
                        if (out_data !== llr_words[offset + c_words]) begin
                            fail($sformatf("case %0d word %0d is %016h, expected %016h", c_case, c_words, out_data,
                                           llr_words[offset + c_words]));
                        end
                    end
                    c_words++;
                end
                last_valid = out_valid;
                last_ready = out_ready;
                last_data = out_data;
                last_p_done = p_done;
                last_c_done = c_done;
            end else begin
                last_valid = 1'b0;
                if (cycle > 1 && $isunknown({p_llh_ce, p_done, p_busy, c_llh_ce, c_metric_ce, out_valid, c_done, c_busy})) begin
                    fail("control output unknown in reset");
                end
            end
        end
    end

    // LATENCY
    // Counted in clock edges from the edge that takes start.
    int edges;
    int p_start_edge;
    int c_start_edge;
    int c_latency;
    int c_started_case;
    bit c_seen;

    initial begin
        edges = 0;
        p_start_edge = 0;
        c_start_edge = 0;
        c_latency = 0;
        c_started_case = 0;
        c_seen = 1'b0;
        forever begin
            @(posedge clk);
            edges++;
            if (p_start && !p_busy) begin
                p_start_edge = edges;
            end
            if (p_done) begin
                $display("case %0d posterior: done %0d cycles after start", p_case, edges - p_start_edge);
            end
            if (c_start && !c_busy) begin
                c_start_edge = edges;
                c_started_case = c_case;
                c_seen = 1'b0;
            end
            if (c_done) begin
                $display("case %0d combiner: first word %0d cycles after start, done after %0d", c_started_case,
                         c_latency, edges - c_start_edge);
            end
            if (out_valid && !c_seen) begin
                c_latency = edges - c_start_edge;
                c_seen = 1'b1;
            end
        end
    end

    // SEQUENCES
    task automatic load_bank(int index);
        automatic bit bank = 1'(index % 2);
        automatic int offset = int'(header[index][55:40]);
        for (int n = 0; n < 256; n++) begin
            llh_memory[bank][n] = 'x;
            for (int c = 0; c < 3; c++) begin
                metric_memory[bank][c][n] = 'x;
            end
        end
        for (int n = 0; n < case_count(index); n++) begin
            llh_memory[bank][n] = llh_words[offset + n];
            for (int c = 0; c < 3; c++) begin
                if (written[offset + n][c]) begin
                    metric_memory[bank][c][n] = metric_words[3 * (offset + n) + c];
                end
            end
        end
    endtask

    task automatic run_posterior(int index);
        automatic logic [41:0] prior;
        @(negedge clk);
        p_case = index;
        p_start = 1'b1;
        p_bank = 1'(index % 2);
        p_count = 9'(case_count(index));
        p_mode = header[index][21:20];
        @(negedge clk);
        p_start = 1'b0;
        p_count = 9'h1ff;
        while (!p_done) begin
            @(negedge clk);
        end
        prior = (index % 2 == 1) ? prior1 : prior0;
        if (prior !== expected_prior[index]) begin
            fail($sformatf("case %0d prior %011h, expected %011h", index, prior, expected_prior[index]));
        end
        if (index > 0 && ((index % 2 == 1) ? prior0 : prior1) !== expected_prior[index - 1]) begin
            fail($sformatf("case %0d changed the other bank's prior", index));
        end
        if (p_busy) begin
            fail("posterior busy after done");
        end
    endtask

    task automatic run_combiner(int index);
        @(negedge clk);
        c_case = index;
        c_words = 0;
        stalled_once = 1'b0;
        ready_pattern = int'(header[index][27:24]);
        c_start = 1'b1;
        c_bank = 1'(index % 2);
        c_count = 9'(case_count(index));
        c_slot0 = header[index][19:12];
        c_carrier = header[index][29:28];
        c_scale = header[index][39:32];
        @(negedge clk);
        c_start = 1'b0;
        c_count = 9'h1ff;
        c_scale = 8'hxx;
        while (!c_done) begin
            @(negedge clk);
            if (!c_busy && !c_done) begin
                fail("combiner idle before done");
                break;
            end
        end
        if (c_words != case_count(index)) begin
            fail($sformatf("case %0d gave %0d words, expected %0d", index, c_words, case_count(index)));
        end
        c_case = -1;
        ready_pattern = 0;
    endtask

    // Both units are reset in mid-run and must then run the same pairs again.
    task automatic reset_in_run();
        load_bank(0);
        run_posterior(0);
        load_bank(1);
        @(negedge clk);
        c_case = 0;
        c_words = 0;
        ready_pattern = 1;
        c_start = 1'b1;
        c_bank = 1'b0;
        c_count = 9'(case_count(0));
        c_slot0 = header[0][19:12];
        c_carrier = header[0][29:28];
        c_scale = header[0][39:32];
        p_case = 1;
        p_start = 1'b1;
        p_bank = 1'b1;
        p_count = 9'(case_count(1));
        p_mode = header[1][21:20];
        @(negedge clk);
        c_start = 1'b0;
        p_start = 1'b0;
        repeat (60) @(negedge clk);
        if (!c_busy || !p_busy || c_words == 0) begin
            fail("units not in mid-run before the reset");
        end
        rst = 1'b1;
        c_start = 1'b1;
        p_start = 1'b1;
        repeat (2) @(negedge clk);
        c_start = 1'b0;
        p_start = 1'b0;
        rst = 1'b0;
        c_case = -1;
        ready_pattern = 0;
        repeat (3) @(negedge clk);
        if (c_busy || p_busy || out_valid || c_llh_ce || p_llh_ce || c_metric_ce != 3'd0) begin
            fail("units active after reset");
        end
        run_posterior(0);
        fork
            run_combiner(0);
            run_posterior(1);
        join
        run_combiner(1);
    endtask

    initial begin
        $readmemh({CASES, "/header.hex"}, header);
        $readmemh({CASES, "/prior.hex"}, expected_prior);
        $readmemh({CASES, "/llh.hex"}, llh_words);
        $readmemh({CASES, "/metric.hex"}, metric_words);
        $readmemh({CASES, "/written.hex"}, written);
        $readmemh({CASES, "/llr.hex"}, llr_words);
        cases = 0;
        while (cases < MAX_CASES && header[cases] !== '1) begin
            cases++;
        end
        if (cases == 0 || cases == MAX_CASES) begin
            $fatal(1, "no vectors in %s", CASES);
        end

        repeat (5) @(negedge clk);
        rst = 1'b0;

        load_bank(0);
        run_posterior(0);
        for (int index = 0; index < cases; index++) begin
            if (index + 1 < cases) begin
                load_bank(index + 1);
                fork
                    run_combiner(index);
                    run_posterior(index + 1);
                join
            end else begin
                run_combiner(index);
            end
        end
        reset_in_run();

        repeat (5) @(negedge clk);
        if (errors == 0) begin
            $display("PASS: %0d cases", cases);
        end else begin
            $error("FAIL: %0d errors", errors);
        end
        $finish;
    end

    initial begin
        repeat (TIMEOUT_CYCLES) @(posedge clk);
        $fatal(1, "timeout");
    end

endmodule
