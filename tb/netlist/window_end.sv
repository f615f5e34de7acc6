`timescale 1ns / 1ps

// Second top of an activity run, which ends the run at the end of its window.
module window_end;

    longint unsigned end_ps;

    // The simulator closes its activity record at the last event of the run, so a window that ends between edges
    // needs an event of its own at that time.
    initial begin
        if ($value$plusargs("window_end_ps=%d", end_ps)) begin
            #(end_ps * 1ps);
            $display("WINDOW END at %0.3f ns", $realtime);
            $finish;
        end
    end

endmodule
