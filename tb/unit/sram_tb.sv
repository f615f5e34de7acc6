`timescale 1ns / 1ps

// Unit testbench of an SRAM wrapper with its BIST comparator and scan test register.
module sram_tb;

    parameter int WIDTH = 128;

    localparam real CORE_PERIOD = 1.25;
    localparam int RANDOM_CYCLES = 6000;

    // CLOCK
    logic clk = 1'b0;

    always #(CORE_PERIOD / 2) clk = ~clk;

    // PINS
    logic             rst = 1'b1;
    logic             scan_en = 1'b0;
    logic             test_select = 1'b0;
    logic             ce = 1'b0;
    logic             we = 1'b0;
    logic [7:0]       addr = '0;
    logic [WIDTH-1:0] wdata = '0;
    logic [WIDTH-1:0] rdata;
    logic             bist_active = 1'b0;
    logic             bist_ce = 1'b0;
    logic             bist_we = 1'b0;
    logic [7:0]       bist_addr = '0;
    logic             bist_ones = 1'b0;
    logic             bist_compare = 1'b0;
    logic             bist_expect_ones = 1'b0;
    logic             bist_clear = 1'b0;
    logic             bist_fail;
    logic             macro_ce;         // ce_in of u_macro

    // DESIGN
    if (WIDTH == 128) begin : wrapper
        mld_sram_256x128 dut (
            .clk              (clk),
            .rst              (rst),
            .scan_en          (scan_en),
            .test_select      (test_select),
            .ce               (ce),
            .we               (we),
            .addr             (addr),
            .wdata            (wdata),
            .rdata            (rdata),
            .bist_active      (bist_active),
            .bist_ce          (bist_ce),
            .bist_we          (bist_we),
            .bist_addr        (bist_addr),
            .bist_ones        (bist_ones),
            .bist_compare     (bist_compare),
            .bist_expect_ones (bist_expect_ones),
            .bist_clear       (bist_clear),
            .bist_fail        (bist_fail)
        );

        assign macro_ce = dut.u_macro.ce_in;
    end else begin : wrapper
        mld_sram_256x64 dut (
            .clk              (clk),
            .rst              (rst),
            .scan_en          (scan_en),
            .test_select      (test_select),
            .ce               (ce),
            .we               (we),
            .addr             (addr),
            .wdata            (wdata),
            .rdata            (rdata),
            .bist_active      (bist_active),
            .bist_ce          (bist_ce),
            .bist_we          (bist_we),
            .bist_addr        (bist_addr),
            .bist_ones        (bist_ones),
            .bist_compare     (bist_compare),
            .bist_expect_ones (bist_expect_ones),
            .bist_clear       (bist_clear),
            .bist_fail        (bist_fail)
        );

        assign macro_ce = dut.u_macro.ce_in;
    end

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

    // The monitors print their first failures only, so that the directed checks stay readable in the log.
    localparam int MONITOR_PRINTS = 20;
    int monitor_failures = 0;

    task automatic monitor_check(input bit condition, input string what);
        checks++;
        if (!condition) begin
            failures++;
            monitor_failures++;
            if (monitor_failures <= MONITOR_PRINTS) begin
                $display("FAIL at %0.3f ns: %s", $realtime, what);
            end
        end
    endtask

    // REFERENCE
    logic [WIDTH-1:0] model_register = 'x;
    logic             model_select = 1'b0;  // the select as registered in clk
    logic [WIDTH-1:0] model_memory [256];
    logic [WIDTH-1:0] model_read = 'x;      // unknown after a write, whose read data is not specified

    function automatic logic [WIDTH-1:0] bit_mask(input int position);
        logic [WIDTH-1:0] mask;
        mask = '0;
        mask[position] = 1'b1;
        return mask;
    endfunction

    function automatic logic request();
        return bist_active ? bist_ce : ce;
    endfunction

    function automatic logic [WIDTH-1:0] macro_wdata();
        return bist_active ? {WIDTH{bist_ones}} : wdata;
    endfunction

    function automatic logic [WIDTH-1:0] folded();
        logic [WIDTH-1:0] word;
        word = macro_wdata();
        word[7:0] = word[7:0] ^ (bist_active ? bist_addr : addr);
        word[8] = word[8] ^ (bist_active ? bist_we : we);
        word[9] = word[9] ^ request();
        return word;
    endfunction

    always @(posedge clk) begin
        logic       write;
        logic [7:0] where;
        if (scan_en || model_select) begin
            model_register <= folded();
        end
        model_select <= !rst && test_select;

        write = bist_active ? bist_we : we;
        where = bist_active ? bist_addr : addr;
        if (request() && !test_select) begin
            if (write) begin
                model_memory[where] <= macro_wdata();
                model_read <= 'x;
            end else begin
                model_read <= model_memory[where];
            end
        end
    end

    // MONITORS
    // Inputs change only at the falling edge, so the macro pins are checked at the rising edge and the read
    // data a quarter period after it.
    always @(posedge clk) begin
        if (test_select) begin
            monitor_check(macro_ce === 1'b0, $sformatf("macro enabled under the select: ce_in %b with request %b",
                                                       macro_ce, request()));
        end else begin
            monitor_check(macro_ce === request(), $sformatf("ce_in %b with the select low, request %b", macro_ce,
                                                            request()));
        end
    end

    always @(posedge clk) begin
        #(CORE_PERIOD / 4);
        if (test_select && !$isunknown(model_register)) begin
            monitor_check(rdata === model_register, $sformatf("register reads %h, expected %h", rdata,
                                                              model_register));
        end
        if (!test_select && !$isunknown(model_read)) begin
            monitor_check(rdata === model_read, $sformatf("rdata %h with the select low, expected the macro word %h",
                                                          rdata, model_read));
        end
    end

    // STIMULUS
    function automatic logic [WIDTH-1:0] random_word();
        logic [127:0] word;
        word = {$urandom(), $urandom(), $urandom(), $urandom()};
        return word[WIDTH-1:0];
    endfunction

    task automatic randomize_inputs();
        ce = 1'($urandom());
        we = 1'($urandom());
        addr = 8'($urandom());
        wdata = random_word();
        bist_ce = 1'($urandom());
        bist_we = 1'($urandom());
        bist_addr = 8'($urandom());
        bist_ones = 1'($urandom());
    endtask

    task automatic idle_inputs();
        ce = 1'b0;
        we = 1'b0;
        bist_ce = 1'b0;
        bist_we = 1'b0;
        bist_active = 1'b0;
    endtask

    // Every task starts and ends just after a falling edge.
    task automatic write_word(input logic [7:0] where, input logic [WIDTH-1:0] word);
        ce = 1'b1;
        we = 1'b1;
        addr = where;
        wdata = word;
        @(negedge clk);
        ce = 1'b0;
        we = 1'b0;
    endtask

    task automatic read_word(input logic [7:0] where, output logic [WIDTH-1:0] word);
        ce = 1'b1;
        we = 1'b0;
        addr = where;
        @(negedge clk);
        ce = 1'b0;
        word = rdata;
    endtask

    // One shift cycle with the select low and no macro access, after which the register holds the returned word.
    task automatic shift_in(output logic [WIDTH-1:0] word);
        randomize_inputs();
        ce = 1'b0;
        bist_ce = 1'b0;
        scan_en = 1'b1;
        word = folded();
        @(negedge clk);
        scan_en = 1'b0;
        idle_inputs();
    endtask

    // TESTS
    task automatic test_read_select();
        logic [WIDTH-1:0] words [4];
        logic [WIDTH-1:0] word;
        logic [WIDTH-1:0] held;
        $display("test: read select");

        for (int k = 0; k < 4; k++) begin
            words[k] = random_word();
            write_word(8'(17 * k + 3), words[k]);
        end
        for (int k = 0; k < 4; k++) begin
            read_word(8'(17 * k + 3), word);
            check(word === words[k], $sformatf("read select: word %0d reads %h with the select low, written %h",
                                               17 * k + 3, word, words[k]));
        end

        // select high: the register, not the word last read
        shift_in(held);
        test_select = 1'b1;
        #(CORE_PERIOD / 8);
        check(rdata === held, $sformatf("read select: rdata %h under the select, register %h", rdata, held));
        check(rdata !== words[3], "read select: rdata under the select is the macro word");
        repeat (3) @(negedge clk);
        check(rdata === folded(), $sformatf("read select: rdata %h after captures, expected %h", rdata, folded()));

        // select low again: the macro's word, held through the select
        test_select = 1'b0;
        #(CORE_PERIOD / 8);
        check(rdata === words[3], $sformatf("read select: rdata %h after the select fell, macro word %h", rdata,
                                            words[3]));
        @(negedge clk);
        read_word(8'd3, word);
        check(word === words[0], $sformatf("read select: word 3 reads %h after the select, written %h", word,
                                           words[0]));
    endtask

    // Captures random inputs, then the same with one input flipped, and compares the two register words.
    task automatic flip(input string name, input int position);
        case (name)
            "wdata":     wdata[position] = ~wdata[position];
            "addr":      addr[position] = ~addr[position];
            "we":        we = ~we;
            "ce":        ce = ~ce;
            "bist_addr": bist_addr[position] = ~bist_addr[position];
            "bist_we":   bist_we = ~bist_we;
            "bist_ce":   bist_ce = ~bist_ce;
            "bist_ones": bist_ones = ~bist_ones;
            default:     check(1'b0, {"no input ", name});
        endcase
    endtask

    task automatic fold_step(input string name, input int position, input logic [WIDTH-1:0] flips);
        logic [WIDTH-1:0] first;
        randomize_inputs();
        @(negedge clk);
        first = rdata;
        flip(name, position);
        @(negedge clk);
        check((first ^ rdata) === flips, $sformatf("fold: %s[%0d] alone flips register bits %h, expected %h", name,
                                                    position, first ^ rdata, flips));
    endtask

    task automatic fold_inputs(input bit from_bist);
        for (int k = 0; k < WIDTH; k++) begin
            fold_step("wdata", k, from_bist ? '0 : bit_mask(k));
        end
        for (int k = 0; k < 8; k++) begin
            fold_step("addr", k, from_bist ? '0 : bit_mask(k));
            fold_step("bist_addr", k, from_bist ? bit_mask(k) : '0);
        end
        fold_step("we", 0, from_bist ? '0 : bit_mask(8));
        fold_step("ce", 0, from_bist ? '0 : bit_mask(9));
        fold_step("bist_we", 0, from_bist ? bit_mask(8) : '0);
        fold_step("bist_ce", 0, from_bist ? bit_mask(9) : '0);
        fold_step("bist_ones", 0, from_bist ? '1 : '0);
    endtask

    task automatic test_fold();
        $display("test: fold of each macro input");
        test_select = 1'b1;
        repeat (2) @(negedge clk);

        // functional access, then BIST access, in capture
        bist_active = 1'b0;
        fold_inputs(1'b0);
        bist_active = 1'b1;
        fold_inputs(1'b1);

        // a few of each again in shift
        scan_en = 1'b1;
        bist_active = 1'b0;
        fold_step("wdata", WIDTH - 1, bit_mask(WIDTH - 1));
        fold_step("addr", 5, bit_mask(5));
        fold_step("ce", 0, bit_mask(9));
        bist_active = 1'b1;
        fold_step("bist_we", 0, bit_mask(8));
        fold_step("bist_ce", 0, bit_mask(9));
        scan_en = 1'b0;

        idle_inputs();
        test_select = 1'b0;
        @(negedge clk);
    endtask

    task automatic test_macro_disabled();
        logic [WIDTH-1:0] kept [2];
        logic [WIDTH-1:0] word;
        $display("test: macro disabled under the select");

        kept[0] = random_word();
        kept[1] = random_word();
        write_word(8'd40, kept[0]);
        write_word(8'd41, kept[1]);

        // functional and BIST writes and reads, in capture and in shift
        test_select = 1'b1;
        for (int k = 0; k < 32; k++) begin
            scan_en = k >= 16;
            bist_active = k % 4 == 3;
            ce = 1'b1;
            we = 1'b1;
            addr = 8'(40 + k % 2);
            wdata = random_word();
            bist_ce = 1'b1;
            bist_we = k % 8 != 3;
            bist_addr = 8'(40 + k % 2);
            bist_ones = 1'($urandom());
            @(negedge clk);
        end
        scan_en = 1'b0;
        idle_inputs();
        test_select = 1'b0;
        @(negedge clk);

        for (int k = 0; k < 2; k++) begin
            read_word(8'(40 + k), word);
            check(word === kept[k], $sformatf("macro contents changed under the select: word %0d reads %h, written %h",
                                              40 + k, word, kept[k]));
        end
    endtask

    task automatic test_clocking();
        logic [WIDTH-1:0] held;
        logic [WIDTH-1:0] expected;
        $display("test: register clocking");

        // functional and BIST traffic with the select low leaves the register alone
        shift_in(held);
        for (int k = 0; k < 300; k++) begin
            randomize_inputs();
            bist_active = (k / 50) % 2 == 1;
            @(negedge clk);
        end
        randomize_inputs();
        test_select = 1'b1;
        #(CORE_PERIOD / 8);
        check(rdata === held, $sformatf("clocking: register %h after traffic with the select low, loaded %h", rdata,
                                        held));

        // the first edge after the select rises only registers it
        @(negedge clk);
        check(rdata === held, $sformatf("clocking: register %h after the first edge of the select, loaded %h", rdata,
                                        held));
        randomize_inputs();
        expected = folded();
        @(negedge clk);
        check(rdata === expected, $sformatf("clocking: register %h after the second edge of the select, expected %h",
                                            rdata, expected));

        // capture in every cycle while the select stays high
        for (int k = 0; k < 20; k++) begin
            randomize_inputs();
            expected = folded();
            @(negedge clk);
            check(rdata === expected, $sformatf("clocking: register %h in capture, expected %h", rdata, expected));
        end

        // The edge that registers the fall of the select still captures.
        randomize_inputs();
        test_select = 1'b0;
        held = folded();
        @(negedge clk);
        for (int k = 0; k < 20; k++) begin
            randomize_inputs();
            @(negedge clk);
        end
        test_select = 1'b1;
        #(CORE_PERIOD / 8);
        check(rdata === held, $sformatf("clocking: register %h after the select fell, expected %h", rdata, held));
        test_select = 1'b0;
        @(negedge clk);

        // shift with the select low
        for (int k = 0; k < 4; k++) begin
            shift_in(held);
        end
        repeat (10) begin
            randomize_inputs();
            @(negedge clk);
        end
        test_select = 1'b1;
        #(CORE_PERIOD / 8);
        check(rdata === held, $sformatf("clocking: register %h after a shift with the select low, expected %h", rdata,
                                        held));

        // rst clears the registered select and stops capture
        @(negedge clk);
        randomize_inputs();
        held = folded();
        rst = 1'b1;
        @(negedge clk);
        for (int k = 0; k < 6; k++) begin
            randomize_inputs();
            @(negedge clk);
            check(rdata === held, $sformatf("clocking: register %h in rst with the select high, expected %h", rdata,
                                            held));
        end
        rst = 1'b0;
        @(negedge clk);
        check(rdata === held, $sformatf("clocking: register %h at the first edge after rst, expected %h", rdata, held));
        randomize_inputs();
        expected = folded();
        @(negedge clk);
        check(rdata === expected, $sformatf("clocking: register %h at the second edge after rst, expected %h", rdata,
                                            expected));

        idle_inputs();
        test_select = 1'b0;
        @(negedge clk);
    endtask

    // A BIST read of one word, compared in the next cycle.
    task automatic bist_read(input logic [7:0] where, input bit ones, output logic fail_flag);
        bist_active = 1'b1;
        bist_ce = 1'b1;
        bist_we = 1'b0;
        bist_addr = where;
        @(negedge clk);
        bist_ce = 1'b0;
        bist_compare = 1'b1;
        bist_expect_ones = ones;
        @(negedge clk);
        bist_compare = 1'b0;
        fail_flag = bist_fail;
    endtask

    task automatic bist_write(input logic [7:0] where, input bit ones);
        bist_active = 1'b1;
        bist_ce = 1'b1;
        bist_we = 1'b1;
        bist_addr = where;
        bist_ones = ones;
        @(negedge clk);
        bist_ce = 1'b0;
        bist_we = 1'b0;
    endtask

    task automatic bist_clear_flag();
        bist_clear = 1'b1;
        @(negedge clk);
        bist_clear = 1'b0;
        check(bist_fail === 1'b0, "comparator: bist_clear left the fail flag set");
    endtask

    task automatic test_bist_comparator();
        logic [WIDTH-1:0] word;
        logic             fail_flag;
        int               position;
        $display("test: BIST comparator with the select low");

        // The register holds a random word, which neither background matches.
        shift_in(word);
        bist_clear_flag();
        bist_write(8'd5, 1'b1);
        bist_write(8'd6, 1'b0);

        bist_read(8'd5, 1'b1, fail_flag);
        check(fail_flag === 1'b0, "comparator: ones read back as ones set the fail flag");
        bist_read(8'd6, 1'b0, fail_flag);
        check(fail_flag === 1'b0, "comparator: zeros read back as zeros set the fail flag");
        bist_read(8'd6, 1'b1, fail_flag);
        check(fail_flag === 1'b1, "comparator: zeros compared with ones left the fail flag clear");
        bist_read(8'd5, 1'b1, fail_flag);
        check(fail_flag === 1'b1, "comparator: the fail flag did not hold");
        bist_clear_flag();
        bist_read(8'd5, 1'b0, fail_flag);
        check(fail_flag === 1'b1, "comparator: ones compared with zeros left the fail flag clear");
        bist_clear_flag();

        // one wrong bit of the word, at each end and in the middle
        for (int k = 0; k < 3; k++) begin
            position = k == 0 ? 0 : k == 1 ? WIDTH / 2 + 3 : WIDTH - 1;
            bist_active = 1'b0;
            write_word(8'd7, ~bit_mask(position));
            write_word(8'd8, bit_mask(position));
            bist_read(8'd7, 1'b1, fail_flag);
            check(fail_flag === 1'b1, $sformatf("comparator: bit %0d low in a ones word left the flag clear",
                                                position));
            bist_clear_flag();
            bist_read(8'd8, 1'b0, fail_flag);
            check(fail_flag === 1'b1, $sformatf("comparator: bit %0d high in a zeros word left the flag clear",
                                                position));
            bist_clear_flag();
        end

        // rst clears the flag as well
        bist_read(8'd6, 1'b1, fail_flag);
        rst = 1'b1;
        @(negedge clk);
        rst = 1'b0;
        check(bist_fail === 1'b0, "comparator: rst left the fail flag set");
        idle_inputs();
        @(negedge clk);
    endtask

    // Random inputs, select, shift and resets, checked by the monitors alone.
    task automatic test_random();
        $display("test: %0d random cycles", RANDOM_CYCLES);
        for (int k = 0; k < RANDOM_CYCLES; k++) begin
            randomize_inputs();
            if ($urandom_range(39) == 0) begin
                test_select = ~test_select;
            end
            if ($urandom_range(99) == 0) begin
                bist_active = ~bist_active;
            end
            scan_en = $urandom_range(7) == 0;
            rst = $urandom_range(299) == 0;
            @(negedge clk);
        end
        scan_en = 1'b0;
        rst = 1'b0;
        test_select = 1'b0;
        idle_inputs();
        @(negedge clk);
    endtask

    initial begin
        $display("wrapper of %0d bits", WIDTH);
        repeat (4) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);

        test_read_select();
        test_fold();
        test_macro_disabled();
        test_clocking();
        test_bist_comparator();
        test_random();

        $display("%0d checks, %0d failed, %0d of them in the monitors", checks, failures, monitor_failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
