// Three shared multipliers for whitening products and the residual's squares.
module mld_whiten_matrix (
    input  logic [96:0] operands,       // pairs a, b from product 0 up, then the sign of p1
    output logic [47:0] first,          // each product shifted and saturated
    output logic [15:0] second,         // the sum shifted and saturated
    output logic [33:0] sum             // p0 +- p1 + p2
);

    logic signed [15:0] a [3];
    logic signed [15:0] b [3];
    logic signed [31:0] product [3];

    function automatic logic [15:0] shift_saturate(input logic [22:0] shifted);
        if (shifted[22:15] == {8{shifted[22]}}) begin
            return shifted[15:0];
        end
        return shifted[22] ? 16'h8000 : 16'h7fff;
    endfunction

    for (genvar k = 0; k < 3; k++) begin : g_product
        assign a[k] = operands[32*k +: 16];
        assign b[k] = operands[32*k+16 +: 16];
        assign product[k] = a[k] * b[k];
        assign first[16*k +: 16] = shift_saturate(23'(product[k] >>> 11));
    end

    assign sum = 34'(product[0]) + (operands[96] ? -34'(product[1]) : 34'(product[1])) + 34'(product[2]);
    assign second = shift_saturate(23'(sum >>> 11));

endmodule
