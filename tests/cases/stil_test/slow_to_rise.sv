`timescale 1ns / 1ps

// Passes a net with its rising edge one core_clk period late, for the planted slow-to-rise fault.
module slow_to_rise (
    input  wire  A,
    output wire  Y
);

    // The rise lands 1.25 ns after the launch edge's 20 ps flop delay, so just after the capture edge. The net
    // settles long before the next pattern, whose launch comes one shift period after scan_en falls.
`ifdef SLOW_TO_RISE_ON_TIME
    assign Y = A;
`else
    assign #(1.25, 0) Y = A;
`endif

endmodule
