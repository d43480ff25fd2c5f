--- a/rtl/ab_pkg.sv
+++ b/rtl/ab_pkg.sv
@@ -69,6 +69,6 @@
   localparam logic [15:0] ADDR_MIG_CYCLES = 16'h0006;
   localparam logic [15:0] ADDR_STAGING = 16'h0010;     // 0x0010 to 0x0017, one a class
   localparam logic [7:0] ADDR_POOL_PAGE = 8'h01;       // 0x01ss: {set, pool[4:0], field[1:0]}
-  localparam logic [31:0] ID_VALUE = 32'h4142_0100 | POOLS;
+  localparam logic [31:0] ID_VALUE = 32'h4142_0200 | POOLS;
 
 endpackage
--- a/rtl/ab_sequencer.sv
+++ b/rtl/ab_sequencer.sv
@@ -43,7 +43,8 @@
   result_t cause;
   logic timed_out;
 
-  assign timed_out = cycles >= timeout_held;
+  // A TIMEOUT of 0 turns the timeout off.
+  assign timed_out = timeout_held != '0 && cycles >= timeout_held;
 
   always_comb begin
     phase_next = phase;
