// IEEE 1149.1 test access port with the memory BIST instructions.
module mld_tap (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,

    output logic        mbist_request_toggle,
    output logic [1:0]  mbist_session,
    input  logic [15:0] mbist_status          // core_clk
);

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } state_t;

    localparam logic [3:0] IDCODE = 4'b0001;
    localparam logic [3:0] MBIST_START = 4'b1000;
    localparam logic [3:0] MBIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE_VALUE = 32'h1D10D001;

    state_t      state;
    state_t      next_state;
    logic [3:0]  instruction;
    logic [3:0]  shift_ir;
    logic [31:0] shift_dr;
    logic [15:0] status_sync;
    logic [15:0] status_last;
    logic [15:0] status_held;

    // CONTROLLER
    always_comb begin
        case (state)
            TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
            default:          next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
    end

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state <= TEST_LOGIC_RESET;
        end else begin
            state <= next_state;
        end
    end

    // INSTRUCTION REGISTER
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            shift_ir <= IDCODE;
            instruction <= IDCODE;
        end else begin
            case (state)
                TEST_LOGIC_RESET: instruction <= IDCODE;
                CAPTURE_IR:       shift_ir <= 4'b0001;
                SHIFT_IR:         shift_ir <= {tdi, shift_ir[3:1]};
                UPDATE_IR:        instruction <= shift_ir;
                default: begin
                end
            endcase
        end
    end

    // STATUS CROSSING
    // The BIST status changes at a few moments of a run, far apart. A value is taken only when two
    // successive samples agree, so that a capture never sees some bits old and some new. A change
    // needs five tck edges to reach Capture-DR.
    mld_sync #(
        .WIDTH(16)
    ) u_status_sync (
        .clk(tck),
        .rst(1'b0),
        .d  (mbist_status),
        .q  (status_sync)
    );

    always_ff @(posedge tck) begin
        status_last <= status_sync;
        if (status_sync == status_last) begin
            status_held <= status_sync;
        end
    end

    // DATA REGISTERS
    // One shift register serves every instruction, with tdi entering at the selected length.
    always_ff @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:       shift_dr <= IDCODE_VALUE;
                MBIST_START:  shift_dr <= {30'd0, mbist_session};
                MBIST_STATUS: shift_dr <= {16'd0, status_held};
                default:      shift_dr <= '0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:       shift_dr <= {tdi, shift_dr[31:1]};
                MBIST_START:  shift_dr[1:0] <= {tdi, shift_dr[1]};
                MBIST_STATUS: shift_dr[15:0] <= {tdi, shift_dr[15:1]};
                default:      shift_dr[0] <= tdi;
            endcase
        end
    end

    // BIST REQUEST
    // The session is loaded on the way into Update-DR and the toggle flips on the way out, so the
    // session is stable for a tck period before the request reaches core_clk.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            mbist_session <= 2'd0;
            mbist_request_toggle <= 1'b0;
        end else if (instruction == MBIST_START) begin
            if (next_state == UPDATE_DR) begin
                mbist_session <= shift_dr[1:0];
            end
            if (state == UPDATE_DR) begin
                mbist_request_toggle <= ~mbist_request_toggle;
            end
        end
    end

    // TEST DATA OUT
    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b0;
        end else if (state == SHIFT_DR) begin
            tdo <= shift_dr[0];
        end else if (state == SHIFT_IR) begin
            tdo <= shift_ir[0];
        end else begin
            tdo <= 1'b0;
        end
    end

endmodule
