// Chain of gated registers that holds a value for whole frames from the age it is made.
module mld_whiten_delay #(
    parameter int WIDTH = 16,
    parameter int DEPTH = 1,
    parameter int FRAME = 9,
    parameter int FIRST = 0,            // age of the first stage's load
    parameter int AGES  = 0
) (
    input  logic                          clk,
    input  logic                          rst,
    input  logic                          scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [AGES:0]                 ages,     // one flag per age, stage k loads at FIRST + k FRAME
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic [WIDTH-1:0]              in_data,
    output logic [DEPTH-1:0][WIDTH-1:0]   out_data
);

    // One leaf gate for every 32 flops, to keep each gate's load within one buffer-free net.
    localparam int SLICE = 32;
    localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

    logic [DEPTH-1:0][WIDTH-1:0] stage_in;

    for (genvar k = 0; k < DEPTH; k++) begin : g_stage
        if (k == 0) begin : g_first
            assign stage_in[k] = in_data;
        end else begin : g_next
            assign stage_in[k] = out_data[k-1];
        end

        for (genvar j = 0; j < SLICES; j++) begin : g_slice
            localparam int LOW = j * SLICE;
            localparam int SIZE = WIDTH - LOW < SLICE ? WIDTH - LOW : SLICE;

            logic            slice_clock;
            logic [SIZE-1:0] held;

            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (ages[FIRST + k * FRAME] || rst),
                .test_enable (scan_en),
                .gated_clk   (slice_clock)
            );

            always_ff @(posedge slice_clock) begin
                held <= stage_in[k][LOW +: SIZE];
            end

            assign out_data[k][LOW +: SIZE] = held;
        end
    end

endmodule
