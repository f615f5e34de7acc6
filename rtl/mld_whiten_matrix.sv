// Eight shared multipliers for the whitening of one vector or the second QR row's products.
module mld_whiten_matrix (
    input  logic        backend,        // second-row products in place of whitening
    input  logic [63:0] matrix,         // w11, w22, w21 real, w21 imaginary
    input  logic [63:0] vector,         // antenna 1 and 2, real then imaginary
    input  logic [31:0] r12,
    input  logic [31:0] z1,
    input  logic [32:0] power_i,
    input  logic [67:0] proj_iy,
    output logic [63:0] whitened,
    output logic [32:0] residual,
    output logic [67:0] numerator
);

    logic signed [15:0] a [8];
    logic signed [15:0] b [8];
    logic signed [31:0] product [8];

    logic signed [15:0] w11;
    logic signed [15:0] w22;
    logic signed [15:0] w21_re;
    logic signed [15:0] w21_im;
    logic signed [15:0] v1_re;
    logic signed [15:0] v1_im;
    logic signed [15:0] v2_re;
    logic signed [15:0] v2_im;
    logic signed [15:0] r12_re;
    logic signed [15:0] r12_im;
    logic signed [15:0] z1_re;
    logic signed [15:0] z1_im;

    logic [22:0]        second_re;
    logic [22:0]        second_im;
    logic signed [33:0] residual_full;
    logic signed [33:0] numerator_re;
    logic signed [33:0] numerator_im;

    function automatic logic [15:0] shift_saturate(input logic [22:0] shifted);
        if (shifted[22:15] == {8{shifted[22]}}) begin
            return shifted[15:0];
        end
        return shifted[22] ? 16'h8000 : 16'h7fff;
    endfunction

    assign w11 = matrix[15:0];
    assign w22 = matrix[31:16];
    assign w21_re = matrix[47:32];
    assign w21_im = matrix[63:48];
    assign v1_re = vector[15:0];
    assign v1_im = vector[31:16];
    assign v2_re = vector[47:32];
    assign v2_im = vector[63:48];
    assign r12_re = r12[15:0];
    assign r12_im = r12[31:16];
    assign z1_re = z1[15:0];
    assign z1_im = z1[31:16];

    // OPERANDS
    assign a[0] = backend ? r12_re : w11;
    assign b[0] = backend ? r12_re : v1_re;
    assign a[1] = backend ? r12_im : w11;
    assign b[1] = backend ? r12_im : v1_im;
    assign a[2] = backend ? r12_re : w21_re;
    assign b[2] = backend ? z1_re : v1_re;
    assign a[3] = backend ? r12_im : w21_im;
    assign b[3] = backend ? z1_im : v1_im;
    assign a[4] = backend ? r12_re : w22;
    assign b[4] = backend ? z1_im : v2_re;
    assign a[5] = backend ? r12_im : w21_re;
    assign b[5] = backend ? z1_re : v1_im;
    assign a[6] = w21_im;
    assign b[6] = v1_re;
    assign a[7] = w22;
    assign b[7] = v2_im;

    for (genvar k = 0; k < 8; k++) begin : g_product
        assign product[k] = a[k] * b[k];
    end

    // WHITENING
    assign second_re = 23'((34'(product[2]) - 34'(product[3]) + 34'(product[4])) >>> 11);
    assign second_im = 23'((34'(product[5]) + 34'(product[6]) + 34'(product[7])) >>> 11);

    assign whitened[15:0] = shift_saturate(23'(product[0] >>> 11));
    assign whitened[31:16] = shift_saturate(23'(product[1] >>> 11));
    assign whitened[47:32] = shift_saturate(second_re);
    assign whitened[63:48] = shift_saturate(second_im);

    // SECOND ROW
    assign residual_full = $signed({1'b0, power_i}) - 34'(product[0]) - 34'(product[1]);
    assign residual = residual_full[33] ? 33'd0 : residual_full[32:0];

    assign numerator_re = $signed(proj_iy[33:0]) - 34'(product[2]) - 34'(product[3]);
    assign numerator_im = $signed(proj_iy[67:34]) - 34'(product[4]) + 34'(product[5]);
    assign numerator = {numerator_im, numerator_re};

endmodule
