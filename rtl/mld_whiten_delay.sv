// Chain of gated registers that holds a value for whole 4-cycle frames.
module mld_whiten_delay #(
    parameter int WIDTH = 16,
    parameter int DEPTH = 1
) (
    input  logic               clk,
    input  logic               rst,
    input  logic               scan_en,
    input  logic [DEPTH-1:0]   load,            // stage k loads in bit k's cycle
    input  logic [WIDTH-1:0]   in_data,
    output logic [WIDTH-1:0]   out_data
);

    // One leaf gate for every 32 flops, to keep each gate's load within one buffer-free net.
    localparam int SLICE = 32;
    localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

    logic [DEPTH-1:0][WIDTH-1:0] stage_data;
    logic [DEPTH-1:0][WIDTH-1:0] stage_in;

    for (genvar k = 0; k < DEPTH; k++) begin : g_stage
        if (k == 0) begin : g_first
            assign stage_in[k] = in_data;
        end else begin : g_next
            assign stage_in[k] = stage_data[k-1];
        end

        for (genvar j = 0; j < SLICES; j++) begin : g_slice
            localparam int LOW = j * SLICE;
            localparam int SIZE = WIDTH - LOW < SLICE ? WIDTH - LOW : SLICE;

            logic            slice_clock;
            logic [SIZE-1:0] held;

            mld_clock_gate u_gate (
                .clk         (clk),
                .enable      (load[k] || rst),
                .test_enable (scan_en),
                .gated_clk   (slice_clock)
            );

            always_ff @(posedge slice_clock) begin
                held <= stage_in[k][LOW +: SIZE];
            end

            assign stage_data[k][LOW +: SIZE] = held;
        end
    end

    assign out_data = stage_data[DEPTH-1];

endmodule
