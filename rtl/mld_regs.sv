// Register port and register file, joined across reg_clk and core_clk.
module mld_regs (
    input  logic        reg_clk,
    input  logic        reg_rst,
    input  logic        reg_rst_sync,
    input  logic        core_clk,
    input  logic        core_rst,
    input  logic        reg_rst_core,

    input  logic        reg_req,
    input  logic        reg_write,
    input  logic [15:0] reg_addr,
    input  logic [31:0] reg_wdata,
    output logic        reg_ack,
    output logic [31:0] reg_rdata,

    output logic [39:0] carrier_cfg,
    input  logic [4:0]  error_set,
    input  logic        re_taken,
    input  logic        pair_done,
    input  logic [2:0]  status,       // [0] BIST hold, [1] BIST running, [2] busy
    input  logic [15:0] bist_status
);

    logic        request;
    logic        request_write;
    logic [13:0] request_word;
    logic [31:0] request_wdata;
    logic        complete;
    logic [31:0] complete_rdata;

    mld_regs_port u_port (
        .reg_clk       (reg_clk),
        .reg_rst       (reg_rst),
        .reg_rst_sync  (reg_rst_sync),
        .reg_req       (reg_req),
        .reg_write     (reg_write),
        .reg_addr      (reg_addr),
        .reg_wdata     (reg_wdata),
        .reg_ack       (reg_ack),
        .reg_rdata     (reg_rdata),
        .request       (request),
        .request_write (request_write),
        .request_word  (request_word),
        .request_wdata (request_wdata),
        .complete      (complete),
        .complete_rdata(complete_rdata)
    );

    mld_regs_core u_core (
        .core_clk      (core_clk),
        .core_rst      (core_rst),
        .reg_rst_core  (reg_rst_core),
        .request       (request),
        .request_write (request_write),
        .request_word  (request_word),
        .request_wdata (request_wdata),
        .complete      (complete),
        .complete_rdata(complete_rdata),
        .carrier_cfg   (carrier_cfg),
        .error_set     (error_set),
        .re_taken      (re_taken),
        .pair_done     (pair_done),
        .status        (status),
        .bist_status   (bist_status)
    );

endmodule
