--- a/tb/ab_tb.sv
+++ b/tb/ab_tb.sv
@@ -13,7 +13,7 @@
   localparam logic [15:0] ADDR_MIG_CYCLES = 16'h0006;
   localparam logic [15:0] ADDR_STAGING = 16'h0010;
   localparam logic [15:0] ADDR_POOLS = 16'h0100;
-  localparam logic [31:0] ID_BASE = 32'h4142_0100;
+  localparam logic [31:0] ID_BASE = 32'h4142_0200;
 
   localparam int FIELD_LIMIT = 0;
   localparam int FIELD_USED = 1;
@@ -955,7 +955,9 @@
     wait (rst_core_n && rst_cfg_n);
     wait_walk();
     reg_read(ADDR_ID, value);
-    if (value[31:8] != ID_BASE[31:8] || value[7:0] < 8 || value[7:0] > 24)
+    if (value[31:8] != ID_BASE[31:8])
+      fail($sformatf("ID reads 0x%08h, expected 0x%06h in bits 31:8", value, ID_BASE[31:8]));
+    if (value[7:0] < 8 || value[7:0] > 24)
       fail($sformatf("ID reads 0x%08h", value));
     else
       pools = int'(value[7:0]);
@@ -1852,8 +1854,11 @@
   endtask
 
   // STARVATION
+  localparam int STARVED_OPEN_CYCLES = 3500;    // past the reset TIMEOUT of 2048
+
   task automatic test_starve();
     int result;
+    logic [31:0] value;
     int rotation[2][7];
     for (int set = 0; set < 2; set++)
       limits_all(set, 200000);
@@ -1910,6 +1915,22 @@
     if (last_cycles != model.timeout)
       fail($sformatf("timeout after MIG_CYCLES %0d, TIMEOUT %0d", last_cycles, model.timeout));
 
+    // The same at TIMEOUT 0 stays in copy well past the reset TIMEOUT, until
+    // software aborts it.
+    reg_write(ADDR_TIMEOUT, 0);
+    migrate_start();
+    while (core_edge < model.start_last + STARVED_OPEN_CYCLES)
+      @(posedge clk_core);
+    reg_read(ADDR_STATUS, value);
+    if (value[2:0] != 2 || !value[8] || !mig_busy)
+      fail($sformatf("STATUS 0x%08h, mig_busy %0d, %0d cycles into a starved copy at TIMEOUT 0", value, mig_busy,
+                     STARVED_OPEN_CYCLES));
+    reg_write(ADDR_CONTROL, 2);
+    migrate_wait(result);
+    expect_result(result, RESULT_SOFTWARE, "one queue at full rate, TIMEOUT 0");
+    if (last_cycles < STARVED_OPEN_CYCLES)
+      fail($sformatf("starved migration at TIMEOUT 0 ended after MIG_CYCLES %0d", last_cycles));
+
     // the same with the other lane at full load: its log fills during the copy
     reg_write(ADDR_TIMEOUT, 30000);
     traffic(MODE_HOT, MODE_UNIFORM);
@@ -2370,13 +2391,33 @@
       check_idle_status();
     end
 
-    // TIMEOUT of 0 aborts at once
+    // TIMEOUT 0 to a swap
     quiesce();
     reg_write(ADDR_TIMEOUT, 0);
     migrate(result);
-    expect_result(result, RESULT_TIMEOUT, "TIMEOUT 0");
-    if (last_cycles > 1)
-      fail($sformatf("TIMEOUT 0 ended after MIG_CYCLES %0d", last_cycles));
+    expect_result(result, RESULT_SWAP, "migration without events, TIMEOUT 0");
+    if (last_cycles != IDLE_SWAP_CYCLES)
+      fail($sformatf("MIG_CYCLES %0d for a migration without events at TIMEOUT 0, expected %0d", last_cycles,
+                     IDLE_SWAP_CYCLES));
+
+    // TIMEOUT 0 to a software abort
+    traffic(MODE_HOT, MODE_OFF);
+    migrate_start();
+    while (core_edge < model.start_last + 600)
+      @(posedge clk_core);
+    reg_write(ADDR_CONTROL, 2);
+    migrate_wait(result);
+    expect_result(result, RESULT_SOFTWARE, "starved migration at TIMEOUT 0, software abort");
+    if (last_cycles < 600)
+      fail($sformatf("starved migration at TIMEOUT 0 ended after MIG_CYCLES %0d", last_cycles));
+
+    // TIMEOUT 1 still times out
+    quiesce();
+    reg_write(ADDR_TIMEOUT, 1);
+    migrate(result);
+    expect_result(result, RESULT_TIMEOUT, "TIMEOUT 1");
+    if (last_cycles != 1)
+      fail($sformatf("TIMEOUT 1 ended after MIG_CYCLES %0d", last_cycles));
     reg_write(ADDR_TIMEOUT, TIMEOUT_RESET);
     check_idle_status();
     check_pools(1);
