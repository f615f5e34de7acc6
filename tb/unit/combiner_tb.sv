// Unit testbench of the combiner: exact LLR words, one read per RE and macro, and the cycles of a pair.
module combiner_tb;

    parameter int LANES = 6;
    parameter string CASES = "tests/cases/unit_posterior";
    localparam int MAX_CASES = 64;
    localparam int MAX_RES = 4096;
    localparam int STALL_CYCLES = 500;
    localparam int STALL_READS = 2;             // REs that may still be read after the output stops
    localparam int TIMEOUT_CYCLES = 400000;
    localparam int AUTO_CASE = 0;               // 168 REs, automatic
    localparam int FIXED_CASE = 9;              // 168 REs, class fixed by mode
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
    logic [63:0]  llh_memory [256];
    logic [127:0] metric_memory [3][256];

    // POSTERIOR
    logic         p_start = 1'b0;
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
        .bank      (1'b0),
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

    mld_combiner #(
        .LANES (LANES)
    ) u_combiner (
        .clk          (clk),
        .rst          (rst),
        .scan_en      (1'b0),
        .start        (c_start),
        .bank         (1'b0),
        .count        (c_count),
        .slot0_count  (c_slot0),
        .carrier      (c_carrier),
        .scale        (c_scale),
        .prior        (prior0),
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
    // Read data is unknown in every cycle that does not follow a read, so a design that leans on the macro's
    // output hold fails here.
    always @(posedge clk) begin
        p_llh_rdata <= p_llh_ce ? llh_memory[p_llh_addr] : 'x;
        c_llh_rdata <= c_llh_ce ? llh_memory[c_llh_addr] : 'x;
        for (int c = 0; c < 3; c++) begin
            c_metric_rdata[128*c +: 128] <= c_metric_ce[c] ? metric_memory[c][c_metric_addr] : 'x;
        end
    end

    // MONITOR
    int          errors = 0;
    int          cycle = 0;
    bit          running = 1'b0;
    bit          check_llr = 1'b0;
    int          offset = 0;
    int          words = 0;
    int          ready_pattern = 0;
    int          stall_left = 0;
    int          stall_reads = 0;
    int          most_stall_reads = 0;
    int          llh_reads [256];
    int          metric_reads [3][256];
    logic        last_valid = 1'b0;
    logic        last_ready = 1'b0;
    logic [63:0] last_data;

    function automatic int case_count(int index);
        return int'(header[index][8:0]);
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
                if (last_valid && !last_ready && (!out_valid || out_data !== last_data)) begin
                    fail("output word changed while stalled");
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
                            out_ready = ($urandom % 100) < 95;
                            if (out_valid && ($urandom % 100) < 3) begin
                                stall_left = $urandom % STALL_CYCLES;
                            end
                        end
                    end
                endcase

                if (out_valid && out_ready) begin
                    if (!running || words >= c_count) begin
                        fail("output word outside a pair");
                    end else begin
                        automatic logic [63:0] expected = llr_words[offset + words];
                        expected[51:48] = {words + 1 == c_count, words + 1 == c_count || words + 1 == c_slot0,
                                           c_carrier};
                        if (out_data[63:48] !== expected[63:48] || (check_llr && out_data[47:0] !== expected[47:0]))
                        begin
                            fail($sformatf("word %0d is %016h, expected %016h", words, out_data, expected));
                        end
                    end
                    words++;
                end
                last_valid = out_valid;
                last_ready = out_ready;
                last_data = out_data;
            end
        end
    end

    // READS
    // Read enables follow out_ready in the same cycle, so they are sampled at the clock edge.
    always @(posedge clk) begin
        if (!rst) begin
            if ($isunknown({c_llh_ce, c_metric_ce, out_valid, out_ready, c_done, c_busy})) begin
                fail("control signal unknown");
            end
            if (c_llh_ce) begin
                if (!running || c_llh_bank !== 1'b0 || c_llh_addr >= c_count) begin
                    fail($sformatf("likelihood read of address %0d", c_llh_addr));
                end else begin
                    llh_reads[c_llh_addr]++;
                end
            end
            for (int c = 0; c < 3; c++) begin
                if (c_metric_ce[c]) begin
                    if (!running || c_metric_bank !== 1'b0 || c_metric_addr >= c_count) begin
                        fail($sformatf("class %0d metric read of address %0d", c, c_metric_addr));
                    end else if (prior0[14*c +: 14] == INF) begin
                        fail($sformatf("metric read of class %0d whose prior is INF", c));
                    end else begin
                        metric_reads[c][c_metric_addr]++;
                    end
                end
            end
            if (out_valid && !out_ready) begin
                stall_reads += int'(c_llh_ce);
                if (stall_reads > most_stall_reads) begin
                    most_stall_reads = stall_reads;
                end
            end else begin
                stall_reads = 0;
            end
        end
    end

    // SEQUENCES
    task automatic load_case(int index);
        offset = int'(header[index][55:40]);
        for (int n = 0; n < 256; n++) begin
            llh_memory[n] = 'x;
            for (int c = 0; c < 3; c++) begin
                metric_memory[c][n] = 'x;
            end
        end
        for (int n = 0; n < case_count(index); n++) begin
            llh_memory[n] = llh_words[offset + n];
            for (int c = 0; c < 3; c++) begin
                if (written[offset + n][c]) begin
                    metric_memory[c][n] = metric_words[3 * (offset + n) + c];
                end
            end
        end
    endtask

    // The posterior runs on count REs of the case, and the combiner starts two cycles after its done, as the
    // sequencer starts it. The result is the cycles from the posterior's start to the combiner's done.
    task automatic run_pair(int index, int count, int pattern, output int cycles);
        automatic int start_cycle;
        @(negedge clk);
        p_start = 1'b1;
        p_count = 9'(count);
        p_mode = header[index][21:20];
        start_cycle = cycle;
        @(negedge clk);
        p_start = 1'b0;
        while (!p_done) begin
            @(negedge clk);
        end
        if (count == case_count(index) && prior0 !== expected_prior[index]) begin
            fail($sformatf("prior %011h, expected %011h", prior0, expected_prior[index]));
        end
        check_llr = count == case_count(index) || header[index][21:20] != 2'd0;
        @(negedge clk);
        for (int n = 0; n < 256; n++) begin
            llh_reads[n] = 0;
            for (int c = 0; c < 3; c++) begin
                metric_reads[c][n] = 0;
            end
        end
        words = 0;
        ready_pattern = pattern;
        running = 1'b1;
        c_start = 1'b1;
        c_count = 9'(count);
        c_slot0 = header[index][19:12];
        c_carrier = header[index][29:28];
        c_scale = header[index][39:32];
        @(negedge clk);
        c_start = 1'b0;
        while (!c_done) begin
            @(negedge clk);
        end
        cycles = cycle - start_cycle;
        if (words != count) begin
            fail($sformatf("%0d words, expected %0d", words, count));
        end
        for (int n = 0; n < count; n++) begin
            if (llh_reads[n] != 1) begin
                fail($sformatf("likelihood word %0d read %0d times", n, llh_reads[n]));
            end
            for (int c = 0; c < 3; c++) begin
                if (prior0[14*c +: 14] != INF && metric_reads[c][n] != 1) begin
                    fail($sformatf("class %0d metric word %0d read %0d times", c, n, metric_reads[c][n]));
                end
            end
        end
        running = 1'b0;
        ready_pattern = 0;
        @(negedge clk);
        if (c_busy || out_valid) begin
            fail("combiner busy after done");
        end
    endtask

    initial begin
        int cycles;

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

        // EXACT WORDS UNDER BACK-PRESSURE
        for (int index = 0; index < cases; index++) begin
            load_case(index);
            for (int pattern = 0; pattern < 4; pattern++) begin
                run_pair(index, case_count(index), pattern, cycles);
            end
        end
        if (most_stall_reads > STALL_READS) begin
            fail($sformatf("%0d REs read while the output waited", most_stall_reads));
        end

        // PAIR CYCLES
        for (int kind = 0; kind < 2; kind++) begin
            automatic int index = kind == 0 ? AUTO_CASE : FIXED_CASE;
            load_case(index);
            for (int size = 0; size < 3; size++) begin
                automatic int count = size == 0 ? 168 : size == 1 ? 144 : 100;
                run_pair(index, count, 0, cycles);
                $display("FIGURE pair_cycles_%s%0d %0d", kind == 0 ? "auto" : "fixed", count, cycles);
            end
        end

        $display("LANES %0d, at most %0d REs read while the output waited", LANES, most_stall_reads);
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
