// One metric lane: interferer point, serving slicer and the 13 metrics of that point.
module mld_lane #(
    parameter int LANE = 0,
    parameter int LANES = 8,
    parameter int GATE_FLOPS = 32          // flops per leaf clock gate
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         lane_valid,
    input  logic [1:0]   lane_hyp,
    input  logic [3:0]   lane_cycle,
    input  logic [63:0]  lane_z,
    input  logic [67:0]  lane_r22h,
    input  logic [67:0]  lane_r12h_re,
    input  logic [67:0]  lane_r12h_im,
    input  logic [33:0]  lane_step,
    input  logic [67:0]  lane_level,

    output logic [181:0] metrics,          // metric k at [14k+13:14k]
    output logic         point_valid
);

    localparam logic [13:0] INF = 14'h3fff;
    localparam logic [13:0] METRIC_BIAS = 14'd64;

    typedef struct packed {
        logic signed [17:0] u_im;
        logic signed [17:0] u_re;
        logic signed [17:0] e_im;
        logic signed [17:0] e_re;
    } residual_t;

    typedef struct packed {
        logic signed [10:0] e_im_quarter;
        logic signed [10:0] e_re_quarter;
        logic [2:0]         nearest_im;
        logic [2:0]         nearest_re;
        logic signed [17:0] u_im;
        logic signed [17:0] u_re;
    } sliced_t;

    typedef struct packed {
        logic [13:0]      base;
        logic [2:0]       own_im;
        logic [2:0]       own_re;
        logic [3:0][10:0] other_im;        // flipped bits 0 to 2, nearest level at 3, quarters
        logic [3:0][10:0] other_re;
    } candidates_t;

    typedef struct packed {
        logic [13:0]      base;
        logic [2:0]       own_im;
        logic [2:0]       own_re;
        logic [3:0][13:0] other_im;
        logic [3:0][13:0] other_re;
    } distances_t;

    typedef struct packed {
        logic [2:0]       own_im;
        logic [2:0]       own_re;
        logic [2:0][13:0] flip_im;
        logic [2:0][13:0] flip_re;
        logic [13:0]      best;
    } sums_t;

    // HELPERS
    function automatic logic [2:0] coordinate(logic [2:0] position, logic [2:0] half);
        logic negative;
        logic [1:0] code;
        negative = position < half;
        code = 2'(negative ? half - 3'd1 - position : position - half);
        return {negative, code};
    endfunction

    function automatic logic [16:0] multiple(logic [67:0] multiples, logic [1:0] code);
        case (code)
            2'd0: return multiples[16:0];
            2'd1: return multiples[33:17];
            2'd2: return multiples[50:34];
            default: return multiples[67:51];
        endcase
    endfunction

    // A quarter beyond 1023 gives a distance over INF, so 11 signed bits carry every finite distance.
    function automatic logic signed [10:0] quarter_of(logic signed [16:0] quarter);
        if (quarter > 17'sd1023) begin
            return 11'sd1023;
        end
        if (quarter < -17'sd1024) begin
            return -11'sd1024;
        end
        return quarter[10:0];
    endfunction

    function automatic logic [13:0] distance_of(logic signed [10:0] quarter);
        logic [16:0] distance;
        distance = 17'((22'(quarter) * 22'(quarter)) >>> 5);
        return distance > 17'(INF) ? INF : distance[13:0];
    endfunction

    function automatic logic [13:0] add_capped(logic [13:0] left, logic [13:0] right);
        logic [14:0] total;
        total = {1'b0, left} + {1'b0, right};
        return total > 15'(INF) ? INF : total[13:0];
    endfunction

    // Thresholds lie at even multiples of r11s from -6 to 6; the nearest level is the count at or below the value.
    function automatic logic [2:0] count_above(logic signed [17:0] value, logic signed [16:0] step,
                                               logic signed [16:0] step3);
        logic signed [18:0] wide;
        logic signed [18:0] two;
        logic signed [18:0] four;
        logic signed [18:0] six;
        logic signed [18:0] margin [7];
        logic [2:0] count;
        wide = {value[17], value};
        two = {step[16], step, 1'b0};
        four = {step, 2'b0};
        six = {step3[16], step3, 1'b0};
        margin[0] = wide + six;
        margin[1] = wide + four;
        margin[2] = wide + two;
        margin[3] = wide;
        margin[4] = wide - two;
        margin[5] = wide - four;
        margin[6] = wide - six;
        count = 3'd0;
        for (int j = 0; j < 7; j++) begin
            if (!margin[j][18]) begin
                count = count + 3'd1;
            end
        end
        return count;
    endfunction

    function automatic logic signed [10:0] level_quarter(logic signed [17:0] value, logic [67:0] level,
                                                         logic [2:0] index);
        logic [2:0] point;
        logic signed [18:0] wide;
        logic signed [18:0] offset;
        point = coordinate(index, 3'd4);
        wide = {value[17], value};
        offset = 19'(signed'(multiple(level, point[1:0])));
        return quarter_of(17'((point[2] ? wide + offset : wide - offset) >>> 2));
    endfunction

    // STAGE LAYOUT
    localparam int STAGES = 5;
    localparam int STAGE_BITS [STAGES] = '{$bits(residual_t), $bits(sliced_t), $bits(candidates_t),
                                           $bits(distances_t), $bits(sums_t)};

    function automatic int stage_offset(int stage);
        int offset;
        offset = 0;
        for (int s = 0; s < stage; s++) begin
            offset += STAGE_BITS[s];
        end
        return offset;
    endfunction

    localparam int TOTAL_BITS = stage_offset(STAGES);

    logic [STAGES-1:0] stage_valid;
    logic [STAGES-1:0] stage_enable;
    logic [TOTAL_BITS-1:0] data_d;
    wire  [TOTAL_BITS-1:0] data_q;
    logic point_in;

    // VALID CHAIN
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], point_in};
        end
    end

    // Each stage is clocked only by the point that enters it, so an idle lane stops without freezing later stages.
    assign stage_enable = {stage_valid[STAGES-2:0], point_in} | {STAGES{rst}};

    // POINT OF THIS LANE
    logic [7:0] point_index;
    logic [2:0] column;
    logic [2:0] row;
    logic [2:0] half;
    logic in_class;
    logic [2:0] point_a;
    logic [2:0] point_b;

    assign point_index = 8'(32'(lane_cycle) * LANES + LANE);

    always_comb begin
        case (lane_hyp)
            2'd0: begin
                column = {2'd0, point_index[0]};
                row = {2'd0, point_index[1]};
                half = 3'd1;
                in_class = point_index < 8'd4;
            end
            2'd1: begin
                column = {1'd0, point_index[1:0]};
                row = {1'd0, point_index[3:2]};
                half = 3'd2;
                in_class = point_index < 8'd16;
            end
            2'd2: begin
                column = point_index[2:0];
                row = point_index[5:3];
                half = 3'd4;
                in_class = point_index < 8'd64;
            end
            default: begin
                column = point_index[2:0];
                row = point_index[5:3];
                half = 3'd4;
                in_class = 1'b0;
            end
        endcase
    end

    assign point_in = lane_valid & in_class;
    assign point_a = coordinate(column, half);
    assign point_b = coordinate(row, half);

    // RESIDUALS
    residual_t residual_d;
    residual_t residual;
    logic signed [17:0] z1_re;
    logic signed [17:0] z1_im;
    logic signed [17:0] z2_re;
    logic signed [17:0] z2_im;

    assign z1_re = {{2{lane_z[15]}}, lane_z[15:0]};
    assign z1_im = {{2{lane_z[31]}}, lane_z[31:16]};
    assign z2_re = {{2{lane_z[47]}}, lane_z[47:32]};
    assign z2_im = {{2{lane_z[63]}}, lane_z[63:48]};

    // A negative coordinate turns the subtraction of its multiple into an addition.
    logic signed [17:0] r22_a;
    logic signed [17:0] r22_b;
    logic signed [17:0] r12_re_a;
    logic signed [17:0] r12_re_b;
    logic signed [17:0] r12_im_a;
    logic signed [17:0] r12_im_b;

    assign r22_a = 18'(signed'(multiple(lane_r22h, point_a[1:0])));
    assign r22_b = 18'(signed'(multiple(lane_r22h, point_b[1:0])));
    assign r12_re_a = 18'(signed'(multiple(lane_r12h_re, point_a[1:0])));
    assign r12_re_b = 18'(signed'(multiple(lane_r12h_re, point_b[1:0])));
    assign r12_im_a = 18'(signed'(multiple(lane_r12h_im, point_a[1:0])));
    assign r12_im_b = 18'(signed'(multiple(lane_r12h_im, point_b[1:0])));

    assign residual_d.e_re = point_a[2] ? z2_re + r22_a : z2_re - r22_a;
    assign residual_d.e_im = point_b[2] ? z2_im + r22_b : z2_im - r22_b;
    assign residual_d.u_re = z1_re + (point_a[2] ? r12_re_a : ~r12_re_a) + (point_b[2] ? ~r12_im_b : r12_im_b)
                             + 18'(!point_a[2]) + 18'(point_b[2]);
    assign residual_d.u_im = z1_im + (point_b[2] ? r12_re_b : ~r12_re_b) + (point_a[2] ? r12_im_a : ~r12_im_a)
                             + 18'(!point_b[2]) + 18'(!point_a[2]);

    // SLICING
    sliced_t sliced_d;
    sliced_t sliced;

    assign sliced_d.e_im_quarter = quarter_of({residual.e_im[17], residual.e_im[17:2]});
    assign sliced_d.e_re_quarter = quarter_of({residual.e_re[17], residual.e_re[17:2]});
    assign sliced_d.nearest_im = count_above(residual.u_im, lane_step[16:0], lane_step[33:17]);
    assign sliced_d.nearest_re = count_above(residual.u_re, lane_step[16:0], lane_step[33:17]);
    assign sliced_d.u_im = residual.u_im;
    assign sliced_d.u_re = residual.u_re;

    // CANDIDATE LEVELS
    // Per dimension the nearest level and, for each bit, the nearest level with that bit flipped.
    candidates_t candidates_d;
    candidates_t candidates;
    logic [13:0] interferer;

    function automatic logic [2:0] flip_middle(logic [2:0] nearest);
        case (nearest)
            3'd0, 3'd1: return 3'd2;
            3'd2, 3'd3: return 3'd1;
            3'd4, 3'd5: return 3'd6;
            default: return 3'd5;
        endcase
    endfunction

    assign candidates_d.other_re[0] = level_quarter(sliced.u_re, lane_level, sliced.nearest_re ^ 3'd1);
    assign candidates_d.other_re[1] = level_quarter(sliced.u_re, lane_level, flip_middle(sliced.nearest_re));
    assign candidates_d.other_re[2] = level_quarter(sliced.u_re, lane_level, sliced.nearest_re[2] ? 3'd3 : 3'd4);
    assign candidates_d.other_re[3] = level_quarter(sliced.u_re, lane_level, sliced.nearest_re);
    assign candidates_d.other_im[0] = level_quarter(sliced.u_im, lane_level, sliced.nearest_im ^ 3'd1);
    assign candidates_d.other_im[1] = level_quarter(sliced.u_im, lane_level, flip_middle(sliced.nearest_im));
    assign candidates_d.other_im[2] = level_quarter(sliced.u_im, lane_level, sliced.nearest_im[2] ? 3'd3 : 3'd4);
    assign candidates_d.other_im[3] = level_quarter(sliced.u_im, lane_level, sliced.nearest_im);
    assign candidates_d.own_re = sliced.nearest_re ^ (sliced.nearest_re >> 1);
    assign candidates_d.own_im = sliced.nearest_im ^ (sliced.nearest_im >> 1);

    assign interferer = add_capped(distance_of(sliced.e_re_quarter), distance_of(sliced.e_im_quarter));
    assign candidates_d.base = add_capped(interferer, METRIC_BIAS);

    // DISTANCES
    distances_t distances_d;
    distances_t distances;

    for (genvar k = 0; k < 4; k++) begin : g_distance
        assign distances_d.other_re[k] = distance_of(candidates.other_re[k]);
        assign distances_d.other_im[k] = distance_of(candidates.other_im[k]);
    end
    assign distances_d.own_re = candidates.own_re;
    assign distances_d.own_im = candidates.own_im;
    assign distances_d.base = candidates.base;

    // SUMS
    sums_t sums_d;
    sums_t sums;
    logic [13:0] base_q;
    logic [13:0] base_i;

    assign base_q = add_capped(distances.base, distances.other_im[3]);
    assign base_i = add_capped(distances.base, distances.other_re[3]);
    assign sums_d.best = add_capped(base_q, distances.other_re[3]);
    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_sum
        assign sums_d.flip_re[bit_index] = add_capped(base_q, distances.other_re[bit_index]);
        assign sums_d.flip_im[bit_index] = add_capped(base_i, distances.other_im[bit_index]);
    end
    assign sums_d.own_re = distances.own_re;
    assign sums_d.own_im = distances.own_im;

    // STAGE REGISTERS
    // Each stage is cut into slices of at most GATE_FLOPS flops with a leaf gate each, so no gate needs a buffer tree.
    assign data_d = {sums_d, distances_d, candidates_d, sliced_d, residual_d};
    assign {sums, distances, candidates, sliced, residual} = data_q;

    for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
        localparam int STAGE_LOW = stage_offset(stage);
        localparam int SLICES = (STAGE_BITS[stage] + GATE_FLOPS - 1) / GATE_FLOPS;
        for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
            localparam int LOW = STAGE_LOW + slice * GATE_FLOPS;
            localparam int WIDTH = STAGE_BITS[stage] - slice * GATE_FLOPS < GATE_FLOPS ?
                                   STAGE_BITS[stage] - slice * GATE_FLOPS : GATE_FLOPS;
            logic gated_clk;
            logic [WIDTH-1:0] held;

            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (stage_enable[stage]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                held <= data_d[LOW +: WIDTH];
            end

            assign data_q[LOW +: WIDTH] = held;
        end
    end

    // METRICS
    // Bit b of the serving symbol, value v, at 2b+v: the best sum where v is the nearest level's bit.
    assign point_valid = stage_valid[STAGES-1];

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_metric
        for (genvar value = 0; value < 2; value++) begin : g_value
            localparam int RE_SLOT = 2 * bit_index + value;
            localparam int IM_SLOT = 6 + 2 * bit_index + value;
            assign metrics[14 * RE_SLOT +: 14] = ~point_valid ? INF :
                                                 sums.own_re[bit_index] == 1'(value) ? sums.best : sums.flip_re[bit_index];
            assign metrics[14 * IM_SLOT +: 14] = ~point_valid ? INF :
                                                 sums.own_im[bit_index] == 1'(value) ? sums.best : sums.flip_im[bit_index];
        end
    end
    assign metrics[181:168] = point_valid ? sums.best : INF;

endmodule
