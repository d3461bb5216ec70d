diff -ruN a/model/README.rst b/model/README.rst
--- a/model/README.rst
+++ b/model/README.rst
@@ -36,8 +36,11 @@
 that the specification gives for a single access, with byte strobes, window
 strobe checks and the holding register of the coefficient store. A command
 completes before the next edge, so ``STATUS.BUSY`` always reads 0, and a load
-drops every LMS update still in flight. A ``CONTROL`` write takes effect at
-the next edge rather than two cycles after the write. AXI cycles, the AXI
+drops every LMS update still in flight. A ``CONTROL`` or
+``SUBCARRIER_CONTROL`` write takes effect at the next edge rather than two
+cycles after the write. ``Config.for_tile`` forms each tile's configuration
+from the two registers, so a held tile is given ``adapt`` 0 and a bypassed
+one ``bypass`` 1, exactly as at the tile's pins. AXI cycles, the AXI
 reset, the waits of the resource conflict table, the pass-through and scan
 are not modelled.
 
diff -ruN a/model/xtc_model.py b/model/xtc_model.py
--- a/model/xtc_model.py
+++ b/model/xtc_model.py
@@ -18,12 +18,14 @@
 ID_VALUE = 0x58544301
 CONTROL_RESET = 0x00001040
 CONTROL_MASK = 0x00003F73
+SUBCARRIER_CONTROL_MASK = 0x0000FFFF
 
 ADDRESS_ID = 0x0000
 ADDRESS_CONTROL = 0x0004
 ADDRESS_STATUS = 0x0008
 ADDRESS_COMMAND = 0x000C
 ADDRESS_DUAL_PILOT_COUNT = 0x0010
+ADDRESS_SUBCARRIER_CONTROL = 0x0014
 PILOT_WINDOW = 0x1000
 STORE_WINDOW = 0x2000
 
@@ -148,6 +150,11 @@
                    step=(value >> 4) & 0x7,
                    pilot_amp=(value >> 8) & 0x3F)
 
+    def for_tile(self, subcarrier_control, tile):
+        hold = (subcarrier_control >> tile) & 1
+        bypass = (subcarrier_control >> (8 + tile)) & 1
+        return self._replace(adapt=self.adapt & (1 - hold), bypass=self.bypass | bypass)
+
 
 class CoefficientRequest(NamedTuple):
     read: int
@@ -458,6 +465,7 @@
         self.deskew.clear()
         self.sequencer.clear()
         self.control = CONTROL_RESET
+        self.subcarrier_control = 0
         self.overflow = 0
         self.misalign = 0
         self.dual_pilot_count = 0
@@ -482,7 +490,8 @@
             lo_data = self.feeders[index - 1].data if index > 0 else 0
             hi_data = self.feeders[index + 1].data if index < SUBCARRIERS - 1 else 0
             pilot_ref = (reference >> (4 * index)) & 0xF
