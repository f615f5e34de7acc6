`timescale 1ns / 1ps

// Unit testbench of the memory BIST controller, with the ten macros and their comparators modelled.
module mbist_tb;

    localparam real CORE_PERIOD = 1.25;
    localparam real TCK_PERIOD = 20.0;
    localparam int SESSION_ACCESSES = 2560;
    localparam logic [9:0] SESSION1_MACROS = 10'b11_0000_0011;
    localparam logic [9:0] SESSION2_MACROS = 10'b00_0101_0100;
    localparam logic [9:0] SESSION3_MACROS = 10'b00_1010_1000;

    // CLOCKS
    logic free_clk = 1'b0;
    logic clk;
    logic gate_open;

    always #(CORE_PERIOD / 2) free_clk = ~free_clk;

    // Clock gate as the top builds it, held open during reset.
    logic rst;
    logic clock_enable;

    always_latch begin
        if (!free_clk) begin
            gate_open = clock_enable | rst;
        end
    end

    assign clk = free_clk & gate_open;

    // DESIGN
    logic        request_toggle = 1'b0;
    logic [1:0]  session = '0;
    logic        trst_core = 1'b0;
    logic        streams_idle = 1'b1;
    logic        bist_active;
    logic        hold;
    logic        stream_hold;
    logic [9:0]  bist_ce;
    logic        bist_we;
    logic [7:0]  bist_addr;
    logic        bist_ones;
    logic        bist_compare;
    logic        bist_expect_ones;
    logic        bist_clear;
    logic [9:0]  macro_fail;
    logic [15:0] status;

    initial begin
        rst = 1'b1;
    end

    mld_mbist dut (
        .clk             (clk),
        .free_clk        (free_clk),
        .rst             (rst),
        .request_toggle  (request_toggle),
        .session         (session),
        .trst_core       (trst_core),
        .streams_idle    (streams_idle),
        .bist_active     (bist_active),
        .clock_enable    (clock_enable),
        .hold            (hold),
        .stream_hold     (stream_hold),
        .bist_ce         (bist_ce),
        .bist_we         (bist_we),
        .bist_addr       (bist_addr),
        .bist_ones       (bist_ones),
        .bist_compare    (bist_compare),
        .bist_expect_ones(bist_expect_ones),
        .bist_clear      (bist_clear),
        .macro_fail      (macro_fail),
        .status          (status)
    );

    // CHECKING
    int failures = 0;
    int checks = 0;

    task automatic check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            failures++;
            $display("FAIL at %0.3f ns: %s", $realtime, what);
        end
    endtask

    // MACROS AND COMPARATORS
    // Writes replace the word. A comparator checks the read data only when its own macro was read in the
    // cycle before, and keeps a sticky flag.
    logic [127:0] memory[10][256];
    logic [127:0] read_data[10];
    logic [9:0]   read_last = '0;
    logic [127:0] width_mask[10];
    int           stuck_macro = -1;
    int           stuck_address = 0;
    int           stuck_bit = 0;
    bit           stuck_value = 1'b0;
    bit           stuck_late = 1'b0;  // the fault appears only for the last read of a session

    initial begin
        for (int m = 0; m < 10; m++) begin
            width_mask[m] = (m >= 8) ? {64'd0, {64{1'b1}}} : {128{1'b1}};
        end
    end

    function automatic logic [127:0] stored(input int m, input int a);
        logic [127:0] word;
        word = memory[m][a];
        if (m == stuck_macro && a == stuck_address && (!stuck_late || expected.size() == 0)) begin
            word[stuck_bit] = stuck_value;
        end
        return word & width_mask[m];
    endfunction

    always @(posedge free_clk) begin
        for (int m = 0; m < 10; m++) begin
            if (bist_clear) begin
                macro_fail[m] <= 1'b0;
            end else if (bist_compare && read_last[m]
                         && read_data[m] != (bist_expect_ones ? width_mask[m] : 128'd0)) begin
                macro_fail[m] <= 1'b1;
            end
            read_last[m] <= bist_ce[m] && !bist_we;
            if (bist_ce[m]) begin
                if (bist_we) begin
                    memory[m][bist_addr] <= bist_ones ? width_mask[m] : 128'd0;
                end else begin
                    read_data[m] <= stored(m, bist_addr);
                end
            end
        end
    end

    // EXPECTED ACCESSES
    // The March C- sequence is built here from its definition and every BIST cycle is compared with it.
    typedef struct {
        logic [9:0] macros;
        bit         write;
        logic [7:0] address;
        bit         value;
        bit         first;
    } access_t;

    access_t expected[$];
    bit      compare_due = 1'b0;
    bit      compare_value = 1'b0;
    int      accesses_seen = 0;

    function automatic logic [9:0] macros_of(input int s);
        case (s)
            1:       return SESSION1_MACROS;
            2:       return SESSION2_MACROS;
            default: return SESSION3_MACROS;
        endcase
    endfunction

    task automatic expect_session(input int s);
        // element: write first, value read, value written, descending
        int  ops[6][4] = '{'{1, 0, 0, 0}, '{0, 0, 1, 0}, '{0, 1, 0, 0}, '{0, 0, 1, 1}, '{0, 1, 0, 1},
                           '{0, 0, 0, 0}};
        bit  two_ops;
        int  address;
        for (int e = 0; e < 6; e++) begin
            two_ops = e >= 1 && e <= 4;
            for (int step = 0; step < 256; step++) begin
                address = ops[e][3] ? 255 - step : step;
                if (ops[e][0]) begin
                    expected.push_back('{macros_of(s), 1'b1, 8'(address), 1'b0, e == 0 && step == 0});
                end else begin
                    expected.push_back('{macros_of(s), 1'b0, 8'(address), ops[e][1] != 0, 1'b0});
                    if (two_ops) begin
                        expected.push_back('{macros_of(s), 1'b1, 8'(address), ops[e][2] != 0, 1'b0});
                    end
                end
            end
        end
    endtask

    always @(negedge free_clk) begin
        access_t next;
        if (!rst) begin
            check(bist_compare == compare_due, "bist_compare not in the cycle after a read");
            if (compare_due) begin
                check(bist_expect_ones == compare_value, "bist_expect_ones wrong");
            end
            compare_due = 1'b0;
            if (bist_ce != '0) begin
                accesses_seen++;
                if (expected.size() == 0) begin
                    check(1'b0, "BIST access with none expected");
                end else begin
                    next = expected.pop_front();
                    check(bist_ce == next.macros && bist_we == next.write && bist_addr == next.address
                          && (!next.write || bist_ones == next.value),
                          $sformatf("access ce %b we %b address %0d ones %b, expected ce %b we %b address %0d value %b",
                                    bist_ce, bist_we, bist_addr, bist_ones, next.macros, next.write,
                                    next.address, next.value));
                    check(bist_clear == next.first, "bist_clear not with the first access of a session");
                    check(bist_active, "BIST access without bist_active");
                    compare_due = !next.write;
                    compare_value = next.value;
                end
            end else begin
                check(!bist_clear, "bist_clear without an access");
            end
        end else begin
            // A read cut by the reset is never compared.
            compare_due = 1'b0;
        end
    end

    // STIMULUS
    // The request comes as the TAP sends it: the session settles a tck period before the toggle flips.
    task automatic request(input logic [1:0] value);
        session = value;
        #(TCK_PERIOD);
        request_toggle = ~request_toggle;
        #(TCK_PERIOD);
    endtask

    task automatic core_reset();
        @(posedge free_clk);
        rst <= 1'b1;
        repeat (16) @(posedge free_clk);
        rst <= 1'b0;
        @(posedge free_clk);
        check(status == 16'd0 && !hold && !bist_active && !clock_enable, "reset state");
    endtask

    task automatic wait_done(output int cycles);
        cycles = 0;
        while (!status[1] && cycles < 20000) begin
            @(posedge free_clk);
            cycles++;
        end
        check(status[1], "run did not finish");
        repeat (4) @(posedge free_clk);
    endtask

    task automatic scramble_memories();
        for (int m = 0; m < 10; m++) begin
            for (int a = 0; a < 256; a++) begin
                memory[m][a] = {$urandom(), $urandom(), $urandom(), $urandom()} & width_mask[m];
            end
        end
    endtask

    function automatic bit memories_clear(input logic [9:0] macros);
        for (int m = 0; m < 10; m++) begin
            if (macros[m]) begin
                for (int a = 0; a < 256; a++) begin
                    if (memory[m][a] != '0) begin
                        return 1'b0;
                    end
                end
            end
        end
        return 1'b1;
    endfunction

    // TESTS
    task automatic run_session(input logic [1:0] value, input logic [9:0] failing);
        int          cycles;
        int          sessions;
        logic [9:0]  tested;
        logic [15:0] expected_status;
        sessions = (value == 0) ? 3 : 1;
        tested = (value == 0) ? 10'h3FF : macros_of(value);
        scramble_memories();
        for (int s = 1; s <= 3; s++) begin
            if (value == 0 || value == s) begin
                expect_session(s);
            end
        end
        accesses_seen = 0;
        request(value);
        check(status[0] && hold && stream_hold && bist_active, "run did not start");
        check(status[15:14] == value && status[3:1] == 3'b000, "status at start");
        wait_done(cycles);
        expected_status = {value, failing & tested, 1'b0, failing == 0, 1'b1, 1'b0};
        check(status == expected_status, $sformatf("status %h, expected %h", status, expected_status));
        check(expected.size() == 0, $sformatf("%0d accesses missing", expected.size()));
        check(accesses_seen == sessions * SESSION_ACCESSES, "wrong number of accesses");
        check(hold && !bist_active && !clock_enable, "hold must stay and the gate close after a run");
        check(cycles < sessions * (SESSION_ACCESSES + 16), $sformatf("run took %0d cycles", cycles));
        if (failing == 0) begin
            check(memories_clear(tested), "banks not left cleared");
        end
        expected.delete();
    endtask

    task automatic test_sessions();
        $display("test: sessions on correct macros");
        run_session(2'd0, '0);
        for (int s = 1; s <= 3; s++) begin
            run_session(2'(s), '0);
        end
        core_reset();
    endtask

    task automatic test_stuck_bits();
        int cases[4][4] = '{'{0, 17, 5, 1}, '{5, 200, 127, 0}, '{9, 255, 63, 1}, '{6, 0, 0, 0}};
        $display("test: stuck bits");
        foreach (cases[i]) begin
            stuck_macro = cases[i][0];
            stuck_address = cases[i][1];
            stuck_bit = cases[i][2];
            stuck_value = cases[i][3] != 0;
            run_session(2'd0, 10'(1 << stuck_macro));
            for (int s = 1; s <= 3; s++) begin
                run_session(2'(s), macros_of(s) & 10'(1 << stuck_macro));
            end
            streams_idle = 1'b0;
            expect_refused("streams busy after a failing run");
            streams_idle = 1'b1;
            core_reset();
        end

        // A fault seen only by the last read must still reach the status.
        stuck_macro = 4;
        stuck_address = 255;
        stuck_bit = 100;
        stuck_value = 1'b1;
        stuck_late = 1'b1;
        run_session(2'd2, 10'(1 << stuck_macro));
        core_reset();
        stuck_late = 1'b0;
        stuck_macro = -1;
    endtask

    task automatic expect_refused(input string why);
        logic [15:0] before_status;
        int          seen;
        before_status = status;
        seen = accesses_seen;
        request(2'd1);
        repeat (20) @(posedge free_clk);
        check(status == (before_status | 16'h0008), {"refusal changed more than bit 3: ", why});
        check(accesses_seen == seen && !clock_enable, {"refused request ran: ", why});
    endtask

    task automatic expect_dropped(input string why);
        logic [15:0] before_status;
        int          seen;
        before_status = status;
        seen = accesses_seen;
        request(2'd1);
        repeat (20) @(posedge free_clk);
        check(status == before_status, {"dropped request changed the status: ", why});
        check(accesses_seen == seen && !clock_enable, {"dropped request ran: ", why});
    endtask

    task automatic test_refusals();
        int cycles;
        $display("test: refusals");
        core_reset();
        streams_idle = 1'b0;
        expect_refused("streams busy");
        check(!hold, "hold set by a refused request");
        streams_idle = 1'b1;

        core_reset();
        trst_core = 1'b1;
        expect_dropped("trst_n low");
        trst_core = 1'b0;
        check(!hold, "hold set by a dropped request");

        // A request during a run is refused, and the run goes on.
        scramble_memories();
        expect_session(2);
        request(2'd2);
        repeat (100) @(posedge free_clk);
        session = 2'd3;
        #(TCK_PERIOD);
        request_toggle = ~request_toggle;
        repeat (20) @(posedge free_clk);
        check(status[3] && status[0] && status[15:14] == 2'd2, "request during a run not refused");
        wait_done(cycles);
        check(status == 16'b10_0000000000_1_1_1_0, $sformatf("status after a refused request %h", status));
        check(expected.size() == 0, "run disturbed by a refused request");
        expected.delete();

        // A request after a finished run is taken without a reset.
        run_session(2'd1, '0);
        core_reset();
    endtask

    // trst_n clears the TAP toggle while trst_core rises through its own synchronizer. At every phase
    // the change must be refused.
    task automatic test_trst_race();
        $display("test: trst_n clearing the toggle");
        core_reset();
        accesses_seen = 0;
        for (int phase = 0; phase < 20; phase++) begin
            // The toggle is set during a reset, so that it is no request.
            @(posedge free_clk);
            rst <= 1'b1;
            repeat (4) @(posedge free_clk);
            request_toggle = 1'b1;
            repeat (12) @(posedge free_clk);
            rst <= 1'b0;
            repeat (10) @(posedge free_clk);
            check(status == 16'd0, "toggle set during reset was taken");

            #(CORE_PERIOD * (phase % 10) / 10.0);
            fork
                request_toggle = 1'b0;
                begin
                    repeat (2 + phase / 10) @(posedge free_clk);
                    #(0.01);
                    trst_core = 1'b1;
                end
            join
            repeat (20) @(posedge free_clk);
            check(!status[0] && !hold && accesses_seen == 0, "toggle cleared by trst_n started a run");
            check(!status[3], "toggle cleared by trst_n was taken for a refused request");
            trst_core = 1'b0;
        end
        core_reset();
    endtask

    task automatic test_reset_during_run();
        $display("test: core reset during a run");
        core_reset();
        accesses_seen = 0;
        expected.delete();
        expect_session(1);
        request(2'd1);
        repeat (500) @(posedge free_clk);
        check(status[0] && accesses_seen > 0, "run expected");
        core_reset();
        expected.delete();
        accesses_seen = 0;
        repeat (200) @(posedge free_clk);
        check(accesses_seen == 0 && status == 16'd0 && !hold, "run went on after reset");

        // A request whose toggle changes during the reset is dropped.
        rst <= 1'b1;
        repeat (4) @(posedge free_clk);
        request_toggle = ~request_toggle;
        repeat (12) @(posedge free_clk);
        rst <= 1'b0;
        repeat (100) @(posedge free_clk);
        check(accesses_seen == 0 && status == 16'd0, "request during reset was taken");

        // A request right after the reset is served.
        run_session(2'd3, '0);
        core_reset();
    endtask

    initial begin
        macro_fail = '0;
        repeat (20) @(posedge free_clk);
        rst <= 1'b0;
        repeat (4) @(posedge free_clk);
        check(status == 16'd0 && !hold && !clock_enable && bist_ce == '0, "state after reset");

        test_sessions();
        test_stuck_bits();
        test_refusals();
        test_trst_race();
        test_reset_during_run();

        $display("%0d checks, %0d failed", checks, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
