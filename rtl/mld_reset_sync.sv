// Reset synchronizer giving an active-high synchronous reset.
module mld_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_out
);

    logic stage1;
    logic stage2;

    // The pin goes straight into the first stage, so release and assertion both take two edges.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // The tester drives the reset directly in test mode.
    assign rst_out = test_mode ? ~rst_n_in : ~stage2;

endmodule
