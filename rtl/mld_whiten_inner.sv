// Four shared multipliers for the inner products over both antennas and the z2 numerator.
module mld_whiten_inner (
    input  logic [129:0] operands,      // pairs a, b from product 0 up, then the signs of p1 and p3
    output logic [33:0]  sum,           // p0 +- p1 + p2 +- p3
    output logic [33:0]  front,         // p0 +- p1
    output logic [33:0]  back           // p2 +- p3
);

    logic signed [15:0] a [4];
    logic signed [15:0] b [4];
    logic signed [31:0] product [4];

    for (genvar k = 0; k < 4; k++) begin : g_product
        assign a[k] = operands[32*k +: 16];
        assign b[k] = operands[32*k+16 +: 16];
        assign product[k] = a[k] * b[k];
    end

    // One sum with registered signs, rather than a sum per sign pattern, to keep a single adder tree.
    assign front = 34'(product[0]) + (operands[128] ? -34'(product[1]) : 34'(product[1]));
    assign back = 34'(product[2]) + (operands[129] ? -34'(product[3]) : 34'(product[3]));
    assign sum = front + back;

endmodule
