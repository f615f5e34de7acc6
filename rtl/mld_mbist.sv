// Memory BIST controller running March C- on the macros, one session at a time.
module mld_mbist (
    input  logic        clk,              // BIST gate
    input  logic        free_clk,         // core_clk before the BIST gate
    input  logic        rst,
    input  logic        request_toggle,   // tck
    input  logic [1:0]  session,          // tck, stable before the toggle
    input  logic        trst_core,
    input  logic        streams_idle,

    output logic        bist_active,
    output logic        clock_enable,
    output logic        hold,
    output logic        stream_hold,      // hold, and the accepting cycle
    output logic [9:0]  bist_ce,
    output logic        bist_we,
    output logic [7:0]  bist_addr,
    output logic        bist_ones,
    output logic        bist_compare,
    output logic        bist_expect_ones,
    output logic        bist_clear,
    input  logic [9:0]  macro_fail,
    output logic [15:0] status
);

    // Macro order on bist_ce and macro_fail: tone 0 and 1, metric QPSK, 16QAM and 64QAM of banks 0
    // and 1 interleaved, likelihood 0 and 1. Only the macros of one session are enabled at a time, so
    // that test power stays within full load, as in "Testability Trade-offs for BIST Data Paths",
    // Section 2.3.
    localparam logic [9:0] SESSION1_MACROS = 10'b11_0000_0011;
    localparam logic [9:0] SESSION2_MACROS = 10'b00_0101_0100;
    localparam logic [9:0] SESSION3_MACROS = 10'b00_1010_1000;

    localparam logic [2:0] DRAIN = 3'd6;

    logic       toggle_sync;
    logic       toggle_last;
    logic       request_seen;
    logic [1:0] request_delay;
    logic [1:0] session_taken;
    logic       refuse;
    logic       accept;
    logic       running;
    logic       done;
    logic       pass;
    logic       refused;
    logic [9:0] mismatch;
    logic [1:0] status_session;

    logic       active;
    logic [2:0] element;
    logic       second;
    logic [7:0] address;
    logic [1:0] drain;
    logic [1:0] session_now;
    logic       last_session;
    logic [9:0] session_macros;
    logic       two_ops;
    logic       op_write;
    logic       op_value;
    logic       op_last;
    logic [7:0] op_address;
    logic       read_issued;
    logic       read_expect;
    logic [9:0] end_macros;
    logic       finished;

    // REQUEST
    // The toggle synchronizer has no reset, so that a toggle left over from before a core reset is
    // not taken as a new request.
    mld_sync #(
        .WIDTH(1)
    ) u_toggle_sync (
        .clk(free_clk),
        .rst(1'b0),
        .d  (request_toggle),
        .q  (toggle_sync)
    );

    always_ff @(posedge free_clk) begin
        toggle_last <= toggle_sync;
    end

    assign request_seen = toggle_sync ^ toggle_last;

    // The decision waits two cycles after the toggle is seen. trst_n clears the toggle as it resets the
    // TAP, and the wait lets trst_core arrive first, so that this change is dropped and is not taken
    // for a request.
    always_ff @(posedge free_clk) begin
        if (rst) begin
            request_delay <= '0;
        end else begin
            request_delay <= {request_delay[0], request_seen};
        end
    end

    always_ff @(posedge free_clk) begin
        if (request_seen) begin
            session_taken <= session;
        end
    end

    // RUN CONTROL AND STATUS
    // The decision reads the present cycle, transfers at its own edge included, and the accepting edge already
    // closes the stream buffers and starts the engine, so that nothing of a pair is taken into a run.
    assign refuse = trst_core || !streams_idle || running;
    assign accept = request_delay[1] && !refuse;
    assign stream_hold = hold | accept;

    always_ff @(posedge free_clk) begin
        if (rst) begin
            running <= 1'b0;
            hold <= 1'b0;
            done <= 1'b0;
            pass <= 1'b0;
            refused <= 1'b0;
            mismatch <= '0;
            status_session <= '0;
        end else begin
            if (accept) begin
                running <= 1'b1;
                hold <= 1'b1;
                done <= 1'b0;
                pass <= 1'b0;
                refused <= 1'b0;
                mismatch <= '0;
                status_session <= session_taken;
            end else if (request_delay[1] && !trst_core) begin
                refused <= 1'b1;
            end

            if (|end_macros) begin
                mismatch <= mismatch | (macro_fail & end_macros);
            end

            if (finished) begin
                running <= 1'b0;
                done <= 1'b1;
                pass <= ~|(mismatch | (macro_fail & end_macros));
            end
        end
    end

    assign status = {status_session, mismatch, refused, pass, done, running};
    assign bist_active = running;
    assign clock_enable = running | accept;

    // MARCH ELEMENTS
    // Elements 0 to 5 are {w0} up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) {r0}, and the down
    // elements walk the inverted address.
    always_comb begin
        case (session_now)
            2'd1:    session_macros = SESSION1_MACROS;
            2'd2:    session_macros = SESSION2_MACROS;
            default: session_macros = SESSION3_MACROS;
        endcase
    end

    assign two_ops = element != 3'd0 && element != 3'd5;
    assign op_write = element == 3'd0 || (two_ops && second);
    assign op_value = op_write ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
    assign op_last = !two_ops || second;
    assign op_address = (element == 3'd3 || element == 3'd4) ? ~address : address;

    // ENGINE
    always_ff @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            element <= '0;
            second <= 1'b0;
            address <= '0;
            drain <= '0;
            session_now <= 2'd1;
            last_session <= 1'b1;
            bist_ce <= '0;
            bist_we <= 1'b0;
            bist_addr <= '0;
            bist_ones <= 1'b0;
            bist_clear <= 1'b0;
            read_issued <= 1'b0;
            read_expect <= 1'b0;
            bist_compare <= 1'b0;
            bist_expect_ones <= 1'b0;
            end_macros <= '0;
            finished <= 1'b0;
        end else begin
            bist_ce <= '0;
            bist_we <= 1'b0;
            bist_clear <= 1'b0;
            read_issued <= 1'b0;
            bist_compare <= read_issued;
            bist_expect_ones <= read_expect;
            end_macros <= '0;
            finished <= 1'b0;

            if (!active) begin
                if (accept) begin
                    active <= 1'b1;
                    element <= '0;
                    second <= 1'b0;
                    address <= '0;
                    session_now <= (session_taken == 2'd0) ? 2'd1 : session_taken;
                    last_session <= session_taken != 2'd0;
                end
            end else if (element != DRAIN) begin
                bist_ce <= session_macros;
                bist_we <= op_write;
                bist_addr <= op_address;
                bist_ones <= op_value;
                bist_clear <= element == 3'd0 && address == 8'd0;
                read_issued <= !op_write;
                read_expect <= op_value;

                if (!op_last) begin
                    second <= 1'b1;
                end else begin
                    second <= 1'b0;
                    address <= address + 8'd1;
                    if (address == 8'd255) begin
                        element <= element + 3'd1;
                    end
                end
            end else begin
                // The drain lets the last compare reach the sticky flags before they are read.
                drain <= drain + 2'd1;
                if (drain == 2'd3) begin
                    end_macros <= session_macros;
                    if (last_session) begin
                        active <= 1'b0;
                        finished <= 1'b1;
                    end else begin
                        element <= '0;
                        session_now <= session_now + 2'd1;
                        last_session <= session_now == 2'd2;
                    end
                end
            end
        end
    end

endmodule
