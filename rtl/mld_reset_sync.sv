// Reset synchronizer giving an active-high synchronous reset.
module mld_reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_out,
    output logic rst_sync      // second stage alone, also in test mode
);

    logic stage1;
    logic stage2;

    // The pin goes straight into the first stage, so release and assertion both take two edges.
    always_ff @(posedge clk) begin
        stage1 <= rst_n_in;
        stage2 <= stage1;
    end

    // The tester drives the reset directly in test mode. Both terms of the bypass are kept as nets, so that
    // synthesis adds no consensus term, which would keep the pin on a path that case analysis cannot close.
    (* keep *) logic pin_term;
    (* keep *) logic sync_term;

    assign pin_term = test_mode & ~rst_n_in;
    assign sync_term = ~test_mode & ~stage2;
    assign rst_out = pin_term | sync_term;

    // The second stage alone drives the logic that only blocks handshakes and requests. It ignores test_mode, so
    // that scan can set it and test that logic.
    assign rst_sync = ~stage2;

endmodule
