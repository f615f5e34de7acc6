// Unit testbench of the whitening unit against the reference model's tone words.
`timescale 1ns/1ps
module whiten_tb #(
    parameter int LANES = 6
);

    localparam int FRAME = (64 + LANES - 1) / LANES - 2;
    localparam int MAX_RES = 4096;
    localparam int TIMEOUT = 200000;

    logic         clk = 1'b0;
    logic         rst = 1'b1;
    logic [63:0]  wm_data = '0;
    logic         wm_load = 1'b0;
    logic [159:0] re_data = '0;
    logic         re_take = 1'b0;
    logic [7:0]   re_index = '0;
    logic         re_bank = 1'b0;
    logic         ready;
    logic         busy;
    logic         tone_ce;
    logic         tone_bank;
    logic [7:0]   tone_addr;
    logic [127:0] tone_wdata;

    logic [360:0] vectors [MAX_RES];    // tone, bank, index, matrix, RE
    logic [31:0]  count_file [1];
    int           count;
    int           gaps;
    int           seed;
    int           taken = 0;
    int           written = 0;
    int           errors = 0;
    int           cycle = 0;
    int           last_take = -100;
    int           take_cycle [MAX_RES];
    int           latency = -1;
    logic [63:0]  loaded;

    always #0.625 clk = ~clk;

    mld_whiten #(.LANES (LANES)) dut (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (1'b0),
        .wm_data    (wm_data),
        .wm_load    (wm_load),
        .re_data    (re_data),
        .re_take    (re_take),
        .re_index   (re_index),
        .re_bank    (re_bank),
        .ready      (ready),
        .busy       (busy),
        .tone_ce    (tone_ce),
        .tone_bank  (tone_bank),
        .tone_addr  (tone_addr),
        .tone_wdata (tone_wdata)
    );

    function automatic logic [63:0] matrix_of(input int n);
        return vectors[n][223:160];
    endfunction

    // CHECKER
    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!rst) begin
            if (ready === 1'bx || busy === 1'bx || tone_ce === 1'bx) begin
                $error("control output unknown at cycle %0d", cycle);
                errors++;
            end
            if (ready && cycle - last_take < FRAME) begin
                $error("ready %0d cycles after a take", cycle - last_take);
                errors++;
            end
            if (taken > written && !busy && !re_take) begin
                $error("busy low with %0d REs inside", taken - written);
                errors++;
            end
            if (re_take) begin
                take_cycle[taken] = cycle;
                last_take = cycle;
                taken++;
            end
            if (tone_ce) begin
                if (written >= taken) begin
                    $error("tone write with no RE inside");
                    errors++;
                end else if ({tone_wdata, tone_bank, tone_addr} !== vectors[written][360:224]) begin
                    $error("RE %0d: wrote bank %0d addr %0d data %h, model bank %0d addr %0d data %h", written,
                           tone_bank, tone_addr, tone_wdata, vectors[written][232], vectors[written][231:224],
                           vectors[written][360:233]);
                    errors++;
                end
                if (latency < 0) begin
                    latency = cycle - take_cycle[written];
                end else if (cycle - take_cycle[written] != latency) begin
                    $error("RE %0d took %0d cycles, the first took %0d", written, cycle - take_cycle[written], latency);
                    errors++;
                end
                written++;
            end
        end
    end

    // DRIVER
    // Inputs change on the falling edge. A matrix change is loaded before its first RE, often in the
    // cycle that takes the previous RE, and with gaps some unrelated matrices are loaded in between.
    initial begin
        $readmemh("tests/cases/unit_whiten/vectors.hex", vectors);
        $readmemh("tests/cases/unit_whiten/count.hex", count_file);
        count = count_file[0];
        if (!$value$plusargs("gaps=%d", gaps)) begin
            gaps = 0;
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        if (count <= 0 || count > MAX_RES) begin
            $fatal(1, "no vectors read");
        end
        loaded = ~matrix_of(0);

        repeat (4) @(negedge clk);
        rst = 1'b0;

        for (int n = 0; n < count; ) begin
            @(negedge clk);
            re_take = 1'b0;
            wm_load = 1'b0;
            if (loaded !== matrix_of(n)) begin
                wm_load = 1'b1;
                wm_data = matrix_of(n);
                loaded = wm_data;
            end else if (ready && (gaps == 0 || $urandom_range(0, 2) == 0)) begin
                re_take = 1'b1;
                re_data = vectors[n][159:0];
                re_index = vectors[n][231:224];
                re_bank = vectors[n][232];
                if (n + 1 < count && matrix_of(n + 1) !== loaded && (gaps == 0 || $urandom_range(0, 1) == 0)) begin
                    wm_load = 1'b1;
                    wm_data = matrix_of(n + 1);
                    loaded = wm_data;
                end
                n++;
            end else if (gaps != 0 && $urandom_range(0, 3) == 0) begin
                wm_load = 1'b1;
                wm_data = {$urandom, $urandom};
                loaded = wm_data;
            end
            if (!re_take) begin
                re_data = {5{$urandom}};
                re_index = 8'($urandom);
                re_bank = 1'($urandom);
            end
        end
        @(negedge clk);
        re_take = 1'b0;
        wm_load = 1'b0;
    end

    // END OF RUN
    initial begin
        wait (count > 0 && written == count);
        repeat (8) @(negedge clk);
        if (busy || tone_ce) begin
            $error("busy after the last tone write");
            errors++;
        end
        $display("whiten: %0d lanes, frame %0d cycles, %0d divider pipelines", LANES, FRAME, dut.DIVIDERS);
        $display("whiten: %0d REs, %0d cycles, latency %0d cycles, %0d errors", written, cycle, latency, errors);
        if (errors == 0) begin
            $display("PASS");
        end else begin
            $error("FAIL");
        end
        $finish;
    end

    initial begin
        repeat (TIMEOUT) @(posedge clk);
        $fatal(1, "timeout with %0d of %0d REs written", written, count);
    end

endmodule
