--- a/rtl/mld_combiner.sv
+++ b/rtl/mld_combiner.sv
@@ -453,8 +453,9 @@
     for (genvar b = 0; b < BITS; b++) begin : g_raw
         logic signed [14:0] value;
 
+        // Each output bit is the complement of the label bit whose sums these are, so value 0 is subtracted.
         always_ff @(posedge raw_clock[b / 2]) begin
-            value <= $signed({1'b0, total[2*b + 1]}) - $signed({1'b0, total[2*b]});
+            value <= $signed({1'b0, total[2*b]}) - $signed({1'b0, total[2*b + 1]});
         end
 
         assign raw[b] = value;
@@ -544,16 +545,19 @@
             );
         end
 
+        // Output byte n carries bit b_n of the 64QAM mapping of TS 36.211, which is label bit SOURCE[n] here.
         for (genvar n = 0; n < 6; n++) begin : g_out
+            localparam int SOURCE = n == 0 ? 2 : n == 1 ? 5 : n == 2 ? 1 : n == 3 ? 4 : n == 4 ? 0 : 3;
+
             logic [7:0] value;
 
-            if (n < HELD) begin : g_held_llr
+            if (SOURCE < HELD) begin : g_held_llr
                 always_ff @(posedge out_clock[n / 3]) begin
-                    value <= held[n];
+                    value <= held[SOURCE];
                 end
             end else begin : g_last_llr
                 always_ff @(posedge out_clock[n / 3]) begin
-                    value <= llr[n - HELD];
+                    value <= llr[SOURCE - HELD];
                 end
             end
 
@@ -590,7 +594,9 @@
         assign sure_next = !(total_valid && total_last && spare_next);
 
         for (genvar n = 0; n < 6; n++) begin : g_word
-            assign word[8*n +: 8] = llr[n];
+            localparam int SOURCE = n == 0 ? 2 : n == 1 ? 5 : n == 2 ? 1 : n == 3 ? 4 : n == 4 ? 0 : 3;
+
+            assign word[8*n +: 8] = llr[SOURCE];
         end
 
         always_ff @(posedge clk) begin
--- a/rtl/mld_tap.sv
+++ b/rtl/mld_tap.sv
@@ -33,7 +33,7 @@
     localparam logic [3:0] IDCODE = 4'b0001;
     localparam logic [3:0] MBIST_START = 4'b1000;
     localparam logic [3:0] MBIST_STATUS = 4'b1001;
-    localparam logic [31:0] IDCODE_VALUE = 32'h1D10D001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h2D10D001;
 
     state_t      state;
     state_t      next_state;
