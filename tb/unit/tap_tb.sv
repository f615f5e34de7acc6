`timescale 1ns / 1ps

// Unit testbench of the test access port.
module tap_tb;

    localparam real TCK_PERIOD = 20.0;
    localparam real CORE_PERIOD = 1.25;
    localparam logic [31:0] IDCODE_VALUE = 32'h1D10_D001;
    localparam logic [3:0] IDCODE = 4'b0001;
    localparam logic [3:0] MBIST_START = 4'b1000;
    localparam logic [3:0] MBIST_STATUS = 4'b1001;
    localparam logic [3:0] BYPASS = 4'b1111;

    // PINS
    logic        tck = 1'b0;
    logic        trst_n = 1'b1;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        tdo;
    logic        mbist_request_toggle;
    logic [1:0]  mbist_session;
    logic [15:0] mbist_status = '0;

    mld_tap dut (
        .tck                 (tck),
        .trst_n              (trst_n),
        .tms                 (tms),
        .tdi                 (tdi),
        .tdo                 (tdo),
        .mbist_request_toggle(mbist_request_toggle),
        .mbist_session       (mbist_session),
        .mbist_status        (mbist_status)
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

    // tdo moves only on a falling tck edge or with trst_n.
    always @(tdo) begin
        if ($realtime > 0 && tck !== 1'b0 && trst_n !== 1'b0) begin
            check(1'b0, "tdo changed while tck was high");
        end
    end

    // The session must not change in the tck period before the toggle flips.
    real session_changed = -1000.0;
    int  toggles = 0;

    always @(mbist_session) begin
        session_changed = $realtime;
    end

    always @(mbist_request_toggle) begin
        if ($realtime > 0 && trst_n) begin
            toggles++;
            check($realtime - session_changed >= TCK_PERIOD - 0.01, "session changed with the toggle");
        end
    end

    // HOST
    // tms and tdi change after the falling edge, and tdo is sampled just before the rising edge.
    task automatic clock(input bit tms_value, input bit tdi_value, output bit tdo_value);
        tms = tms_value;
        tdi = tdi_value;
        #(TCK_PERIOD / 2);
        tdo_value = tdo;
        tck = 1'b1;
        #(TCK_PERIOD / 2);
        tck = 1'b0;
    endtask

    task automatic step(input bit tms_value);
        bit unused;
        clock(tms_value, 1'b0, unused);
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) step(1'b0);
    endtask

    task automatic reset_by_tms();
        repeat (5) step(1'b1);
        step(1'b0);
    endtask

    // From Run-Test/Idle, with tdo checked at 0 in the states before shifting.
    task automatic shift_ir(input logic [3:0] value, output logic [3:0] captured);
        bit out;
        step(1'b1);
        step(1'b1);
        clock(1'b0, 1'b0, out);
        check(out == 1'b0, "tdo not 0 in Capture-IR");
        step(1'b0);
        for (int i = 0; i < 4; i++) begin
            clock(i == 3, value[i], out);
            captured[i] = out;
        end
        step(1'b1);
        step(1'b0);
    endtask

    task automatic shift_dr(input int length, input logic [63:0] value, output logic [63:0] out_value,
                            input bit pause = 1'b0);
        bit out;
        out_value = '0;
        step(1'b1);
        clock(1'b0, 1'b0, out);
        check(out == 1'b0, "tdo not 0 in Capture-DR");
        step(1'b0);
        for (int i = 0; i < length; i++) begin
            clock(i == length - 1 || (pause && i == 0), value[i], out);
            out_value[i] = out;
            if (pause && i == 0 && i != length - 1) begin
                // Exit1-DR, Pause-DR twice, Exit2-DR, then back to Shift-DR
                step(1'b0);
                clock(1'b0, 1'b0, out);
                check(out == 1'b0, "tdo not 0 in Pause-DR");
                step(1'b1);
                step(1'b0);
            end
        end
        step(1'b1);
        step(1'b0);
    endtask

    // TESTS
    task automatic test_idcode_after_trst();
        logic [63:0] out;
        $display("test: IDCODE after trst_n with tck stopped");
        #(TCK_PERIOD);
        trst_n = 1'b0;
        #(TCK_PERIOD);
        trst_n = 1'b1;
        #(TCK_PERIOD);
        check(mbist_request_toggle == 1'b0 && mbist_session == 2'd0, "BIST request not cleared by trst_n");
        step(1'b0);
        shift_dr(32, 64'h0, out);
        check(out[31:0] == IDCODE_VALUE, $sformatf("IDCODE read %h", out[31:0]));
        shift_dr(32, 64'h0, out);
        check(out[31:0] == IDCODE_VALUE, "IDCODE not captured again");
    endtask

    task automatic test_instruction_capture();
        logic [3:0] captured;
        logic [63:0] out;
        $display("test: instruction capture");
        reset_by_tms();
        shift_ir(BYPASS, captured);
        check(captured == 4'b0001, $sformatf("instruction register captured %b", captured));
        shift_ir(IDCODE, captured);
        check(captured == 4'b0001, $sformatf("instruction register captured %b", captured));
        shift_dr(32, 64'h0, out);
        check(out[31:0] == IDCODE_VALUE, "IDCODE after an instruction scan");

        // Five tms ones select IDCODE again.
        shift_ir(BYPASS, captured);
        reset_by_tms();
        shift_dr(32, 64'h0, out);
        check(out[31:0] == IDCODE_VALUE, "IDCODE not selected by Test-Logic-Reset");
    endtask

    task automatic test_bypass();
        logic [3:0] captured;
        logic [63:0] pattern;
        logic [63:0] out;
        logic [3:0] codes[] = '{BYPASS, 4'b0000, 4'b0010, 4'b0111, 4'b1010, 4'b1110};
        $display("test: BYPASS");
        foreach (codes[i]) begin
            shift_ir(codes[i], captured);
            pattern = {$urandom(), $urandom()};
            shift_dr(33, pattern, out);
            check(out[0] == 1'b0, $sformatf("bypass of %b did not capture 0", codes[i]));
            check(out[32:1] == pattern[31:0], $sformatf("bypass of %b is not one bit long", codes[i]));
        end
        check(toggles == 0, "a BIST request came from another instruction");
    endtask

    task automatic test_mbist_start();
        logic [3:0] captured;
        logic [63:0] out;
        int toggles_before;
        $display("test: MBIST_START");
        shift_ir(MBIST_START, captured);
        for (int session = 0; session < 4; session++) begin
            toggles_before = toggles;
            shift_dr(2, 64'(session), out, session == 3);
            check(mbist_session == 2'(session), $sformatf("session %0d not loaded", session));
            check(toggles == toggles_before + 1, "MBIST_START Update-DR did not flip the toggle once");
        end

        // The capture shows the session in place, and a second scan of the same value still requests.
        toggles_before = toggles;
        shift_dr(2, 64'd1, out);
        check(out[1:0] == 2'd3, $sformatf("MBIST_START captured %0d", out[1:0]));
        shift_dr(2, 64'd1, out);
        check(out[1:0] == 2'd1 && toggles == toggles_before + 2, "repeated MBIST_START");

        // Passing Update-DR under another instruction requests nothing.
        shift_ir(IDCODE, captured);
        toggles_before = toggles;
        shift_dr(32, 64'h0, out);
        check(toggles == toggles_before && mbist_session == 2'd1, "IDCODE Update-DR touched the BIST request");
    endtask

    // The status is driven from a core_clk process. Its bits land up to 4 ns apart, as a skewed bus
    // would deliver them, and every capture must hold either the old value or the new one.
    logic [15:0] status_target = '0;
    logic        core_clk = 1'b0;

    always #(CORE_PERIOD / 2) core_clk = ~core_clk;

    always @(posedge core_clk) begin
        for (int i = 0; i < 16; i++) begin
            if (mbist_status[i] != status_target[i]) begin
                fork
                    automatic int bit_index = i;
                    begin
                        #(0.25 * bit_index);
                        mbist_status[bit_index] = status_target[bit_index];
                    end
                join_none
            end
        end
    end

    task automatic test_mbist_status();
        logic [3:0]  captured;
        logic [63:0] out;
        logic [15:0] old_value;
        logic [15:0] new_value;
        int          mixed = 0;
        int          newer = 0;
        $display("test: MBIST_STATUS");
        shift_ir(MBIST_STATUS, captured);
        for (int round = 0; round < 4; round++) begin
            new_value = 16'($urandom());
            status_target = new_value;
            idle(2);
            shift_dr(16, 64'h0, out);
            check(out[15:0] == new_value, $sformatf("MBIST_STATUS read %h, expected %h", out[15:0], new_value));
        end

        // Move the change across the tck cycles before Capture-DR, in steps of 0.5 ns.
        for (int offset = 0; offset < 320; offset++) begin
            old_value = status_target;
            new_value = (offset % 2) ? ~old_value : {old_value[7:0], old_value[15:8]} ^ 16'h5A5A;
            fork
                begin
                    #(0.5 * offset);
                    status_target = new_value;
                end
                begin
                    idle(5);
                    shift_dr(16, 64'h0, out);
                end
            join
            check(out[15:0] == old_value || out[15:0] == new_value,
                  $sformatf("MBIST_STATUS captured %h between %h and %h", out[15:0], old_value, new_value));
            if (out[15:0] != old_value && out[15:0] != new_value) begin
                mixed++;
            end
            if (out[15:0] == new_value) begin
                newer++;
            end
            idle(2);
            shift_dr(16, 64'h0, out);
            check(out[15:0] == new_value, "MBIST_STATUS did not settle");
        end
        $display("  %0d captures of the new value, %0d mixed", newer, mixed);
        check(newer > 0, "the status sweep never reached the new value");
    endtask

    // Each register passes tdi through after its own length.
    task automatic test_lengths();
        logic [3:0]  captured;
        logic [63:0] pattern;
        logic [63:0] out;
        logic [3:0]  codes[] = '{IDCODE, MBIST_STATUS, MBIST_START, BYPASS};
        int          lengths[] = '{32, 16, 2, 1};
        $display("test: register lengths");
        foreach (codes[i]) begin
            shift_ir(codes[i], captured);
            pattern = {$urandom(), $urandom()};
            shift_dr(lengths[i] + 24, pattern, out);
            check(out[lengths[i]+:24] == pattern[23:0], $sformatf("register of %b is not %0d bits long", codes[i], lengths[i]));
        end
    endtask

    task automatic test_trst_async();
        logic [3:0]  captured;
        logic [63:0] out;
        bit          unused;
        $display("test: trst_n without tck");
        shift_ir(MBIST_START, captured);
        shift_dr(2, 64'd2, out);
        if (!mbist_request_toggle) begin
            shift_dr(2, 64'd2, out);
        end
        check(mbist_request_toggle == 1'b1, "toggle expected high before trst_n");

        // Stop tck in Shift-DR of IDCODE with tdo high, then reset.
        shift_ir(IDCODE, captured);
        step(1'b1);
        step(1'b0);
        step(1'b0);
        #1;
        check(tdo == 1'b1, "tdo should show IDCODE bit 0");
        #(TCK_PERIOD * 3);
        trst_n = 1'b0;
        #0.1;
        check(tdo == 1'b0, "trst_n did not clear tdo at once");
        check(mbist_request_toggle == 1'b0 && mbist_session == 2'd0, "trst_n did not clear the BIST request");
        #(TCK_PERIOD);
        trst_n = 1'b1;
        #(TCK_PERIOD);
        step(1'b0);
        shift_dr(32, 64'h0, out);
        check(out[31:0] == IDCODE_VALUE, "IDCODE not selected after trst_n");

        // trst_n while tck runs, at several phases, from the middle of an instruction scan.
        for (int phase = 0; phase < 8; phase++) begin
            step(1'b1);
            step(1'b1);
            step(1'b0);
            step(1'b0);
            fork
                begin
                    #(TCK_PERIOD * (2 + phase / 8.0));
                    trst_n = 1'b0;
                    #(TCK_PERIOD);
                    trst_n = 1'b1;
                end
                repeat (4) clock(1'b0, 1'b1, unused);
            join
            step(1'b0);
            shift_dr(32, 64'h0, out);
            check(out[31:0] == IDCODE_VALUE, "IDCODE after trst_n in an instruction scan");
        end
    endtask

    initial begin
        test_idcode_after_trst();
        test_instruction_capture();
        test_bypass();
        test_mbist_start();
        test_mbist_status();
        test_lengths();
        test_trst_async();

        $display("%0d checks, %0d failed", checks, failures);
        if (failures == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
