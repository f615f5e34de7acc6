// Pipelined restoring divider with 16-bit saturation, and optionally integer square root.
module mld_whiten_divider #(
    parameter bit ROOT = 1'b0
) (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,
    input  logic        in_valid,
    input  logic        in_root,        // square root of in_value, ROOT builds only
    input  logic [33:0] in_value,       // signed numerator, or unsigned radicand
    input  logic [14:0] in_divisor,
    output logic        out_valid,
    output logic [15:0] out_result
);

    // Two restoring steps per stage, 16 steps in all.
    localparam int STAGES = 8;

    // Each stage has two leaf gates, the word and the rest, so that no gate drives more than 32 flops.
    logic [STAGES:0]      valid;
    logic [STAGES:0][1:0] stage_clock;

    typedef struct packed {
        logic [14:0] remainder;
        logic [30:0] word;
        logic        negative;
        logic        saturate;
        logic        zero;
    } step_state_t;

    logic [32:0] magnitude_in;
    logic [29:0] magnitude;
    logic [14:0] divisor;
    logic        negative;
    logic        saturate;
    logic        zero;

    step_state_t state [STAGES+1];
    logic        root [STAGES+1];

    // VALID PIPELINE
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= '0;
        end else begin
            valid <= {valid[STAGES-1:0], in_valid};
        end
    end

    assign out_valid = valid[STAGES];

    // INPUT STAGE
    assign magnitude_in = in_value[33] ? 33'(-in_value) : in_value[32:0];

    for (genvar j = 0; j < 2; j++) begin : g_input_gate
        mld_clock_gate u_gate (
            .clk         (clk),
            .enable      (in_valid || rst),
            .test_enable (scan_en),
            .gated_clk   (stage_clock[0][j])
        );
    end

    always_ff @(posedge stage_clock[0][0]) begin
        magnitude <= magnitude_in[29:0];
    end

    always_ff @(posedge stage_clock[0][1]) begin
        divisor <= in_divisor;
        negative <= in_value[33];
        saturate <= magnitude_in[32:30] != 3'd0;
        zero <= in_divisor == 15'd0;
    end

    if (ROOT) begin : g_root_input
        logic held_root;

        always_ff @(posedge stage_clock[0][1]) begin
            held_root <= in_root;
        end

        assign root[0] = held_root;
    end else begin : g_divide_input
        // A divide-only build ignores in_root.
        /* verilator lint_off UNUSEDSIGNAL */
        logic unused_root;
        /* verilator lint_on UNUSEDSIGNAL */

        assign unused_root = in_root;
        assign root[0] = 1'b0;
    end

    // The radicand starts behind a dummy root bit, so that square roots take the
    // same 16 steps as divisions with a first step that only passes through.
    assign state[0].remainder = root[0] ? 15'd0 : {1'b0, magnitude[29:16]};
    assign state[0].word = root[0] ? {magnitude, 1'b0} : {divisor, magnitude[15:0]};
    assign state[0].negative = negative;
    assign state[0].saturate = saturate;
    assign state[0].zero = zero;

    // STEP STAGES
    // Root bits sit below the radicand, and before step j the root holds j bits.
    function automatic logic [30:0] root_mask(input int j);
        return 31'((64'd1 << j) - 64'd1);
    endfunction

    // Radicand bits still to be taken after step j.
    function automatic logic [30:0] radicand_mask(input int j);
        return 31'(~((64'd1 << (2 * j + 1)) - 64'd1));
    endfunction

    for (genvar s = 1; s <= STAGES; s++) begin : g_stage
        step_state_t next_state;
        logic [30:0] held_word;
        logic [14:0] held_remainder;
        logic [2:0]  held_flags;

        always_comb begin
            logic [14:0] step_remainder;
            logic [30:0] step_word;
            logic [16:0] partial;
            logic [16:0] trial;
            /* verilator lint_off UNUSEDSIGNAL */
            logic [17:0] difference;        // top bits only matter as the borrow
            /* verilator lint_on UNUSEDSIGNAL */
            logic        fits;
            int          j;

            next_state = state[s-1];
            step_remainder = state[s-1].remainder;
            step_word = state[s-1].word;
            for (int i = 0; i < 2; i++) begin
                j = 2 * (s - 1) + i;
                if (root[s-1]) begin
                    partial = {step_remainder, step_word[30:29]};
                    trial = 17'((step_word & root_mask(j)) << 2) | 17'd1;
                end else begin
                    partial = {1'b0, step_remainder, step_word[15]};
                    trial = {2'b00, step_word[30:16]};
                end
                difference = {1'b0, partial} - {1'b0, trial};
                fits = !difference[17];
                if (root[s-1] && j == 0) begin
                    fits = 1'b0;
                end else if (root[s-1]) begin
                    step_remainder = fits ? difference[14:0] : partial[14:0];
                    step_word = ((step_word << 2) & radicand_mask(j)) | ((step_word << 1) & (root_mask(j) << 1)) | {30'd0, fits};
                end else begin
                    step_remainder = fits ? difference[14:0] : partial[14:0];
                    step_word = {step_word[30:16], step_word[14:0], fits};
                end
            end
            next_state.remainder = step_remainder;
            next_state.word = step_word;
        end

        for (genvar j = 0; j < 2; j++) begin : g_gate
            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (valid[s-1] || rst),
                .test_enable (scan_en),
                .gated_clk   (stage_clock[s][j])
            );
        end

        always_ff @(posedge stage_clock[s][0]) begin
            held_word <= next_state.word;
        end

        always_ff @(posedge stage_clock[s][1]) begin
            held_remainder <= next_state.remainder;
            held_flags <= {next_state.negative, next_state.saturate, next_state.zero};
        end

        assign state[s].word = held_word;
        assign state[s].remainder = held_remainder;
        assign state[s].negative = held_flags[2];
        assign state[s].saturate = held_flags[1];
        assign state[s].zero = held_flags[0];

        if (ROOT) begin : g_root
            logic held_root;

            always_ff @(posedge stage_clock[s][1]) begin
                held_root <= root[s-1];
            end

            assign root[s] = held_root;
        end else begin : g_divide
            assign root[s] = 1'b0;
        end
    end

    // RESULT
    always_comb begin
        logic [15:0] quotient;
        logic        overflow;

        quotient = state[STAGES].word[15:0];
        overflow = state[STAGES].saturate || quotient[15];
        if (root[STAGES]) begin
            out_result = state[STAGES].saturate ? 16'h7fff : {1'b0, quotient[14:0]};
        end else if (state[STAGES].zero) begin
            out_result = 16'h0000;
        end else if (overflow) begin
            out_result = state[STAGES].negative ? 16'h8000 : 16'h7fff;
        end else begin
            out_result = state[STAGES].negative ? -{1'b0, quotient[14:0]} : {1'b0, quotient[14:0]};
        end
    end

endmodule
