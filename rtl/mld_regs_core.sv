// Register file and access engine on the core_clk side.
module mld_regs_core (
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        reg_rst_core,

    input  logic        request,        // reg_clk
    input  logic        request_write,  // reg_clk, held while request is high
    input  logic [13:0] request_word,
    input  logic [31:0] request_wdata,
    output logic        complete,
    output logic [31:0] complete_rdata,

    output logic [39:0] carrier_cfg,
    input  logic [4:0]  error_set,
    input  logic        re_taken,
    input  logic        pair_done,
    input  logic [2:0]  status,
    input  logic [15:0] bist_status
);

    localparam logic [31:0] ID_VALUE = 32'h4D4C4431;

    localparam logic [13:0] WORD_ID = 14'h0000;
    localparam logic [13:0] WORD_STATUS = 14'h0001;
    localparam logic [13:0] WORD_ERRORS = 14'h0002;
    localparam logic [13:0] WORD_RE_COUNT = 14'h0003;
    localparam logic [13:0] WORD_PAIR_COUNT = 14'h0004;
    localparam logic [13:0] WORD_BIST_STATUS = 14'h0005;
    localparam logic [13:0] WORD_CARRIER0 = 14'h0008;

    logic        request_sync;
    logic        armed;
    logic        hold;
    logic        start;
    logic        pending;
    logic        access;
    logic        write;
    logic [13:0] word;
    logic [31:0] wdata;

    logic [1:0]  class_mode [4];
    logic [7:0]  llr_scale [4];
    logic [4:0]  errors;
    logic [31:0] re_count;
    logic [31:0] pair_count;
    logic [31:0] read_value;
    logic        carrier_hit;
    logic [1:0]  carrier;

    // REQUEST
    // The synchronizer has no reset, so that it shows the true request as soon as reg_rst_n is released.
    mld_sync #(
        .WIDTH(1)
    ) u_request_sync (
        .clk(core_clk),
        .rst(1'b0),
        .d  (request),
        .q  (request_sync)
    );

    // After reg_rst_n the request must be seen low once before an access is taken, so that a write cut by
    // the reset is not carried out a second time.
    always_ff @(posedge core_clk) begin
        if (reg_rst_core) begin
            armed <= 1'b0;
        end else if (!request_sync) begin
            armed <= 1'b1;
        end
    end

    // ACCESS ENGINE
    // core_rst_n only holds the engine, so that a pending access completes after the core reset.
    assign hold = core_rst | reg_rst_core;
    assign start = request_sync && armed && !pending && !complete && !hold;
    assign access = pending && !hold;

    always_ff @(posedge core_clk) begin
        if (start) begin
            write <= request_write;
            word <= request_word;
            wdata <= request_wdata;
        end
    end

    always_ff @(posedge core_clk) begin
        if (reg_rst_core) begin
            pending <= 1'b0;
            complete <= 1'b0;
        end else begin
            if (start) begin
                pending <= 1'b1;
            end else if (access) begin
                pending <= 1'b0;
            end

            if (access) begin
                complete <= 1'b1;
            end else if (!request_sync) begin
                complete <= 1'b0;
            end
        end
    end

    // The read data has no reset. The port can still see the completion for two reg_clk edges after reg_rst_n
    // clears it here, and it must then load the value that was read.
    always_ff @(posedge core_clk) begin
        if (access) begin
            complete_rdata <= write ? '0 : read_value;
        end
    end

    // DECODE
    assign carrier_hit = word[13:2] == WORD_CARRIER0[13:2];
    assign carrier = word[1:0];

    always_comb begin
        read_value = '0;
        case (word)
            WORD_ID:          read_value = ID_VALUE;
            WORD_STATUS:      read_value[2:0] = status;
            WORD_ERRORS:      read_value[4:0] = errors;
            WORD_RE_COUNT:    read_value = re_count;
            WORD_PAIR_COUNT:  read_value = pair_count;
            WORD_BIST_STATUS: read_value[15:0] = bist_status;
            default: begin
                if (carrier_hit) begin
                    read_value[1:0] = class_mode[carrier];
                    read_value[15:8] = llr_scale[carrier];
                end
            end
        endcase
    end

    // CARRIER CONFIGURATION
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            for (int c = 0; c < 4; c++) begin
                class_mode[c] <= 2'd0;
                llr_scale[c] <= 8'd64;
            end
        end else if (access && write && carrier_hit) begin
            class_mode[carrier] <= wdata[1:0];
            llr_scale[carrier] <= wdata[15:8];
        end
    end

    always_comb begin
        for (int c = 0; c < 4; c++) begin
            carrier_cfg[10*c+:2] = class_mode[c];
            carrier_cfg[10*c+2+:8] = llr_scale[c];
        end
    end

    // ERRORS
    // A new error wins over a write of 1 to its bit in the same cycle.
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            errors <= '0;
        end else if (access && write && word == WORD_ERRORS) begin
            errors <= (errors & ~wdata[4:0]) | error_set;
        end else begin
            errors <= errors | error_set;
        end
    end

    // COUNTERS
    always_ff @(posedge core_clk) begin
        if (core_rst) begin
            re_count <= '0;
            pair_count <= '0;
        end else begin
            if (re_taken) begin
                re_count <= re_count + 32'd1;
            end
            if (pair_done) begin
                pair_count <= pair_count + 32'd1;
            end
        end
    end

endmodule
