--- a/tb/diorite_mld_rates_tb.sv
+++ b/tb/diorite_mld_rates_tb.sv
@@ -250,7 +250,7 @@
   task automatic load_case(input string name);
     string folder;
     int count;
-    folder = {"tests/cases/", name};
+    folder = {"build/eco1/src/tests/cases/", name};
     case_name = name;
 
     read_hex({folder, "/meta.hex"}, 8, count);
--- a/tb/diorite_mld_tb.sv
+++ b/tb/diorite_mld_tb.sv
@@ -7,7 +7,7 @@
   localparam int MAX_RE = 4096;
   localparam int MAX_PAIRS = 64;
   localparam logic [31:0] ID_VALUE = 32'h4D4C_4431;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1D10_D001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2D10_D001;
   localparam logic [31:0] CFG_RESET = 32'h0000_4000;
   localparam int REG_BOUND = 12;                 // reg_clk cycles for each half of an access
   localparam int STALL_LIMIT = 20000;            // core cycles with no transfer before a wait gives up
@@ -237,7 +237,7 @@
   task automatic load_case(input int slot, input string name);
     string folder;
     int count;
-    folder = {"tests/cases/", name};
+    folder = {"build/eco1/src/tests/cases/", name};
     case_name[slot] = name;
 
     read_hex({folder, "/meta.hex"}, 8, count);
--- a/tb/diorite_mld_test_register_tb.sv
+++ b/tb/diorite_mld_test_register_tb.sv
@@ -5,7 +5,7 @@
   // CONSTANTS
   localparam int MAX_WM = 64;
   localparam int MAX_RE = 4096;
-  localparam logic [31:0] IDCODE_VALUE = 32'h1D10_D001;
+  localparam logic [31:0] IDCODE_VALUE = 32'h2D10_D001;
   localparam logic [15:0] ADDR_CFG = 16'h0020;
   localparam logic [3:0] IR_MBIST_START = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
@@ -299,7 +299,7 @@
   task automatic load_case(input string name);
     string folder;
     int count;
-    folder = {"tests/cases/", name};
+    folder = {"build/eco1/src/tests/cases/", name};
     case_name = name;
 
     read_hex({folder, "/meta.hex"}, 8, count);
--- a/tb/netlist/bist_netlist_tb.sv
+++ b/tb/netlist/bist_netlist_tb.sv
@@ -6,7 +6,7 @@
     localparam real CORE_PERIOD = 1.25;
     localparam real REG_PERIOD = 5.0;
     localparam real TCK_PERIOD = 20.0;
-    localparam logic [31:0] IDCODE_VALUE = 32'h1D10_D001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h2D10_D001;
     localparam logic [3:0] MBIST_START = 4'b1000;
     localparam logic [3:0] MBIST_STATUS = 4'b1001;
     localparam int POLL_LIMIT = 40_000;     // core cycles, about five times a full run
--- a/tb/netlist/xcheck_tb.sv
+++ b/tb/netlist/xcheck_tb.sv
@@ -11,7 +11,7 @@
     localparam real TRST_LENGTH = 20.0;
     localparam int IDLE_CYCLES = 4000;
     localparam logic [31:0] ID_VALUE = 32'h4D4C_4431;
-    localparam logic [31:0] IDCODE_VALUE = 32'h1D10_D001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h2D10_D001;
 
     // PINS
     logic        core_clk = 1'b0;
--- a/tb/unit/combiner_tb.sv
+++ b/tb/unit/combiner_tb.sv
@@ -2,7 +2,7 @@
 module combiner_tb;
 
     parameter int LANES = 6;
-    parameter string CASES = "tests/cases/unit_posterior";
+    parameter string CASES = "build/eco1/src/tests/cases/unit_posterior";
     localparam int MAX_CASES = 64;
     localparam int MAX_RES = 4096;
     localparam int STALL_CYCLES = 500;
--- a/tb/unit/tap_tb.sv
+++ b/tb/unit/tap_tb.sv
@@ -5,7 +5,7 @@
 
     localparam real TCK_PERIOD = 20.0;
     localparam real CORE_PERIOD = 1.25;
-    localparam logic [31:0] IDCODE_VALUE = 32'h1D10_D001;
+    localparam logic [31:0] IDCODE_VALUE = 32'h2D10_D001;
     localparam logic [3:0] IDCODE = 4'b0001;
     localparam logic [3:0] MBIST_START = 4'b1000;
     localparam logic [3:0] MBIST_STATUS = 4'b1001;
