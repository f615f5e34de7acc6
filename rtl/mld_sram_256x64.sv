// 256 x 64 SRAM with its own clock gate, BIST access and comparator.
module mld_sram_256x64 (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    // FUNCTIONAL ACCESS
    input  logic         ce,
    input  logic         we,
    input  logic [7:0]   addr,
    input  logic [63:0]  wdata,
    output logic [63:0]  rdata,

    // BIST ACCESS
    input  logic         bist_active,
    input  logic         bist_ce,
    input  logic         bist_we,
    input  logic [7:0]   bist_addr,
    input  logic         bist_ones,
    input  logic         bist_compare,
    input  logic         bist_expect_ones,
    input  logic         bist_clear,
    output logic         bist_fail
);

    logic         macro_clk;
    logic         macro_ce;
    logic         macro_we;
    logic [7:0]   macro_addr;
    logic [63:0]  macro_wdata;
    logic         mismatch;

    // REQUEST SELECT
    assign macro_ce = bist_active ? bist_ce : ce;
    assign macro_we = bist_active ? bist_we : we;
    assign macro_addr = bist_active ? bist_addr : addr;
    assign macro_wdata = bist_active ? {64{bist_ones}} : wdata;

    mld_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (macro_ce),
        .test_enable (scan_en),
        .gated_clk   (macro_clk)
    );

    fakeram_256x64 u_macro (
        .clk     (macro_clk),
        .ce_in   (macro_ce),
        .we_in   (macro_we),
        .addr_in (macro_addr),
        .wd_in   (macro_wdata),
        .rd_out  (rdata)
    );

    // COMPARATOR
    assign mismatch = bist_expect_ones ? ~&rdata : |rdata;

    always_ff @(posedge clk) begin
        if (rst | bist_clear) begin
            bist_fail <= 1'b0;
        end else if (bist_compare & mismatch) begin
            bist_fail <= 1'b1;
        end
    end

endmodule
