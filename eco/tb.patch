--- a/tb/xtc_tb_pkg.sv
+++ b/tb/xtc_tb_pkg.sv
@@ -25,6 +25,7 @@
   localparam int STATUS_OVERFLOW = 1;
   localparam int STATUS_MISALIGN = 2;
   localparam int STATUS_BUSY = 3;
+  localparam int STATUS_REFUSED = 4;
 
   // one subcarrier's word as the deskew carries it
   typedef struct packed {
--- a/tb/xtc_ref_model.sv
+++ b/tb/xtc_ref_model.sv
@@ -66,6 +66,8 @@
   longint load_hs_edge = NEVER;
   longint loads_in_traffic = 0;
   longint last_pilot_entry_edge = NEVER;
+  longint refusals = 0;
+  longint refused_reads = 0;
   longint tile_updates [8];
   longint bypass_words [8];
 
@@ -109,6 +111,11 @@
   bit overflow_flag = 0;
   bit misalign_flag = 0;
   int dual_count = 0;
+
+  // REFUSED, and whether a write dropped by the AXI reset may have changed it
+  bit refused_flag = 0;
+  bit refused_loose = 0;
+
   bit [3:0] status_value [HISTORY];
   int dual_value [HISTORY];
 
@@ -158,6 +165,8 @@
   bit [31:0] access_wdata = 0;
   bit [3:0] access_strb = 0;
   longint access_hs = NEVER;
+  bit access_refused = 0;
+  bit access_refused_loose = 0;
   bit access_busy = 0;
   bit access_cut = 0;
   longint access_cut_edge = NEVER;
@@ -239,6 +248,8 @@
       if (bypass_loose_to[t] > edge_count + 8) bypass_loose_to[t] = edge_count + 8;
     overflow_flag = 0;
     misalign_flag = 0;
+    refused_flag = 0;
+    refused_loose = 0;
     holding = '0;
     command_open = 0;
     snap_w = NEVER;
@@ -558,7 +569,7 @@
   endfunction
 
   function automatic bit status_matches(bit [31:0] data, longint from, longint to);
-    if (data[31:4] != 0) return 0;
+    if (data[31:5] != 0) return 0;
     if (from < to - HISTORY + 2) from = to - HISTORY + 2;
     for (longint c = from; c <= to; c++) begin
       if (c < 0) continue;
@@ -623,6 +634,10 @@
             ADDR_STATUS: begin
               if (!status_matches(data, access_hs - 6, edge_count))
                 error($sformatf("STATUS read %h matches no model state in its window", data));
+              if (!access_refused_loose && data[STATUS_REFUSED] != access_refused)
+                error($sformatf("STATUS read %h has REFUSED %b, expected %b", data, data[STATUS_REFUSED],
+                                access_refused));
+              if (data[STATUS_REFUSED]) refused_reads++;
             end
             ADDR_DUAL:
               if (!dual_matches(data, access_hs - 6, edge_count))
@@ -655,6 +670,10 @@
     end
 
     // write effects
+    if (address == ADDR_COMMAND && code == SLVERR) begin
+      refused_flag = 1;
+      refusals++;
+    end
     if (code != OKAY) return;
     case (region)
       REGION_REGISTER:
@@ -675,6 +694,10 @@
           ADDR_STATUS: begin
             if (access_wdata[STATUS_OVERFLOW]) overflow_flag = 0;
             if (access_wdata[STATUS_MISALIGN]) misalign_flag = 0;
+            if (access_wdata[STATUS_REFUSED]) begin
+              refused_flag = 0;
+              refused_loose = 0;
+            end
           end
           ADDR_DUAL:
             dual_count = 0;
@@ -704,6 +727,15 @@
     endcase
   endfunction
 
+  // a write that the core may have executed before the AXI reset dropped it
+  function automatic bit refused_changed_by_access();
+    bit [13:0] address;
+    address = {access_addr[13:2], 2'b00};
+    if (address == ADDR_STATUS) return access_wdata[STATUS_REFUSED];
+    if (address == ADDR_COMMAND) return access_busy || (access_wdata[1:0] != 1 && access_wdata[1:0] != 2);
+    return 0;
+  endfunction
+
   // a new access at this edge
   function automatic void accept_access(bit is_write);
     bit [13:0] address;
@@ -714,6 +746,8 @@
     access_strb = s_axi_wstrb;
     access_hs = edge_count;
     access_busy = busy_at(edge_count);
+    access_refused = refused_flag;
+    access_refused_loose = refused_loose;
     access_cut = flag_f;
     access_cut_edge = flag_f ? edge_count : NEVER;
     response_seen = 0;
@@ -803,6 +837,8 @@
       error("AWREADY low although a write waited at an idle edge with the flag clear");
 
     if (!s_axi_aresetn) begin
+      if (access_active && access_write && !access_cut && !response_seen && refused_changed_by_access())
+        refused_loose = 1;
       if (access_active) dropped_accesses++;
       access_active = 0;
       last_axi_reset_edge = edge_count;
--- a/tb/adair_xtc_tb.sv
+++ b/tb/adair_xtc_tb.sv
@@ -139,6 +139,7 @@
   string test_name = "";
   int unsigned seed = 1;
   longint watchdog_edges = 200000;
+  longint watchdog_base = 0;
   bit failing = 0;
   bit keep_going = 0;
 
@@ -166,7 +167,7 @@
         end
       join_none
     end
-    if (now() > watchdog_edges && !failing) begin
+    if (now() - watchdog_base > watchdog_edges && !failing) begin
       failing = 1;
       finish_fail($sformatf("watchdog: the run passed %0d edges", watchdog_edges));
     end
@@ -667,6 +668,13 @@
           $sformatf("%s: STATUS %h, expected %b under mask %b", text, read_value, value, mask));
   endtask
 
+  task automatic expect_refused(bit value, string text);
+    bit [31:0] read_value;
+    status(read_value);
+    check(read_value[STATUS_REFUSED] == value && model.refused_flag == value,
+          $sformatf("%s: STATUS %h, expected REFUSED %b", text, read_value, value));
+  endtask
+
   // runs
 
   // power workload
@@ -1757,6 +1765,141 @@
     end
   endtask
 
+  // refused-command flag (release 2.1, M3)
+  task automatic run_refused();
+    bit [31:0] value;
+    bit [31:0] read_value;
+    bit [1:0] read_response;
+    bit read_answered;
+    bit [1:0] write_response;
+    bit write_answered;
+    longint read_hs;
+    longint write_hs;
+    longint expect_edge;
+
+    watchdog_edges = 9000;
+    start_bench();
+    for (int t = 0; t < 8; t++) write_store_word(8 + t, leak_word(t, 1));
+    expect_refused(0, "after reset");
+
+    // other error responses
+    write_reg(14'h0018, 32'h0000_0003, 4'hF, SLVERR);
+    read_reg(14'h001C, value, SLVERR);
+    write_reg(PILOT_BASE + 14'h0010, 32'h0000_0003, 4'b0111, SLVERR);
+    write_reg(COEF_BASE + 14'h000C, 32'h0000_0003, 4'b0001, SLVERR);
+    expect_refused(0, "SLVERR of another address");
+
+    // unknown operations, and the clear
+    for (int op = 0; op < 4; op += 3) begin
+      write_reg(ADDR_COMMAND, (1 << 8) | op, 4'hF, SLVERR);
+      expect_refused(1, $sformatf("operation %0d", op));
+      expect_refused(1, "second read");
+      write_reg(ADDR_STATUS, 32'hFFFF_FFEF);
+      expect_refused(1, "STATUS write with bit 4 clear");
+      write_reg(ADDR_DUAL, 32'h0000_0010);
+      write_reg(ADDR_ID, 32'h0000_0010);
+      write_reg(ADDR_SUBCARRIER, 32'h0000_0010);
+      write_reg(ADDR_SUBCARRIER, 32'h0000_0000);
+      expect_refused(1, "bit 4 written to other registers");
+      write_reg(ADDR_STATUS, 32'h0000_0010, (op == 0) ? 4'h0 : 4'hF);
+      expect_refused(0, "write-one-to-clear");
+    end
+    write_reg(ADDR_COMMAND, 32'h0000_0003, 4'h0, SLVERR);
+    expect_refused(1, "unknown operation without strobes");
+    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_refused(0, "STATUS written with ones");
+
+    // accepted commands
+    run_command(1, 1);
+    expect_refused(0, "accepted load");
+    run_command(2, 3);
+    expect_refused(0, "accepted snapshot");
+
+    // commands while BUSY
+    write_reg(ADDR_COMMAND, (1 << 8) | 1);
+    write_reg(ADDR_COMMAND, (2 << 8) | 2, 4'hF, SLVERR);
+    status(value);
+    check(value[STATUS_BUSY] && value[STATUS_REFUSED], $sformatf("snapshot during a load: STATUS %h", value));
+    wait_not_busy();
+    expect_refused(1, "after the load ended");
+    run_command(1, 1);
+    expect_refused(1, "accepted load with the flag set");
+    write_reg(ADDR_STATUS, 32'h0000_0010);
+    write_reg(ADDR_COMMAND, (4 << 8) | 2);
+    write_reg(ADDR_COMMAND, (1 << 8) | 1, 4'hF, SLVERR);
+    expect_refused(1, "load during a snapshot");
+    wait_not_busy();
+    write_reg(ADDR_STATUS, 32'h0000_0010);
+    expect_refused(0, "cleared after the snapshot");
+
+    // s_axi_aresetn alone, then a refusal at the first edge after it
+    write_reg(ADDR_COMMAND, 32'h0000_0003, 4'hF, SLVERR);
+    axi_reset(3);
+    expect_refused(1, "after s_axi_aresetn alone");
+    write_reg(ADDR_STATUS, 32'h0000_0010);
+    axi_reset(2);
+    write_reg(ADDR_COMMAND, 32'h0000_0003, 4'hF, SLVERR);
+    check(model.last_hs_write && model.last_hs_edge == model.last_axi_reset_edge + 4,
+          $sformatf("refusal after s_axi_aresetn accepted at edge %0d, expected %0d", model.last_hs_edge,
+                    model.last_axi_reset_edge + 4));
+    expect_refused(1, "refusal right after s_axi_aresetn");
+
+    // rst_n alone, then a refusal at the first edge after it, reset edges on and between s_axi_aclk edges
+    core_reset(4);
+    expect_refused(0, "after rst_n alone");
+    for (int phase = 0; phase < 2; phase++) begin
+      write_reg(ADDR_COMMAND, 32'h0000_0000, 4'hF, SLVERR);
+      core_reset_on(9, (phase == 0) ? model.axi_edge_parity : 1 - model.axi_edge_parity,
+                    (phase == 0) ? model.axi_edge_parity : 1 - model.axi_edge_parity);
+      write_reg(ADDR_COMMAND, (2 << 8) | 3, 4'hF, SLVERR);
+      expect_edge = second_axi_edge_after(model.last_f_clear_edge);
+      check(model.last_hs_write && model.last_hs_edge == expect_edge,
+            $sformatf("refusal after rst_n accepted at edge %0d, expected %0d", model.last_hs_edge, expect_edge));
+      expect_refused(1, "refusal right after rst_n");
+    end
+    core_reset(2);
+    expect_refused(0, "after a short rst_n");
+
+    // M3: a read waiting with a refused write is taken first and sees the flag clear
+    fork
+      axi_read(ADDR_STATUS, read_value, read_response, read_answered);
+      axi_write(ADDR_COMMAND, 32'h0000_0103, 4'hF, write_response, write_answered);
+      begin
+        wait (model.last_hs_edge > now() - 2 && !model.last_hs_write);
+        read_hs = model.last_hs_edge;
+      end
+    join
+    write_hs = model.last_hs_edge;
+    check(model.last_hs_write && read_hs < write_hs, "M3: the read was not taken ahead of the waiting write");
+    check(read_answered && read_response == OKAY && read_value[STATUS_REFUSED] == 0,
+          $sformatf("M3: STATUS read ahead of the refused write %h, expected REFUSED 0", read_value));
+    check(write_answered && write_response == SLVERR, "M3: the waiting COMMAND write was not refused");
+    expect_refused(1, "M3: read after the refused write");
+
+    // the same with a write while BUSY
+    write_reg(ADDR_STATUS, 32'h0000_0010);
+    write_reg(ADDR_COMMAND, (1 << 8) | 1);
+    fork
+      axi_read(ADDR_STATUS, read_value, read_response, read_answered);
+      axi_write(ADDR_COMMAND, (1 << 8) | 1, 4'hF, write_response, write_answered);
+    join
+    check(read_value[STATUS_BUSY] && !read_value[STATUS_REFUSED] && write_response == SLVERR,
+          $sformatf("M3 while BUSY: STATUS %h ahead of a write answered %b", read_value, write_response));
+    expect_refused(1, "M3 while BUSY: read after the refused write");
+    wait_not_busy();
+
+    // a read waiting with the clearing write still sees the flag
+    fork
+      axi_read(ADDR_STATUS, read_value, read_response, read_answered);
+      axi_write(ADDR_STATUS, 32'h0000_0010, 4'hF, write_response, write_answered);
+    join
+    check(read_value[STATUS_REFUSED] && write_response == OKAY,
+          $sformatf("STATUS %h read ahead of the clearing write, expected REFUSED 1", read_value));
+    expect_refused(0, "after the clearing write");
+    check(model.refusals == 13 && model.refused_reads >= 12,
+          $sformatf("%0d refusals and %0d reads with REFUSED set", model.refusals, model.refused_reads));
+  endtask
+
   // reference model vectors
   task automatic run_model();
     string folder;
@@ -1830,14 +1973,8 @@
     check(matched == expected.size(), $sformatf("%0d output words, expected.hex holds %0d", matched, expected.size()));
   endtask
 
-  initial begin
-    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
-    if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    keep_going = $test$plusargs("keep_going");
-    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
-    if (period_ns <= 0.0) period_ns = 0.941;
-    stream_reset();
-    case (test_name)
+  task automatic run_test(string name);
+    case (name)
       "workload": run_workload();
       "reset_core": run_reset_core();
       "reset_axi": run_reset_axi();
@@ -1857,8 +1994,28 @@
         wait_cycles(40);
         run_subcarrier_live();
       end
-      default: finish_fail({"unknown test ", test_name});
+      "refused": run_refused();
+      default: finish_fail({"unknown test ", name});
     endcase
+  endtask
+
+  // +then names a second test, run after the first in the same simulation
+  initial begin
+    string then_name;
+    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
+    if (!$value$plusargs("seed=%d", seed)) seed = 1;
+    keep_going = $test$plusargs("keep_going");
+    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
+    if (period_ns <= 0.0) period_ns = 0.941;
+    stream_reset();
+    run_test(test_name);
+    if ($value$plusargs("then=%s", then_name)) begin
+      driving = 0;
+      wait_cycles(40);
+      watchdog_base = now();
+      test_name = then_name;
+      run_test(test_name);
+    end
     wait_cycles(20);
     if (error_count > 0) finish_fail(first_error);
     $display("FIGURE cycles %0d", now());
