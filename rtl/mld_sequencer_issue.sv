// Lane schedule: one lane cycle per clock over the hypotheses of every RE of a pair.
module mld_sequencer_issue #(
    parameter int LANES = 8
) (
    input  logic       clk,
    input  logic       rst,

    // NEXT PAIR
    input  logic       next_ready,
    input  logic [7:0] next_count,
    input  logic [1:0] next_mode,
    input  logic       next_tone_bank,
    input  logic       next_metric_bank,
    output logic       load,

    // PAIR EVENTS
    output logic       tone_release,
    output logic       release_bank,
    output logic       pair_issued,
    output logic       issued_bank,

    // TONE READ
    output logic       tone_read_ce,
    output logic       tone_read_bank,
    output logic [7:0] tone_read_addr,

    // LANE CYCLE
    output logic       issue_valid,
    output logic       issue_new_re,
    output logic [1:0] issue_hyp,
    output logic [3:0] issue_cycle,
    output logic       issue_hyp_last,
    output logic       issue_re_last,
    output logic [2:0] issue_mask,
    output logic [7:0] issue_index,
    output logic       issue_bank
);

    localparam logic [3:0] QPSK_LAST = 4'((4 + LANES - 1) / LANES - 1);
    localparam logic [3:0] QAM16_LAST = 4'((16 + LANES - 1) / LANES - 1);
    localparam logic [3:0] QAM64_LAST = 4'((64 + LANES - 1) / LANES - 1);

    // The schedule register holds the lane cycle of the next clock, so the tone read leaves it a cycle ahead.
    logic       next_valid;
    logic       next_new_re;
    logic [7:0] next_index;
    logic [1:0] next_hyp;
    logic [3:0] next_cycle;

    logic       valid;
    logic       new_re;
    logic [7:0] index;
    logic [7:0] last_index;
    logic [1:0] hyp;
    logic [1:0] first_hyp;
    logic [1:0] last_hyp;
    logic [2:0] mask;
    logic [3:0] cycle;
    logic       tone_bank;
    logic       metric_bank;

    logic [3:0] cycle_last;
    logic       hyp_last;
    logic       re_last;
    logic       pair_end;
    logic [1:0] load_hyp;

    // POSITION
    always_comb begin
        case (hyp)
            2'd0: cycle_last = QPSK_LAST;
            2'd1: cycle_last = QAM16_LAST;
            default: cycle_last = QAM64_LAST;
        endcase
    end

    assign hyp_last = cycle == cycle_last;
    assign re_last = hyp_last & (hyp == last_hyp);
    assign pair_end = re_last & (index == last_index);
    assign load = next_ready & (~valid | pair_end);
    assign load_hyp = (next_mode == 2'd0) ? 2'd0 : next_mode - 2'd1;

    // NEXT POSITION
    always_comb begin
        next_valid = 1'b1;
        next_new_re = 1'b0;
        next_index = index;
        next_hyp = hyp;
        next_cycle = 4'd0;
        if (valid & ~hyp_last) begin
            next_cycle = cycle + 4'd1;
        end else if (valid & ~re_last) begin
            next_hyp = hyp + 2'd1;
        end else if (valid & ~pair_end) begin
            next_new_re = 1'b1;
            next_index = index + 8'd1;
            next_hyp = first_hyp;
        end else if (load) begin
            next_new_re = 1'b1;
            next_index = 8'd0;
            next_hyp = load_hyp;
        end else begin
            next_valid = 1'b0;
        end
    end

    // SCHEDULE REGISTER
    always_ff @(posedge clk) begin
        if (rst) begin
            valid <= 1'b0;
            new_re <= 1'b0;
            index <= 8'd0;
            hyp <= 2'd0;
            cycle <= 4'd0;
        end else if (valid | load) begin
            valid <= next_valid;
            new_re <= next_new_re;
            index <= next_index;
            hyp <= next_hyp;
            cycle <= next_cycle;
        end
    end

    always_ff @(posedge clk) begin
        if (rst) begin
            last_index <= 8'd0;
            first_hyp <= 2'd0;
            last_hyp <= 2'd0;
            mask <= 3'd0;
            tone_bank <= 1'b0;
            metric_bank <= 1'b0;
        end else if (load) begin
            last_index <= next_count - 8'd1;
            first_hyp <= load_hyp;
            last_hyp <= (next_mode == 2'd0) ? 2'd2 : load_hyp;
            mask <= (next_mode == 2'd0) ? 3'b111 : 3'b001 << load_hyp;
            tone_bank <= next_tone_bank;
            metric_bank <= next_metric_bank;
        end
    end

    // PAIR EVENTS
    assign tone_release = valid & new_re & (index == last_index);
    assign release_bank = tone_bank;
    assign pair_issued = valid & pair_end;
    assign issued_bank = metric_bank;

    // TONE READ
    assign tone_read_ce = valid & new_re;
    assign tone_read_bank = tone_bank;
    assign tone_read_addr = index;

    // LANE CYCLE
    always_ff @(posedge clk) begin
        if (rst) begin
            issue_valid <= 1'b0;
            issue_new_re <= 1'b0;
            issue_hyp <= 2'd0;
            issue_cycle <= 4'd0;
            issue_hyp_last <= 1'b0;
            issue_re_last <= 1'b0;
            issue_mask <= 3'd0;
            issue_index <= 8'd0;
            issue_bank <= 1'b0;
        end else if (valid | issue_valid) begin
            issue_valid <= valid;
            issue_new_re <= new_re;
            issue_hyp <= hyp;
            issue_cycle <= cycle;
            issue_hyp_last <= hyp_last;
            issue_re_last <= re_last;
            issue_mask <= mask;
            issue_index <= index;
            issue_bank <= metric_bank;
        end
    end

endmodule
