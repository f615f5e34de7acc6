`timescale 1ns / 1ps

// Unit testbench of the register port and register file.
module regs_tb;

    localparam real CORE_PERIOD = 1.25;
    localparam real REG_PERIOD = 5.003;  // drifts against core_clk so that crossings see every phase
    localparam int REG_RESET_CYCLES = 8;
    localparam int CORE_RESET_CYCLES = 16;
    localparam int ROUND_TRIP_LIMIT = 12;

    localparam logic [15:0] ADDR_ID = 16'h0000;
    localparam logic [15:0] ADDR_STATUS = 16'h0004;
    localparam logic [15:0] ADDR_ERRORS = 16'h0008;
    localparam logic [15:0] ADDR_RE_COUNT = 16'h000C;
    localparam logic [15:0] ADDR_PAIR_COUNT = 16'h0010;
    localparam logic [15:0] ADDR_BIST_STATUS = 16'h0014;
    localparam logic [15:0] ADDR_CARRIER0 = 16'h0020;
    localparam logic [31:0] CFG_RESET = 32'h0000_4000;
    localparam logic [31:0] CFG_MASK = 32'h0000_FF03;

    // CLOCKS AND PINS
    logic core_clk = 1'b0;
    logic reg_clk = 1'b0;
    logic core_rst_n = 1'b0;
    logic reg_rst_n = 1'b0;
    logic test_mode = 1'b0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;
    always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

    logic        reg_req = 1'b0;
    logic        reg_write = 1'b0;
    logic [15:0] reg_addr = '0;
    logic [31:0] reg_wdata = '0;
    logic        reg_ack;
    logic [31:0] reg_rdata;
    logic [39:0] carrier_cfg;
    logic [4:0]  error_set = '0;
    logic        re_taken = 1'b0;
    logic        pair_done = 1'b0;
    logic [2:0]  status = '0;
    logic [15:0] bist_status = '0;

    logic core_rst;
    logic reg_rst;
    logic reg_rst_sync;
    logic reg_rst_core;

    // DESIGN
    mld_reset_sync u_core_reset (
        .clk      (core_clk),
        .rst_n_in (core_rst_n),
        .test_mode(test_mode),
        .rst_out  (core_rst),
        .rst_sync ()
    );

    mld_reset_sync u_reg_reset (
        .clk      (reg_clk),
        .rst_n_in (reg_rst_n),
        .test_mode(test_mode),
        .rst_out  (reg_rst),
        .rst_sync (reg_rst_sync)
    );

    mld_reset_sync u_reg_reset_core (
        .clk      (core_clk),
        .rst_n_in (reg_rst_n),
        .test_mode(test_mode),
        .rst_out  (reg_rst_core),
        .rst_sync ()
    );

    mld_regs dut (
        .reg_clk     (reg_clk),
        .reg_rst     (reg_rst),
        .reg_rst_sync(reg_rst_sync),
        .core_clk    (core_clk),
        .core_rst    (core_rst),
        .reg_rst_core(reg_rst_core),
        .reg_req     (reg_req),
        .reg_write   (reg_write),
        .reg_addr    (reg_addr),
        .reg_wdata   (reg_wdata),
        .reg_ack     (reg_ack),
        .reg_rdata   (reg_rdata),
        .carrier_cfg (carrier_cfg),
        .error_set   (error_set),
        .re_taken    (re_taken),
        .pair_done   (pair_done),
        .status      (status),
        .bist_status (bist_status)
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

    initial begin
        #(2ms);
        $display("FAIL: watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // Every register write that the core side carries out, seen in the cycle before its edge.
    logic [13:0] write_word[$];
    logic [31:0] write_data[$];
    real         write_time[$];
    real         core_reset_seen = 0.0;

    always @(negedge core_clk) begin
        if (core_rst) begin
            core_reset_seen = $realtime;
        end
        if (dut.u_core.access === 1'b1 && core_rst === 1'b1) begin
            check(1'b0, "an access was carried out during core_rst_n");
        end
        if (dut.u_core.access && dut.u_core.write) begin
            write_word.push_back(dut.u_core.word);
            write_data.push_back(dut.u_core.wdata);
            write_time.push_back($realtime);
        end
    end

    function automatic int writes_of(input logic [31:0] data);
        int count = 0;
        foreach (write_data[i]) begin
            if (write_data[i] == data) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic real last_write_of(input logic [31:0] data);
        real last = -1.0;
        foreach (write_data[i]) begin
            if (write_data[i] == data) begin
                last = write_time[i];
            end
        end
        return last;
    endfunction

    // reg_ack and reg_rdata must be 0 from the third reg_clk edge of a reg_rst_n until it ends, as that edge
    // samples them.
    int reg_reset_edges = 0;

    always @(posedge reg_clk) begin
        if (!reg_rst_n) begin
            reg_reset_edges++;
            if (reg_reset_edges >= 3) begin
                check(!reg_ack && reg_rdata == '0, "reg_ack or reg_rdata not 0 during reg_rst_n");
            end
        end else begin
            reg_reset_edges = 0;
        end
    end

    // HOST
    task automatic host_start(input bit write, input logic [15:0] addr, input logic [31:0] wdata);
        reg_write = write;
        reg_addr = addr;
        reg_wdata = wdata;
        reg_req = 1'b1;
    endtask

    // Runs one access from the next reg_clk edge, with inputs driven 1 ns after the edge.
    int longest_round_trip = 0;

    task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
        int cycles = 0;
        @(posedge reg_clk);
        #1;
        host_start(write, addr, wdata);
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (!reg_ack && cycles < 100);
        check(reg_ack, $sformatf("no reg_ack for address %h", addr));
        check(cycles <= ROUND_TRIP_LIMIT, $sformatf("round trip of %0d reg_clk cycles", cycles));
        if (cycles > longest_round_trip) begin
            longest_round_trip = cycles;
        end
        rdata = reg_rdata;
        #1;
        reg_req = 1'b0;
        reg_addr = 16'hDEAD;
        reg_wdata = 32'hDEAD_BEEF;
        cycles = 0;
        do begin
            @(posedge reg_clk);
            cycles++;
        end while (reg_ack && cycles < 100);
        check(!reg_ack, "reg_ack stuck high");
    endtask

    task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata);
        logic [31:0] unused;
        access(1'b1, addr, wdata, unused);
        check(unused == '0, "reg_rdata not 0 on a write");
    endtask

    task automatic expect_reg(input logic [15:0] addr, input logic [31:0] value);
        logic [31:0] rdata;
        access(1'b0, addr, '0, rdata);
        check(rdata == value, $sformatf("read %h gave %h, expected %h", addr, rdata, value));
    endtask

    // MODEL
    int          serial = 0;  // keeps the values of the reset tests unique
    logic [31:0] cfg_model[4];
    logic [4:0]  errors_model;
    logic [31:0] re_count_model;
    logic [31:0] pair_count_model;

    task automatic model_reset();
        for (int c = 0; c < 4; c++) begin
            cfg_model[c] = CFG_RESET;
        end
        errors_model = '0;
        re_count_model = '0;
        pair_count_model = '0;
    endtask

    task automatic expect_all();
        expect_reg(ADDR_ID, 32'h4D4C_4431);
        expect_reg(ADDR_STATUS, {29'd0, status});
        expect_reg(ADDR_ERRORS, {27'd0, errors_model});
        expect_reg(ADDR_RE_COUNT, re_count_model);
        expect_reg(ADDR_PAIR_COUNT, pair_count_model);
        expect_reg(ADDR_BIST_STATUS, {16'd0, bist_status});
        for (int c = 0; c < 4; c++) begin
            expect_reg(ADDR_CARRIER0 + 16'(4 * c), cfg_model[c]);
            check(carrier_cfg[10*c+:2] == cfg_model[c][1:0], $sformatf("carrier_cfg mode %0d", c));
            check(carrier_cfg[10*c+2+:8] == cfg_model[c][15:8], $sformatf("carrier_cfg scale %0d", c));
        end
    endtask

    // CORE-SIDE EVENTS
    // Pulses are driven on the falling edge so that each is seen at exactly one rising edge.
    task automatic pulse_errors(input logic [4:0] bits);
        @(negedge core_clk);
        error_set = bits;
        @(negedge core_clk);
        error_set = '0;
        errors_model |= bits;
    endtask

    task automatic count_events(input int res, input int pairs);
        for (int i = 0; i < res || i < pairs; i++) begin
            @(negedge core_clk);
            re_taken = i < res;
            pair_done = i < pairs;
        end
        @(negedge core_clk);
        re_taken = 1'b0;
        pair_done = 1'b0;
        re_count_model += 32'(res);
        pair_count_model += 32'(pairs);
    endtask

    // RESETS
    task automatic pulse_core_reset(input int cycles);
        core_rst_n = 1'b0;
        #(cycles * CORE_PERIOD);
        core_rst_n = 1'b1;
    endtask

    task automatic pulse_reg_reset(input int cycles);
        reg_rst_n = 1'b0;
        #(cycles * REG_PERIOD);
        reg_rst_n = 1'b1;
    endtask

    // TESTS
    task automatic test_reset_values();
        $display("test: reset values");
        model_reset();
        expect_all();
    endtask

    task automatic test_read_write();
        logic [31:0] value;
        $display("test: read and write");
        for (int round = 0; round < 3; round++) begin
            for (int c = 0; c < 4; c++) begin
                value = $urandom();
                write_reg(ADDR_CARRIER0 + 16'(4 * c), value);
                cfg_model[c] = value & CFG_MASK;
            end
            status = 3'($urandom());
            bist_status = 16'($urandom());
            expect_all();
        end
        // reg_addr[1:0] is ignored
        value = 32'h0000_A502;
        write_reg(ADDR_CARRIER0 + 16'd6, value);
        cfg_model[1] = value & CFG_MASK;
        expect_reg(ADDR_CARRIER0 + 16'd7, cfg_model[1]);
        // read-only registers ignore writes
        write_reg(ADDR_ID, 32'hFFFF_FFFF);
        write_reg(ADDR_RE_COUNT, 32'hFFFF_FFFF);
        write_reg(ADDR_PAIR_COUNT, 32'hFFFF_FFFF);
        write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
        write_reg(ADDR_BIST_STATUS, 32'hFFFF_FFFF);
        expect_all();
    endtask

    task automatic test_errors();
        logic [31:0] rdata;
        $display("test: sticky errors");
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
            pulse_errors(5'(1 << bit_index));
            expect_reg(ADDR_ERRORS, {27'd0, errors_model});
        end
        write_reg(ADDR_ERRORS, 32'h0000_0000);
        expect_reg(ADDR_ERRORS, {27'd0, errors_model});
        write_reg(ADDR_ERRORS, 32'h0000_000A);
        errors_model &= ~5'h0A;
        expect_reg(ADDR_ERRORS, {27'd0, errors_model});
        write_reg(ADDR_ERRORS, 32'hFFFF_FFFF);
        errors_model = '0;
        expect_reg(ADDR_ERRORS, {27'd0, errors_model});

        // An error in the cycle of a clearing write stays set.
        pulse_errors(5'h1F);
        fork
            begin
                @(negedge core_clk iff dut.u_core.access);
                error_set = 5'h04;
                @(negedge core_clk);
                error_set = '0;
            end
            write_reg(ADDR_ERRORS, 32'h0000_001F);
        join
        errors_model = 5'h04;
        expect_reg(ADDR_ERRORS, {27'd0, errors_model});
        write_reg(ADDR_ERRORS, 32'h0000_0004);
        errors_model = '0;
        expect_reg(ADDR_ERRORS, {27'd0, errors_model});
    endtask

    task automatic test_counters();
        logic [31:0] rdata;
        logic [31:0] count_before;
        $display("test: counters");
        count_events(37, 5);
        expect_reg(ADDR_RE_COUNT, re_count_model);
        expect_reg(ADDR_PAIR_COUNT, pair_count_model);
        count_events(1, 1);
        expect_reg(ADDR_RE_COUNT, re_count_model);
        expect_reg(ADDR_PAIR_COUNT, pair_count_model);

        // A read during counting returns the count of one cycle within the access.
        count_before = re_count_model;
        fork
            count_events(200, 0);
            begin
                #(10 * CORE_PERIOD);
                access(1'b0, ADDR_RE_COUNT, '0, rdata);
            end
        join
        check(rdata > count_before && rdata < re_count_model, $sformatf("RE_COUNT %0d read while counting", rdata));
        expect_reg(ADDR_RE_COUNT, re_count_model);
    endtask

    task automatic test_unmapped();
        logic [15:0] holes[] = '{16'h0018, 16'h001C, 16'h0030, 16'h0034, 16'h0040, 16'h0100,
                                 16'h1000, 16'h1020, 16'h8000, 16'h8020, 16'hFFFC};
        $display("test: unmapped addresses");
        foreach (holes[i]) begin
            write_reg(holes[i], 32'hFFFF_FFFF);
            expect_reg(holes[i], 32'h0000_0000);
        end
        expect_all();
    endtask

    task automatic test_back_to_back();
        logic [31:0] rdata;
        logic [31:0] value;
        int          c;
        int          first;
        $display("test: accesses back to back");
        first = write_data.size();
        for (int i = 0; i < 40; i++) begin
            c = $urandom_range(3);
            if ($urandom_range(1)) begin
                value = $urandom();
                write_reg(ADDR_CARRIER0 + 16'(4 * c), value);
                cfg_model[c] = value & CFG_MASK;
                check(write_data.size() == first + 1 && write_data[first] == value,
                      "a write was not carried out exactly once");
                first = write_data.size();
            end else begin
                expect_reg(ADDR_CARRIER0 + 16'(4 * c), cfg_model[c]);
                check(write_data.size() == first, "a read was carried out as a write");
                first = write_data.size();
            end
        end
    endtask

    // reg_rst_n starts at each reg_clk cycle of a write. When the host holds reg_req through the reset
    // and changes the address and data meanwhile, the cut write must not be repeated and the changed
    // one must never be done. A reset shorter than the minimum reaches the core side long before the
    // port side, and must still never repeat a write.
    task automatic test_reg_reset(input bit held, input int length);
        logic [31:0] first_value;
        logic [31:0] changed_value;
        logic [31:0] rdata;
        int          c;
        int          cycles;
        $display("test: reg_rst_n of %0d cycles in mid-access, request %s", length, held ? "held" : "dropped");
        for (int offset = 0; offset < 16; offset++) begin
            c = offset % 4;
            serial++;
            first_value = {8'h5A, 8'(serial), 8'($urandom()), 6'd0, 2'(c)};
            changed_value = {8'hC3, 8'(serial), 8'($urandom()), 6'd0, 2'(c + 1)};

            @(posedge reg_clk);
            #1;
            host_start(1'b1, ADDR_CARRIER0 + 16'(4 * c), first_value);
            repeat (offset) @(posedge reg_clk);
            #(REG_PERIOD * $urandom_range(99) / 100.0);
            fork
                pulse_reg_reset(length);
                begin
                    #(REG_PERIOD * 4);
                    if (held) begin
                        reg_addr = ADDR_CARRIER0 + 16'(4 * ((c + 1) % 4));
                        reg_wdata = changed_value;
                    end else begin
                        reg_req = 1'b0;
                    end
                end
            join

            if (held) begin
                // The held request gets no acknowledge and does nothing once the reset has reached the
                // port side.
                repeat (3) @(posedge reg_clk);
                repeat (20) begin
                    @(posedge reg_clk);
                    check(!reg_ack, "a request held through reg_rst_n was acknowledged");
                end
                #1;
                reg_req = 1'b0;
                repeat (2) @(posedge reg_clk);
            end else begin
                // A read in the first reg_clk cycle after the reset.
                @(posedge reg_clk);
                #1;
                host_start(1'b0, ADDR_CARRIER0 + 16'(4 * c), '0);
                cycles = 0;
                do begin
                    @(posedge reg_clk);
                    cycles++;
                end while (!reg_ack && cycles < 100);
                check(reg_ack && cycles <= ROUND_TRIP_LIMIT, "no reg_ack after reg_rst_n");
                rdata = reg_rdata;
                check(rdata == cfg_model[c] || rdata == (first_value & CFG_MASK),
                      $sformatf("read %h after reg_rst_n", rdata));
                #1;
                reg_req = 1'b0;
                @(posedge reg_clk iff !reg_ack);
            end

            check(writes_of(first_value) <= 1, "a write cut by reg_rst_n was carried out twice");
            check(writes_of(changed_value) == 0, "a request held through reg_rst_n was carried out");
            if (writes_of(first_value) == 1) begin
                cfg_model[c] = first_value & CFG_MASK;
            end
            expect_all();
        end
    endtask

    // core_rst_n starts at each core_clk cycle of a write. The write completes once, and the value left
    // is the write's if it was done after the reset, else the reset value.
    task automatic test_core_reset(input bit with_reg_reset);
        logic [31:0] value;
        logic [31:0] rdata;
        int          c;
        int          cycles;
        real         done_at;
        $display("test: core_rst_n in mid-access%s", with_reg_reset ? ", with reg_rst_n" : "");
        for (int offset = 0; offset < 48; offset += (with_reg_reset ? 3 : 1)) begin
            c = offset % 4;
            serial++;
            value = {8'h77, 8'(serial), 8'($urandom()), 6'd0, 2'(c)};

            @(posedge reg_clk);
            #1;
            host_start(1'b1, ADDR_CARRIER0 + 16'(4 * c), value);
            #(offset * CORE_PERIOD + CORE_PERIOD * $urandom_range(99) / 100.0);
            if (with_reg_reset) begin
                fork
                    pulse_core_reset(CORE_RESET_CYCLES);
                    pulse_reg_reset(REG_RESET_CYCLES);
                    begin
                        #(REG_PERIOD * 3);
                        reg_req = 1'b0;
                    end
                join
                @(posedge reg_clk);
                #1;
                host_start(1'b0, ADDR_CARRIER0 + 16'(4 * c), '0);
            end else begin
                pulse_core_reset(CORE_RESET_CYCLES);
            end

            cycles = 0;
            do begin
                @(posedge reg_clk);
                cycles++;
            end while (!reg_ack && cycles < 100);
            check(reg_ack, "no reg_ack after core_rst_n");
            #1;
            reg_req = 1'b0;
            @(posedge reg_clk iff !reg_ack);

            check(writes_of(value) <= 1, "a write was carried out twice");
            if (!with_reg_reset) begin
                check(writes_of(value) == 1, "a write pending at core_rst_n was lost");
            end
            model_reset();
            done_at = last_write_of(value);
            if (done_at > core_reset_seen) begin
                cfg_model[c] = value & CFG_MASK;
            end
            expect_all();
        end
    endtask

    // The register port keeps working when only core_rst_n is applied between accesses, and the
    // first access after each reset is served.
    task automatic test_access_after_core_reset();
        logic [31:0] rdata;
        $display("test: access right after core_rst_n");
        for (int phase = 0; phase < 8; phase++) begin
            #(CORE_PERIOD * phase / 8.0);
            pulse_core_reset(CORE_RESET_CYCLES);
            model_reset();
            access(1'b0, ADDR_CARRIER0, '0, rdata);
            check(rdata == CFG_RESET, "first read after core_rst_n");
        end
    endtask

    // In test mode each reset follows its pin without a clock.
    task automatic test_reset_bypass();
        $display("test: reset synchronizers in test mode");
        test_mode = 1'b1;
        for (int level = 0; level < 2; level++) begin
            core_rst_n = level[0];
            reg_rst_n = !level[0];
            #0.1;
            check(core_rst == !core_rst_n && reg_rst == !reg_rst_n && reg_rst_core == !reg_rst_n,
                  "reset does not follow its pin in test mode");
        end
        test_mode = 1'b0;
        core_rst_n = 1'b0;
        reg_rst_n = 1'b0;
    endtask

    initial begin
        model_reset();
        test_reset_bypass();
        #(REG_PERIOD * 10);
        fork
            pulse_core_reset(CORE_RESET_CYCLES);
            pulse_reg_reset(REG_RESET_CYCLES);
        join
        repeat (2) @(posedge reg_clk);

        test_reset_values();
        test_read_write();
        test_errors();
        test_counters();
        test_unmapped();
        test_back_to_back();
        test_reg_reset(1'b0, REG_RESET_CYCLES);
        test_reg_reset(1'b1, REG_RESET_CYCLES);
        test_reg_reset(1'b1, 1);
        test_core_reset(1'b0);
        test_core_reset(1'b1);
        test_access_after_core_reset();

        $display("longest round trip %0d reg_clk cycles", longest_round_trip);
        $display("%0d checks, %0d failed", checks, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
