// Tone capture, hypothesis scaling and the per-RE constants broadcast to the metric lanes.
module mld_lane_input #(
    parameter int GATE_FLOPS = 32          // flops per leaf clock gate
) (
    input  logic         clk,
    input  logic         rst,
    input  logic         scan_en,

    input  logic         issue_valid,
    input  logic         issue_new_re,
    input  logic [1:0]   issue_hyp,
    input  logic [3:0]   issue_cycle,
    input  logic         issue_hyp_last,
    input  logic         issue_re_last,
    input  logic [2:0]   issue_mask,
    input  logic [7:0]   issue_index,
    input  logic         issue_bank,
    input  logic [127:0] tone_rdata,

    output logic         lane_valid,
    output logic [1:0]   lane_hyp,
    output logic [3:0]   lane_cycle,
    output logic [63:0]  lane_z,           // z1 re, z1 im, z2 re, z2 im from bit 0
    output logic [67:0]  lane_r22h,        // 1, 3, 5 and 7 times, 17 bits each
    output logic [67:0]  lane_r12h_re,
    output logic [67:0]  lane_r12h_im,
    output logic [33:0]  lane_step,        // r11s and 3 r11s, one cycle after lane_z
    output logic [67:0]  lane_level,       // 1, 3, 5 and 7 times r11s, two cycles after lane_z

    output logic         tree_valid,
    output logic [1:0]   tree_hyp,
    output logic [3:0]   tree_cycle,
    output logic         tree_hyp_last,
    output logic         tree_re_last,
    output logic [2:0]   tree_mask,
    output logic [7:0]   tree_index,
    output logic         tree_bank,

    output logic         busy
);

    typedef struct packed {
        logic [1:0] hyp;
        logic [3:0] cycle;
        logic       hyp_last;
        logic       re_last;
        logic [2:0] mask;
        logic [7:0] index;
        logic       bank;
    } sideband_t;

    typedef struct packed {
        sideband_t          side;
        logic signed [13:0] r11s;
        logic signed [15:0] r12h_im;
        logic signed [15:0] r12h_re;
        logic signed [15:0] r22h;
        logic [63:0]        z;
    } scaled_t;

    typedef struct packed {
        sideband_t   side;
        logic [33:0] r11s;
        logic [67:0] r12h_im;
        logic [67:0] r12h_re;
        logic [67:0] r22h;
        logic [63:0] z;
    } multiples_t;

    typedef struct packed {
        sideband_t   side;
        logic [33:0] r11s;
    } slicing_t;

    typedef struct packed {
        sideband_t   side;
        logic [67:0] r11s;
    } levels_t;

    // PIPELINE STAGES
    // A issue, B scaled, C multiples (lane input), D and E slicing constants, F to H sideband only.
    localparam int STAGES = 8;
    localparam int GROUPS = 9;
    localparam int SIDE_BITS = $bits(sideband_t);
    localparam int TONE_GROUP = 8;
    localparam int GROUP_BITS [GROUPS] = '{SIDE_BITS, $bits(scaled_t), $bits(multiples_t), $bits(slicing_t),
                                           $bits(levels_t), SIDE_BITS, SIDE_BITS, SIDE_BITS, 128};

    function automatic int group_offset(int group);
        int offset;
        offset = 0;
        for (int g = 0; g < group; g++) begin
            offset += GROUP_BITS[g];
        end
        return offset;
    endfunction

    localparam int TOTAL_BITS = group_offset(GROUPS);

    logic [STAGES-1:0] stage_valid;
    logic [GROUPS-1:0] group_enable;
    logic [TOTAL_BITS-1:0] data_d;
    wire  [TOTAL_BITS-1:0] data_q;

    sideband_t  side_a_d;
    sideband_t  side_a;
    logic [127:0] tone;
    scaled_t    scaled_d;
    scaled_t    scaled;
    multiples_t multiples_d;
    multiples_t multiples;
    slicing_t   slicing_d_d;
    slicing_t   slicing_d;
    levels_t    slicing_e_d;
    levels_t    slicing_e;
    sideband_t  side_f;
    sideband_t  side_g;
    sideband_t  side_h;

    // VALID CHAIN
    always_ff @(posedge clk) begin
        if (rst) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[STAGES-2:0], issue_valid};
        end
    end

    // Leaf gates open during reset so that every register sees reset edges.
    assign group_enable[0] = issue_valid | rst;
    for (genvar g = 1; g < STAGES; g++) begin : g_enable
        assign group_enable[g] = stage_valid[g-1] | rst;
    end
    assign group_enable[TONE_GROUP] = (issue_valid & issue_new_re) | rst;

    // ISSUE
    assign side_a_d.hyp = issue_hyp;
    assign side_a_d.cycle = issue_cycle;
    assign side_a_d.hyp_last = issue_hyp_last;
    assign side_a_d.re_last = issue_re_last;
    assign side_a_d.mask = issue_mask;
    assign side_a_d.index = issue_index;
    assign side_a_d.bank = issue_bank;

    // HYPOTHESIS SCALING
    logic signed [15:0] scale;
    logic signed [15:0] tone_r12_re;
    logic signed [15:0] tone_r12_im;
    logic signed [15:0] tone_r11;
    logic signed [15:0] tone_r22;

    always_comb begin
        case (side_a.hyp)
            2'd0: scale = 16'sd23170;
            2'd1: scale = 16'sd10362;
            default: scale = 16'sd5056;
        endcase
    end

    assign tone_r12_re = tone[79:64];
    assign tone_r12_im = tone[95:80];
    assign tone_r11 = tone[111:96];
    assign tone_r22 = tone[127:112];

    assign scaled_d.side = side_a;
    assign scaled_d.r11s = 14'((32'(tone_r11) * 32'sd5056) >>> 15);
    assign scaled_d.r12h_im = 16'((32'(tone_r12_im) * 32'(scale)) >>> 15);
    assign scaled_d.r12h_re = 16'((32'(tone_r12_re) * 32'(scale)) >>> 15);
    assign scaled_d.r22h = 16'((32'(tone_r22) * 32'(scale)) >>> 15);
    assign scaled_d.z = tone[63:0];

    // ODD MULTIPLES
    // Multiples that a class never uses (7 r22h under QPSK) wrap in 17 bits and are never selected.
    function automatic logic [16:0] times(logic signed [16:0] value, int factor);
        return 17'(value * factor);
    endfunction

    function automatic logic [67:0] odd_multiples(logic signed [16:0] value);
        return {times(value, 7), times(value, 5), times(value, 3), value};
    endfunction

    logic signed [16:0] r11s_wide;

    assign r11s_wide = {{3{scaled.r11s[13]}}, scaled.r11s};
    assign multiples_d.side = scaled.side;
    assign multiples_d.r11s = {times(r11s_wide, 3), r11s_wide};
    assign multiples_d.r12h_im = odd_multiples({scaled.r12h_im[15], scaled.r12h_im});
    assign multiples_d.r12h_re = odd_multiples({scaled.r12h_re[15], scaled.r12h_re});
    assign multiples_d.r22h = odd_multiples({scaled.r22h[15], scaled.r22h});
    assign multiples_d.z = scaled.z;

    // SLICING CONSTANTS
    // Thresholds need r11s and 3 r11s one cycle after the lane input, levels all four odd multiples one cycle later.
    assign slicing_d_d.side = multiples.side;
    assign slicing_d_d.r11s = multiples.r11s;
    assign slicing_e_d.side = slicing_d.side;
    assign slicing_e_d.r11s = {times(slicing_d.r11s[16:0], 7), times(slicing_d.r11s[16:0], 5), slicing_d.r11s};

    // STAGE REGISTERS
    // Each group is cut into slices of at most GATE_FLOPS flops with a leaf gate each, so no gate needs a buffer tree.
    assign data_d = {tone_rdata, side_g, side_f, slicing_e.side, slicing_e_d, slicing_d_d, multiples_d, scaled_d, side_a_d};
    assign {tone, side_h, side_g, side_f, slicing_e, slicing_d, multiples, scaled, side_a} = data_q;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
        localparam int GROUP_LOW = group_offset(group);
        localparam int SLICES = (GROUP_BITS[group] + GATE_FLOPS - 1) / GATE_FLOPS;
        for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
            localparam int LOW = GROUP_LOW + slice * GATE_FLOPS;
            localparam int WIDTH = GROUP_BITS[group] - slice * GATE_FLOPS < GATE_FLOPS ?
                                   GROUP_BITS[group] - slice * GATE_FLOPS : GATE_FLOPS;
            logic gated_clk;
            logic [WIDTH-1:0] held;

            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (group_enable[group]),
                .test_enable (scan_en),
                .gated_clk   (gated_clk)
            );

            always_ff @(posedge gated_clk) begin
                held <= data_d[LOW +: WIDTH];
            end

            assign data_q[LOW +: WIDTH] = held;
        end
    end

    // LANE BROADCAST
    assign lane_valid = stage_valid[2];
    assign lane_hyp = multiples.side.hyp;
    assign lane_cycle = multiples.side.cycle;
    assign lane_z = multiples.z;
    assign lane_r22h = multiples.r22h;
    assign lane_r12h_re = multiples.r12h_re;
    assign lane_r12h_im = multiples.r12h_im;
    assign lane_step = slicing_d.r11s;
    assign lane_level = slicing_e.r11s;

    // TREE SIDEBAND
    assign tree_valid = stage_valid[7];
    assign tree_hyp = side_h.hyp;
    assign tree_cycle = side_h.cycle;
    assign tree_hyp_last = side_h.hyp_last;
    assign tree_re_last = side_h.re_last;
    assign tree_mask = side_h.mask;
    assign tree_index = side_h.index;
    assign tree_bank = side_h.bank;

    assign busy = |stage_valid;

    // ISSUE RULES
    issue_hyp_known: assert property (@(posedge clk) disable iff (rst) issue_valid |-> issue_hyp != 2'd3);
    issue_hyp_masked: assert property (@(posedge clk) disable iff (rst) issue_valid |-> issue_mask[issue_hyp]);

endmodule
