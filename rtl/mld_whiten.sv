// Whitening and QR reduction of each RE into its tone word.
module mld_whiten #(
    parameter int LANES = 6
) (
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

    import mld_whiten_schedule::*;

    // An RE moves on a fixed schedule counted in cycles from its take (its age). Takes are
    // whole frames apart, and each unit copy serves one age per residue of the frame.
    localparam int FRAME = (64 + LANES - 1) / LANES - 2;
    localparam int LATENCY = latency(FRAME);
    localparam logic [JOBS-1:0][8:0] AGE = job_ages(FRAME);
    localparam logic [JOBS-1:0][1:0] COPY = job_copies(FRAME);
    localparam int PRODUCT3_COPIES = (9 + FRAME - 1) / FRAME;
    localparam int PRODUCT4_COPIES = (9 + FRAME - 1) / FRAME;
    localparam int DIVIDERS = (8 + FRAME - 1) / FRAME;
    localparam int DIVIDER_DELAY = 9;
    localparam logic [JOBS-1:0] ONE = 1;

    if (LATENCY == 0) begin : g_lanes_check
        $error("mld_whiten: LANES must be 6 to 12");
    end

    function automatic int age(input int job);
        return int'(AGE[job]);
    endfunction

    // Ages whose phase differs from a take's.
    function automatic logic [LATENCY:1] misaligned_ages();
        logic [LATENCY:1] ages;
        for (int d = 1; d <= LATENCY; d++) begin
            ages[d] = d % FRAME != 0;
        end
        return ages;
    endfunction

    // Latest age at which any of the jobs reads a value, offset from their ages.
    function automatic int latest(input logic [JOBS-1:0] jobs, input int offset);
        int last = 0;
        for (int j = 0; j < JOBS; j++) begin
            if (jobs[j] && age(j) + offset > last) begin
                last = age(j) + offset;
            end
        end
        return last;
    endfunction

    function automatic int depth(input int first, input int last);
        return (last - first - 1) / FRAME + 1;
    endfunction

    // Stage of a chain that holds its value at age read.
    function automatic int stage(input int first, input int read, input int stages);
        int s = read > first ? (read - first - 1) / FRAME : 0;
        return s < stages ? s : stages - 1;
    endfunction

    function automatic logic [15:0] widen(input logic [11:0] value);
        return {{4{value[11]}}, value};
    endfunction

    localparam logic [LATENCY:1] MISALIGNED = misaligned_ages();

    // Readers of each held value
    localparam logic [JOBS-1:0] SECOND_JOBS = ONE << WHITEN_HS_RE | ONE << WHITEN_HS_IM | ONE << WHITEN_HI_RE
                                            | ONE << WHITEN_HI_IM | ONE << WHITEN_Y_RE | ONE << WHITEN_Y_IM;
    localparam logic [JOBS-1:0] HS_USERS = ONE << INNER_P | ONE << INNER_A_RE | ONE << INNER_A_IM
                                         | ONE << INNER_B_RE | ONE << INNER_B_IM;
    localparam logic [JOBS-1:0] HI_USERS = ONE << INNER_A_RE | ONE << INNER_A_IM | ONE << INNER_C
                                         | ONE << INNER_D_RE | ONE << INNER_D_IM;
    localparam logic [JOBS-1:0] Y_USERS = ONE << INNER_B_RE | ONE << INNER_B_IM | ONE << INNER_D_RE
                                        | ONE << INNER_D_IM;
    localparam logic [JOBS-1:0] R11_USERS = ONE << DIVIDE_Z1_RE | ONE << DIVIDE_Z1_IM | ONE << DIVIDE_R12_RE
                                          | ONE << DIVIDE_R12_IM;
    localparam logic [JOBS-1:0] R22_USERS = ONE << DIVIDE_Z2_RE | ONE << DIVIDE_Z2_IM;

    localparam int W11_DEPTH = depth(0, latest(ONE << WHITEN_HS1_HI1RE | ONE << WHITEN_HI1IM_Y1, -1));
    localparam int W_REST_DEPTH = depth(0, latest(SECOND_JOBS, -1));
    localparam int Y1_DEPTH = depth(0, latest(ONE << WHITEN_HI1IM_Y1 | ONE << WHITEN_Y_RE | ONE << WHITEN_Y_IM, -1));
    localparam int Y2_DEPTH = depth(0, latest(ONE << WHITEN_Y_RE | ONE << WHITEN_Y_IM, -1));
    localparam int HS1_DEPTH = depth(0, latest(ONE << WHITEN_HS1_HI1RE | ONE << WHITEN_HS_RE | ONE << WHITEN_HS_IM, -1));
    localparam int HS2_DEPTH = depth(0, latest(ONE << WHITEN_HS_RE | ONE << WHITEN_HS_IM, -1));
    localparam int HI1_DEPTH = depth(0, latest(ONE << WHITEN_HS1_HI1RE | ONE << WHITEN_HI1IM_Y1 | ONE << WHITEN_HI_RE
                                               | ONE << WHITEN_HI_IM, -1));
    localparam int HI2_DEPTH = depth(0, latest(ONE << WHITEN_HI_RE | ONE << WHITEN_HI_IM, -1));
    localparam int PLACE_DEPTH = depth(0, LATENCY);

    localparam int WHITE_A_DEPTH = depth(age(WHITEN_HS1_HI1RE), latest(HS_USERS | HI_USERS, -1));
    localparam int WHITE_B_DEPTH = depth(age(WHITEN_HI1IM_Y1), latest(HI_USERS | Y_USERS, -1));
    localparam int HS_RE_DEPTH = depth(age(WHITEN_HS_RE), latest(HS_USERS, -1));
    localparam int HS_IM_DEPTH = depth(age(WHITEN_HS_IM), latest(HS_USERS, -1));
    localparam int HI_RE_DEPTH = depth(age(WHITEN_HI_RE), latest(HI_USERS, -1));
    localparam int HI_IM_DEPTH = depth(age(WHITEN_HI_IM), latest(HI_USERS, -1));
    localparam int Y_RE_DEPTH = depth(age(WHITEN_Y_RE), latest(Y_USERS, -1));
    localparam int Y_IM_DEPTH = depth(age(WHITEN_Y_IM), latest(Y_USERS, -1));

    localparam int POWER_S_DEPTH = depth(age(INNER_P), age(ROOT_R11));
    localparam int A_RE_DEPTH = depth(age(INNER_A_RE), age(DIVIDE_R12_RE));
    localparam int A_IM_DEPTH = depth(age(INNER_A_IM), age(DIVIDE_R12_IM));
    localparam int B_RE_DEPTH = depth(age(INNER_B_RE), age(DIVIDE_Z1_RE));
    localparam int B_IM_DEPTH = depth(age(INNER_B_IM), age(DIVIDE_Z1_IM));
    localparam int POWER_I_DEPTH = depth(age(INNER_C), age(RESIDUAL));
    localparam int D_RE_DEPTH = depth(age(INNER_D_RE), age(NUMERATOR));
    localparam int D_IM_DEPTH = depth(age(INNER_D_IM), age(NUMERATOR));

    localparam int R11_FIRST = age(ROOT_R11) + DIVIDER_DELAY;
    localparam int R12_RE_FIRST = age(DIVIDE_R12_RE) + DIVIDER_DELAY;
    localparam int R12_IM_FIRST = age(DIVIDE_R12_IM) + DIVIDER_DELAY;
    localparam int Z1_RE_FIRST = age(DIVIDE_Z1_RE) + DIVIDER_DELAY;
    localparam int Z1_IM_FIRST = age(DIVIDE_Z1_IM) + DIVIDER_DELAY;
    localparam int R22_FIRST = age(ROOT_R22) + DIVIDER_DELAY;
    localparam int Z2_RE_FIRST = age(DIVIDE_Z2_RE) + DIVIDER_DELAY;
    localparam int Z2_IM_FIRST = age(DIVIDE_Z2_IM) + DIVIDER_DELAY;
    localparam int R11_DEPTH = depth(R11_FIRST, LATENCY);
    localparam int R12_RE_DEPTH = depth(R12_RE_FIRST, LATENCY);
    localparam int R12_IM_DEPTH = depth(R12_IM_FIRST, LATENCY);
    localparam int Z1_RE_DEPTH = depth(Z1_RE_FIRST, LATENCY);
    localparam int Z1_IM_DEPTH = depth(Z1_IM_FIRST, LATENCY);
    localparam int RESIDUAL_DEPTH = depth(age(RESIDUAL), age(ROOT_R22));
    localparam int NUMERATOR_DEPTH = depth(age(NUMERATOR), latest(R22_USERS, 0));
    localparam int R22_DEPTH = depth(R22_FIRST, LATENCY);
    localparam int Z2_RE_DEPTH = depth(Z2_RE_FIRST, LATENCY);
    localparam int Z2_IM_DEPTH = depth(Z2_IM_FIRST, LATENCY);

    logic [LATENCY:1] live;
    logic [LATENCY:0] at;               // age flags, take first
    logic             live_clock;
    logic [63:0]      matrix;

    logic [W11_DEPTH-1:0][15:0]      w11_held;
    logic [W_REST_DEPTH-1:0][47:0]   w_rest_held;  // w22, w21 real, w21 imaginary
    logic [Y1_DEPTH-1:0][31:0]       y1_held;
    logic [Y2_DEPTH-1:0][31:0]       y2_held;
    logic [HS1_DEPTH-1:0][23:0]      hs1_held;
    logic [HS2_DEPTH-1:0][23:0]      hs2_held;
    logic [HI1_DEPTH-1:0][23:0]      hi1_held;
    logic [HI2_DEPTH-1:0][23:0]      hi2_held;
    logic [PLACE_DEPTH-1:0][8:0]     place_held;

    logic [WHITE_A_DEPTH-1:0][47:0]  white_a;      // hs1 real, hs1 imaginary, hi1 real
    logic [WHITE_B_DEPTH-1:0][47:0]  white_b;      // hi1 imaginary, y1 real, y1 imaginary
    logic [HS_RE_DEPTH-1:0][15:0]    white_hs_re;
    logic [HS_IM_DEPTH-1:0][15:0]    white_hs_im;
    logic [HI_RE_DEPTH-1:0][15:0]    white_hi_re;
    logic [HI_IM_DEPTH-1:0][15:0]    white_hi_im;
    logic [Y_RE_DEPTH-1:0][15:0]     white_y_re;
    logic [Y_IM_DEPTH-1:0][15:0]     white_y_im;

    logic [POWER_S_DEPTH-1:0][32:0]  power_s;
    logic [A_RE_DEPTH-1:0][33:0]     cross_re;
    logic [A_IM_DEPTH-1:0][33:0]     cross_im;
    logic [B_RE_DEPTH-1:0][33:0]     proj_y_re;
    logic [B_IM_DEPTH-1:0][33:0]     proj_y_im;
    logic [POWER_I_DEPTH-1:0][32:0]  power_i;
    logic [D_RE_DEPTH-1:0][33:0]     proj_iy_re;
    logic [D_IM_DEPTH-1:0][33:0]     proj_iy_im;

    logic [R11_DEPTH-1:0][14:0]      r11;
    logic [R12_RE_DEPTH-1:0][15:0]   r12_re;
    logic [R12_IM_DEPTH-1:0][15:0]   r12_im;
    logic [Z1_RE_DEPTH-1:0][15:0]    z1_re;
    logic [Z1_IM_DEPTH-1:0][15:0]    z1_im;
    logic [RESIDUAL_DEPTH-1:0][32:0] residual;
    logic [NUMERATOR_DEPTH-1:0][67:0] numerator;
    logic [R22_DEPTH-1:0][14:0]      r22;
    logic [Z2_RE_DEPTH-1:0][15:0]    z2_re;
    logic [Z2_IM_DEPTH-1:0][15:0]    z2_im;

    logic [96:0]  product3_job [9];
    logic [129:0] product4_job [9];
    logic [33:0]  divider_value [8];
    logic [14:0]  divider_divisor [8];

    logic [PRODUCT3_COPIES-1:0]       product3_load;
    logic [PRODUCT3_COPIES-1:0][96:0] product3_next;
    logic [PRODUCT3_COPIES-1:0][96:0] product3_operands;
    logic [PRODUCT3_COPIES-1:0][47:0] product3_first;
    logic [PRODUCT3_COPIES-1:0][15:0] product3_second;
    logic [PRODUCT3_COPIES-1:0][33:0] product3_sum;

    logic [PRODUCT4_COPIES-1:0]        product4_load;
    logic [PRODUCT4_COPIES-1:0][129:0] product4_next;
    logic [PRODUCT4_COPIES-1:0][129:0] product4_operands;
    logic [PRODUCT4_COPIES-1:0][33:0]  product4_sum;
    logic [PRODUCT4_COPIES-1:0][33:0]  product4_front;
    logic [PRODUCT4_COPIES-1:0][33:0]  product4_back;

    logic [DIVIDERS-1:0]        divider_valid;
    logic [DIVIDERS-1:0]        divider_root;
    logic [DIVIDERS-1:0][33:0]  divider_in_value;
    logic [DIVIDERS-1:0][14:0]  divider_in_divisor;
    logic [DIVIDERS-1:0]        divider_done;
    logic [DIVIDERS-1:0][15:0]  divider_result;

    logic [32:0]  residual_next;
    logic [33:0]  residual_full;
    logic [67:0]  numerator_next;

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

    assign at = {live, re_take};
    assign busy = |live;
    assign ready = !rst && !(|(live & MISALIGNED));
    assign tone_ce = live[LATENCY];

    // MATRIX AND TAKE
    mld_whiten_delay #(.WIDTH (64), .FRAME (FRAME)) u_matrix_held (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (wm_load),
        .in_data  (wm_data),
        .out_data (matrix)
    );

    // A matrix loaded in the cycle of a take applies from the next RE on. The RE's fields are
    // held only as long as the whitening jobs that read them.
    mld_whiten_delay #(.WIDTH (16), .DEPTH (W11_DEPTH), .FRAME (FRAME), .AGES (LATENCY)) u_w11 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (matrix[15:0]),
        .out_data (w11_held)
    );

    mld_whiten_delay #(.WIDTH (48), .DEPTH (W_REST_DEPTH), .FRAME (FRAME), .AGES (LATENCY)) u_w_rest (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (matrix[63:16]),
        .out_data (w_rest_held)
    );

    mld_whiten_delay #(.WIDTH (32), .DEPTH (Y1_DEPTH), .FRAME (FRAME), .AGES (LATENCY)) u_y1 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (re_data[31:0]),
        .out_data (y1_held)
    );

    mld_whiten_delay #(.WIDTH (32), .DEPTH (Y2_DEPTH), .FRAME (FRAME), .AGES (LATENCY)) u_y2 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (re_data[63:32]),
        .out_data (y2_held)
    );

    mld_whiten_delay #(.WIDTH (24), .DEPTH (HS1_DEPTH), .FRAME (FRAME), .AGES (LATENCY)) u_hs1 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (re_data[87:64]),
        .out_data (hs1_held)
    );

    mld_whiten_delay #(.WIDTH (24), .DEPTH (HS2_DEPTH), .FRAME (FRAME), .AGES (LATENCY)) u_hs2 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (re_data[111:88]),
        .out_data (hs2_held)
    );

    mld_whiten_delay #(.WIDTH (24), .DEPTH (HI1_DEPTH), .FRAME (FRAME), .AGES (LATENCY)) u_hi1 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (re_data[135:112]),
        .out_data (hi1_held)
    );

    mld_whiten_delay #(.WIDTH (24), .DEPTH (HI2_DEPTH), .FRAME (FRAME), .AGES (LATENCY)) u_hi2 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (re_data[159:136]),
        .out_data (hi2_held)
    );

    mld_whiten_delay #(.WIDTH (9), .DEPTH (PLACE_DEPTH), .FRAME (FRAME), .AGES (LATENCY)) u_place (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  ({re_bank, re_index}),
        .out_data (place_held)
    );

    // WHITENING JOBS
    // Operands are laid out as (a, b) pairs from product 0 up, then the sign of p1.
    for (genvar j = 0; j < 8; j++) begin : g_whiten_job
        localparam int READ = age(j) - 1;

        // Each job reads only some of the fields.
        /* verilator lint_off UNUSEDSIGNAL */
        logic [15:0] w11;
        logic [15:0] w22;
        logic [15:0] w21_re;
        logic [15:0] w21_im;
        logic [63:0] y;
        logic [63:0] hs;
        logic [63:0] hi;
        logic [63:0] v;
        /* verilator lint_on UNUSEDSIGNAL */

        assign w11 = w11_held[stage(0, READ, W11_DEPTH)];
        assign {w21_im, w21_re, w22} = w_rest_held[stage(0, READ, W_REST_DEPTH)];
        assign y = {y2_held[stage(0, READ, Y2_DEPTH)], y1_held[stage(0, READ, Y1_DEPTH)]};
        assign hs = {widen(hs2_held[stage(0, READ, HS2_DEPTH)][23:12]), widen(hs2_held[stage(0, READ, HS2_DEPTH)][11:0]),
                     widen(hs1_held[stage(0, READ, HS1_DEPTH)][23:12]), widen(hs1_held[stage(0, READ, HS1_DEPTH)][11:0])};
        assign hi = {widen(hi2_held[stage(0, READ, HI2_DEPTH)][23:12]), widen(hi2_held[stage(0, READ, HI2_DEPTH)][11:0]),
                     widen(hi1_held[stage(0, READ, HI1_DEPTH)][23:12]), widen(hi1_held[stage(0, READ, HI1_DEPTH)][11:0])};
        assign v = j == WHITEN_HS_RE || j == WHITEN_HS_IM ? hs : j == WHITEN_HI_RE || j == WHITEN_HI_IM ? hi : y;

        if (j == WHITEN_HS1_HI1RE) begin : g_first_a
            assign product3_job[j] = {1'b0, hi[15:0], w11, hs[31:16], w11, hs[15:0], w11};
        end else if (j == WHITEN_HI1IM_Y1) begin : g_first_b
            assign product3_job[j] = {1'b0, y[31:16], w11, y[15:0], w11, hi[31:16], w11};
        end else if (j == WHITEN_HS_RE || j == WHITEN_HI_RE || j == WHITEN_Y_RE) begin : g_second_re
            assign product3_job[j] = {1'b1, v[47:32], w22, v[31:16], w21_im, v[15:0], w21_re};
        end else begin : g_second_im
            assign product3_job[j] = {1'b0, v[63:48], w22, v[15:0], w21_im, v[31:16], w21_re};
        end
    end

    assign product3_job[RESIDUAL] = {33'd0, {2{r12_im[stage(R12_IM_FIRST, age(RESIDUAL) - 1, R12_IM_DEPTH)]}},
                                     {2{r12_re[stage(R12_RE_FIRST, age(RESIDUAL) - 1, R12_RE_DEPTH)]}}};

    // THREE-PRODUCT UNITS
    // Operands are selected in the cycle before the job and registered, so that no select
    // sits in front of a multiplier.
    for (genvar u = 0; u < PRODUCT3_COPIES; u++) begin : u_product3
        always_comb begin
            product3_load[u] = 1'b0;
            product3_next[u] = '0;
            for (int j = 0; j < 9; j++) begin
                if (int'(COPY[j]) == u) begin
                    product3_load[u] |= at[age(j) - 1];
                    product3_next[u] |= {97{at[age(j) - 1]}} & product3_job[j];
                end
            end
        end

        mld_whiten_delay #(.WIDTH (97), .FRAME (FRAME)) u_operands (
            .clk      (clk),
            .rst      (rst),
            .scan_en  (scan_en),
            .ages     (product3_load[u]),
            .in_data  (product3_next[u]),
            .out_data (product3_operands[u])
        );

        mld_whiten_matrix u_unit (
            .operands  (product3_operands[u]),
            .first     (product3_first[u]),
            .second    (product3_second[u]),
            .sum       (product3_sum[u])
        );
    end

    // WHITENED VECTORS
    mld_whiten_delay #(.WIDTH (48), .DEPTH (WHITE_A_DEPTH), .FRAME (FRAME), .FIRST (age(WHITEN_HS1_HI1RE)),
                       .AGES (LATENCY)) u_white_a (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product3_first[COPY[WHITEN_HS1_HI1RE]]),
        .out_data (white_a)
    );

    mld_whiten_delay #(.WIDTH (48), .DEPTH (WHITE_B_DEPTH), .FRAME (FRAME), .FIRST (age(WHITEN_HI1IM_Y1)),
                       .AGES (LATENCY)) u_white_b (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product3_first[COPY[WHITEN_HI1IM_Y1]]),
        .out_data (white_b)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (HS_RE_DEPTH), .FRAME (FRAME), .FIRST (age(WHITEN_HS_RE)),
                       .AGES (LATENCY)) u_white_hs_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product3_second[COPY[WHITEN_HS_RE]]),
        .out_data (white_hs_re)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (HS_IM_DEPTH), .FRAME (FRAME), .FIRST (age(WHITEN_HS_IM)),
                       .AGES (LATENCY)) u_white_hs_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product3_second[COPY[WHITEN_HS_IM]]),
        .out_data (white_hs_im)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (HI_RE_DEPTH), .FRAME (FRAME), .FIRST (age(WHITEN_HI_RE)),
                       .AGES (LATENCY)) u_white_hi_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product3_second[COPY[WHITEN_HI_RE]]),
        .out_data (white_hi_re)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (HI_IM_DEPTH), .FRAME (FRAME), .FIRST (age(WHITEN_HI_IM)),
                       .AGES (LATENCY)) u_white_hi_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product3_second[COPY[WHITEN_HI_IM]]),
        .out_data (white_hi_im)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (Y_RE_DEPTH), .FRAME (FRAME), .FIRST (age(WHITEN_Y_RE)),
                       .AGES (LATENCY)) u_white_y_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product3_second[COPY[WHITEN_Y_RE]]),
        .out_data (white_y_re)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (Y_IM_DEPTH), .FRAME (FRAME), .FIRST (age(WHITEN_Y_IM)),
                       .AGES (LATENCY)) u_white_y_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product3_second[COPY[WHITEN_Y_IM]]),
        .out_data (white_y_im)
    );

    // GRAM JOBS
    // An imaginary part swaps real and imaginary within each antenna of v.
    for (genvar j = INNER_P; j <= INNER_D_IM; j++) begin : g_inner_job
        localparam int READ = age(j) - 1;
        localparam bit IMAGINARY = j == INNER_A_IM || j == INNER_B_IM || j == INNER_D_IM;

        logic [63:0] hs;
        logic [63:0] hi;
        logic [63:0] y;
        logic [63:0] u;
        logic [63:0] v;
        logic [63:0] v_taken;

        assign hs = {white_hs_im[stage(age(WHITEN_HS_IM), READ, HS_IM_DEPTH)],
                     white_hs_re[stage(age(WHITEN_HS_RE), READ, HS_RE_DEPTH)],
                     white_a[stage(age(WHITEN_HS1_HI1RE), READ, WHITE_A_DEPTH)][31:0]};
        assign hi = {white_hi_im[stage(age(WHITEN_HI_IM), READ, HI_IM_DEPTH)],
                     white_hi_re[stage(age(WHITEN_HI_RE), READ, HI_RE_DEPTH)],
                     white_b[stage(age(WHITEN_HI1IM_Y1), READ, WHITE_B_DEPTH)][15:0],
                     white_a[stage(age(WHITEN_HS1_HI1RE), READ, WHITE_A_DEPTH)][47:32]};
        assign y = {white_y_im[stage(age(WHITEN_Y_IM), READ, Y_IM_DEPTH)],
                    white_y_re[stage(age(WHITEN_Y_RE), READ, Y_RE_DEPTH)],
                    white_b[stage(age(WHITEN_HI1IM_Y1), READ, WHITE_B_DEPTH)][47:16]};
        assign u = HS_USERS[j] ? hs : hi;
        assign v_taken = j == INNER_P ? hs : j == INNER_A_RE || j == INNER_A_IM || j == INNER_C ? hi : y;
        assign v = IMAGINARY ? {v_taken[47:32], v_taken[63:48], v_taken[15:0], v_taken[31:16]} : v_taken;

        assign product4_job[j - INNER_P] = {{2{IMAGINARY}}, v[63:48], u[63:48], v[47:32], u[47:32], v[31:16], u[31:16], v[15:0], u[15:0]};
    end

    // conj(r12) z1 as r12re z1re + r12im z1im and r12re z1im - r12im z1re.
    always_comb begin
        logic [15:0] r12_re_read;
        logic [15:0] r12_im_read;
        logic [15:0] z1_re_read;
        logic [15:0] z1_im_read;

        r12_re_read = r12_re[stage(R12_RE_FIRST, age(NUMERATOR) - 1, R12_RE_DEPTH)];
        r12_im_read = r12_im[stage(R12_IM_FIRST, age(NUMERATOR) - 1, R12_IM_DEPTH)];
        z1_re_read = z1_re[stage(Z1_RE_FIRST, age(NUMERATOR) - 1, Z1_RE_DEPTH)];
        z1_im_read = z1_im[stage(Z1_IM_FIRST, age(NUMERATOR) - 1, Z1_IM_DEPTH)];
        product4_job[NUMERATOR - INNER_P] = {2'b10, z1_re_read, r12_im_read, z1_im_read, r12_re_read,
                                             z1_im_read, r12_im_read, z1_re_read, r12_re_read};
    end

    // FOUR-PRODUCT UNITS
    for (genvar u = 0; u < PRODUCT4_COPIES; u++) begin : u_product4
        always_comb begin
            product4_load[u] = 1'b0;
            product4_next[u] = '0;
            for (int j = INNER_P; j <= NUMERATOR; j++) begin
                if (int'(COPY[j]) == u) begin
                    product4_load[u] |= at[age(j) - 1];
                    product4_next[u] |= {130{at[age(j) - 1]}} & product4_job[j - INNER_P];
                end
            end
        end

        mld_whiten_delay #(.WIDTH (130), .FRAME (FRAME)) u_operands (
            .clk      (clk),
            .rst      (rst),
            .scan_en  (scan_en),
            .ages     (product4_load[u]),
            .in_data  (product4_next[u]),
            .out_data (product4_operands[u])
        );

        mld_whiten_inner u_unit (
            .operands (product4_operands[u]),
            .sum      (product4_sum[u]),
            .front    (product4_front[u]),
            .back     (product4_back[u])
        );
    end

    // GRAM SUMS
    mld_whiten_delay #(.WIDTH (33), .DEPTH (POWER_S_DEPTH), .FRAME (FRAME), .FIRST (age(INNER_P)),
                       .AGES (LATENCY)) u_power_s (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product4_sum[COPY[INNER_P]][32:0]),
        .out_data (power_s)
    );

    mld_whiten_delay #(.WIDTH (34), .DEPTH (A_RE_DEPTH), .FRAME (FRAME), .FIRST (age(INNER_A_RE)),
                       .AGES (LATENCY)) u_cross_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product4_sum[COPY[INNER_A_RE]]),
        .out_data (cross_re)
    );

    mld_whiten_delay #(.WIDTH (34), .DEPTH (A_IM_DEPTH), .FRAME (FRAME), .FIRST (age(INNER_A_IM)),
                       .AGES (LATENCY)) u_cross_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product4_sum[COPY[INNER_A_IM]]),
        .out_data (cross_im)
    );

    mld_whiten_delay #(.WIDTH (34), .DEPTH (B_RE_DEPTH), .FRAME (FRAME), .FIRST (age(INNER_B_RE)),
                       .AGES (LATENCY)) u_proj_y_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product4_sum[COPY[INNER_B_RE]]),
        .out_data (proj_y_re)
    );

    mld_whiten_delay #(.WIDTH (34), .DEPTH (B_IM_DEPTH), .FRAME (FRAME), .FIRST (age(INNER_B_IM)),
                       .AGES (LATENCY)) u_proj_y_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product4_sum[COPY[INNER_B_IM]]),
        .out_data (proj_y_im)
    );

    mld_whiten_delay #(.WIDTH (33), .DEPTH (POWER_I_DEPTH), .FRAME (FRAME), .FIRST (age(INNER_C)),
                       .AGES (LATENCY)) u_power_i (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product4_sum[COPY[INNER_C]][32:0]),
        .out_data (power_i)
    );

    mld_whiten_delay #(.WIDTH (34), .DEPTH (D_RE_DEPTH), .FRAME (FRAME), .FIRST (age(INNER_D_RE)),
                       .AGES (LATENCY)) u_proj_iy_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product4_sum[COPY[INNER_D_RE]]),
        .out_data (proj_iy_re)
    );

    mld_whiten_delay #(.WIDTH (34), .DEPTH (D_IM_DEPTH), .FRAME (FRAME), .FIRST (age(INNER_D_IM)),
                       .AGES (LATENCY)) u_proj_iy_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (product4_sum[COPY[INNER_D_IM]]),
        .out_data (proj_iy_im)
    );

    // SECOND ROW
    assign residual_full = {1'b0, power_i[stage(age(INNER_C), age(RESIDUAL), POWER_I_DEPTH)]} - product3_sum[COPY[RESIDUAL]];
    assign residual_next = residual_full[33] ? 33'd0 : residual_full[32:0];

    mld_whiten_delay #(.WIDTH (33), .DEPTH (RESIDUAL_DEPTH), .FRAME (FRAME), .FIRST (age(RESIDUAL)),
                       .AGES (LATENCY)) u_residual (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (residual_next),
        .out_data (residual)
    );

    assign numerator_next = {proj_iy_im[stage(age(INNER_D_IM), age(NUMERATOR), D_IM_DEPTH)] - product4_back[COPY[NUMERATOR]],
                             proj_iy_re[stage(age(INNER_D_RE), age(NUMERATOR), D_RE_DEPTH)] - product4_front[COPY[NUMERATOR]]};

    mld_whiten_delay #(.WIDTH (68), .DEPTH (NUMERATOR_DEPTH), .FRAME (FRAME), .FIRST (age(NUMERATOR)),
                       .AGES (LATENCY)) u_numerator (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (numerator_next),
        .out_data (numerator)
    );

    // DIVIDER JOBS
    assign divider_value[ROOT_R11 - ROOT_R11] = {1'b0, power_s[stage(age(INNER_P), age(ROOT_R11), POWER_S_DEPTH)]};
    assign divider_value[DIVIDE_Z1_RE - ROOT_R11] = proj_y_re[stage(age(INNER_B_RE), age(DIVIDE_Z1_RE), B_RE_DEPTH)];
    assign divider_value[DIVIDE_Z1_IM - ROOT_R11] = proj_y_im[stage(age(INNER_B_IM), age(DIVIDE_Z1_IM), B_IM_DEPTH)];
    assign divider_value[DIVIDE_R12_RE - ROOT_R11] = cross_re[stage(age(INNER_A_RE), age(DIVIDE_R12_RE), A_RE_DEPTH)];
    assign divider_value[DIVIDE_R12_IM - ROOT_R11] = cross_im[stage(age(INNER_A_IM), age(DIVIDE_R12_IM), A_IM_DEPTH)];
    assign divider_value[ROOT_R22 - ROOT_R11] = {1'b0, residual[stage(age(RESIDUAL), age(ROOT_R22), RESIDUAL_DEPTH)]};
    assign divider_value[DIVIDE_Z2_RE - ROOT_R11] = numerator[stage(age(NUMERATOR), age(DIVIDE_Z2_RE), NUMERATOR_DEPTH)][33:0];
    assign divider_value[DIVIDE_Z2_IM - ROOT_R11] = numerator[stage(age(NUMERATOR), age(DIVIDE_Z2_IM), NUMERATOR_DEPTH)][67:34];

    for (genvar j = ROOT_R11; j <= DIVIDE_Z2_IM; j++) begin : g_divisor
        if (R11_USERS[j]) begin : g_r11
            assign divider_divisor[j - ROOT_R11] = r11[stage(R11_FIRST, age(j), R11_DEPTH)];
        end else if (R22_USERS[j]) begin : g_r22
            assign divider_divisor[j - ROOT_R11] = r22[stage(R22_FIRST, age(j), R22_DEPTH)];
        end else begin : g_root
            assign divider_divisor[j - ROOT_R11] = 15'd0;
        end
    end

    // DIVIDERS
    for (genvar d = 0; d < DIVIDERS; d++) begin : u_divider
        always_comb begin
            divider_valid[d] = 1'b0;
            divider_root[d] = 1'b0;
            divider_in_value[d] = '0;
            divider_in_divisor[d] = '0;
            for (int j = ROOT_R11; j <= DIVIDE_Z2_IM; j++) begin
                if (int'(COPY[j]) == d) begin
                    divider_valid[d] |= at[age(j)];
                    divider_root[d] |= at[age(j)] && (j == ROOT_R11 || j == ROOT_R22);
                    divider_in_value[d] |= {34{at[age(j)]}} & divider_value[j - ROOT_R11];
                    divider_in_divisor[d] |= {15{at[age(j)]}} & divider_divisor[j - ROOT_R11];
                end
            end
        end

        mld_whiten_divider #(.ROOT(1'b1)) u_unit (
            .clk        (clk),
            .rst        (rst),
            .scan_en    (scan_en),
            .in_valid   (divider_valid[d]),
            .in_root    (divider_root[d]),
            .in_value   (divider_in_value[d]),
            .in_divisor (divider_in_divisor[d]),
            .out_valid  (divider_done[d]),
            .out_result (divider_result[d])
        );
    end

    // ROOTS AND QUOTIENTS
    mld_whiten_delay #(.WIDTH (15), .DEPTH (R11_DEPTH), .FRAME (FRAME), .FIRST (R11_FIRST), .AGES (LATENCY)) u_r11 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (divider_result[COPY[ROOT_R11]][14:0]),
        .out_data (r11)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (R12_RE_DEPTH), .FRAME (FRAME), .FIRST (R12_RE_FIRST), .AGES (LATENCY)) u_r12_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (divider_result[COPY[DIVIDE_R12_RE]]),
        .out_data (r12_re)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (R12_IM_DEPTH), .FRAME (FRAME), .FIRST (R12_IM_FIRST), .AGES (LATENCY)) u_r12_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (divider_result[COPY[DIVIDE_R12_IM]]),
        .out_data (r12_im)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (Z1_RE_DEPTH), .FRAME (FRAME), .FIRST (Z1_RE_FIRST), .AGES (LATENCY)) u_z1_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (divider_result[COPY[DIVIDE_Z1_RE]]),
        .out_data (z1_re)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (Z1_IM_DEPTH), .FRAME (FRAME), .FIRST (Z1_IM_FIRST), .AGES (LATENCY)) u_z1_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (divider_result[COPY[DIVIDE_Z1_IM]]),
        .out_data (z1_im)
    );

    mld_whiten_delay #(.WIDTH (15), .DEPTH (R22_DEPTH), .FRAME (FRAME), .FIRST (R22_FIRST), .AGES (LATENCY)) u_r22 (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (divider_result[COPY[ROOT_R22]][14:0]),
        .out_data (r22)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (Z2_RE_DEPTH), .FRAME (FRAME), .FIRST (Z2_RE_FIRST), .AGES (LATENCY)) u_z2_re (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (divider_result[COPY[DIVIDE_Z2_RE]]),
        .out_data (z2_re)
    );

    mld_whiten_delay #(.WIDTH (16), .DEPTH (Z2_IM_DEPTH), .FRAME (FRAME), .FIRST (Z2_IM_FIRST), .AGES (LATENCY)) u_z2_im (
        .clk      (clk),
        .rst      (rst),
        .scan_en  (scan_en),
        .ages     (at),
        .in_data  (divider_result[COPY[DIVIDE_Z2_IM]]),
        .out_data (z2_im)
    );

    // TONE WRITE
    // The tone word is read from the last stage of each chain, which holds through the write.
    // Roots never exceed 32767, so their sign bits are tied low.
    assign {tone_bank, tone_addr} = place_held[PLACE_DEPTH-1];
    assign tone_wdata = {1'b0, r22[R22_DEPTH-1], 1'b0, r11[R11_DEPTH-1], r12_im[R12_IM_DEPTH-1], r12_re[R12_RE_DEPTH-1],
                         z2_im[Z2_IM_DEPTH-1], z2_re[Z2_RE_DEPTH-1], z1_im[Z1_IM_DEPTH-1], z1_re[Z1_RE_DEPTH-1]};

    // CHECKS
    always_ff @(posedge clk) begin
        if (!rst) begin
            assert (!re_take || ready);
        end
    end

    for (genvar d = 0; d < DIVIDERS; d++) begin : g_divider_check
        logic expected;

        always_comb begin
            expected = 1'b0;
            for (int j = ROOT_R11; j <= DIVIDE_Z2_IM; j++) begin
                if (int'(COPY[j]) == d) begin
                    expected |= at[age(j) + DIVIDER_DELAY];
                end
            end
        end

        always_ff @(posedge clk) begin
            if (!rst) begin
                assert (divider_done[d] == expected);
            end
        end
    end

endmodule
