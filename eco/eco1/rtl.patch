diff -ru a/rtl/mte.sv b/rtl/mte.sv
--- a/rtl/mte.sv
+++ b/rtl/mte.sv
@@ -99,6 +99,7 @@
     logic [59:0] count_rdata;
     logic [31:0] records_given;
     logic [31:0] records_failed;
+    logic [59:0] allow;
 
     // Input to the front end
     logic         beat_valid;
@@ -404,7 +405,8 @@
         .res_center     (res_center),
         .res_below      (res_below),
         .records_given  (records_given),
-        .records_failed (records_failed)
+        .records_failed (records_failed),
+        .allow          (allow)
     );
 
     // Registers and main side of the ring bridge
@@ -444,6 +446,7 @@
         .count_rdata    (count_rdata),
         .records_given  (records_given),
         .records_failed (records_failed),
+        .allow          (allow),
         .scan_en        (scan_en)
     );
 
diff -ru a/rtl/mte_registers.sv b/rtl/mte_registers.sv
--- a/rtl/mte_registers.sv
+++ b/rtl/mte_registers.sv
@@ -36,11 +36,12 @@
     input  logic [59:0] count_rdata,
     input  logic [31:0] records_given,
     input  logic [31:0] records_failed,
+    output logic [59:0] allow,
     input  logic        scan_en
 );
 
-    // Version 1, queue depth 24
-    localparam logic [63:0] ENGINE_ID = 64'h4D54_4500_0001_0018;
+    // Version 2, queue depth 24
+    localparam logic [63:0] ENGINE_ID = 64'h4D54_4500_0002_0018;
 
     // Answer status
     localparam logic [1:0] STATUS_OK = 2'd0;
@@ -56,9 +57,11 @@
     localparam logic [2:0] COMMAND_COUNT_CLEAR = 3'd5;
 
     // Register addresses
-    localparam logic [1:0] ADDRESS_CTRL = 2'd0;
-    localparam logic [1:0] ADDRESS_STATUS = 2'd1;
-    localparam logic [1:0] ADDRESS_RECORDS = 2'd2;
+    localparam logic [2:0] ADDRESS_CTRL = 3'd0;
+    localparam logic [2:0] ADDRESS_STATUS = 3'd1;
+    localparam logic [2:0] ADDRESS_RECORDS = 3'd2;
+    localparam logic [2:0] ADDRESS_ID = 3'd3;
+    localparam logic [2:0] ADDRESS_ALLOW = 3'd4;
 
     // Bridge states
     localparam logic [1:0] STATE_IDLE = 2'd0;
@@ -87,9 +90,10 @@
     logic [63:0] register_value;
     logic [63:0] take_rdata;
     logic [63:0] memory_rdata;
-    logic [1:0]  register_select;
+    logic [2:0]  register_select;
     logic        control_write;
     logic        status_write;
+    logic        allow_write;
     logic [3:0]  sticky_clear;
     logic        data_enable;
     logic        data_clk;
@@ -114,7 +118,7 @@
     assign take = state == STATE_IDLE && !main_reset && req_seen;
     assign register_command = req_command == COMMAND_REGISTER_READ || req_command == COMMAND_REGISTER_WRITE;
     assign memory_command = !register_command && req_command <= COMMAND_COUNT_CLEAR;
-    assign register_mapped = req_address[15:2] == 14'd0;
+    assign register_mapped = req_address[15:3] == 13'd0 && req_address[2:0] <= ADDRESS_ALLOW;
     assign column_valid = req_address[15:10] == 6'd0 || req_command == COMMAND_COUNT_CLEAR;
 
     // Rank out-of-range requests ahead of BUSY
@@ -134,9 +138,10 @@
 
     // Decode register writes
     assign register_write = take && req_command == COMMAND_REGISTER_WRITE && register_mapped;
-    assign register_select = req_address[1:0];
+    assign register_select = req_address[2:0];
     assign control_write = register_write && register_select == ADDRESS_CTRL;
     assign status_write = register_write && register_select == ADDRESS_STATUS;
+    assign allow_write = register_write && register_select == ADDRESS_ALLOW;
 
     // Select the register to read
     always_comb begin
@@ -146,8 +151,10 @@
             register_value = {52'd0, sticky, 5'd0, dropping, engine_idle, run};
         end else if (register_select == ADDRESS_RECORDS) begin
             register_value = {records_failed, records_given};
-        end else begin
+        end else if (register_select == ADDRESS_ID) begin
             register_value = ENGINE_ID;
+        end else begin
+            register_value = {4'd0, allow};
         end
     end
 
@@ -264,6 +271,15 @@
         end
     end
 
+    // Write the allowance
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            allow <= 60'd0;
+        end else if (allow_write) begin
+            allow <= req_wdata[59:0];
+        end
+    end
+
     // Collect the sticky status bits
     // An event in the clock of a clear keeps its bit set.
     assign sticky_clear = status_write ? req_wdata[11:8] : 4'd0;
diff -ru a/rtl/mte_result.sv b/rtl/mte_result.sv
--- a/rtl/mte_result.sv
+++ b/rtl/mte_result.sv
@@ -16,17 +16,17 @@
     output logic [19:0] res_center,
     output logic [19:0] res_below,
     output logic [31:0] records_given,
-    output logic [31:0] records_failed
+    output logic [31:0] records_failed,
+    input  logic [59:0] allow
 );
 
     logic [19:0] total_above;
     logic [19:0] total_center;
     logic [19:0] total_below;
-    logic        record_violated;
     logic [19:0] sum_above;
     logic [19:0] sum_center;
     logic [19:0] sum_below;
-    logic        column_clear;
+    logic        within_allowance;
     logic        record_end;
 
     // Add column to record totals
@@ -36,8 +36,8 @@
     assign sum_center = total_center + {11'd0, col_center};
     assign sum_below = total_below + {11'd0, col_below};
 
-    // Detect clear column
-    assign column_clear = (col_above == 9'd0) && (col_center == 9'd0) && (col_below == 9'd0);
+    // Compare record sums with the allowance
+    assign within_allowance = (sum_above <= allow[19:0]) && (sum_center <= allow[39:20]) && (sum_below <= allow[59:40]);
 
     // Mark last column of record
     assign record_end = col_valid & col_rec_last;
@@ -48,17 +48,14 @@
             total_above <= 20'd0;
             total_center <= 20'd0;
             total_below <= 20'd0;
-            record_violated <= 1'b0;
         end else if (record_end) begin
             total_above <= 20'd0;
             total_center <= 20'd0;
             total_below <= 20'd0;
-            record_violated <= 1'b0;
         end else if (col_valid) begin
             total_above <= sum_above;
             total_center <= sum_center;
             total_below <= sum_below;
-            record_violated <= record_violated | ~column_clear;
         end
     end
 
@@ -74,7 +71,7 @@
         end else begin
             res_valid <= record_end;
             if (record_end) begin
-                res_pass <= ~record_violated & column_clear & ~col_error;
+                res_pass <= within_allowance & ~col_error;
                 res_error <= col_error;
                 res_above <= sum_above;
                 res_center <= sum_center;
