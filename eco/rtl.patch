--- a/rtl/xtc_register_core.sv
+++ b/rtl/xtc_register_core.sv
@@ -59,6 +59,7 @@
   logic [5:0] amplitude_q;
   logic overflow_q;
   logic misalign_q;
+  logic refused_q;
   logic count_clear_q;
   logic dual_pilot_q;
   logic [15:0] count_q;
@@ -80,6 +81,7 @@
   logic [31:0] control_value;
   logic [31:0] status_value;
   logic [31:0] register_rdata;
+  logic [31:0] register_rdata_flagged;
   logic [31:0] window_rdata;
   logic [15:0] count_following;
 
@@ -153,12 +155,15 @@
     end
   end
 
+  // REFUSED joins the read data after the selection above
+  assign register_rdata_flagged = register_rdata | {27'd0, request_status && refused_q, 4'd0};
+
   assign window_rdata = request_table ? table_rdata : store_rdata;
 
   always_ff @(posedge clk) begin
     if (respond) begin
       response_error_q <= register_done && register_error;
-      response_rdata_q <= register_done ? register_rdata : window_rdata;
+      response_rdata_q <= register_done ? register_rdata_flagged : window_rdata;
     end
   end
 
@@ -219,6 +224,16 @@
     end
   end
 
+  // refused command, set where its SLVERR is registered
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      refused_q <= 1'b0;
+    end else begin
+      refused_q <= (register_done && command_refused) ||
+                   (refused_q && !(register_write && request_status && request_wdata[4]));
+    end
+  end
+
   // dual pilot count; a write clears it at the edge after it executes, and a count falling on that edge is
   // lost, which keeps the decode away from the adder
   assign count_following = count_q + 16'd1;
