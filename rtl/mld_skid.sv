// Two-entry stream buffer whose ready and head both leave flops.
module mld_skid #(
    parameter int WIDTH = 64
) (
    input  logic             clk,
    input  logic             rst,
    input  logic             scan_en,
    input  logic             hold,          // takes no new entry
    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_data,
    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_data
);

    logic             ready_q;
    logic             head_valid;
    logic             spare_valid;
    logic [WIDTH-1:0] head_data;
    logic [WIDTH-1:0] spare_data;
    logic             push;
    logic             pop;
    logic             load_head;
    logic             load_spare;
    logic             head_from_spare;
    logic             head_clk;
    logic             spare_clk;

    assign in_ready = ready_q;
    assign out_valid = head_valid;
    assign out_data = head_data;

    assign push = in_valid & ready_q;
    assign pop = head_valid & out_ready;

    // HEAD AND SPARE LOADS
    assign head_from_spare = pop & spare_valid;
    assign load_head = head_from_spare | (push & (~head_valid | pop));
    assign load_spare = push & head_valid & (~pop | spare_valid);

    always_ff @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
            ready_q <= 1'b0;
        end else begin
            head_valid <= load_head | (head_valid & ~pop);
            spare_valid <= load_spare | (spare_valid & ~pop);
            ready_q <= ~(load_spare | (spare_valid & ~pop)) & ~hold;
        end
    end

    // DATA REGISTERS
    // The gates open on any cycle that may load, from flops and the input valid only, because the pop comes late.
    mld_clock_gate u_head_gate (
        .clk         (clk),
        .enable      (spare_valid | (in_valid & ready_q)),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    mld_clock_gate u_spare_gate (
        .clk         (clk),
        .enable      (in_valid & ready_q),
        .test_enable (scan_en),
        .gated_clk   (spare_clk)
    );

    // Nothing is pushed while the spare is full, so the spare's valid bit alone selects the head's source.
    always_ff @(posedge head_clk) begin
        if (load_head) begin
            head_data <= spare_valid ? spare_data : in_data;
        end
    end

    always_ff @(posedge spare_clk) begin
        if (load_spare) begin
            spare_data <= in_data;
        end
    end

endmodule
