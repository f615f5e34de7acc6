// First half of a Jacobian log-sum on 15-bit sums: the smaller operand and its correction.
module mld_posterior_lse (
    input  logic [14:0] a,
    input  logic [14:0] b,
    output logic [14:0] base,
    output logic [2:0]  correction
);

    localparam logic [14:0] INF = 15'd16383;

    logic [15:0] difference;
    logic        near;
    logic [2:0]  table_value;

    assign difference = {1'b0, a} - {1'b0, b};

    // CORRECTION TABLE
    // The table is read with the low six bits as a signed distance, valid while the upper bits are all equal.
    assign near = difference[15:5] == 11'h000 || difference[15:5] == 11'h7ff;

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

    // EMPTY OPERANDS
    // Sums run past INF here, so an empty operand is dropped by select rather than by order.
    always_comb begin
        if (a == INF) begin
            base = b;
            correction = 3'd0;
        end else if (b == INF) begin
            base = a;
            correction = 3'd0;
        end else begin
            base = difference[15] ? a : b;
            correction = near ? table_value : 3'd0;
        end
    end

endmodule
