module xtc_ref_model
  import xtc_tb_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic [7:0] sym_in_valid,
  input logic [7:0] sym_in_sof,
  input logic [15:0] sym_in_pilot,
  input logic [383:0] sym_in_data,
  input logic [7:0] sym_out_valid,
  input logic [7:0] sym_out_sof,
  input logic [15:0] sym_out_pilot,
  input logic [383:0] sym_out_data,
  input logic tx_in_valid,
  input logic [511:0] tx_in_data,
  input logic tx_out_valid,
  input logic [511:0] tx_out_data,
  input logic s_axi_aclk,
  input logic s_axi_aresetn,
  input logic [13:0] s_axi_awaddr,
  input logic s_axi_awvalid,
  input logic s_axi_awready,
  input logic [31:0] s_axi_wdata,
  input logic [3:0] s_axi_wstrb,
  input logic s_axi_wvalid,
  input logic s_axi_wready,
  input logic [1:0] s_axi_bresp,
  input logic s_axi_bvalid,
  input logic s_axi_bready,
  input logic [13:0] s_axi_araddr,
  input logic s_axi_arvalid,
  input logic s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0] s_axi_rresp,
  input logic s_axi_rvalid,
  input logic s_axi_rready
);

  localparam int RING = 16;
  localparam int HISTORY = 64;
  localparam int FIFO_WORDS = 63;
  localparam longint NEVER = -1000;
  localparam longint FAR = 64'd1 << 40;

  longint edge_count = 0;
  int axi_edge_parity = -1;
  bit checks_on = 0;
  bit axi_checks_on = 0;

  // counters for the runs
  longint misalign_events = 0;
  longint overflow_events = 0;
  longint silent_flushes = 0;
  longint align_events = 0;
  longint last_align_edge = NEVER;
  longint pilot_updates = 0;
  longint last_f_clear_edge = NEVER;
  longint last_f_set_edge = NEVER;
  longint last_axi_reset_edge = NEVER;
  longint last_hs_edge = NEVER;
  bit last_hs_write = 0;
  longint last_resp_edge = NEVER;
  longint dropped_accesses = 0;
  longint cut_accesses = 0;
  longint pilot_error_sum [$];
  longint load_hs_edge = NEVER;
  longint loads_in_traffic = 0;
  longint last_pilot_entry_edge = NEVER;
  longint refusals = 0;
  longint refused_reads = 0;
  longint tile_updates [8];
  longint bypass_words [8];

  // input register and deskew
  word_t fifo [8][$];
  bit got_sof [8];
  int overflow_row [8];
  bit aligned = 0;
  word_t read_word [8];
  word_t deskew_word [8];
  word_t feeder_word [8];
  bit rst_q1 = 0;
  bit rst_q2 = 0;

  // tiles
  int acc [8][16];
  bit pending_valid [RING];
  int pending_delta [RING][8][16];
  bit rec_valid [RING];
  bit rec_sof [RING];
  bit [1:0] rec_pilot [RING];
  longint rec_step [RING];
  bit [7:0] rec_bypass [RING];
  bit [47:0] rec_own [RING][8];
  bit [47:0] rec_lo [RING][8];
  bit [47:0] rec_hi [RING][8];
  bit [95:0] rec_coefs [RING][8];
  bit [47:0] rec_y [RING][8];

  // pilot sequencer and registers
  int next_entry = 0;
  bit [31:0] pilot_table [256];
  bit pilot_known [256];
  longint pilot_busy_from [256];
  longint pilot_busy_to [256];
  bit [127:0] store [256];
  bit store_known [256];
  bit [95:0] holding = '0;
  bit [31:0] control = CONTROL_RESET;
  bit [31:0] subcarrier = 0;
  bit overflow_flag = 0;
  bit misalign_flag = 0;
  int dual_count = 0;

  // REFUSED, and whether a write dropped by the AXI reset may have changed it
  bit refused_flag = 0;
  bit refused_loose = 0;

  bit [3:0] status_value [HISTORY];
  int dual_value [HISTORY];

  // configuration at the tiles
  bit [31:0] cfg = CONTROL_RESET;
  bit [31:0] cfg_next = CONTROL_RESET;
  bit [31:0] sub_cfg = 0;
  bit [31:0] sub_next = 0;
  bit cfg_open = 0;
  longint cfg_from = NEVER;
  longint cfg_to = NEVER;

  // Inside a tile's loose window either bypass value is accepted, and the steps of the first word
  // with the new value and the last with the old one are kept for the runs to judge.
  longint bypass_loose_from [8];
  longint bypass_loose_to [8];
  longint bypass_change_edge [8];
  bit bypass_target [8];
  longint bypass_first_new [8];
  longint bypass_last_old [8];

  // store command, BUSY after edge e for busy_from <= e < busy_to
  bit command_open = 0;
  int command_op = 0;
  int command_set = 0;
  longint busy_from = NEVER;
  longint busy_to = NEVER;

  // load, coefficient j of tile t taken at edge load_w + 3 + 9t + j
  longint load_w = NEVER;
  bit [95:0] load_value [8];
  longint drop_until [8][8];

  // snapshot, strobed at snap_w + 9
  longint snap_w = NEVER;
  bit snap_taken = 0;
  bit [767:0] snap_value;

  // core reset flags F and T
  bit flag_f = 0;
  bit flag_t = 0;

  // register port monitor
  bit access_active = 0;
  bit access_write = 0;
  bit [13:0] access_addr = 0;
  bit [31:0] access_wdata = 0;
  bit [3:0] access_strb = 0;
  longint access_hs = NEVER;
  bit access_refused = 0;
  bit access_refused_loose = 0;
  bit access_busy = 0;
  bit access_cut = 0;
  longint access_cut_edge = NEVER;
  bit response_seen = 0;
  bit [1:0] response_code = 0;
  bit [31:0] response_data = 0;
  bit axi_reset_seen = 0;
  bit aresetn_prev = 1;
  bit flag_f_prev_axi = 0;
  bit idle_prev = 0;
  bit write_waiting_prev = 0;
  bit both_valid_prev = 0;

  bit trace_axi = 0;
  bit trace_bypass = 0;
  initial trace_axi = $test$plusargs("trace_axi");
  initial trace_bypass = $test$plusargs("trace_bypass");

  // pass-through history
  bit [512:0] tx_history [3];
  int tx_samples = 0;

  function automatic string edge_text();
    return $sformatf("edge %0d", edge_count);
  endfunction

  function automatic void error(string text);
    note_error($sformatf("%s: %s", edge_text(), text));
  endfunction

  function automatic bit [95:0] coefs_in_use(int tile);
    bit [95:0] value;
    for (int j = 0; j < 8; j++) value[12*j +: 12] = coef_from_acc(acc[tile][2*j], acc[tile][2*j+1]);
    return value;
  endfunction

  function automatic bit [767:0] all_coefs_in_use();
    bit [767:0] value;
    for (int t = 0; t < 8; t++) value[96*t +: 96] = coefs_in_use(t);
    return value;
  endfunction

  function automatic bit tile_bypass(bit [31:0] control_value, bit [31:0] sub_value, int tile);
    return control_value[1] | sub_value[8 + tile];
  endfunction

  function automatic bit busy_at(longint when);
    return when >= busy_from && when < busy_to;
  endfunction

  // reset of the core logic

  function automatic void restart_alignment();
    for (int s = 0; s < 8; s++) begin
      fifo[s].delete();
      got_sof[s] = 0;
      overflow_row[s] = 0;
    end
    aligned = 0;
  endfunction

  function automatic void reset_top();
    restart_alignment();
    for (int s = 0; s < 8; s++) begin
      read_word[s] = '0;
      deskew_word[s] = '0;
      feeder_word[s] = '0;
    end
    next_entry = 0;
    dual_count = 0;
    control = CONTROL_RESET;
    cfg = CONTROL_RESET;
    cfg_next = CONTROL_RESET;
    subcarrier = 0;
    sub_cfg = 0;
    sub_next = 0;
    cfg_open = 0;
    for (int t = 0; t < 8; t++)
      if (bypass_loose_to[t] > edge_count + 8) bypass_loose_to[t] = edge_count + 8;
    overflow_flag = 0;
    misalign_flag = 0;
    refused_flag = 0;
    refused_loose = 0;
    holding = '0;
    command_open = 0;
    snap_w = NEVER;
    if (busy_to > edge_count + 1) busy_to = edge_count + 1;
  endfunction

  function automatic void reset_tiles(longint current);
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < 16; i++) acc[t][i] = 0;
    for (int i = 0; i < RING; i++) pending_valid[i] = 0;
    for (longint m = current - 5; m <= current; m++) if (m >= 0) rec_valid[m % RING] = 0;
    for (int t = 0; t < 8; t++)
      for (int j = 0; j < 8; j++) drop_until[t][j] = NEVER;
    load_w = NEVER;
  endfunction

  // deskew

  function automatic bit flags_differ(word_t words [8]);
    for (int s = 1; s < 8; s++)
      if (words[s].sof != words[0].sof || words[s].pilot != words[0].pilot) return 1;
    return 0;
  endfunction

  function automatic void advance_deskew(bit take);
    bit mismatch;
    bit read;
    word_t next_read [8];

    for (int s = 0; s < 8; s++) next_read[s] = '0;
    mismatch = read_word[0].valid && flags_differ(read_word);
    if (mismatch) begin
      misalign_flag = 1;
      misalign_events++;
      for (int s = 0; s < 8; s++) deskew_word[s] = '0;
      restart_alignment();
    end else begin
      deskew_word = read_word;
      read = 1;
      for (int s = 0; s < 8; s++) if (fifo[s].size() == 0) read = 0;
      if (read) begin
        for (int s = 0; s < 8; s++) begin
          next_read[s] = fifo[s].pop_front();
          next_read[s].valid = 1;
        end
        if (!aligned) begin
          for (int s = 0; s < 8; s++)
            if (!next_read[s].sof) error("model: first aligned word without start-of-frame");
          aligned = 1;
          align_events++;
          last_align_edge = edge_count;
          for (int s = 0; s < 8; s++) overflow_row[s] = 0;
        end
      end

      for (int s = 0; s < 8; s++) begin
        if (fifo[s].size() > FIFO_WORDS) begin
          if (aligned) begin
            overflow_flag = 1;
            overflow_events++;
            restart_alignment();
            break;
          end
          overflow_row[s]++;
          if (overflow_row[s] >= 2) begin
            overflow_flag = 1;
            overflow_events++;
            restart_alignment();
            break;
          end
          fifo[s].delete();
          got_sof[s] = 0;
          silent_flushes++;
        end
      end
      if (!aligned) for (int s = 0; s < 8; s++) next_read[s] = '0;
    end
    read_word = next_read;

    // input register
    if (take) begin
      for (int s = 0; s < 8; s++) begin
        word_t word;
        if (!sym_in_valid[s]) continue;
        word.valid = 1;
        word.sof = sym_in_sof[s];
        word.pilot = sym_in_pilot[2*s +: 2];
        word.data = sym_in_data[48*s +: 48];
        if (!got_sof[s] && word.sof) got_sof[s] = 1;
        if (got_sof[s]) fifo[s].push_back(word);
      end
    end
  endfunction

  // tile input, sequencer and LMS engine

  function automatic void tile_entry(longint step);
    int slot;
    int entry;
    bit pilot_any;
    slot = int'(step % RING);
    rec_step[slot] = step;
    rec_valid[slot] = feeder_word[0].valid;
    for (int t = 0; t < 8; t++) rec_bypass[slot][t] = tile_bypass(cfg, sub_cfg, t);
    if (!feeder_word[0].valid) return;

    rec_sof[slot] = feeder_word[0].sof;
    rec_pilot[slot] = feeder_word[0].pilot;
    for (int t = 0; t < 8; t++) begin
      rec_own[slot][t] = feeder_word[t].data;
      rec_lo[slot][t] = (t > 0) ? feeder_word[t-1].data : '0;
      rec_hi[slot][t] = (t < 7) ? feeder_word[t+1].data : '0;
      rec_coefs[slot][t] = coefs_in_use(t);
      rec_y[slot][t] = correct_word(rec_own[slot][t], rec_lo[slot][t], rec_hi[slot][t], rec_coefs[slot][t], 0);
    end

    // sequencer
    pilot_any = feeder_word[0].pilot != 0;
    entry = -1;
    if (feeder_word[0].sof) begin
      if (pilot_any) begin
        entry = 0;
        next_entry = 1;
      end else begin
        next_entry = 0;
      end
    end else if (pilot_any) begin
      entry = next_entry;
      next_entry = (next_entry + 1) % 256;
    end
    if (!pilot_any) return;

    last_pilot_entry_edge = step;
    if (feeder_word[0].pilot == 2'b11 && dual_count < 65535) dual_count++;
    if (step >= pilot_busy_from[entry] - 2 && step <= pilot_busy_to[entry] + 2)
      error($sformatf("bench: pilot entry %0d used while an AXI write to it is in flight", entry));
    if (cfg_open && (((cfg ^ cfg_next) & 32'h0000_3F71) != 0 || ((sub_cfg ^ sub_next) & 32'h0000_00FF) != 0) &&
        step >= cfg_from - 10)
      error("bench: pilot reached the tiles inside a configuration write window");
    if (!cfg[0] || sub_cfg[7:0] == 8'hFF) return;
    if (!pilot_known[entry]) begin
      error($sformatf("bench: pilot entry %0d used for adaptation before it was written", entry));
      return;
    end

    begin
      int lane;
      int step_k;
      int amplitude;
      int landing;
      lane = feeder_word[0].pilot[0] ? 0 : 1;
      step_k = int'(cfg[6:4]) + 4;
      amplitude = int'(cfg[13:8]);
      landing = int'((step + 9) % RING);
      pending_valid[landing] = 1;
      for (int t = 0; t < 8; t++) begin
        int delta [16];
        lms_delta(rec_y[slot][t][24*lane +: 24], rec_lo[slot][t][24*lane +: 24], rec_hi[slot][t][24*lane +: 24],
                  pilot_table[entry][4*t +: 4], amplitude, step_k, delta);
        if (sub_cfg[t]) delta = '{default: 0};
        else tile_updates[t]++;
        for (int i = 0; i < 16; i++) pending_delta[landing][t][i] = delta[i];
      end
      pilot_updates++;
      begin
        longint error_sum;
        error_sum = 0;
        for (int t = 0; t < 8; t++) begin
          int y [4];
          unpack_symbol(rec_y[slot][t][24*lane +: 24], y);
          for (int i = 0; i < 4; i++) begin
            int d;
            d = y[i] - (pilot_table[entry][4*t+i] ? -amplitude : amplitude);
            error_sum += d * d;
          end
        end
        pilot_error_sum.push_back(error_sum);
      end
    end
  endfunction

  function automatic void apply_updates(longint current);
    int slot;
    slot = int'(current % RING);
    if (!pending_valid[slot]) return;
    pending_valid[slot] = 0;
    for (int t = 0; t < 8; t++)
      for (int i = 0; i < 16; i++)
        if (current > drop_until[t][i/2]) acc[t][i] = sat14(acc[t][i] + pending_delta[slot][t][i]);
  endfunction

  // A coefficient taken at edge s is set at s+1, and the updates of pilots sampled at s or earlier, which
  // land up to s+9, are dropped for it.
  function automatic void apply_loads(longint current);
    longint offset;
    if (load_w == NEVER) return;
    offset = current - 1 - load_w - 3;
    if (offset < 0 || offset >= 72 || offset % 9 == 8) return;
    begin
      int t;
      int j;
      bit [11:0] value;
      t = int'(offset / 9);
      j = int'(offset % 9);
      value = load_value[t][12*j +: 12];
      acc[t][2*j] = 256 * coef_re(value);
      acc[t][2*j+1] = 256 * coef_im(value);
      drop_until[t][j] = current + 8;
      for (longint landing = current; landing <= current + 8; landing++)
        if (pending_valid[int'(landing % RING)]) begin
          loads_in_traffic++;
          break;
        end
    end
  endfunction

  function automatic void open_load(int set);
    load_hs_edge = edge_count;
    load_w = edge_count + 1;
    for (int t = 0; t < 8; t++) begin
      int word;
      word = 8 * set + t;
      if (!store_known[word]) error($sformatf("bench: load of store word %0d whose content is not known", word));
      load_value[t] = store[word][95:0];
    end
  endfunction

  // command ended, at the edge at which BUSY falls
  function automatic void close_command();
    command_open = 0;
    if (command_op == 2 && snap_taken) begin
      for (int t = 0; t < 8; t++) begin
        store[8 * command_set + t] = {32'b0, snap_value[96*t +: 96]};
        store_known[8 * command_set + t] = 1;
      end
    end
  endfunction

  // Outputs after the first two edges of a core reset may still carry words.

  function automatic void check_symbol_outputs();
    longint step;
    int slot;
    bit expect_valid;
    bit optional;
    step = edge_count - 6;
    slot = int'(step % RING);
    expect_valid = step >= 0 && rec_valid[slot] && rec_step[slot] == step;
    optional = !rst_q1 || !rst_q2;

    if ($isunknown(sym_out_valid)) begin
      error($sformatf("sym_out_valid is unknown (%b)", sym_out_valid));
      return;
    end
    if (sym_out_valid != 8'h00 && sym_out_valid != 8'hFF) begin
      error($sformatf("sym_out_valid %b is neither all ones nor all zeros", sym_out_valid));
      return;
    end
    if (!expect_valid) begin
      if (sym_out_valid != 0) error("sym_out_valid is high where the specification has no word");
      return;
    end
    if (sym_out_valid == 0) begin
      if (!optional) error($sformatf("sym_out_valid is low where a word is due (tile input step %0d)", step));
      return;
    end
    if (sym_out_sof !== {8{rec_sof[slot]}})
      error($sformatf("sym_out_sof %b, expected %b", sym_out_sof, {8{rec_sof[slot]}}));
    if (sym_out_pilot !== {8{rec_pilot[slot]}})
      error($sformatf("sym_out_pilot %b, expected %b", sym_out_pilot, {8{rec_pilot[slot]}}));
    for (int t = 0; t < 8; t++) begin
      bit [47:0] out_word;
      bit [47:0] expect_word;
      bit [47:0] other_word;
      bit loose;
      out_word = sym_out_data[48*t +: 48];
      expect_word = rec_bypass[slot][t] ? rec_own[slot][t] : rec_y[slot][t];
      other_word = rec_bypass[slot][t] ? rec_y[slot][t] : rec_own[slot][t];
      loose = edge_count >= bypass_loose_from[t] && edge_count <= bypass_loose_to[t];
      if (out_word !== expect_word && !(loose && out_word === other_word))
        error($sformatf("tile %0d data %h, expected %h (own %h lo %h hi %h coefs %h bypass %0d)",
                        t, out_word, expect_word, rec_own[slot][t], rec_lo[slot][t],
                        rec_hi[slot][t], rec_coefs[slot][t], rec_bypass[slot][t]));
      if (rec_bypass[slot][t] && out_word === rec_own[slot][t]) bypass_words[t]++;
      if (trace_bypass && loose)
        $display("bypass %0d: tile %0d step %0d recorded %b target %b own %h y %h out %h", edge_count, t, step,
                 rec_bypass[slot][t], bypass_target[t], rec_own[slot][t], rec_y[slot][t], out_word);

      // bypass switch, from words that tell the two values apart
      if (loose && rec_own[slot][t] != rec_y[slot][t]) begin
        bit uses_new;
        uses_new = out_word === (bypass_target[t] ? rec_own[slot][t] : rec_y[slot][t]);
        if (uses_new && step < bypass_first_new[t]) bypass_first_new[t] = step;
        if (!uses_new && step > bypass_last_old[t]) bypass_last_old[t] = step;
        if (!uses_new && step > bypass_first_new[t])
          error($sformatf("tile %0d went back to its old bypass value at tile input step %0d", t, step));
      end
    end
  endfunction

  function automatic void check_pass_through();
    if (tx_samples >= 2) begin
      if ({tx_out_valid, tx_out_data} !== tx_history[1])
        error($sformatf("pass-through: tx_out %h valid %b, expected %h valid %b (two edges earlier)",
                        tx_out_data, tx_out_valid, tx_history[1][511:0], tx_history[1][512]));
    end
    tx_history[1] = tx_history[0];
    tx_history[0] = {tx_in_valid, tx_in_data};
    if (!$isunknown(tx_history[0])) tx_samples++;
    else tx_samples = 0;
  endfunction

  // register port

  function automatic bit [3:0] status_at(longint when);
    return status_value[int'(when % HISTORY)];
  endfunction

  function automatic bit status_matches(bit [31:0] data, longint from, longint to);
    if (data[31:5] != 0) return 0;
    if (from < to - HISTORY + 2) from = to - HISTORY + 2;
    for (longint c = from; c <= to; c++) begin
      if (c < 0) continue;
      if (data[3:0] == status_at(c)) return 1;
    end
    return 0;
  endfunction

  function automatic bit dual_matches(bit [31:0] data, longint from, longint to);
    if (from < to - HISTORY + 2) from = to - HISTORY + 2;
    for (longint c = from; c <= to; c++) begin
      if (c < 0) continue;
      if (data == 32'(dual_value[int'(c % HISTORY)])) return 1;
    end
    return 0;
  endfunction

  // expected response
  function automatic void judge_response(bit [1:0] code, bit [31:0] data);
    bit [13:0] address;
    region_t region;
    bit [1:0] expect_code;
    address = {access_addr[13:2], 2'b00};
    region = region_of(address);

    if (access_cut) begin
      if (code != SLVERR) error($sformatf("access to %h cut off by a core reset answered %b, expected SLVERR",
                                         address, code));
      cut_accesses++;
      if (access_write && region == REGION_PILOT) pilot_known[(address - PILOT_BASE) >> 2] = 0;
      if (access_write && region == REGION_COEF) store_known[(address - COEF_BASE) >> 4] = 0;
      return;
    end

    expect_code = OKAY;
    if (region == REGION_NONE) expect_code = SLVERR;
    if (access_write && region != REGION_REGISTER && access_strb != 4'hF) expect_code = SLVERR;
    if (access_write && address == ADDR_COMMAND) begin
      if (access_wdata[1:0] != 1 && access_wdata[1:0] != 2) expect_code = SLVERR;
      else if (access_busy) expect_code = SLVERR;
    end
    if (code != expect_code) begin
      error($sformatf("%s of %h answered %b, expected %b", access_write ? "write" : "read", address, code,
                      expect_code));
      return;
    end

    if (!access_write) begin
      case (region)
        REGION_NONE:
          if (data != 0) error($sformatf("read of unmapped %h returned %h, expected 0", address, data));
        REGION_REGISTER:
          case (address)
            ADDR_ID:
              if (data != ID_VALUE) error($sformatf("ID read %h", data));
            ADDR_CONTROL:
              if (data != control) error($sformatf("CONTROL read %h, expected %h", data, control));
            ADDR_SUBCARRIER:
              if (data != subcarrier) error($sformatf("SUBCARRIER_CONTROL read %h, expected %h", data, subcarrier));
            ADDR_COMMAND:
              if (data != 0) error($sformatf("COMMAND read %h, expected 0", data));
            ADDR_STATUS: begin
              if (!status_matches(data, access_hs - 6, edge_count))
                error($sformatf("STATUS read %h matches no model state in its window", data));
              if (!access_refused_loose && data[STATUS_REFUSED] != access_refused)
                error($sformatf("STATUS read %h has REFUSED %b, expected %b", data, data[STATUS_REFUSED],
                                access_refused));
              if (data[STATUS_REFUSED]) refused_reads++;
            end
            ADDR_DUAL:
              if (!dual_matches(data, access_hs - 6, edge_count))
                error($sformatf("DUAL_PILOT_COUNT read %0d, model %0d", data, dual_count));
            default: ;
          endcase
        REGION_PILOT: begin
          int entry;
          entry = (address - PILOT_BASE) >> 2;
          if (pilot_known[entry] && data !== pilot_table[entry])
            error($sformatf("pilot entry %0d read %h, expected %h", entry, data, pilot_table[entry]));
          if (!pilot_known[entry] && !$isunknown(data)) begin
            pilot_table[entry] = data;
            pilot_known[entry] = 1;
          end
        end
        REGION_COEF: begin
          int word;
          int part;
          word = (address - COEF_BASE) >> 4;
          part = address[3:2];
          if (busy_at(edge_count)) error($sformatf("store word %0d read answered while BUSY", word));
          if (store_known[word] && data !== store[word][32*part +: 32])
            error($sformatf("store word %0d part %0d read %h, expected %h", word, part, data,
                            store[word][32*part +: 32]));
        end
        default: ;
      endcase
      return;
    end

    // write effects
    if (address == ADDR_COMMAND && code == SLVERR) begin
      refused_flag = 1;
      refusals++;
    end
    if (code != OKAY) return;
    case (region)
      REGION_REGISTER:
        case (address)
          ADDR_CONTROL: begin
            control = ((control & ~strobe_mask(access_strb)) | (access_wdata & strobe_mask(access_strb))) & CONTROL_MASK;
            cfg_next = control;
            sub_next = subcarrier;
            cfg_to = edge_count + 4;
          end
          ADDR_SUBCARRIER: begin
            subcarrier = ((subcarrier & ~strobe_mask(access_strb)) | (access_wdata & strobe_mask(access_strb))) &
                         SUBCARRIER_MASK;
            cfg_next = control;
            sub_next = subcarrier;
            cfg_to = edge_count + 4;
          end
          ADDR_STATUS: begin
            if (access_wdata[STATUS_OVERFLOW]) overflow_flag = 0;
            if (access_wdata[STATUS_MISALIGN]) misalign_flag = 0;
            if (access_wdata[STATUS_REFUSED]) begin
              refused_flag = 0;
              refused_loose = 0;
            end
          end
          ADDR_DUAL:
            dual_count = 0;
          default: ;
        endcase
      REGION_PILOT: begin
        int entry;
        entry = (address - PILOT_BASE) >> 2;
        pilot_table[entry] = access_wdata;
        pilot_known[entry] = 1;
        pilot_busy_to[entry] = edge_count;
      end
      REGION_COEF: begin
        int word;
        int part;
        word = (address - COEF_BASE) >> 4;
        part = address[3:2];
        if (busy_at(edge_count)) error($sformatf("store word %0d write answered while BUSY", word));
        if (part < 3) begin
          holding[32*part +: 32] = access_wdata;
        end else begin
          store[word] = {access_wdata, holding};
          store_known[word] = 1;
        end
      end
      default: ;
    endcase
  endfunction

  // a write that the core may have executed before the AXI reset dropped it
  function automatic bit refused_changed_by_access();
    bit [13:0] address;
    address = {access_addr[13:2], 2'b00};
    if (address == ADDR_STATUS) return access_wdata[STATUS_REFUSED];
    if (address == ADDR_COMMAND) return access_busy || (access_wdata[1:0] != 1 && access_wdata[1:0] != 2);
    return 0;
  endfunction

  // a new access at this edge
  function automatic void accept_access(bit is_write);
    bit [13:0] address;
    access_active = 1;
    access_write = is_write;
    access_addr = is_write ? s_axi_awaddr : s_axi_araddr;
    access_wdata = s_axi_wdata;
    access_strb = s_axi_wstrb;
    access_hs = edge_count;
    access_busy = busy_at(edge_count);
    access_refused = refused_flag;
    access_refused_loose = refused_loose;
    access_cut = flag_f;
    access_cut_edge = flag_f ? edge_count : NEVER;
    response_seen = 0;
    last_hs_edge = edge_count;
    last_hs_write = is_write;
    address = {access_addr[13:2], 2'b00};
    if (!is_write || flag_f) return;

    // windows opened by the write
    if (address == ADDR_CONTROL || address == ADDR_SUBCARRIER) begin
      cfg_open = 1;
      cfg_from = edge_count;
      cfg_to = edge_count + 1000000;
      cfg_next = control;
      sub_next = subcarrier;
      if (address == ADDR_CONTROL)
        cfg_next = ((control & ~strobe_mask(s_axi_wstrb)) | (s_axi_wdata & strobe_mask(s_axi_wstrb))) & CONTROL_MASK;
      else
        sub_next = ((subcarrier & ~strobe_mask(s_axi_wstrb)) | (s_axi_wdata & strobe_mask(s_axi_wstrb))) &
                   SUBCARRIER_MASK;
      for (int t = 0; t < 8; t++) begin
        if (tile_bypass(cfg_next, sub_next, t) == tile_bypass(cfg, sub_cfg, t)) continue;
        bypass_loose_from[t] = edge_count;
        bypass_loose_to[t] = edge_count + 1000000;
        bypass_change_edge[t] = edge_count;
        bypass_target[t] = tile_bypass(cfg_next, sub_next, t);
        bypass_first_new[t] = FAR;
        bypass_last_old[t] = NEVER;
      end
      if ((((cfg_next ^ cfg) & 32'h0000_3F71) != 0 || ((sub_next ^ sub_cfg) & 32'h0000_00FF) != 0) &&
          last_pilot_entry_edge >= edge_count - 10)
        error("bench: configuration write accepted right after a pilot reached the tiles");
    end
    if (region_of(address) == REGION_PILOT && s_axi_wstrb == 4'hF) begin
      int entry;
      entry = (address - PILOT_BASE) >> 2;
      pilot_busy_from[entry] = edge_count;
      pilot_busy_to[entry] = edge_count + 1000000;
    end
    if (address == ADDR_COMMAND && !access_busy && (s_axi_wdata[1:0] == 1 || s_axi_wdata[1:0] == 2)) begin
      command_open = 1;
      command_op = s_axi_wdata[1:0];
      command_set = s_axi_wdata[12:8];
      busy_from = edge_count + 1;
      busy_to = busy_from + ((command_op == 1) ? 73 : 99);
      if (command_op == 1) open_load(command_set);
      if (command_op == 2) begin
        snap_w = edge_count + 1;
        snap_taken = 0;
        for (int t = 0; t < 8; t++) store_known[8 * command_set + t] = 0;
      end
    end
  endfunction

  function automatic void monitor_axi();
    bit ar_handshake;
    bit aw_handshake;
    bit w_handshake;
    bit idle_now;

    if (trace_axi)
      $display("axi %0d: rst_n %b aresetn %b F %b aw %b/%b w %b/%b b %b/%b/%b ar %b/%b r %b/%b/%b active %b seen %b idle_prev %b",
               edge_count, rst_n, s_axi_aresetn, flag_f, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
               s_axi_bvalid, s_axi_bready, s_axi_bresp, s_axi_arvalid, s_axi_arready, s_axi_rvalid, s_axi_rready,
               s_axi_rresp, access_active, response_seen, idle_prev);
    if (!s_axi_aresetn) axi_reset_seen = 1;
    if (!axi_reset_seen) begin
      aresetn_prev = s_axi_aresetn;
      return;
    end

    // outputs held low by either reset
    if (!aresetn_prev && (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      error("AXI outputs not low after an edge that sampled s_axi_aresetn low");
    if (aresetn_prev && flag_f_prev_axi && (s_axi_awready || s_axi_wready || s_axi_arready))
      error("AXI ready high after an edge that sampled the core reset flag set or rst_n low");
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      error("AXI ready or valid output unknown");
    if (s_axi_awready !== s_axi_wready) error("AWREADY and WREADY differ");
    if (s_axi_awready && !both_valid_prev) error("AWREADY high although AWVALID and WVALID were not both seen");

    // ready after an idle edge
    if (idle_prev && !write_waiting_prev && !s_axi_arready)
      error($sformatf("ARREADY low after an s_axi_aclk edge at which the port was idle and sampled F clear (F last set at edge %0d)",
                      last_f_set_edge));
    if (idle_prev && write_waiting_prev && !s_axi_awready)
      error("AWREADY low although a write waited at an idle edge with the flag clear");

    if (!s_axi_aresetn) begin
      if (access_active && access_write && !access_cut && !response_seen && refused_changed_by_access())
        refused_loose = 1;
      if (access_active) dropped_accesses++;
      access_active = 0;
      last_axi_reset_edge = edge_count;
      aresetn_prev = 0;
      flag_f_prev_axi = flag_f;
      idle_prev = 0;
      write_waiting_prev = 0;
      both_valid_prev = 0;
      return;
    end

    // responses
    if (s_axi_bvalid && (!access_active || !access_write)) error("BVALID without a write waiting for it");
    if (s_axi_rvalid && (!access_active || access_write)) error("RVALID without a read waiting for it");
    if (access_active && (access_write ? s_axi_bvalid : s_axi_rvalid)) begin
      bit [1:0] code;
      bit [31:0] data;
      code = access_write ? s_axi_bresp : s_axi_rresp;
      data = access_write ? 32'h0 : s_axi_rdata;
      if (!response_seen) begin
        if (region_of({access_addr[13:2], 2'b00}) == REGION_REGISTER && !access_cut && edge_count > access_hs + 10)
          error($sformatf("register response %0d edges after the handshake", edge_count - access_hs));
        if (region_of({access_addr[13:2], 2'b00}) == REGION_COEF && access_busy && !access_cut && edge_count > busy_to + 6)
          error($sformatf("store access seen answered %0d edges after BUSY fell", edge_count - busy_to));
        response_seen = 1;
        response_code = code;
        response_data = data;
        last_resp_edge = edge_count;
        judge_response(code, data);
      end else if (code !== response_code || (!access_write && data !== response_data)) begin
        error("response changed while it waited for READY");
      end
      if (access_write ? s_axi_bready : s_axi_rready) access_active = 0;
    end
    if (access_active && !response_seen) begin
      if (region_of({access_addr[13:2], 2'b00}) == REGION_REGISTER && edge_count > access_hs + 10)
        error("no response within four s_axi_aclk edges of the handshake");
      if (access_cut && edge_count > access_cut_edge + 10) error("no SLVERR within four edges of the core reset flag");
    end

    // handshakes
    ar_handshake = s_axi_arvalid && s_axi_arready;
    aw_handshake = s_axi_awvalid && s_axi_awready;
    w_handshake = s_axi_wvalid && s_axi_wready;
    if (aw_handshake != w_handshake) error("AW and W handshakes at different edges");
    if (ar_handshake && aw_handshake) error("a read and a write accepted at the same edge");
    idle_now = !access_active && !response_seen;
    if ((ar_handshake || aw_handshake) && access_active) error("access accepted while another was outstanding");
    if (ar_handshake) accept_access(0);
    else if (aw_handshake) accept_access(1);
    idle_now = !access_active && !ar_handshake && !aw_handshake;

    // access cut by F or by rst_n sampled low
    if ((flag_f || !rst_n) && access_active && !response_seen && !access_cut) begin
      access_cut = 1;
      access_cut_edge = edge_count;
    end

    // the port closes on F or on rst_n sampled low at its own edge
    idle_prev = idle_now && !flag_f && rst_n;
    write_waiting_prev = s_axi_awvalid && s_axi_wvalid && !s_axi_arvalid;
    both_valid_prev = s_axi_awvalid && s_axi_wvalid && !flag_f && rst_n;
    aresetn_prev = 1;
    flag_f_prev_axi = flag_f || !rst_n;
  endfunction

  // one clk edge

  always @(posedge clk) begin
    bit take;
    bit top_reset;
    bit tile_reset;
    bit axi_edge;
    bit flag_f_next;

    edge_count++;
    axi_edge = s_axi_aclk;
    if (axi_edge) axi_edge_parity = int'(edge_count % 2);

    // outputs after the previous edge
    if (checks_on) check_symbol_outputs();
    check_pass_through();
    if (axi_edge && axi_checks_on) monitor_axi();

    // state after this edge
    top_reset = !rst_q1;
    tile_reset = !rst_q2;
    take = rst_n && rst_q1;

    if (tile_reset) begin
      reset_tiles(edge_count);
    end else begin
      tile_entry(edge_count);
      apply_loads(edge_count);
      apply_updates(edge_count);
    end
    if (snap_w != NEVER && edge_count == snap_w + 9) begin
      snap_value = all_coefs_in_use();
      snap_taken = 1;
    end
    if (cfg_open && edge_count >= cfg_to) begin
      for (int t = 0; t < 8; t++)
        if (bypass_loose_to[t] > edge_count + 8) bypass_loose_to[t] = edge_count + 8;
      cfg = cfg_next;
      sub_cfg = sub_next;
      cfg_open = 0;
    end

    if (top_reset) begin
      reset_top();
      read_word = '{default: '0};
    end else begin
      feeder_word = deskew_word;
      advance_deskew(take);
    end

    flag_f_next = !rst_n ? 1 : (flag_t ? 0 : flag_f);
    if (flag_f && !flag_f_next) last_f_clear_edge = edge_count;
    if (!flag_f && flag_f_next) last_f_set_edge = edge_count;
    if (axi_edge) flag_t = s_axi_aresetn ? flag_f : 0;
    flag_f = flag_f_next;
    rst_q2 = rst_q1;
    rst_q1 = rst_n;
    if (command_open && edge_count >= busy_to) close_command();

    begin
      int slot;
      slot = int'(edge_count % HISTORY);
      status_value[slot] = {busy_at(edge_count), misalign_flag, overflow_flag, aligned};
      dual_value[slot] = dual_count;
    end
  end

  initial begin
    for (int i = 0; i < 256; i++) begin
      pilot_known[i] = 0;
      pilot_busy_from[i] = NEVER - 100;
      pilot_busy_to[i] = NEVER - 100;
      store_known[i] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      rec_valid[i] = 0;
      pending_valid[i] = 0;
    end
    for (int i = 0; i < HISTORY; i++) begin
      status_value[i] = 0;
      dual_value[i] = 0;
    end
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 16; i++) acc[t][i] = 0;
      for (int j = 0; j < 8; j++) drop_until[t][j] = NEVER;
      tile_updates[t] = 0;
      bypass_words[t] = 0;
      bypass_loose_from[t] = NEVER;
      bypass_loose_to[t] = NEVER;
      bypass_change_edge[t] = NEVER;
      bypass_target[t] = 0;
      bypass_first_new[t] = FAR;
      bypass_last_old[t] = NEVER;
    end
    reset_top();
  end

endmodule
