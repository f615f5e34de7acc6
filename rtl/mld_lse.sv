// Two-input Jacobian log-adder on 14-bit metrics, combinational.
module mld_lse (
    input  logic [13:0] a,
    input  logic [13:0] b,
    output logic [13:0] sum
);

    localparam logic [13:0] INF = 14'h3fff;

    logic [14:0] difference;
    logic        below;
    logic        near;
    logic [13:0] smaller;
    logic [4:0]  spread;
    logic [2:0]  correction;
    logic [14:0] reduced;

    // ORDER
    // Only spreads under 22 take a correction, so the low five bits of the difference are enough.
    assign difference = {1'b0, a} - {1'b0, b};
    assign below = difference[14];
    assign smaller = below ? a : b;
    assign near = below ? &difference[13:5] && difference[4:0] >= 5'd11 : ~|difference[13:5] && difference[4:0] <= 5'd21;
    assign spread = below ? 5'd0 - difference[4:0] : difference[4:0];

    // CORRECTION TABLE
    // An empty operand takes no correction, so the other one passes unchanged.
    always_comb begin
        if (!near || a == INF || b == INF) begin
            correction = 3'd0;
        end else if (spread == 5'd0) begin
            correction = 3'd6;
        end else if (spread <= 5'd2) begin
            correction = 3'd5;
        end else if (spread <= 5'd4) begin
            correction = 3'd4;
        end else if (spread <= 5'd8) begin
            correction = 3'd3;
        end else if (spread <= 5'd12) begin
            correction = 3'd2;
        end else begin
            correction = 3'd1;
        end
    end

    // SUM
    assign reduced = {1'b0, smaller} - {12'd0, correction};
    assign sum = reduced[14] ? 14'd0 : reduced[13:0];

endmodule
