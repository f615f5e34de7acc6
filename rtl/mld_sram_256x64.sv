// 256 x 64 SRAM with its own clock gate, BIST access, comparator and scan test register.
module mld_sram_256x64 (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic         test_select,       // memory test select: test_mode high with trst_n low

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
    logic         macro_ce_request;
    logic         macro_ce;
    logic         macro_we;
    logic [7:0]   macro_addr;
    logic [63:0]  macro_wdata;
    logic [63:0]  macro_rdata;
    logic         mismatch;
    logic         test_select_q;
    logic         test_clk;
    logic [63:0]  test_word;

    // REQUEST SELECT
    assign macro_ce_request = bist_active ? bist_ce : ce;
    // The select holds the macro disabled, so shift and capture neither write nor read it.
    assign macro_ce = macro_ce_request & ~test_select;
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
        .rd_out  (macro_rdata)
    );

    // TEST REGISTER
    // Its clock gate takes the select through a core_clk flop, like every other gate, so the register is static
    // in functional operation and still has a clock arrival in every mode.
    always_ff @(posedge clk) begin
        if (rst) begin
            test_select_q <= 1'b0;
        end else begin
            test_select_q <= test_select;
        end
    end

    mld_clock_gate u_test_clock_gate (
        .clk         (clk),
        .enable      (test_select_q),
        .test_enable (scan_en),
        .gated_clk   (test_clk)
    );

    always_ff @(posedge test_clk) begin
        test_word <= macro_wdata ^ {{54{1'b0}}, macro_ce_request, macro_we, macro_addr};
    end

    // READ SELECT
    assign rdata = test_select ? test_word : macro_rdata;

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
