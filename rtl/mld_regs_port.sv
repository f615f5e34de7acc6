// Register port handshake on the reg_clk side.
module mld_regs_port (
    input  logic        reg_clk,
    input  logic        reg_rst,
    input  logic        reg_rst_sync,  // synchronizer's second stage, also in test mode
    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic        request,       // held until the completion is seen
    output logic        request_write,
    output logic [13:0] request_word,  // reg_addr[15:2]
    output logic [31:0] request_wdata,
    input  logic        complete,      // core_clk
    input  logic [31:0] complete_rdata // core_clk, held while complete is high
);

    typedef enum logic [1:0] {
        IDLE,
        WAIT,
        LOAD,
        ACK
    } state_t;

    state_t      state;
    logic        ack_q;
    logic [31:0] rdata_q;
    logic        req_in;
    logic        armed;
    logic        complete_sync;

    // PORT CAPTURE
    // req_in has no reset, so that a request held through reg_rst_n is seen as high when the reset ends.
    always_ff @(posedge reg_clk) begin
        req_in <= reg_req;
    end

    always_ff @(posedge reg_clk) begin
        if (state == IDLE) begin
            request_write <= reg_write;
            request_word <= reg_addr[15:2];
            request_wdata <= reg_wdata;
        end
    end

    // ARMING
    // A request still high from before the reset must drop before the next one is taken, so that a cut
    // access is never repeated. A sample taken low during the reset arms the port, so that a request
    // raised in the first cycle after reg_rst_n is served.
    always_ff @(posedge reg_clk) begin
        if (!req_in) begin
            armed <= 1'b1;
        end else if (reg_rst) begin
            armed <= 1'b0;
        end
    end

    // COMPLETION
    // The completion flag has no reset here, since it is cleared in core_clk from the same pin.
    mld_sync #(
        .WIDTH(1)
    ) u_complete_sync (
        .clk(reg_clk),
        .rst(1'b0),
        .d  (complete),
        .q  (complete_sync)
    );

    // HANDSHAKE
    always_ff @(posedge reg_clk) begin
        if (reg_rst) begin
            state <= IDLE;
            request <= 1'b0;
            ack_q <= 1'b0;
            rdata_q <= '0;
        end else begin
            case (state)
                IDLE: begin
                    if (req_in && armed && !complete_sync) begin
                        state <= WAIT;
                        request <= 1'b1;
                    end
                end
                WAIT: begin
                    if (complete_sync) begin
                        state <= LOAD;
                        request <= 1'b0;
                    end
                end
                LOAD: begin
                    state <= ACK;
                    ack_q <= 1'b1;
                    rdata_q <= complete_rdata;
                end
                default: begin
                    if (!req_in) begin
                        state <= IDLE;
                        ack_q <= 1'b0;
                        rdata_q <= '0;
                    end
                end
            endcase
        end
    end

    // PORT OUTPUTS
    // The synchronized reset rises one edge before it clears the flops, and it blocks the outputs at once, so that
    // the third reg_clk edge of a reset already samples them low. In test mode the pin clears the flops directly,
    // and the outputs open two edges after its release.
    assign reg_ack = ack_q & ~reg_rst_sync;
    assign reg_rdata = rdata_q & {32{~reg_rst_sync}};

endmodule
