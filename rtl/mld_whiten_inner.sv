// Real or imaginary part of the inner product conj(u) v over both antennas.
module mld_whiten_inner (
    input  logic [1:0]  u_select,       // one-hot: hs, hi
    input  logic [2:0]  v_select,       // one-hot: hs, y, hi
    input  logic        imaginary,
    input  logic [63:0] y,
    input  logic [63:0] hs,
    input  logic [63:0] hi,
    output logic [33:0] sum
);

    logic [63:0]        u;
    logic [63:0]        v;
    logic signed [15:0] a [4];
    logic signed [15:0] b [4];
    logic signed [31:0] product [4];
    logic signed [33:0] direct;
    logic signed [33:0] crossed;

    assign u = ({64{u_select[0]}} & hs) | ({64{u_select[1]}} & hi);
    assign v = ({64{v_select[0]}} & hs) | ({64{v_select[1]}} & y) | ({64{v_select[2]}} & hi);

    // The imaginary part pairs each real component with the other one's imaginary.
    for (genvar k = 0; k < 4; k++) begin : g_product
        assign a[k] = u[16*k +: 16];
        assign b[k] = imaginary ? v[16*(k^1) +: 16] : v[16*k +: 16];
        assign product[k] = a[k] * b[k];
    end

    assign direct = 34'(product[0]) + 34'(product[2]);
    assign crossed = 34'(product[1]) + 34'(product[3]);
    assign sum = imaginary ? direct - crossed : direct + crossed;

endmodule
