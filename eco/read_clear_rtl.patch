diff -ruN a/rtl/qm_mgmt.sv b/rtl/qm_mgmt.sv
--- a/rtl/qm_mgmt.sv
+++ b/rtl/qm_mgmt.sv
@@ -47,6 +47,7 @@
   localparam logic [3:0] OPCODE_THRESHOLD = 4'd1;
   localparam logic [3:0] OPCODE_CONTROL = 4'd2;
   localparam logic [3:0] OPCODE_READ = 4'd3;
+  localparam logic [3:0] OPCODE_READ_CLEAR = 4'd4;
 
   // Counters
   logic [31:0] dropped_q;
@@ -55,6 +56,7 @@
 
   logic dropped_clk;
   logic pushed_out_clk;
+  logic counter_clear;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -64,10 +66,11 @@
     end
   end
 
-  // Clock the event counters only on their events
+  // Clock the event counters on their events and on a read and clear
+  // An event in the clear's cycle is kept, so that none is lost.
   qm_clock_gate u_dropped_gate (
     .clk         (clk),
-    .enable      (drop),
+    .enable      (drop || counter_clear),
     .test_enable (test_enable),
     .gated_clk   (dropped_clk)
   );
@@ -75,6 +78,8 @@
   always_ff @(posedge dropped_clk or negedge rst_n) begin
     if (!rst_n) begin
       dropped_q <= '0;
+    end else if (counter_clear) begin
+      dropped_q <= 32'(drop);
     end else begin
       dropped_q <= dropped_q + 32'(drop);
     end
@@ -82,7 +87,7 @@
 
   qm_clock_gate u_pushed_out_gate (
     .clk         (clk),
-    .enable      (pushout),
+    .enable      (pushout || counter_clear),
     .test_enable (test_enable),
     .gated_clk   (pushed_out_clk)
   );
@@ -90,6 +95,8 @@
   always_ff @(posedge pushed_out_clk or negedge rst_n) begin
     if (!rst_n) begin
       pushed_out_q <= '0;
+    end else if (counter_clear) begin
+      pushed_out_q <= 32'(pushout);
     end else begin
       pushed_out_q <= pushed_out_q + 32'(pushout);
     end
@@ -99,10 +106,12 @@
   logic        busy_q;
   logic [31:0] command_q;
   logic [3:0]  opcode;
+  logic        read_opcode;
   logic [8:0]  circuit;
 
   assign opcode = command_q[31:28];
   assign circuit = command_q[23:15];
+  assign read_opcode = opcode == OPCODE_READ || opcode == OPCODE_READ_CLEAR;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -173,7 +182,7 @@
   end
 
   // Read the circuit at phase 8
-  assign state_read_valid = busy_q && opcode == OPCODE_READ;
+  assign state_read_valid = busy_q && read_opcode;
   assign state_read_circuit = circuit;
 
   // Build the response at phase 10
@@ -188,7 +197,8 @@
   logic [12:0] free_sample_q;
   logic [31:0] cycles_sample_q;
 
-  assign gather = busy_q && phase == 4'd10 && opcode == OPCODE_READ;
+  assign gather = busy_q && phase == 4'd10 && read_opcode;
+  assign counter_clear = gather && opcode == OPCODE_READ_CLEAR;
   assign live = victim_active && victim_circuit == circuit;
 
   always_ff @(posedge clk or negedge rst_n) begin
