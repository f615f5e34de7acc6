// Jacobian log-sum of two 14-bit metrics, combinational.
module mld_combiner_lse (
    input  logic [13:0] a,
    input  logic [13:0] b,
    output logic [13:0] sum
);

    localparam logic [13:0] INF = 14'd16383;

    logic [14:0] difference;
    logic [13:0] smaller;
    logic        near;
    logic [2:0]  table_value;
    logic [2:0]  correction;

    assign difference = {1'b0, a} - {1'b0, b};
    assign smaller = difference[14] ? a : b;

    // CORRECTION TABLE
    // The table is read with the low six bits as a signed distance, valid while the upper bits are all equal.
    assign near = difference[14:5] == 10'h000 || difference[14:5] == 10'h3ff;

    always_comb begin
        case (difference[5:0]) inside
            6'd0:                         table_value = 3'd6;
            [6'd1:6'd2], [6'd62:6'd63]:   table_value = 3'd5;
            [6'd3:6'd4], [6'd60:6'd61]:   table_value = 3'd4;
            [6'd5:6'd8], [6'd56:6'd59]:   table_value = 3'd3;
            [6'd9:6'd12], [6'd52:6'd55]:  table_value = 3'd2;
            [6'd13:6'd21], [6'd43:6'd51]: table_value = 3'd1;
            default:                      table_value = 3'd0;
        endcase
    end

    // An empty operand is never below the other one, so dropping its correction passes the other through.
    assign correction = (near && a != INF && b != INF) ? table_value : 3'd0;

    // SUM
    assign sum = smaller < {11'd0, correction} ? 14'd0 : smaller - {11'd0, correction};

endmodule
