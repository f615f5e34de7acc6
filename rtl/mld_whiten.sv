// Whitening and QR reduction of each RE into its tone word.
module mld_whiten (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,
    input  logic [63:0]  wm_data,
    input  logic         wm_load,
    input  logic [159:0] re_data,
    input  logic         re_take,
    input  logic [7:0]   re_index,
    input  logic         re_bank,
    output logic         ready,
    output logic         busy,
    output logic         tone_ce,
    output logic         tone_bank,
    output logic [7:0]   tone_addr,
    output logic [127:0] tone_wdata
);

    // An RE moves on a fixed schedule counted in cycles from its take (its age).
    // Takes are 4k cycles apart, so each shared unit serves one age per phase.
    localparam int LATENCY = 49;

    // Ages whose phase differs from a take's.
    function automatic logic [LATENCY:1] misaligned_ages();
        logic [LATENCY:1] ages;
        for (int d = 1; d <= LATENCY; d++) begin
            ages[d] = d % 4 != 0;
        end
        return ages;
    endfunction

    localparam logic [LATENCY:1] MISALIGNED = misaligned_ages();

    logic [LATENCY:1] live;
    logic             live_clock;

    logic [63:0]  matrix;
    logic [159:0] re_word;
    logic [63:0]  re_matrix;

    logic [63:0]  y_vector;
    logic [63:0]  hs_vector;
    logic [63:0]  hi_vector;
    logic [63:0]  vector;
    logic [63:0]  whitened;
    logic [63:0]  y_white;
    logic [63:0]  hs_white;
    logic [63:0]  hi_white;

    logic [1:0]   a_u_select;
    logic [2:0]   a_v_select;
    logic         a_imaginary;
    logic [1:0]   b_u_select;
    logic [2:1]   b_v_select;       // unit B never takes hs as v
    logic         b_imaginary;
    logic [33:0]  sum_a;
    logic [33:0]  sum_b;
    logic [32:0]  power_s;
    logic [67:0]  proj_iy;
    logic [32:0]  power_i;

    logic [33:0]  proj_y_re;
    logic [67:0]  proj_y_im_cross_re;
    logic [33:0]  cross_im;
    logic [100:0] second_row;
    logic [8:0]   place;
    logic [14:0]  r11;
    logic [14:0]  r11_late;
    logic [14:0]  r11_kept;

    logic         x_valid;
    logic [33:0]  x_value;
    logic [14:0]  x_divisor;
    logic         x_done;
    logic [15:0]  x_result;
    logic [15:0]  z1_re;
    logic [15:0]  z1_im;
    logic [15:0]  r12_re;
    logic [15:0]  r12_im;

    logic [32:0]  residual_next;
    logic [67:0]  numerator_next;
    logic [32:0]  residual;
    logic [67:0]  numerator;
    logic [87:0]  kept;
    logic [14:0]  r22;
    logic [14:0]  r22_kept;

    logic         y_valid;
    logic         y_root;
    logic [33:0]  y_value;
    logic [14:0]  y_divisor;
    logic         y_done;
    logic [15:0]  y_result;
    logic [15:0]  tone_z2_re;
    logic [15:0]  tone_z2_im;
    logic [31:0]  tone_z1;
    logic [31:0]  tone_r12;
    logic [14:0]  tone_r11;
    logic [14:0]  tone_r22;

    // SCHEDULE
    mld_clock_gate u_live_gate (
        .clk         (clk),
        .enable      (re_take || busy || rst),
        .test_enable (scan_en),
        .gated_clk   (live_clock)
    );

    always_ff @(posedge live_clock) begin
        if (rst) begin
            live <= '0;
        end else begin
            live <= {live[LATENCY-1:1], re_take};
        end
    end

    assign busy = |live;
    assign ready = !rst && !(|(live & MISALIGNED));
    assign tone_ce = live[LATENCY];

    // MATRIX AND TAKE
    mld_whiten_delay #(.WIDTH    (64), .DEPTH    (1)) u_matrix_held (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (wm_load),
        .in_data  (wm_data),
        .out_data (matrix)
    );

    // A matrix loaded in the cycle of a take applies from the next RE on.
    mld_whiten_delay #(.WIDTH    (224), .DEPTH    (1)) u_take (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (re_take),
        .in_data  ({matrix, re_data}),
        .out_data ({re_matrix, re_word})
    );

    mld_whiten_delay #(.WIDTH    (9), .DEPTH    (7)) u_place (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({live[24], live[20], live[16], live[12], live[8], live[4], re_take}),
        .in_data  ({re_bank, re_index}),
        .out_data (place)
    );

    // WHITENING AT AGES 1 TO 3
    function automatic logic [15:0] widen(input logic [11:0] value);
        return {{4{value[11]}}, value};
    endfunction

    assign y_vector = re_word[63:0];
    assign hs_vector = {widen(re_word[111:100]), widen(re_word[99:88]), widen(re_word[87:76]), widen(re_word[75:64])};
    assign hi_vector = {widen(re_word[159:148]), widen(re_word[147:136]), widen(re_word[135:124]), widen(re_word[123:112])};
    assign vector = ({64{live[1]}} & y_vector) | ({64{live[2]}} & hs_vector) | ({64{live[3]}} & hi_vector);

    mld_whiten_matrix u_products (
        .backend   (live[28]),
        .matrix    (re_matrix),
        .vector    (vector),
        .r12       ({r12_im, r12_re}),
        .z1        ({z1_im, z1_re}),
        .power_i   (second_row[100:68]),
        .proj_iy   (second_row[67:0]),
        .whitened  (whitened),
        .residual  (residual_next),
        .numerator (numerator_next)
    );

    mld_whiten_delay #(.WIDTH    (64), .DEPTH    (1)) u_y_white (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[1]),
        .in_data  (whitened),
        .out_data (y_white)
    );

    mld_whiten_delay #(.WIDTH    (64), .DEPTH    (1)) u_hs_white (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[2]),
        .in_data  (whitened),
        .out_data (hs_white)
    );

    mld_whiten_delay #(.WIDTH    (64), .DEPTH    (1)) u_hi_white (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[3]),
        .in_data  (whitened),
        .out_data (hi_white)
    );

    // GRAM SUMS AT AGES 3 TO 6
    // Unit A forms PS, IYR, YI and CI, unit B forms YR, IYI, CR and PI. Their operand
    // selects are decoded a cycle early to keep the decode off the multiplier paths.
    always_ff @(posedge live_clock) begin
        a_u_select <= {live[3], live[2] || live[4] || live[5]};
        a_v_select <= {live[5], live[3] || live[4], live[2]};
        a_imaginary <= live[4] || live[5];
        b_u_select <= {live[3] || live[5], live[2] || live[4]};
        b_v_select <= {live[4] || live[5], live[2] || live[3]};
        b_imaginary <= live[3];
    end

    mld_whiten_inner u_inner_a (
        .u_select  (a_u_select),
        .v_select  (a_v_select),
        .imaginary (a_imaginary),
        .y         (y_white),
        .hs        (hs_white),
        .hi        (hi_white),
        .sum       (sum_a)
    );

    mld_whiten_inner u_inner_b (
        .u_select  (b_u_select),
        .v_select  ({b_v_select, 1'b0}),
        .imaginary (b_imaginary),
        .y         (y_white),
        .hs        (hs_white),
        .hi        (hi_white),
        .sum       (sum_b)
    );

    mld_whiten_delay #(.WIDTH    (33), .DEPTH    (1)) u_power_s (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[3]),
        .in_data  (sum_a[32:0]),
        .out_data (power_s)
    );

    mld_whiten_delay #(.WIDTH    (68), .DEPTH    (1)) u_proj_iy (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[4]),
        .in_data  ({sum_b, sum_a}),
        .out_data (proj_iy)
    );

    mld_whiten_delay #(.WIDTH    (33), .DEPTH    (1)) u_power_i (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[6]),
        .in_data  (sum_b[32:0]),
        .out_data (power_i)
    );

    // Numerators of the first row wait for r11 in whole frames.
    mld_whiten_delay #(.WIDTH    (34), .DEPTH    (3)) u_proj_y_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({live[11], live[7], live[3]}),
        .in_data  (sum_b),
        .out_data (proj_y_re)
    );

    mld_whiten_delay #(.WIDTH    (68), .DEPTH    (3)) u_proj_y_im_cross_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({live[13], live[9], live[5]}),
        .in_data  ({sum_b, sum_a}),
        .out_data (proj_y_im_cross_re)
    );

    mld_whiten_delay #(.WIDTH    (34), .DEPTH    (3)) u_cross_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({live[14], live[10], live[6]}),
        .in_data  (sum_a),
        .out_data (cross_im)
    );

    mld_whiten_delay #(.WIDTH    (101), .DEPTH    (5)) u_second_row (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({live[24], live[20], live[16], live[12], live[8]}),
        .in_data  ({power_i, proj_iy}),
        .out_data (second_row)
    );

    // FIRST ROW DIVISIONS AT AGES 15 TO 18
    assign x_valid = live[15] || live[16] || live[17] || live[18];
    assign x_value = ({34{live[15]}} & proj_y_re) | ({34{live[16]}} & proj_y_im_cross_re[33:0])
                   | ({34{live[17]}} & proj_y_im_cross_re[67:34]) | ({34{live[18]}} & cross_im);
    assign x_divisor = live[18] ? r11_late : r11;

    mld_whiten_divider #(.ROOT(1'b0)) u_first_row (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (x_valid),
        .in_root    (1'b0),
        .in_value   (x_value),
        .in_divisor (x_divisor),
        .out_valid  (x_done),
        .out_result (x_result)
    );

    mld_whiten_delay #(.WIDTH    (16), .DEPTH    (1)) u_z1_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[24]),
        .in_data  (x_result),
        .out_data (z1_re)
    );

    mld_whiten_delay #(.WIDTH    (16), .DEPTH    (1)) u_z1_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[25]),
        .in_data  (x_result),
        .out_data (z1_im)
    );

    mld_whiten_delay #(.WIDTH    (16), .DEPTH    (1)) u_r12_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[26]),
        .in_data  (x_result),
        .out_data (r12_re)
    );

    mld_whiten_delay #(.WIDTH    (16), .DEPTH    (1)) u_r12_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[27]),
        .in_data  (x_result),
        .out_data (r12_im)
    );

    // SECOND ROW AT AGE 28
    mld_whiten_delay #(.WIDTH    (33), .DEPTH    (1)) u_residual (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[28]),
        .in_data  (residual_next),
        .out_data (residual)
    );

    mld_whiten_delay #(.WIDTH    (68), .DEPTH    (3)) u_numerator (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({live[36], live[32], live[28]}),
        .in_data  (numerator_next),
        .out_data (numerator)
    );

    mld_whiten_delay #(.WIDTH    (88), .DEPTH    (5)) u_kept (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({live[44], live[40], live[36], live[32], live[28]}),
        .in_data  ({place, r11_kept, r12_im, r12_re, z1_im, z1_re}),
        .out_data (kept)
    );

    // ROOTS AND SECOND ROW DIVISIONS
    // r11 at age 4, r22 at age 29, then z2 at ages 38 and 39. The divisor at age 38
    // is r22 straight from the unit's output, since its register loads in that cycle.
    assign y_valid = live[4] || live[29] || live[38] || live[39];
    assign y_root = live[4] || live[29];
    assign y_value = ({34{live[4]}} & {1'b0, power_s}) | ({34{live[29]}} & {1'b0, residual})
                   | ({34{live[38]}} & numerator[33:0]) | ({34{live[39]}} & numerator[67:34]);
    assign y_divisor = ({15{live[38]}} & y_result[14:0]) | ({15{live[39]}} & r22);

    mld_whiten_divider #(.ROOT(1'b1)) u_second_row_divider (
        .clk        (clk),
        .rst        (rst),
        .scan_en    (scan_en),
        .in_valid   (y_valid),
        .in_root    (y_root),
        .in_value   (y_value),
        .in_divisor (y_divisor),
        .out_valid  (y_done),
        .out_result (y_result)
    );

    mld_whiten_delay #(.WIDTH    (15), .DEPTH    (1)) u_r11 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[13]),
        .in_data  (y_result[14:0]),
        .out_data (r11)
    );

    mld_whiten_delay #(.WIDTH    (15), .DEPTH    (1)) u_r11_late (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[17]),
        .in_data  (r11),
        .out_data (r11_late)
    );

    mld_whiten_delay #(.WIDTH    (15), .DEPTH    (2)) u_r11_kept (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({live[25], live[21]}),
        .in_data  (r11_late),
        .out_data (r11_kept)
    );

    mld_whiten_delay #(.WIDTH    (15), .DEPTH    (1)) u_r22 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[38]),
        .in_data  (y_result[14:0]),
        .out_data (r22)
    );

    mld_whiten_delay #(.WIDTH    (15), .DEPTH    (2)) u_r22_kept (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     ({live[46], live[42]}),
        .in_data  (r22),
        .out_data (r22_kept)
    );

    // TONE WRITE AT AGE 49
    mld_whiten_delay #(.WIDTH    (16), .DEPTH    (1)) u_tone_z2_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[47]),
        .in_data  (y_result),
        .out_data (tone_z2_re)
    );

    mld_whiten_delay #(.WIDTH    (119), .DEPTH    (1)) u_tone (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .load     (live[48]),
        .in_data  ({kept[87:79], r22_kept, kept[78:64], kept[63:32], y_result, kept[31:0]}),
        .out_data ({tone_bank, tone_addr, tone_r22, tone_r11, tone_r12, tone_z2_im, tone_z1})
    );

    // Roots never exceed 32767, so their sign bits are tied low.
    assign tone_wdata = {1'b0, tone_r22, 1'b0, tone_r11, tone_r12, tone_z2_im, tone_z2_re, tone_z1};

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!re_take || ready);
            assert (x_done == (live[24] || live[25] || live[26] || live[27]));
            assert (y_done == (live[13] || live[38] || live[47] || live[48]));
        end
    end

endmodule