-            outputs.append(tile.step(self.feeders[index], lo_data, hi_data, pilot_ref, config,
+            tile_config = config.for_tile(self.subcarrier_control, index)
+            outputs.append(tile.step(self.feeders[index], lo_data, hi_data, pilot_ref, tile_config,
                                      rst_n=self.reset_stage))
 
         # feeders, deskew and input registers
@@ -526,6 +535,10 @@
         if address == ADDRESS_DUAL_PILOT_COUNT:
             self.dual_pilot_count = 0
             return OKAY
+        if address == ADDRESS_SUBCARRIER_CONTROL:
+            value = (self.subcarrier_control & ~mask) | (data & mask)
+            self.subcarrier_control = value & SUBCARRIER_CONTROL_MASK
+            return OKAY
         if strobe != 0xF:
             return SLVERR
         if PILOT_WINDOW <= address < PILOT_WINDOW + 4 * PILOT_ENTRIES:
@@ -554,6 +567,8 @@
             return 0, OKAY
         if address == ADDRESS_DUAL_PILOT_COUNT:
             return self.dual_pilot_count, OKAY
+        if address == ADDRESS_SUBCARRIER_CONTROL:
+            return self.subcarrier_control, OKAY
         if PILOT_WINDOW <= address < PILOT_WINDOW + 4 * PILOT_ENTRIES:
             return self.pilot_table[(address - PILOT_WINDOW) >> 2], OKAY
         if STORE_WINDOW <= address < STORE_WINDOW + 16 * STORE_WORDS:
diff -ruN a/rtl/adair_xtc.sv b/rtl/adair_xtc.sv
--- a/rtl/adair_xtc.sv
+++ b/rtl/adair_xtc.sv
@@ -88,6 +88,8 @@
   logic cfg_adapt;
   logic [5:0] cfg_pilot_amp;
   logic cfg_bypass;
+  logic [SUBCARRIERS-1:0] cfg_hold;
+  logic [SUBCARRIERS-1:0] cfg_bypass_mask;
   logic [SUBCARRIERS-1:0] coef_in_valid;
   logic [SUBCARRIERS-1:0] coef_in_read;
   logic [SUBCARRIERS-1:0][2:0] coef_in_index;
@@ -141,9 +143,9 @@
       .in_data(aligned_data[s]),
       .pilot_ref(pilot_ref[4*s +: 4]),
       .cfg_step(cfg_step),
-      .cfg_adapt(cfg_adapt),
+      .cfg_adapt(cfg_adapt & ~cfg_hold[s]),
       .cfg_pilot_amp(cfg_pilot_amp),
-      .cfg_bypass(cfg_bypass),
+      .cfg_bypass(cfg_bypass | cfg_bypass_mask[s]),
       .own_valid(own_valid[s]),
       .own_sof(own_sof[s]),
       .own_pilot(own_pilot[s]),
@@ -272,6 +274,8 @@
     .cfg_adapt(cfg_adapt),
     .cfg_pilot_amp(cfg_pilot_amp),
     .cfg_bypass(cfg_bypass),
+    .cfg_hold(cfg_hold),
+    .cfg_bypass_mask(cfg_bypass_mask),
     .coef_in_valid(coef_in_valid),
     .coef_in_read(coef_in_read),
     .coef_in_index(coef_in_index),
diff -ruN a/rtl/xtc_axi_port.sv b/rtl/xtc_axi_port.sv
--- a/rtl/xtc_axi_port.sv
+++ b/rtl/xtc_axi_port.sv
@@ -36,6 +36,7 @@
   output logic request_status,
   output logic request_command,
   output logic request_count,
+  output logic request_subcarrier,
   output logic request_table,
   output logic request_store,
   output logic [31:0] request_wdata,
@@ -67,6 +68,7 @@
   logic request_status_q;
   logic request_command_q;
   logic request_count_q;
+  logic request_subcarrier_q;
   logic request_table_q;
   logic request_store_q;
   logic [31:0] request_wdata_q;
@@ -85,6 +87,9 @@
   logic core_blocked;
   logic [11:0] accept_index;
 
+  // SUBCARRIER_CONTROL, added in release 1.1
+  localparam logic [13:0] ADDR_SUBCARRIER_CONTROL = 14'h0014;
+
   // a core reset closes the port from the edge that samples rst_n low, and then through the flag until the
   // port has taken it, so that no transfer is accepted after the logic behind it has been reset; the raw
   // reset only closes the readies and holds back the request, and the flag, set at the same edge, answers
@@ -121,6 +126,7 @@
       request_status_q <= 1'b0;
       request_command_q <= 1'b0;
       request_count_q <= 1'b0;
+      request_subcarrier_q <= 1'b0;
       request_table_q <= 1'b0;
       request_store_q <= 1'b0;
     end else if (read_accept || write_accept) begin
@@ -131,6 +137,7 @@
       request_status_q <= accept_index == ADDR_STATUS[13:2];
       request_command_q <= accept_index == ADDR_COMMAND[13:2];
       request_count_q <= accept_index == ADDR_DUAL_PILOT_COUNT[13:2];
+      request_subcarrier_q <= accept_index == ADDR_SUBCARRIER_CONTROL[13:2];
       request_table_q <= accept_index[11:8] == PILOT_WINDOW_BASE[13:10];
       request_store_q <= accept_index[11:10] == COEF_WINDOW_BASE[13:12];
     end
@@ -220,6 +227,7 @@
   assign request_status = request_status_q;
   assign request_command = request_command_q;
   assign request_count = request_count_q;
+  assign request_subcarrier = request_subcarrier_q;
   assign request_table = request_table_q;
   assign request_store = request_store_q;
   assign request_wdata = request_wdata_q;
diff -ruN a/rtl/xtc_control.sv b/rtl/xtc_control.sv
--- a/rtl/xtc_control.sv
+++ b/rtl/xtc_control.sv
@@ -38,6 +38,8 @@
   output logic cfg_adapt,
   output logic [5:0] cfg_pilot_amp,
   output logic cfg_bypass,
+  output logic [7:0] cfg_hold,
+  output logic [7:0] cfg_bypass_mask,
   output logic [7:0] coef_in_valid,
   output logic [7:0] coef_in_read,
   output logic [7:0][2:0] coef_in_index,
@@ -59,6 +61,7 @@
   logic request_status;
   logic request_command;
   logic request_count;
+  logic request_subcarrier;
   logic request_table;
   logic request_store;
   logic [31:0] request_wdata;
@@ -117,6 +120,7 @@
     .request_status(request_status),
     .request_command(request_command),
     .request_count(request_count),
+    .request_subcarrier(request_subcarrier),
     .request_table(request_table),
     .request_store(request_store),
     .request_wdata(request_wdata),
@@ -140,6 +144,7 @@
     .request_status(request_status),
     .request_command(request_command),
     .request_count(request_count),
+    .request_subcarrier(request_subcarrier),
     .request_table(request_table),
     .request_store(request_store),
     .request_wdata(request_wdata),
@@ -155,6 +160,8 @@
     .cfg_adapt(cfg_adapt),
     .cfg_pilot_amp(cfg_pilot_amp),
     .cfg_bypass(cfg_bypass),
+    .cfg_hold(cfg_hold),
+    .cfg_bypass_mask(cfg_bypass_mask),
     .table_request(table_request),
     .table_grant(table_grant),
     .table_rdata(table_rdata),
diff -ruN a/rtl/xtc_register_core.sv b/rtl/xtc_register_core.sv
--- a/rtl/xtc_register_core.sv
+++ b/rtl/xtc_register_core.sv
@@ -12,6 +12,7 @@
   input  logic request_status,
   input  logic request_command,
   input  logic request_count,
+  input  logic request_subcarrier,
   input  logic request_table,
   input  logic request_store,
   // verilator lint_off UNUSEDSIGNAL
@@ -29,6 +30,8 @@
   output logic cfg_adapt,
   output logic [5:0] cfg_pilot_amp,
   output logic cfg_bypass,
+  output logic [7:0] cfg_hold,
+  output logic [7:0] cfg_bypass_mask,
   output logic table_request,
   input  logic table_grant,
   input  logic [31:0] table_rdata,
@@ -59,6 +62,8 @@
   logic count_clear_q;
   logic dual_pilot_q;
   logic [15:0] count_q;
+  logic [7:0] hold_q;
+  logic [7:0] bypass_mask_q;
 
   logic register_known;
   logic window_access;
@@ -86,7 +91,8 @@
   assign core_flag = core_flag_q;
 
   // address decode
-  assign register_known = request_id || request_control || request_status || request_command || request_count;
+  assign register_known = request_id || request_control || request_status || request_command || request_count ||
+                          request_subcarrier;
   assign window_access = (request_table || request_store) && (!request_write || (&request_wstrb));
 
   // access sequence: registers answer at the take, windows once their SRAM has been accessed
@@ -142,6 +148,9 @@
     if (request_count) begin
       register_rdata = {16'd0, count_q};
     end
+    if (request_subcarrier) begin
+      register_rdata = {16'd0, bypass_mask_q, hold_q};
+    end
   end
 
   assign window_rdata = request_table ? table_rdata : store_rdata;
@@ -181,6 +190,24 @@
   assign cfg_step = step_q;
   assign cfg_pilot_amp = amplitude_q;
 
+  // SUBCARRIER_CONTROL: adaptation hold and bypass of each tile, written like CONTROL
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      hold_q <= '0;
+      bypass_mask_q <= '0;
+    end else if (register_write && request_subcarrier) begin
+      if (request_wstrb[0]) begin
+        hold_q <= request_wdata[7:0];
+      end
+      if (request_wstrb[1]) begin
+        bypass_mask_q <= request_wdata[15:8];
+      end
+    end
+  end
+
+  assign cfg_hold = hold_q;
+  assign cfg_bypass_mask = bypass_mask_q;
+
   // status; an event in the cycle of a clearing write stays set
   always_ff @(posedge clk) begin
     if (!core_rst_n) begin
diff -ruN a/tb/adair_xtc_tb.sv b/tb/adair_xtc_tb.sv
--- a/tb/adair_xtc_tb.sv
+++ b/tb/adair_xtc_tb.sv
@@ -519,6 +519,10 @@
     return {18'b0, 6'(pilot_amp), 1'b0, 3'(step_k - 4), 2'b0, bypass, adapt};
   endfunction
 
+  function automatic bit [31:0] subcarrier_value(bit [7:0] hold, bit [7:0] bypass);
+    return {16'b0, bypass, hold};
+  endfunction
+
   task automatic status(output bit [31:0] value);
     read_reg(ADDR_STATUS, value);
   endtask
@@ -571,6 +575,15 @@
     if (was_driving) resume_traffic();
   endtask
 
+  task automatic set_subcarrier(bit [31:0] value, bit [3:0] strobe = 4'hF);
+    bit was_driving;
+    was_driving = driving;
+    if (was_driving) pause_traffic(24);
+    write_reg(ADDR_SUBCARRIER, value, strobe);
+    wait_cycles(12);
+    if (was_driving) resume_traffic();
+  endtask
+
   task automatic load_set(int set);
     run_command(1, set);
     wait_cycles(4);
@@ -1137,6 +1150,31 @@
     read_reg(ADDR_CONTROL, value);
     check(value == 32'h0000_2A51, "CONTROL strobe patterns");
 
+    // SUBCARRIER_CONTROL fields and strobes
+    read_reg(ADDR_SUBCARRIER, value);
+    check(value == 0, "SUBCARRIER_CONTROL reset value");
+    write_reg(ADDR_SUBCARRIER, 32'hFFFF_FFFF);
+    read_reg(ADDR_SUBCARRIER, value);
+    check(value == SUBCARRIER_MASK, "SUBCARRIER_CONTROL writable bits");
+    write_reg(ADDR_SUBCARRIER + 2, 32'h0000_0000, 4'b1100);
+    read_reg(ADDR_SUBCARRIER + 1, value);
+    check(value == 32'h0000_FFFF, "SUBCARRIER_CONTROL changed by strobes of bits 31:16");
+    write_reg(ADDR_SUBCARRIER, 32'h0000_5AC3, 4'b0001);
+    read_reg(ADDR_SUBCARRIER, value);
+    check(value == 32'h0000_FFC3, "SUBCARRIER_CONTROL byte 0 strobe");
+    write_reg(ADDR_SUBCARRIER + 3, 32'h0000_3C96, 4'b0010);
+    read_reg(ADDR_SUBCARRIER + 2, value);
+    check(value == 32'h0000_3CC3, "SUBCARRIER_CONTROL byte 1 strobe");
+    write_reg(ADDR_SUBCARRIER, 32'h0000_0000, 4'b0000);
+    read_reg(ADDR_SUBCARRIER, value);
+    check(value == 32'h0000_3CC3, "SUBCARRIER_CONTROL written with no strobe");
+    read_reg(ADDR_CONTROL, value);
+    check(value == 32'h0000_2A51, "CONTROL changed by SUBCARRIER_CONTROL writes");
+    write_reg(ADDR_CONTROL, 32'h0000_0000);
+    read_reg(ADDR_SUBCARRIER, value);
+    check(value == 32'h0000_3CC3, "SUBCARRIER_CONTROL changed by a CONTROL write");
+    write_reg(ADDR_CONTROL, 32'h0000_2A51);
+
     // read-only and write-only
     write_reg(ADDR_ID, 32'h1234_5678);
     read_reg(ADDR_ID, value);
@@ -1149,7 +1187,7 @@
     check(value == 0, "STATUS after writing ones while clear");
 
     // unmapped addresses
-    unmapped = '{14'h0014, 14'h0018, 14'h0100, 14'h0FFC, 14'h1400, 14'h1800, 14'h1FFC, 14'h3000, 14'h3A50, 14'h3FFC};
+    unmapped = '{14'h001C, 14'h0018, 14'h0100, 14'h0FFC, 14'h1400, 14'h1800, 14'h1FFC, 14'h3000, 14'h3A50, 14'h3FFC};
     foreach (unmapped[i]) begin
       read_reg(unmapped[i], value, SLVERR);
       check(value == 0, $sformatf("unmapped read %h data %h", unmapped[i], value));
@@ -1191,12 +1229,15 @@
     for (int b = 0; b <= 8; b++)
       for (int part = 0; part < 4; part++) read_reg(COEF_BASE + 14'(16 * ((b == 8) ? 0 : (1 << b)) + 4 * part), value);
 
-    // holding register across resets
+    // holding register and SUBCARRIER_CONTROL across resets
     write_reg(COEF_BASE + 14'(16 * 3 + 8), 32'h8888_8888);
+    write_reg(ADDR_SUBCARRIER, 32'h0000_A55A);
     axi_reset(2);
     write_reg(COEF_BASE + 14'(16 * 11 + 12), 32'h9999_9999);
     read_reg(COEF_BASE + 14'(16 * 11 + 8), value);
     check(value == 32'h8888_8888, "holding register lost by the AXI reset");
+    read_reg(ADDR_SUBCARRIER, value);
+    check(value == 32'h0000_A55A, "SUBCARRIER_CONTROL changed by the AXI reset");
     core_reset(4);
     wait_cycles(4);
     write_reg(COEF_BASE + 14'(16 * 12 + 12), 32'hAAAA_AAAA);
@@ -1206,6 +1247,8 @@
     end
     read_reg(ADDR_CONTROL, value);
     check(value == CONTROL_RESET, "CONTROL not reset by rst_n");
+    read_reg(ADDR_SUBCARRIER, value);
+    check(value == 0, "SUBCARRIER_CONTROL not reset by rst_n");
 
     // channel order
     axi_slot();
@@ -1506,6 +1549,214 @@
     check(worst <= 4, "converge: snapshot coefficients far from the channel's leakage");
   endtask
 
+  // per-subcarrier hold and bypass
+
+  task automatic snapshot_set(int set, output bit [95:0] coefs [8]);
+    bit [31:0] value;
+    run_command(2, set);
+    for (int t = 0; t < 8; t++)
+      for (int b = 0; b < 3; b++) begin
+        read_reg(COEF_BASE + 14'(16 * (8 * set + t) + 4 * b), value);
+        coefs[t][32*b +: 32] = value;
+      end
+  endtask
+
+  // largest distance in LSB between a tile's coefficients and the channel's leakage
+  function automatic int leak_distance(bit [95:0] coefs, int tile);
+    int worst;
+    worst = 0;
+    for (int j = 0; j < 8; j++) begin
+      int miss_re;
+      int miss_im;
+      miss_re = coef_re(coefs[12*j +: 12]) - leak[tile][2*j];
+      miss_im = coef_im(coefs[12*j +: 12]) - leak[tile][2*j+1];
+      if (miss_re < 0) miss_re = -miss_re;
+      if (miss_im < 0) miss_im = -miss_im;
+      if (miss_re > worst) worst = miss_re;
+      if (miss_im > worst) worst = miss_im;
+    end
+    return worst;
+  endfunction
+
+  // The bypass of every listed tile must switch exactly at tile input step at: words that tell the two
+  // values apart use the old one before it and the new one from it on, and some do on both sides.
+  task automatic check_switch(bit [7:0] tiles, longint at, string text);
+    longint last_old;
+    longint first_new;
+    last_old = NEVER;
+    first_new = FAR;
+    for (int t = 0; t < 8; t++) begin
+      if (!tiles[t]) continue;
+      check(model.bypass_last_old[t] < at && model.bypass_first_new[t] >= at,
+            $sformatf("%s: tile %0d switched bypass after the word at %0d and before the one at %0d, expected at %0d",
+                      text, t, model.bypass_last_old[t], model.bypass_first_new[t], at));
+      if (model.bypass_last_old[t] > last_old) last_old = model.bypass_last_old[t];
+      if (model.bypass_first_new[t] < first_new) first_new = model.bypass_first_new[t];
+    end
+    check(last_old == at - 1 && first_new == at,
+          $sformatf("%s: no words tell the bypass values apart around step %0d (%0d, %0d)", text, at, last_old, first_new));
+  endtask
+
+  // one tile held and bypassed while the other seven adapt
+  task automatic run_subcarrier_hold();
+    localparam int HELD = 3;
+    localparam int LATER = 5;
+    bit [95:0] seeds [8];
+    bit [95:0] first [8];
+    bit [95:0] second [8];
+    bit [95:0] third [8];
+    longint updates [8];
+    longint bypassed [8];
+    longint switch_step;
+
+    watchdog_edges = 16000;
+    start_bench();
+    data_mode = DATA_CHANNEL;
+    pattern_normal(256, 4);
+    pattern_entries();
+    write_pilot_table(0, 64);
+    for (int t = 0; t < 8; t++) begin
+      seeds[t] = leak_word(t, -2);
+      write_store_word(40 + t, seeds[t]);
+    end
+    run_command(1, 5);
+    set_control(control_value(1, 0, 5, amplitude));
+    write_reg(ADDR_SUBCARRIER, subcarrier_value(8'h01 << HELD, 8'h01 << HELD));
+    stream_reset();
+    for (int s = 0; s < 8; s++) position[s] = -20 - ((s * 9) % 23);
+    start_traffic();
+    wait_aligned(800);
+
+    // the seven others converge, the held tile keeps its seeds and passes its symbols through
+    wait_cycles(1200);
+    snapshot_set(6, first);
+    wait_cycles(1200);
+    snapshot_set(7, second);
+    for (int t = 0; t < 8; t++) begin
+      updates[t] = model.tile_updates[t];
+      bypassed[t] = model.bypass_words[t];
+      $display("subcarrier_hold: tile %0d, %0d updates, %0d words bypassed, %0d LSB from the leakage", t,
+               updates[t], bypassed[t], leak_distance(second[t], t));
+      if (t == HELD) begin
+        check(first[t] == seeds[t] && second[t] == seeds[t],
+              $sformatf("hold: held tile %0d coefficients %h and %h, expected the seeds %h", t, first[t], second[t],
+                        seeds[t]));
+        check(updates[t] == 0 && bypassed[t] > 2000, "hold: the held tile adapted or was not bypassed");
+      end else begin
+        check(second[t] != seeds[t] && leak_distance(second[t], t) <= 4,
+              $sformatf("hold: tile %0d did not converge beside the held tile", t));
+        check(updates[t] > 400 && bypassed[t] == 0, $sformatf("hold: tile %0d did not adapt, or was bypassed", t));
+      end
+    end
+    check(leak_distance(second[HELD], HELD) > 4, "hold: the seeds of the held tile are already near the leakage");
+
+    // bypass moves from the held tile to another in one byte write while symbols flow
+    write_reg(ADDR_SUBCARRIER + 1, subcarrier_value(8'h00, 8'h01 << LATER), 4'b0010);
+    wait_cycles(40);
+    switch_step = model.bypass_first_new[HELD];
+    if (model.bypass_first_new[LATER] < switch_step) switch_step = model.bypass_first_new[LATER];
+    check_switch((8'h01 << HELD) | (8'h01 << LATER), switch_step, "hold, one byte write");
+    wait_cycles(600);
+    check(model.tile_updates[HELD] == updates[HELD], "hold: the held tile adapted without its bypass");
+    check(model.tile_updates[LATER] > updates[LATER], "hold: a bypassed tile stopped adapting");
+
+    // release: the held tile adapts from its seeds, and the bypassed one shows its coefficients again
+    set_subcarrier(0);
+    wait_cycles(1200);
+    snapshot_set(8, third);
+    check(third[HELD] != seeds[HELD] && leak_distance(third[HELD], HELD) < leak_distance(seeds[HELD], HELD),
+          "hold: the released tile did not adapt");
+    check(leak_distance(third[LATER], LATER) <= 4, "hold: the tile that was bypassed lost its convergence");
+    check(model.tile_updates[HELD] > updates[HELD], "hold: no updates after the release");
+  endtask
+
+  // HOLD and BYPASS changed while symbols flow, each switch at the cycle of a CONTROL.BYPASS change
+  task automatic run_subcarrier_live();
+    bit [31:0] value;
+    bit [15:0] masks;
+    bit control_bypass;
+    longint offset;
+    longint held_updates [8];
+    bit [31:0] data [10];
+    bit [3:0] strobe [10];
+    bit [1:0] target [10];
+
+    watchdog_edges = 12000;
+    start_bench();
+    data_mode = DATA_RANDOM;
+    pattern_normal(512, 64);
+    pattern_entries();
+    write_pilot_table(0, 8);
+    for (int t = 0; t < 8; t++) write_store_word(t, leak_word(t, -2));
+    load_set(0);
+    set_control(control_value(1, 0, 4, amplitude));
+    stream_reset();
+    for (int s = 0; s < 8; s++) position[s] = -20 - ((s * 5) % 13);
+    start_traffic();
+    wait_aligned(700);
+    wait_cycles(100);
+
+    // target 0 writes SUBCARRIER_CONTROL at address offset i % 4, 1 and 2 set and clear CONTROL.BYPASS
+    data = '{32'h0000_2400, 32'h0000_0081, 32'h5A3C_5A3C, 32'hFFFF_0000, 32'h0, 32'h0000_C300, 32'h0,
+             32'h0000_0000, 32'h0000_00FF, 32'h0000_0000};
+    strobe = '{4'b0010, 4'b0001, 4'b0011, 4'b1100, 4'h0, 4'b0010, 4'h0, 4'b1111, 4'b0001, 4'b0001};
+    target = '{0, 0, 0, 0, 1, 0, 2, 0, 0, 0};
+    masks = 0;
+    control_bypass = 0;
+    offset = NEVER;
+    for (int i = -2; i < 10; i++) begin
+      bit [15:0] next_masks;
+      bit next_bypass;
+      longint hs;
+      int kind;
+      kind = (i < 0) ? 3 + i : target[i];
+      next_masks = masks;
+      next_bypass = control_bypass;
+      if (kind == 0) next_masks = (masks & ~strobe_mask(strobe[i])) | (data[i] & strobe_mask(strobe[i]));
+      else next_bypass = kind == 1;
+
+      // between two pilots, so that a change of HOLD meets none
+      @(negedge clk);
+      while (model.last_pilot_entry_edge != now() - 16) @(negedge clk);
+      if (kind == 0) write_reg(ADDR_SUBCARRIER + 14'(i % 4), data[i], strobe[i]);
+      else write_reg(ADDR_CONTROL, control_value(1, next_bypass, 4, amplitude));
+      hs = model.last_hs_edge;
+      for (int t = 0; t < 8; t++) held_updates[t] = model.tile_updates[t];
+      wait_cycles(40);
+
+      // the calibration step gives the offset that every later switch must keep
+      if (offset == NEVER) begin
+        offset = FAR;
+        for (int t = 0; t < 8; t++)
+          if (model.bypass_first_new[t] - hs < offset) offset = model.bypass_first_new[t] - hs;
+        $display("subcarrier_live: CONTROL.BYPASS written at edge %0d, first word with the new value at the outputs after edge %0d",
+                 hs, hs + offset + 5);
+        check(offset + 5 >= 3 && offset + 5 <= 11,
+              $sformatf("live: the bypass switched %0d edges after the handshake, outside the window", offset + 5));
+      end
+      begin
+        bit [7:0] changed;
+        for (int t = 0; t < 8; t++) begin
+          changed[t] = (control_bypass | masks[8 + t]) != (next_bypass | next_masks[8 + t]);
+          check((model.bypass_change_edge[t] == hs) == changed[t],
+                $sformatf("live step %0d: tile %0d bypass change %0d, expected %0d", i, t,
+                          model.bypass_change_edge[t] == hs, changed[t]));
+        end
+        if (changed != 0) check_switch(changed, hs + offset, $sformatf("live step %0d", i));
+      end
+      masks = next_masks;
+      control_bypass = next_bypass;
+      read_reg(ADDR_SUBCARRIER + 14'((i + 2) % 4), value);
+      check(value == {16'b0, masks}, $sformatf("live step %0d: SUBCARRIER_CONTROL %h, expected %h", i, value, masks));
+
+      // two pilots under the new masks
+      wait_cycles(100);
+      for (int t = 0; t < 8; t++)
+        check((model.tile_updates[t] > held_updates[t]) == !masks[t],
+              $sformatf("live step %0d: tile %0d adapted with HOLD %0d", i, t, masks[t]));
+    end
+  endtask
+
   // reference model vectors
   task automatic run_model();
     string folder;
@@ -1598,6 +1849,14 @@
       "pilots": run_pilots();
       "converge": run_converge();
       "model": run_model();
+      "subcarrier_hold": run_subcarrier_hold();
+      "subcarrier_live": run_subcarrier_live();
+      "subcarrier": begin
+        run_subcarrier_hold();
+        driving = 0;
+        wait_cycles(40);
+        run_subcarrier_live();
+      end
       default: finish_fail({"unknown test ", test_name});
     endcase
     wait_cycles(20);
diff -ruN a/tb/xtc_ref_model.sv b/tb/xtc_ref_model.sv
--- a/tb/xtc_ref_model.sv
+++ b/tb/xtc_ref_model.sv
@@ -40,6 +40,7 @@
   localparam int HISTORY = 64;
   localparam int FIFO_WORDS = 63;
   localparam longint NEVER = -1000;
+  localparam longint FAR = 64'd1 << 40;
 
   longint edge_count = 0;
   int axi_edge_parity = -1;
@@ -65,6 +66,8 @@
   longint load_hs_edge = NEVER;
   longint loads_in_traffic = 0;
   longint last_pilot_entry_edge = NEVER;
+  longint tile_updates [8];
+  longint bypass_words [8];
 
   // input register and deskew
   word_t fifo [8][$];
@@ -85,7 +88,7 @@
   bit rec_sof [RING];
   bit [1:0] rec_pilot [RING];
   longint rec_step [RING];
-  bit rec_bypass [RING];
+  bit [7:0] rec_bypass [RING];
   bit [47:0] rec_own [RING][8];
   bit [47:0] rec_lo [RING][8];
   bit [47:0] rec_hi [RING][8];
@@ -102,6 +105,7 @@
   bit store_known [256];
   bit [95:0] holding = '0;
   bit [31:0] control = CONTROL_RESET;
+  bit [31:0] subcarrier = 0;
   bit overflow_flag = 0;
   bit misalign_flag = 0;
   int dual_count = 0;
@@ -111,11 +115,20 @@
   // configuration at the tiles
   bit [31:0] cfg = CONTROL_RESET;
   bit [31:0] cfg_next = CONTROL_RESET;
+  bit [31:0] sub_cfg = 0;
+  bit [31:0] sub_next = 0;
   bit cfg_open = 0;
   longint cfg_from = NEVER;
   longint cfg_to = NEVER;
-  longint bypass_loose_from = NEVER;
-  longint bypass_loose_to = NEVER;
+
+  // Inside a tile's loose window either bypass value is accepted, and the steps of the first word
+  // with the new value and the last with the old one are kept for the runs to judge.
+  longint bypass_loose_from [8];
+  longint bypass_loose_to [8];
+  longint bypass_change_edge [8];
+  bit bypass_target [8];
+  longint bypass_first_new [8];
+  longint bypass_last_old [8];
 
   // store command, BUSY after edge e for busy_from <= e < busy_to
   bit command_open = 0;
@@ -159,7 +172,9 @@
   bit both_valid_prev = 0;
 
   bit trace_axi = 0;
+  bit trace_bypass = 0;
   initial trace_axi = $test$plusargs("trace_axi");
+  initial trace_bypass = $test$plusargs("trace_bypass");
 
   // pass-through history
   bit [512:0] tx_history [3];
@@ -185,6 +200,10 @@
     return value;
   endfunction
 
+  function automatic bit tile_bypass(bit [31:0] control_value, bit [31:0] sub_value, int tile);
+    return control_value[1] | sub_value[8 + tile];
+  endfunction
+
   function automatic bit busy_at(longint when);
     return when >= busy_from && when < busy_to;
   endfunction
@@ -212,7 +231,12 @@
     control = CONTROL_RESET;
     cfg = CONTROL_RESET;
     cfg_next = CONTROL_RESET;
+    subcarrier = 0;
+    sub_cfg = 0;
+    sub_next = 0;
     cfg_open = 0;
+    for (int t = 0; t < 8; t++)
+      if (bypass_loose_to[t] > edge_count + 8) bypass_loose_to[t] = edge_count + 8;
     overflow_flag = 0;
     misalign_flag = 0;
     holding = '0;
@@ -318,7 +342,7 @@
     slot = int'(step % RING);
     rec_step[slot] = step;
     rec_valid[slot] = feeder_word[0].valid;
-    rec_bypass[slot] = cfg[1];
+    for (int t = 0; t < 8; t++) rec_bypass[slot][t] = tile_bypass(cfg, sub_cfg, t);
     if (!feeder_word[0].valid) return;
 
     rec_sof[slot] = feeder_word[0].sof;
@@ -351,9 +375,10 @@
     if (feeder_word[0].pilot == 2'b11 && dual_count < 65535) dual_count++;
     if (step >= pilot_busy_from[entry] - 2 && step <= pilot_busy_to[entry] + 2)
       error($sformatf("bench: pilot entry %0d used while an AXI write to it is in flight", entry));
-    if (cfg_open && ((cfg ^ cfg_next) & 32'h0000_3F71) != 0 && step >= cfg_from - 10)
-      error("bench: pilot reached the tiles inside a CONTROL write window");
-    if (!cfg[0]) return;
+    if (cfg_open && (((cfg ^ cfg_next) & 32'h0000_3F71) != 0 || ((sub_cfg ^ sub_next) & 32'h0000_00FF) != 0) &&
+        step >= cfg_from - 10)
+      error("bench: pilot reached the tiles inside a configuration write window");
+    if (!cfg[0] || sub_cfg[7:0] == 8'hFF) return;
     if (!pilot_known[entry]) begin
       error($sformatf("bench: pilot entry %0d used for adaptation before it was written", entry));
       return;
@@ -373,6 +398,8 @@
         int delta [16];
         lms_delta(rec_y[slot][t][24*lane +: 24], rec_lo[slot][t][24*lane +: 24], rec_hi[slot][t][24*lane +: 24],
                   pilot_table[entry][4*t +: 4], amplitude, step_k, delta);
+        if (sub_cfg[t]) delta = '{default: 0};
+        else tile_updates[t]++;
         for (int i = 0; i < 16; i++) pending_delta[landing][t][i] = delta[i];
       end
       pilot_updates++;
@@ -483,16 +510,32 @@
     if (sym_out_pilot !== {8{rec_pilot[slot]}})
       error($sformatf("sym_out_pilot %b, expected %b", sym_out_pilot, {8{rec_pilot[slot]}}));
     for (int t = 0; t < 8; t++) begin
+      bit [47:0] out_word;
       bit [47:0] expect_word;
       bit [47:0] other_word;
       bit loose;
-      expect_word = rec_bypass[slot] ? rec_own[slot][t] : rec_y[slot][t];
-      other_word = rec_bypass[slot] ? rec_y[slot][t] : rec_own[slot][t];
-      loose = edge_count >= bypass_loose_from && edge_count <= bypass_loose_to;
-      if (sym_out_data[48*t +: 48] !== expect_word && !(loose && sym_out_data[48*t +: 48] === other_word))
+      out_word = sym_out_data[48*t +: 48];
+      expect_word = rec_bypass[slot][t] ? rec_own[slot][t] : rec_y[slot][t];
+      other_word = rec_bypass[slot][t] ? rec_y[slot][t] : rec_own[slot][t];
+      loose = edge_count >= bypass_loose_from[t] && edge_count <= bypass_loose_to[t];
+      if (out_word !== expect_word && !(loose && out_word === other_word))
         error($sformatf("tile %0d data %h, expected %h (own %h lo %h hi %h coefs %h bypass %0d)",
-                        t, sym_out_data[48*t +: 48], expect_word, rec_own[slot][t], rec_lo[slot][t],
-                        rec_hi[slot][t], rec_coefs[slot][t], rec_bypass[slot]));
+                        t, out_word, expect_word, rec_own[slot][t], rec_lo[slot][t],
+                        rec_hi[slot][t], rec_coefs[slot][t], rec_bypass[slot][t]));
+      if (rec_bypass[slot][t] && out_word === rec_own[slot][t]) bypass_words[t]++;
+      if (trace_bypass && loose)
+        $display("bypass %0d: tile %0d step %0d recorded %b target %b own %h y %h out %h", edge_count, t, step,
+                 rec_bypass[slot][t], bypass_target[t], rec_own[slot][t], rec_y[slot][t], out_word);
+
+      // bypass switch, from words that tell the two values apart
+      if (loose && rec_own[slot][t] != rec_y[slot][t]) begin
+        bit uses_new;
+        uses_new = out_word === (bypass_target[t] ? rec_own[slot][t] : rec_y[slot][t]);
+        if (uses_new && step < bypass_first_new[t]) bypass_first_new[t] = step;
+        if (!uses_new && step > bypass_last_old[t]) bypass_last_old[t] = step;
+        if (!uses_new && step > bypass_first_new[t])
+          error($sformatf("tile %0d went back to its old bypass value at tile input step %0d", t, step));
+      end
     end
   endfunction
 
@@ -573,6 +616,8 @@
               if (data != ID_VALUE) error($sformatf("ID read %h", data));
             ADDR_CONTROL:
               if (data != control) error($sformatf("CONTROL read %h, expected %h", data, control));
+            ADDR_SUBCARRIER:
+              if (data != subcarrier) error($sformatf("SUBCARRIER_CONTROL read %h, expected %h", data, subcarrier));
             ADDR_COMMAND:
               if (data != 0) error($sformatf("COMMAND read %h, expected 0", data));
             ADDR_STATUS: begin
@@ -617,6 +662,14 @@
           ADDR_CONTROL: begin
             control = ((control & ~strobe_mask(access_strb)) | (access_wdata & strobe_mask(access_strb))) & CONTROL_MASK;
             cfg_next = control;
+            sub_next = subcarrier;
+            cfg_to = edge_count + 4;
+          end
+          ADDR_SUBCARRIER: begin
+            subcarrier = ((subcarrier & ~strobe_mask(access_strb)) | (access_wdata & strobe_mask(access_strb))) &
+                         SUBCARRIER_MASK;
+            cfg_next = control;
+            sub_next = subcarrier;
             cfg_to = edge_count + 4;
           end
           ADDR_STATUS: begin
@@ -670,17 +723,29 @@
     if (!is_write || flag_f) return;
 
     // windows opened by the write
-    if (address == ADDR_CONTROL) begin
+    if (address == ADDR_CONTROL || address == ADDR_SUBCARRIER) begin
       cfg_open = 1;
       cfg_from = edge_count;
       cfg_to = edge_count + 1000000;
-      cfg_next = ((control & ~strobe_mask(s_axi_wstrb)) | (s_axi_wdata & strobe_mask(s_axi_wstrb))) & CONTROL_MASK;
-      if (cfg_next[1] != cfg[1]) begin
-        bypass_loose_from = edge_count;
-        bypass_loose_to = edge_count + 1000000;
-      end
-      if (((cfg_next ^ cfg) & 32'h0000_3F71) != 0 && last_pilot_entry_edge >= edge_count - 10)
-        error("bench: CONTROL write accepted right after a pilot reached the tiles");
+      cfg_next = control;
+      sub_next = subcarrier;
+      if (address == ADDR_CONTROL)
+        cfg_next = ((control & ~strobe_mask(s_axi_wstrb)) | (s_axi_wdata & strobe_mask(s_axi_wstrb))) & CONTROL_MASK;
+      else
+        sub_next = ((subcarrier & ~strobe_mask(s_axi_wstrb)) | (s_axi_wdata & strobe_mask(s_axi_wstrb))) &
+                   SUBCARRIER_MASK;
+      for (int t = 0; t < 8; t++) begin
+        if (tile_bypass(cfg_next, sub_next, t) == tile_bypass(cfg, sub_cfg, t)) continue;
+        bypass_loose_from[t] = edge_count;
+        bypass_loose_to[t] = edge_count + 1000000;
+        bypass_change_edge[t] = edge_count;
+        bypass_target[t] = tile_bypass(cfg_next, sub_next, t);
+        bypass_first_new[t] = FAR;
+        bypass_last_old[t] = NEVER;
+      end
+      if ((((cfg_next ^ cfg) & 32'h0000_3F71) != 0 || ((sub_next ^ sub_cfg) & 32'h0000_00FF) != 0) &&
+          last_pilot_entry_edge >= edge_count - 10)
+        error("bench: configuration write accepted right after a pilot reached the tiles");
     end
     if (region_of(address) == REGION_PILOT && s_axi_wstrb == 4'hF) begin
       int entry;
@@ -839,8 +904,10 @@
       snap_taken = 1;
     end
     if (cfg_open && edge_count >= cfg_to) begin
-      if (bypass_loose_to > edge_count + 8) bypass_loose_to = edge_count + 8;
+      for (int t = 0; t < 8; t++)
+        if (bypass_loose_to[t] > edge_count + 8) bypass_loose_to[t] = edge_count + 8;
       cfg = cfg_next;
+      sub_cfg = sub_next;
       cfg_open = 0;
     end
 
@@ -887,6 +954,14 @@
     for (int t = 0; t < 8; t++) begin
       for (int i = 0; i < 16; i++) acc[t][i] = 0;
       for (int j = 0; j < 8; j++) drop_until[t][j] = NEVER;
+      tile_updates[t] = 0;
+      bypass_words[t] = 0;
+      bypass_loose_from[t] = NEVER;
+      bypass_loose_to[t] = NEVER;
+      bypass_change_edge[t] = NEVER;
+      bypass_target[t] = 0;
+      bypass_first_new[t] = FAR;
+      bypass_last_old[t] = NEVER;
     end
     reset_top();
   end
diff -ruN a/tb/xtc_tb_pkg.sv b/tb/xtc_tb_pkg.sv
--- a/tb/xtc_tb_pkg.sv
+++ b/tb/xtc_tb_pkg.sv
@@ -7,12 +7,14 @@
   localparam bit [31:0] ID_VALUE = 32'h5854_4301;
   localparam bit [31:0] CONTROL_RESET = 32'h0000_1040;
   localparam bit [31:0] CONTROL_MASK = 32'h0000_3F73;
+  localparam bit [31:0] SUBCARRIER_MASK = 32'h0000_FFFF;
 
   localparam bit [13:0] ADDR_ID = 14'h0000;
   localparam bit [13:0] ADDR_CONTROL = 14'h0004;
   localparam bit [13:0] ADDR_STATUS = 14'h0008;
   localparam bit [13:0] ADDR_COMMAND = 14'h000C;
   localparam bit [13:0] ADDR_DUAL = 14'h0010;
+  localparam bit [13:0] ADDR_SUBCARRIER = 14'h0014;
   localparam bit [13:0] PILOT_BASE = 14'h1000;
   localparam bit [13:0] COEF_BASE = 14'h2000;
 
@@ -182,7 +184,7 @@
     if (address >= PILOT_BASE && address < PILOT_BASE + 14'h0400) return REGION_PILOT;
     if (address >= COEF_BASE && address < COEF_BASE + 14'h1000) return REGION_COEF;
     case ({address[13:2], 2'b00})
-      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_COMMAND, ADDR_DUAL: return REGION_REGISTER;
+      ADDR_ID, ADDR_CONTROL, ADDR_STATUS, ADDR_COMMAND, ADDR_DUAL, ADDR_SUBCARRIER: return REGION_REGISTER;
       default: return REGION_NONE;
     endcase
   endfunction
diff -ruN a/tests/model/test_registers.py b/tests/model/test_registers.py
--- a/tests/model/test_registers.py
+++ b/tests/model/test_registers.py
@@ -7,8 +7,9 @@
     assert block.read(xtc.ADDRESS_CONTROL) == (0x1040, xtc.OKAY)
     assert block.read(xtc.ADDRESS_STATUS) == (0, xtc.OKAY)
     assert block.read(xtc.ADDRESS_COMMAND) == (0, xtc.OKAY)
-    assert block.read(0x0014) == (0, xtc.SLVERR)
-    assert block.write(0x0014, 1) == xtc.SLVERR
+    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL) == (0, xtc.OKAY)
+    assert block.read(0x001C) == (0, xtc.SLVERR)
+    assert block.write(0x001C, 1) == xtc.SLVERR
 
 
 def test_control_fields_and_byte_strobes():
diff -ruN a/tests/model/test_subcarrier_control.py b/tests/model/test_subcarrier_control.py
--- a/tests/model/test_subcarrier_control.py
+++ b/tests/model/test_subcarrier_control.py
@@ -0,0 +1,109 @@
+import random
+
+import xtc_model as xtc
+
+HELD = 3
+BYPASSED = 5
+ADAPT_CONTROL = 0x1001 | (2 << 4)
+
+
+def seeded_block(rng):
+    block = xtc.Block()
+    for entry in range(xtc.PILOT_ENTRIES):
+        block.write(xtc.PILOT_WINDOW + 4 * entry, rng.getrandbits(32))
+    for tile in range(xtc.SUBCARRIERS):
+        value = 0
+        for index in range(xtc.COEFFICIENTS):
+            value |= xtc.pack_coefficient((rng.randrange(-6, 7), rng.randrange(-6, 7))) << (12 * index)
+        for part in range(4):
+            block.write(xtc.STORE_WINDOW + 16 * tile + 4 * part, (value >> (32 * part)) & 0xFFFFFFFF)
+    block.write(xtc.ADDRESS_COMMAND, xtc.COMMAND_LOAD)
+    return block
+
+
+def drive(block, rng, cycles, pilot_period=4):
+    inputs = []
+    outputs = []
+    for cycle in range(cycles):
+        data = rng.getrandbits(xtc.WORD_BITS * xtc.SUBCARRIERS)
+        sof = 0xFF if cycle == 0 else 0
+        pilot = 0x5555 if cycle % pilot_period == 0 else 0
+        inputs.append(data)
+        outputs.append(block.step(0xFF, sof, pilot, data))
+    return inputs, [output for output in outputs if output.valid]
+
+
+def field(data, subcarrier):
+    return (data >> (xtc.WORD_BITS * subcarrier)) & ((1 << xtc.WORD_BITS) - 1)
+
+
+def test_register_fields_and_byte_strobes():
+    block = xtc.Block()
+    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL) == (0, xtc.OKAY)
+    assert block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0xFFFFFFFF) == xtc.OKAY
+    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL) == (0xFFFF, xtc.OKAY)
+    block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0x00001200, strobe=0b0010)
+    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL + 2)[0] == 0x12FF
+    block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0x56780034, strobe=0b1101)
+    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL)[0] == 0x1234
+    assert block.read(xtc.ADDRESS_CONTROL)[0] == xtc.CONTROL_RESET
+
+
+def test_core_reset_clears_the_masks():
+    block = xtc.Block()
+    block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0xA55A)
+    block.step(rst_n=0)
+    block.step(rst_n=1)
+    block.step(rst_n=1)
+    assert block.read(xtc.ADDRESS_SUBCARRIER_CONTROL)[0] == 0
+
+
+def test_tile_configuration():
+    config = xtc.Config.from_control(ADAPT_CONTROL)
+    assert config.for_tile(0, 2) == config
+    assert config.for_tile(1 << 2, 2).adapt == 0
+    assert config.for_tile(1 << 2, 1).adapt == 1
+    assert config.for_tile(1 << 10, 2).bypass == 1
+    assert config.for_tile(1 << 10, 3).bypass == 0
+    bypassed = xtc.Config.from_control(ADAPT_CONTROL | 2)
+    assert bypassed.for_tile(0, 6).bypass == 1
+    assert bypassed.for_tile(0xFFFF, 6) == bypassed._replace(adapt=0)
+
+
+def test_held_and_bypassed_tile_among_adapting_ones():
+    rng = random.Random(11)
+    block = seeded_block(rng)
+    block.write(xtc.ADDRESS_CONTROL, ADAPT_CONTROL)
+    block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, (1 << HELD) | (1 << (8 + HELD)) | (1 << (8 + BYPASSED)))
+    before = [list(tile.accumulators) for tile in block.tiles]
+    inputs, outputs = drive(block, rng, 400)
+
+    # held tile frozen, the others adapt, the bypassed one included
+    for index, tile in enumerate(block.tiles):
+        if index == HELD:
+            assert tile.accumulators == before[index]
+        else:
+            assert tile.accumulators != before[index]
+
+    # bypassed tiles give their own symbols in order, the others correct them
+    assert len(outputs) > 300
+    for subcarrier in range(xtc.SUBCARRIERS):
+        sent = [field(data, subcarrier) for data in inputs[:len(outputs)]]
+        received = [field(output.data, subcarrier) for output in outputs]
+        if subcarrier in (HELD, BYPASSED):
+            assert received == sent
+        else:
+            assert sum(a != b for a, b in zip(received, sent)) > len(sent) // 2
+
+
+def test_zero_masks_give_release_one_behaviour():
+    runs = []
+    for masks in (None, 0):
+        rng = random.Random(5)
+        block = seeded_block(rng)
+        block.write(xtc.ADDRESS_CONTROL, ADAPT_CONTROL)
+        if masks is not None:
+            block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, 0xFFFF)
+            block.write(xtc.ADDRESS_SUBCARRIER_CONTROL, masks)
+        runs.append(drive(block, rng, 200)[1])
+    assert runs[0] == runs[1]
