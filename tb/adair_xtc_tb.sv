module adair_xtc_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import xtc_tb_pkg::*;

  localparam longint NEVER = -1000;
  localparam longint FAR = 64'd1 << 40;

  // clocks
  real period_ns = 0.941;
  logic clk = 0;
  logic s_axi_aclk = 0;
  bit clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      s_axi_aclk = ~s_axi_aclk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // ports
  logic rst_n = 0;
  logic [7:0] sym_in_valid = 0;
  logic [7:0] sym_in_sof = 0;
  logic [15:0] sym_in_pilot = 0;
  logic [383:0] sym_in_data = 0;
  logic [7:0] sym_out_valid;
  logic [7:0] sym_out_sof;
  logic [15:0] sym_out_pilot;
  logic [383:0] sym_out_data;
  logic tx_in_valid = 0;
  logic [511:0] tx_in_data = 0;
  logic tx_out_valid;
  logic [511:0] tx_out_data;
  logic s_axi_aresetn = 0;
  logic [13:0] s_axi_awaddr = 0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = 0;
  logic [3:0] s_axi_wstrb = 0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 1;
  logic [13:0] s_axi_araddr = 0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 1;
  logic scan_en = 0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  adair_xtc dut (
    .clk(clk),
    .rst_n(rst_n),
    .sym_in_valid(sym_in_valid),
    .sym_in_sof(sym_in_sof),
    .sym_in_pilot(sym_in_pilot),
    .sym_in_data(sym_in_data),
    .sym_out_valid(sym_out_valid),
    .sym_out_sof(sym_out_sof),
    .sym_out_pilot(sym_out_pilot),
    .sym_out_data(sym_out_data),
    .tx_in_valid(tx_in_valid),
    .tx_in_data(tx_in_data),
    .tx_out_valid(tx_out_valid),
    .tx_out_data(tx_out_data),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  xtc_ref_model model (
    .clk(clk),
    .rst_n(rst_n),
    .sym_in_valid(sym_in_valid),
    .sym_in_sof(sym_in_sof),
    .sym_in_pilot(sym_in_pilot),
    .sym_in_data(sym_in_data),
    .sym_out_valid(sym_out_valid),
    .sym_out_sof(sym_out_sof),
    .sym_out_pilot(sym_out_pilot),
    .sym_out_data(sym_out_data),
    .tx_in_valid(tx_in_valid),
    .tx_in_data(tx_in_data),
    .tx_out_valid(tx_out_valid),
    .tx_out_data(tx_out_data),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // run bookkeeping
  string test_name = "";
  int unsigned seed = 1;
  longint watchdog_edges = 200000;
  longint watchdog_base = 0;
  bit failing = 0;
  bit keep_going = 0;

  function automatic longint now();
    return model.edge_count;
  endfunction

  task automatic finish_fail(string reason);
    $display("FIGURE cycles %0d", now());
    $display("BENCH FAIL %s: %s", test_name, reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic void check(bit condition, string text);
    if (!condition) note_error($sformatf("edge %0d: %s", now(), text));
  endfunction

  always @(posedge clk) begin
    if (error_count > 0 && !failing && !keep_going) begin
      failing = 1;
      fork
        begin
          repeat (40) @(posedge clk);
          finish_fail(first_error);
        end
      join_none
    end
    if (now() - watchdog_base > watchdog_edges && !failing) begin
      failing = 1;
      finish_fail($sformatf("watchdog: the run passed %0d edges", watchdog_edges));
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // falling edge before a given rising edge
  task automatic to_edge(longint target);
    @(negedge clk);
    while (now() < target - 1) @(negedge clk);
  endtask

  // Stimulus changes on falling edges, so that the model and the design sample the same values.
  localparam int DATA_RANDOM = 0;
  localparam int DATA_CHANNEL = 1;

  bit driving = 0;
  int data_mode = DATA_RANDOM;
  int frame_len = 512;
  bit [1:0] pattern_flags [2][4096];
  bit pattern_sof_pilot [2];
  int pattern_entry [2][4096];
  int amplitude = 12;
  longint position [8];
  longint seat_edge [8];
  longint pause_from = NEVER;
  longint pause_to = NEVER;
  longint stall_from [8];
  longint stall_to [8];
  longint drop_from [8];
  longint drop_to [8];
  longint sof_drive_edge [8];
  bit [31:0] bench_table [256];
  int leak [8][16];

  // replayed vectors
  bit replay = 0;
  bit [415:0] replay_inputs [$];
  int replay_index = 0;

  function automatic longint floor_div(longint value, longint divisor);
    if (value >= 0) return value / divisor;
    return -((-value + divisor - 1) / divisor);
  endfunction

  // Pilot flags follow the stream position, not the time, so every subcarrier carries the same pattern whatever its skew.
  function automatic void pattern_normal(int length, int period);
    frame_len = length;
    for (int parity = 0; parity < 2; parity++) begin
      pattern_sof_pilot[parity] = 1;
      for (int i = 0; i < 4096; i++) pattern_flags[parity][i] = (i < length && i % period == 0) ? 2'b01 : 2'b00;
    end
  endfunction

  function automatic void pattern_fill(int parity, int from, int to, int step, bit [1:0] flags);
    for (int i = from; i < to; i += step) pattern_flags[parity][i] = flags;
  endfunction

  // sequencer entry of each pilot
  function automatic void pattern_entries();
    for (int parity = 0; parity < 2; parity++) begin
      int next;
      next = 0;
      if (!pattern_sof_pilot[parity]) pattern_flags[parity][0] = 2'b00;
      else if (pattern_flags[parity][0] == 0) pattern_flags[parity][0] = 2'b01;
      for (int i = 0; i < frame_len; i++) begin
        pattern_entry[parity][i] = -1;
        if (pattern_flags[parity][i] != 0) begin
          pattern_entry[parity][i] = next;
          next = (next + 1) % 256;
        end
      end
    end
  endfunction

  function automatic bit [23:0] random_symbol(int s, longint p, int lane);
    int unsigned h;
    int part [4];
    h = hash4(seed, s, int'(p), 100 + lane);
    for (int i = 0; i < 4; i++) begin
      part[i] = int'((h >> (6 * i)) & 63) - 32;
      if (((h >> 28) & 7) == i) part[i] = ((h >> 24) & 1) ? 31 : -32;
    end
    return pack_symbol(part);
  endfunction

  // transmitted symbol
  function automatic void sent_symbol(int s, longint p, int lane, bit pilot, int entry, output int part [4]);
    int unsigned h;
    h = hash4(seed, s, int'(p), 200 + lane);
    for (int i = 0; i < 4; i++) begin
      bit negative;
      negative = pilot ? bench_table[entry][4*s+i] : h[i];
      part[i] = negative ? -amplitude : amplitude;
    end
  endfunction

  function automatic bit [23:0] channel_symbol(int s, longint p, int lane, bit pilot, int entry);
    int own [4];
    int lower [4];
    int upper [4];
    int result [4];
    int unsigned h;
    sent_symbol(s, p, lane, pilot, entry, own);
    for (int i = 0; i < 4; i++) begin
      lower[i] = 0;
      upper[i] = 0;
    end
    if (s > 0) sent_symbol(s - 1, p, lane, pilot, entry, lower);
    if (s < 7) sent_symbol(s + 1, p, lane, pilot, entry, upper);
    h = hash4(seed, s, int'(p), 300 + lane);
    for (int pol = 0; pol < 2; pol++) begin
      int sum_re;
      int sum_im;
      sum_re = 0;
      sum_im = 0;
      for (int q = 0; q < 2; q++) begin
        int lo_re;
        int lo_im;
        int hi_re;
        int hi_im;
        lo_re = leak[s][2*(2*pol+q)];
        lo_im = leak[s][2*(2*pol+q)+1];
        hi_re = leak[s][2*(4+2*pol+q)];
        hi_im = leak[s][2*(4+2*pol+q)+1];
        sum_re += lo_re * lower[2*q] - lo_im * lower[2*q+1] + hi_re * upper[2*q] - hi_im * upper[2*q+1];
        sum_im += lo_re * lower[2*q+1] + lo_im * lower[2*q] + hi_re * upper[2*q+1] + hi_im * upper[2*q];
      end
      result[2*pol] = sat6(own[2*pol] + rnd(sum_re, 7) + int'((h >> (4*pol)) % 3) - 1);
      result[2*pol+1] = sat6(own[2*pol+1] + rnd(sum_im, 7) + int'((h >> (4*pol+2)) % 3) - 1);
    end
    return pack_symbol(result);
  endfunction

  function automatic word_t stream_word(int s, longint p);
    word_t word;
    longint frame;
    int offset;
    int parity;
    int entry;
    word = '0;
    word.valid = 1;
    if (p < 0) begin
      for (int l = 0; l < LANES; l++) word.data[24*l +: 24] = random_symbol(s, p, l);
      return word;
    end
    frame = floor_div(p, frame_len);
    offset = int'(p - frame * frame_len);
    parity = int'(frame % 2);
    word.sof = offset == 0;
    word.pilot = pattern_flags[parity][offset];
    entry = pattern_entry[parity][offset];
    for (int l = 0; l < LANES; l++) begin
      if (data_mode == DATA_CHANNEL)
        word.data[24*l +: 24] = channel_symbol(s, p, l, word.pilot[l] && entry >= 0, entry < 0 ? 0 : entry);
      else
        word.data[24*l +: 24] = random_symbol(s, p, l);
    end
    return word;
  endfunction

  function automatic void drive_symbols(longint target);
    for (int s = 0; s < 8; s++) begin
      word_t word;
      if (seat_edge[s] != NEVER) begin
        position[s] = target - seat_edge[s];
        seat_edge[s] = NEVER;
      end
      word = '0;
      if (target >= pause_from && target < pause_to) begin
      end else if (target >= stall_from[s] && target < stall_to[s]) begin
      end else if (target >= drop_from[s] && target < drop_to[s]) begin
        position[s]++;
      end else begin
        word = stream_word(s, position[s]);
        if (word.valid && word.sof && sof_drive_edge[s] == NEVER) sof_drive_edge[s] = target;
        position[s]++;
      end
      sym_in_valid[s] = word.valid;
      sym_in_sof[s] = word.sof;
      sym_in_pilot[2*s +: 2] = word.pilot;
      sym_in_data[48*s +: 48] = word.data;
    end
  endfunction

  // pass-through stimulus
  bit tx_walking_one = 0;

  function automatic void drive_tx(longint target);
    bit [512:0] value;
    if (tx_walking_one) begin
      value = '0;
      value[int'(target % 513)] = 1;
    end else begin
      for (int i = 0; i < 17; i++) value[32*i +: 32] = hash4(seed, int'(target), 400 + i, 7);
    end
    tx_in_valid = value[512];
    tx_in_data = value[511:0];
  endfunction

  always @(negedge clk) begin
    if (replay) begin
      if (replay_index < replay_inputs.size()) begin
        {sym_in_valid, sym_in_sof, sym_in_pilot, sym_in_data} = replay_inputs[replay_index];
        replay_index++;
      end else begin
        sym_in_valid = 0;
        sym_in_sof = 0;
        sym_in_pilot = 0;
      end
    end else if (driving) begin
      drive_symbols(now() + 1);
    end else begin
      sym_in_valid = 0;
      sym_in_sof = 0;
      sym_in_pilot = 0;
    end
    drive_tx(now() + 1);
  end

  function automatic void stream_reset();
    for (int s = 0; s < 8; s++) begin
      position[s] = 0;
      seat_edge[s] = NEVER;
      stall_from[s] = NEVER;
      stall_to[s] = NEVER;
      drop_from[s] = NEVER;
      drop_to[s] = NEVER;
      sof_drive_edge[s] = NEVER;
    end
  endfunction

  // start-of-frame edge per subcarrier
  task automatic seat_streams(longint sof_edge [8]);
    for (int s = 0; s < 8; s++) begin
      seat_edge[s] = sof_edge[s];
      sof_drive_edge[s] = NEVER;
    end
  endtask

  function automatic void make_leakage();
    for (int s = 0; s < 8; s++) begin
      for (int j = 0; j < 8; j++) begin
        int unsigned h;
        int limit;
        h = hash4(seed, s, j, 500);
        limit = (j % 2 == 0) ? 22 : 9;
        leak[s][2*j] = int'(h % (2 * limit + 1)) - limit;
        leak[s][2*j+1] = int'((h >> 8) % (2 * limit + 1)) - limit;
        if ((s == 0 && j < 4) || (s == 7 && j >= 4)) begin
          leak[s][2*j] = 0;
          leak[s][2*j+1] = 0;
        end
      end
    end
  endfunction

  function automatic bit [95:0] leak_word(int tile, int divisor);
    bit [95:0] value;
    for (int j = 0; j < 8; j++) begin
      value[12*j +: 6] = 6'(leak[tile][2*j] / divisor);
      value[12*j + 6 +: 6] = 6'(leak[tile][2*j+1] / divisor);
    end
    return value;
  endfunction

  // register port

  function automatic longint second_axi_edge_after(longint clk_edge);
    return clk_edge + ((clk_edge % 2 == model.axi_edge_parity) ? 4 : 3);
  endfunction

  task automatic axi_slot();
    do @(negedge clk); while (s_axi_aclk !== 1'b0);
  endtask

  task automatic axi_write(input bit [13:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response, output bit answered);
    answered = 0;
    response = '0;
    axi_slot();
    if (!s_axi_aresetn) return;
    s_axi_awaddr = address;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_awvalid = 1;
    s_axi_wvalid = 1;
    while (!(s_axi_awready && s_axi_wready)) begin
      axi_slot();
      if (!s_axi_aresetn) return;
    end
    @(negedge clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    do begin
      axi_slot();
      if (!s_axi_aresetn) return;
    end while (!(s_axi_bvalid && s_axi_bready));
    response = s_axi_bresp;
    answered = 1;
    @(negedge clk);
  endtask

  task automatic axi_read(input bit [13:0] address, output bit [31:0] data, output bit [1:0] response,
                          output bit answered);
    answered = 0;
    response = '0;
    data = '0;
    axi_slot();
    if (!s_axi_aresetn) return;
    s_axi_araddr = address;
    s_axi_arvalid = 1;
    while (!s_axi_arready) begin
      axi_slot();
      if (!s_axi_aresetn) return;
    end
    @(negedge clk);
    s_axi_arvalid = 0;
    do begin
      axi_slot();
      if (!s_axi_aresetn) return;
    end while (!(s_axi_rvalid && s_axi_rready));
    response = s_axi_rresp;
    data = s_axi_rdata;
    answered = 1;
    @(negedge clk);
  endtask

  task automatic write_reg(bit [13:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF,
                           bit [1:0] expect_response = OKAY);
    bit [1:0] response;
    bit answered;
    axi_write(address, data, strobe, response, answered);
    check(answered && response == expect_response,
          $sformatf("write %h: answered %0d response %b, expected %b", address, answered, response, expect_response));
  endtask

  task automatic read_reg(bit [13:0] address, output bit [31:0] data, input bit [1:0] expect_response = OKAY);
    bit [1:0] response;
    bit answered;
    axi_read(address, data, response, answered);
    check(answered && response == expect_response,
          $sformatf("read %h: answered %0d response %b, expected %b", address, answered, response, expect_response));
  endtask

  function automatic bit [31:0] control_value(bit adapt, bit bypass, int step_k, int pilot_amp);
    return {18'b0, 6'(pilot_amp), 1'b0, 3'(step_k - 4), 2'b0, bypass, adapt};
  endfunction

  function automatic bit [31:0] subcarrier_value(bit [7:0] hold, bit [7:0] bypass);
    return {16'b0, bypass, hold};
  endfunction

  task automatic status(output bit [31:0] value);
    read_reg(ADDR_STATUS, value);
  endtask

  task automatic wait_not_busy();
    bit [31:0] value;
    int polls;
    polls = 0;
    do begin
      status(value);
      polls++;
      check(polls < 200, "STATUS.BUSY did not clear");
    end while (value[STATUS_BUSY] && polls < 200);
  endtask

  task automatic run_command(int op, int set, bit [1:0] expect_response = OKAY);
    write_reg(ADDR_COMMAND, (set << 8) | op, 4'hF, expect_response);
    if (expect_response == OKAY) wait_not_busy();
  endtask

  task automatic write_store_word(int word, bit [95:0] value, bit [31:0] top = 0);
    for (int b = 0; b < 3; b++) write_reg(COEF_BASE + 14'(16 * word + 4 * b), value[32*b +: 32]);
    write_reg(COEF_BASE + 14'(16 * word + 12), top);
  endtask

  task automatic write_pilot_table(int first, int count);
    for (int i = first; i < first + count; i++) write_reg(PILOT_BASE + 14'(4 * i), bench_table[i]);
  endtask

  task automatic pause_traffic(int edges_after);
    @(negedge clk);
    pause_from = now() + 2;
    pause_to = FAR;
    wait_cycles(edges_after);
  endtask

  task automatic resume_traffic();
    @(negedge clk);
    pause_to = now() + 2;
    wait_cycles(2);
  endtask

  // The symbol inputs are held idle around the write, so that no word or pilot meets the change.
  task automatic set_control(bit [31:0] value);
    bit was_driving;
    was_driving = driving;
    if (was_driving) pause_traffic(24);
    write_reg(ADDR_CONTROL, value);
    wait_cycles(12);
    if (was_driving) resume_traffic();
  endtask

  task automatic set_subcarrier(bit [31:0] value, bit [3:0] strobe = 4'hF);
    bit was_driving;
    was_driving = driving;
    if (was_driving) pause_traffic(24);
    write_reg(ADDR_SUBCARRIER, value, strobe);
    wait_cycles(12);
    if (was_driving) resume_traffic();
  endtask

  task automatic load_set(int set);
    run_command(1, set);
    wait_cycles(4);
  endtask

  // resets

  task automatic core_reset(int edges);
    @(negedge clk);
    rst_n = 0;
    repeat (edges) @(negedge clk);
    rst_n = 1;
  endtask

  // reset edges of chosen parity
  task automatic core_reset_on(int edges, int fall_parity, int rise_parity);
    longint fall;
    longint rise;
    @(negedge clk);
    fall = now() + 1;
    if (fall % 2 != fall_parity) fall++;
    rise = fall + edges;
    if (rise % 2 != rise_parity) rise++;
    to_edge(fall);
    rst_n = 0;
    to_edge(rise);
    rst_n = 1;
  endtask

  // s_axi_aresetn changes just after an s_axi_aclk edge, away from the access tasks' slots.
  task automatic axi_reset(int axi_edges);
    do @(negedge clk); while (s_axi_aclk !== 1'b1);
    s_axi_aresetn = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    repeat (axi_edges) begin
      @(negedge clk);
      @(negedge clk);
    end
    s_axi_aresetn = 1;
  endtask

  task automatic start_bench();
    stream_reset();
    for (int i = 0; i < 256; i++) bench_table[i] = hash4(seed, i, 600, 1);
    make_leakage();
    pattern_normal(512, 16);
    pattern_entries();
    rst_n = 0;
    s_axi_aresetn = 0;
    clocks_on = 1;
    wait_cycles(3);
    model.checks_on = 1;
    model.axi_checks_on = 1;
    wait_cycles(5);
    rst_n = 1;
    s_axi_aresetn = 1;
    wait_cycles(4);
  endtask

  task automatic start_traffic();
    @(negedge clk);
    driving = 1;
  endtask

  task automatic wait_aligned(int limit);
    int waited;
    waited = 0;
    while (!model.aligned && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check(model.aligned, "streams did not align");
  endtask

  task automatic expect_status(bit [3:0] mask, bit [3:0] value, string text);
    bit [31:0] read_value;
    status(read_value);
    check((read_value[3:0] & mask) == (value & mask),
          $sformatf("%s: STATUS %h, expected %b under mask %b", text, read_value, value, mask));
  endtask

  task automatic expect_refused(bit value, string text);
    bit [31:0] read_value;
    status(read_value);
    check(read_value[STATUS_REFUSED] == value && model.refused_flag == value,
          $sformatf("%s: STATUS %h, expected REFUSED %b", text, read_value, value));
  endtask

  // runs

  // power workload
  task automatic run_workload();
    longint skew [8];
    longint first_out;
    longint last_out;
    longint valid_words;
    longint in_edge;
    longint out_edge;
    int latest;
    bit [31:0] value;

    watchdog_edges = 16000;
    start_bench();
    data_mode = DATA_CHANNEL;
    pattern_normal(4096, 16);
    pattern_entries();
    write_pilot_table(0, 256);
    for (int t = 0; t < 8; t++) write_store_word(t, leak_word(t, 2));
    load_set(0);
    set_control(control_value(1, 0, 7, amplitude));

    latest = 0;
    for (int s = 0; s < 8; s++) begin
      skew[s] = (s * 5 + 3) % 13;
      if (skew[s] > skew[latest]) latest = s;
    end
    @(negedge clk);
    begin
      longint sof_edge [8];
      for (int s = 0; s < 8; s++) sof_edge[s] = now() + 40 + skew[s];
      seat_streams(sof_edge);
    end
    $display("FIGURE workload_from_ns %0d", longint'($realtime));
    start_traffic();

    // output pin measurement
    first_out = NEVER;
    last_out = NEVER;
    valid_words = 0;
    out_edge = NEVER;
    fork
      begin
        while (!failing) begin
          @(negedge clk);
          if (sym_out_valid === 8'hFF) begin
            if (first_out == NEVER) first_out = now();
            last_out = now();
            valid_words += 8;
            if (out_edge == NEVER && sym_out_sof[latest] === 1'b1) out_edge = now();
          end
        end
      end
    join_none

    for (int i = 0; i < 12; i++) begin
      wait_cycles(400);
      status(value);
    end
    wait_cycles(600);
    in_edge = sof_drive_edge[latest];
    pause_traffic(30);
    $display("FIGURE workload_to_ns %0d", longint'($realtime));
    disable fork;

    check(model.pilot_updates > 200, "workload: too few LMS updates");
    check(first_out != NEVER && out_edge != NEVER, "workload: no output");
    begin
      longint window;
      real per_lane;
      window = last_out - first_out + 1;
      per_lane = real'(valid_words) / real'(window);
      $display("FIGURE symbols_per_lane_cycle %0.3f", per_lane);
      $display("FIGURE latency_cycles %0d", out_edge - in_edge + 1);
      check(valid_words == 8 * window, "workload: output symbols fell short of 8 per lane per cycle");
      check(out_edge - in_edge + 1 <= 14, "workload: latency above 14 cycles");
      check(out_edge - in_edge + 1 == 10, "workload: latency differs from the interface's 10 cycles");
    end
  endtask

  // rst_n alone in mid-traffic (R3, R4, R5)
  task automatic run_reset_core();
    bit [31:0] value;
    bit [1:0] response;
    bit answered;
    longint expect_edge;

    watchdog_edges = 14000;
    start_bench();
    data_mode = DATA_CHANNEL;
    pattern_normal(512, 16);
    pattern_entries();
    write_pilot_table(0, 40);
    for (int t = 0; t < 8; t++) write_store_word(8 + t, leak_word(t, 1));
    for (int t = 0; t < 8; t++) write_store_word(16 + t, leak_word(t, 2));
    set_control(control_value(1, 0, 6, amplitude));
    stream_reset();
    for (int s = 0; s < 8; s++) position[s] = -20 - 3 * s;
    start_traffic();
    wait_aligned(700);
    wait_cycles(200);

    // R3: store read behind a load, one-edge rst_n pulses
    // The pulse reaches tile 3 in the cycle it takes a coefficient of the load, which the reset must
    // still clear. The first pulse falls between two s_axi_aclk edges, the second on one.
    for (int phase = 0; phase < 2; phase++) begin
      longint pulse;
      write_reg(ADDR_COMMAND, (1 << 8) | 1);
      pulse = model.load_w + 2 + 9 * 3 + ((phase == 0) ? 7 : 0);
      fork
        axi_read(COEF_BASE + 14'(16 * 9 + 4), value, response, answered);
        begin
          to_edge(pulse);
          rst_n = 0;
          @(negedge clk);
          rst_n = 1;
        end
      join
      check(!model.last_hs_write && model.last_hs_edge > model.load_hs_edge && model.last_hs_edge < pulse,
            "R3: the store read was not waiting behind the load at the reset");
      check(answered && response == SLVERR, "R3: the store read cut by rst_n did not end with SLVERR");

      // access right after the reset
      axi_read(COEF_BASE + 14'(16 * 17 + 8), value, response, answered);
      expect_edge = second_axi_edge_after(model.last_f_clear_edge);
      check(answered && response == OKAY, "read after rst_n: no OKAY response");
      check(model.last_hs_edge == expect_edge,
            $sformatf("R4: read after rst_n accepted at edge %0d, expected %0d", model.last_hs_edge, expect_edge));

      // every tile starts again from zero coefficients
      run_command(2, 3);
      for (int w = 24; w < 32; w++)
        for (int b = 0; b < 3; b++) begin
          read_reg(COEF_BASE + 14'(16 * w + 4 * b), value);
          check(value == 0, $sformatf("snapshot word %0d part %0d after rst_n is %h, expected zero", w, b, value));
        end
      wait_aligned(1200);
      wait_cycles(100);
      set_control(control_value(1, 0, 6, amplitude));
      wait_cycles(200);
    end

    // R4: read waiting, reset edges on s_axi_aclk
    fork
      core_reset_on(20, model.axi_edge_parity, model.axi_edge_parity);
      begin
        wait (rst_n == 0);
        wait_cycles(6);
        axi_read(ADDR_CONTROL, value, response, answered);
      end
    join
    expect_edge = second_axi_edge_after(model.last_f_clear_edge);
    check(answered && response == OKAY && value == CONTROL_RESET, "R4: waiting read not answered with the reset CONTROL");
    check(model.last_hs_edge == expect_edge,
          $sformatf("R4: waiting read accepted at edge %0d, expected %0d", model.last_hs_edge, expect_edge));
    wait_aligned(1200);
    wait_cycles(100);

    // R4: write waiting, reset edges between s_axi_aclk
    fork
      core_reset_on(30, 1 - model.axi_edge_parity, 1 - model.axi_edge_parity);
      begin
        wait (rst_n == 0);
        wait_cycles(5);
        write_reg(ADDR_CONTROL, control_value(1, 0, 5, amplitude));
      end
    join
    expect_edge = second_axi_edge_after(model.last_f_clear_edge);
    check(model.last_hs_edge == expect_edge,
          $sformatf("R4: waiting write accepted at edge %0d, expected %0d", model.last_hs_edge, expect_edge));
    wait_aligned(1200);
    wait_cycles(200);

    // read accepted at the first s_axi_aclk edge after rst_n falls between two such edges
    do @(negedge clk); while (s_axi_aclk !== 1'b1);
    rst_n = 0;
    fork
      axi_read(ADDR_ID, value, response, answered);
      begin
        wait_cycles(6);
        rst_n = 1;
      end
    join
    check(answered && response == SLVERR && model.last_hs_edge == model.last_f_set_edge + 1,
          "read accepted at the first s_axi_aclk edge after rst_n fell was not answered SLVERR");
    wait_aligned(1200);
    wait_cycles(100);

    // register read cut by rst_n
    fork
      axi_read(ADDR_ID, value, response, answered);
      begin
        wait (s_axi_arvalid == 1);
        @(negedge clk);
        rst_n = 0;
        wait_cycles(4);
        rst_n = 1;
      end
    join
    check(answered, "read accepted around rst_n got no response");
    wait_aligned(1200);
    load_set(2);
    set_control(control_value(1, 0, 6, amplitude));
    wait_cycles(300);
    check(model.cut_accesses >= 1, "no access was cut by rst_n");
  endtask

  // s_axi_aresetn alone in mid-traffic (R3)
  task automatic run_reset_axi();
    bit [31:0] value;
    bit [1:0] response;
    bit answered;
    longint dropped;
    longint aligned_events;

    watchdog_edges = 12000;
    start_bench();
    data_mode = DATA_CHANNEL;
    pattern_normal(512, 16);
    pattern_entries();
    write_pilot_table(0, 40);
    for (int t = 0; t < 8; t++) write_store_word(8 + t, leak_word(t, 1));
    set_control(control_value(1, 0, 6, amplitude));
    stream_reset();
    for (int s = 0; s < 8; s++) position[s] = -30 - 5 * (7 - s);
    start_traffic();
    wait_aligned(800);
    wait_cycles(100);
    aligned_events = model.align_events;

    // R3: store read behind a load dropped
    write_reg(ADDR_COMMAND, (1 << 8) | 1);
    dropped = model.dropped_accesses;
    fork
      axi_read(COEF_BASE + 14'(16 * 10 + 4), value, response, answered);
      begin
        wait (model.last_hs_edge > model.load_hs_edge && !model.last_hs_write);
        axi_reset(3);
      end
    join
    check(!answered, "R3: the dropped store read was answered");
    check(model.dropped_accesses == dropped + 1, "R3: no access was in flight at the AXI reset");

    // access right after the reset
    axi_read(COEF_BASE + 14'(16 * 11 + 8), value, response, answered);
    check(answered && response == OKAY && value == leak_word(3, 1)[95:64], "R3: read after the AXI reset got other data");
    check(model.last_hs_edge == model.last_axi_reset_edge + 4,
          $sformatf("read after the AXI reset accepted at edge %0d, expected %0d", model.last_hs_edge,
                    model.last_axi_reset_edge + 4));
    wait_not_busy();

    // register read dropped, then a write
    fork
      axi_read(ADDR_STATUS, value, response, answered);
      begin
        wait (s_axi_arvalid == 1);
        wait (s_axi_arvalid == 0);
        axi_reset(2);
      end
    join
    write_reg(ADDR_DUAL, 0);
    read_reg(ADDR_CONTROL, value);
    check(value == control_value(1, 0, 6, amplitude), "CONTROL changed by the AXI reset");

    // idle and long resets
    axi_reset(1);
    read_reg(ADDR_ID, value);
    axi_reset(40);
    read_reg(ADDR_STATUS, value);
    check(value[STATUS_ALIGNED] == 1, "alignment lost across the AXI reset");
    wait_cycles(400);
    check(model.align_events == aligned_events, "the datapath realigned during AXI resets");
    check(model.misalign_events == 0 && model.overflow_events == 0, "the AXI reset disturbed the datapath");
  endtask

  // rst_n released between the subcarriers' start-of-frame flags (R2, R5)
  task automatic run_reset_sof();
    longint q;
    longint sof_edge [8];
    longint aligns;
    longint flushes;

    watchdog_edges = 14000;
    start_bench();
    data_mode = DATA_RANDOM;
    pattern_normal(300, 16);
    pattern_entries();
    stream_reset();
    start_traffic();
    wait_cycles(400);

    for (int phase = 0; phase < 6; phase++) begin
      @(negedge clk);
      q = now() + 40;
      rst_n = 0;
      for (int s = 0; s < 8; s++) begin
        case (phase)
          0: sof_edge[s] = q - 10 + ((s * 7) % 21);
          1: sof_edge[s] = (s < 4) ? q : q + 1;
          2: sof_edge[s] = (s < 4) ? q - 1 : q + 1;
          3: sof_edge[s] = (s >= 4) ? q : q + 1;
          4: sof_edge[s] = (s >= 4) ? q - 1 : q + 1;
          default: sof_edge[s] = q + 1;
        endcase
      end
      if (phase == 0) begin
        sof_edge[3] = q - 5;
        sof_edge[5] = q + 5;
      end
      seat_streams(sof_edge);
      to_edge(q);
      rst_n = 1;
      aligns = model.align_events;
      flushes = model.silent_flushes;
      wait_cycles(250);
      if (phase < 5) begin
        check(model.align_events == aligns, $sformatf("R2 phase %0d: aligned in the frame cut by the reset", phase));
        check(!model.aligned, "R2: aligned without every start-of-frame");
      end else begin
        check(model.align_events == aligns + 1 && model.last_align_edge == q + 2,
              "R5: a start-of-frame at the first edge after reset did not align at once");
      end
      wait_cycles(120);
      check(model.aligned, $sformatf("R2 phase %0d: not aligned at the next frame", phase));
      if (phase < 5) check(model.silent_flushes > flushes, "R2: no FIFO was flushed");
      expect_status(4'b0011, 4'b0001, "R2: aligned and no overflow");
      wait_cycles(100);
    end
  endtask

  // skew of 0, 63 and 64 cycles between the first and last subcarrier (R1)
  task automatic run_skew();
    longint sof_edge [8];
    longint start;
    longint overflows;
    int skews [6];
    int late [6];

    watchdog_edges = 14000;
    // the late subcarrier: 8 spreads the others between the first and the last, so that
    // every FIFO is held at depth 63 and overflowed in some phase
    skews = '{0, 63, 63, 63, 64, 64};
    late = '{8, 8, 7, 0, 7, 0};
    start_bench();
    data_mode = DATA_RANDOM;
    pattern_normal(300, 16);
    pattern_entries();
    write_pilot_table(0, 20);
    stream_reset();
    start_traffic();

    foreach (skews[i]) begin
      core_reset(3);
      set_control(control_value(1, 0, 6, 20));
      @(negedge clk);
      start = now() + 30;
      overflows = model.overflow_events;
      for (int s = 0; s < 8; s++) begin
        if (late[i] == 8) sof_edge[s] = start + ((s == 7) ? skews[i] : (skews[i] * s) / 9);
        else sof_edge[s] = start + ((s == late[i]) ? skews[i] : 0);
      end
      seat_streams(sof_edge);
      if (skews[i] < 64) begin
        to_edge(start + skews[i] + 20);
        check(model.aligned && model.last_align_edge == start + skews[i] + 1,
              $sformatf("skew %0d: not aligned at the first frame", skews[i]));
        wait_cycles(400);
        expect_status(4'b0011, 4'b0001, $sformatf("skew %0d", skews[i]));
      end else begin
        to_edge(start + 200);
        expect_status(4'b0011, 4'b0000, "skew 64, first frame");
        to_edge(start + 300 + 64 + 12);
        expect_status(4'b0011, 4'b0010, "skew 64, second frame");
        check(model.overflow_events == overflows + 1, "skew 64: OVERFLOW not raised by the second frame");
        wait_cycles(100);
      end
    end
  endtask

  // a slip after alignment (R6)
  task automatic run_slip();
    longint misaligns;
    longint aligns;
    longint next_pilot;

    watchdog_edges = 12000;
    start_bench();
    data_mode = DATA_RANDOM;
    pattern_normal(400, 16);
    pattern_entries();
    write_pilot_table(0, 30);
    set_control(control_value(1, 0, 5, 16));
    stream_reset();
    for (int s = 0; s < 8; s++) position[s] = -10 - ((s * 3) % 17);
    start_traffic();
    wait_aligned(600);
    wait_cycles(150);

    // subcarrier 3 loses ten symbols
    @(negedge clk);
    misaligns = model.misalign_events;
    aligns = model.align_events;
    next_pilot = 16 - (position[3] % 16);
    drop_from[3] = now() + 1 + next_pilot + 4;
    drop_to[3] = drop_from[3] + 5;
    wait_cycles(40);
    check(model.misalign_events == misaligns + 1, "slip: MISALIGN not raised at the next pilot");
    check(!model.aligned, "slip: still aligned");
    expect_status(4'b0101, 4'b0100, "slip");
    write_reg(ADDR_STATUS, 32'h4);
    expect_status(4'b0100, 4'b0000, "MISALIGN after write-one-to-clear");
    wait_cycles(450);
    check(model.align_events == aligns + 1, "slip: no realignment at the next frame");
    expect_status(4'b0111, 4'b0001, "after the slip");

    // loss just ahead of a pilot, and a harmless stall
    @(negedge clk);
    next_pilot = 16 - (position[6] % 16);
    drop_from[6] = now() + next_pilot;
    drop_to[6] = drop_from[6] + 1;
    stall_from[1] = now() + 30;
    stall_to[1] = now() + 36;
    wait_cycles(60);
    check(model.misalign_events == misaligns + 2, "loss before a pilot: MISALIGN not raised");
    wait_cycles(450);
    check(model.aligned, "loss before a pilot: no realignment");
    wait_cycles(100);
    check(model.misalign_events == misaligns + 2, "a stall raised MISALIGN");

    // aligned FIFO overflow
    @(negedge clk);
    drop_from[2] = now() + 5;
    drop_to[2] = now() + 95;
    wait_cycles(100);
    check(model.overflow_events == 1, "silence: aligned FIFO overflow not flagged");
    expect_status(4'b0010, 4'b0010, "aligned overflow");
    write_reg(ADDR_STATUS, 32'h6);
    expect_status(4'b0110, 4'b0000, "flags after write-one-to-clear");
    wait_cycles(500);
    check(model.aligned, "silence: no realignment");
  endtask

  // registers and pass-through
  task automatic run_registers();
    bit [31:0] value;
    bit [1:0] response;
    bit answered;
    bit [13:0] unmapped [10];
    longint write_hs;
    longint read_hs;

    watchdog_edges = 14000;
    start_bench();

    // reset values
    read_reg(ADDR_ID, value);
    check(value == ID_VALUE, "ID");
    read_reg(ADDR_CONTROL, value);
    check(value == CONTROL_RESET, "CONTROL reset value");
    read_reg(ADDR_STATUS, value);
    check(value == 0, "STATUS reset value");
    read_reg(ADDR_COMMAND, value);
    check(value == 0, "COMMAND reads 0");
    read_reg(ADDR_DUAL, value);
    check(value == 0, "DUAL_PILOT_COUNT reset value");

    // CONTROL strobes and address bits 1:0
    write_reg(ADDR_CONTROL, 32'hFFFF_FFFF);
    read_reg(ADDR_CONTROL, value);
    check(value == CONTROL_MASK, "CONTROL writable bits");
    write_reg(ADDR_CONTROL, 32'h0000_0000, 4'b0001);
    write_reg(ADDR_CONTROL, 32'h0000_2A00, 4'b1100);
    read_reg(ADDR_CONTROL + 1, value);
    check(value == 32'h0000_3F00, "CONTROL byte strobes");
    write_reg(ADDR_CONTROL + 2, 32'h0000_2A51, 4'b0010);
    read_reg(ADDR_CONTROL + 3, value);
    check(value == 32'h0000_2A00, "CONTROL byte 1 strobe");
    write_reg(ADDR_CONTROL, 32'h0000_0051, 4'b0001);
    write_reg(ADDR_CONTROL, 32'h0000_1152, 4'b0000);
    read_reg(ADDR_CONTROL, value);
    check(value == 32'h0000_2A51, "CONTROL strobe patterns");

    // SUBCARRIER_CONTROL fields and strobes
    read_reg(ADDR_SUBCARRIER, value);
    check(value == 0, "SUBCARRIER_CONTROL reset value");
    write_reg(ADDR_SUBCARRIER, 32'hFFFF_FFFF);
    read_reg(ADDR_SUBCARRIER, value);
    check(value == SUBCARRIER_MASK, "SUBCARRIER_CONTROL writable bits");
    write_reg(ADDR_SUBCARRIER + 2, 32'h0000_0000, 4'b1100);
    read_reg(ADDR_SUBCARRIER + 1, value);
    check(value == 32'h0000_FFFF, "SUBCARRIER_CONTROL changed by strobes of bits 31:16");
    write_reg(ADDR_SUBCARRIER, 32'h0000_5AC3, 4'b0001);
    read_reg(ADDR_SUBCARRIER, value);
    check(value == 32'h0000_FFC3, "SUBCARRIER_CONTROL byte 0 strobe");
    write_reg(ADDR_SUBCARRIER + 3, 32'h0000_3C96, 4'b0010);
    read_reg(ADDR_SUBCARRIER + 2, value);
    check(value == 32'h0000_3CC3, "SUBCARRIER_CONTROL byte 1 strobe");
    write_reg(ADDR_SUBCARRIER, 32'h0000_0000, 4'b0000);
    read_reg(ADDR_SUBCARRIER, value);
    check(value == 32'h0000_3CC3, "SUBCARRIER_CONTROL written with no strobe");
    read_reg(ADDR_CONTROL, value);
    check(value == 32'h0000_2A51, "CONTROL changed by SUBCARRIER_CONTROL writes");
    write_reg(ADDR_CONTROL, 32'h0000_0000);
    read_reg(ADDR_SUBCARRIER, value);
    check(value == 32'h0000_3CC3, "SUBCARRIER_CONTROL changed by a CONTROL write");
    write_reg(ADDR_CONTROL, 32'h0000_2A51);

    // read-only and write-only
    write_reg(ADDR_ID, 32'h1234_5678);
    read_reg(ADDR_ID, value);
    check(value == ID_VALUE, "ID after a write");
    write_reg(ADDR_COMMAND, 32'h0000_0000, 4'hF, SLVERR);
    write_reg(ADDR_COMMAND, 32'h0000_0103, 4'hF, SLVERR);
    read_reg(ADDR_COMMAND, value);
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    read_reg(ADDR_STATUS, value);
    check(value == 0, "STATUS after writing ones while clear");

    // unmapped addresses
    unmapped = '{14'h001C, 14'h0018, 14'h0100, 14'h0FFC, 14'h1400, 14'h1800, 14'h1FFC, 14'h3000, 14'h3A50, 14'h3FFC};
    foreach (unmapped[i]) begin
      read_reg(unmapped[i], value, SLVERR);
      check(value == 0, $sformatf("unmapped read %h data %h", unmapped[i], value));
      write_reg(unmapped[i], 32'hDEAD_BEEF, 4'hF, SLVERR);
    end

    // pilot table
    for (int i = 0; i < 256; i++) write_reg(PILOT_BASE + 14'(4 * i), bench_table[i]);
    for (int i = 0; i < 256; i += 5) begin
      read_reg(PILOT_BASE + 14'(4 * i), value);
      check(value == bench_table[i], $sformatf("pilot entry %0d", i));
    end
    read_reg(PILOT_BASE + 14'(4 * 255), value);
    read_reg(PILOT_BASE + 14'(4 * 7 + 3), value);
    write_reg(PILOT_BASE + 14'(4 * 9), 32'h0BAD_0BAD, 4'b0111, SLVERR);
    write_reg(PILOT_BASE + 14'(4 * 9), 32'h0BAD_0BAD, 4'b0000, SLVERR);
    write_reg(PILOT_BASE + 14'(4 * 9), 32'h0BAD_0BAD, 4'b1000, SLVERR);
    read_reg(PILOT_BASE + 14'(4 * 9), value);
    check(value == bench_table[9], "pilot entry changed by a refused write");

    // holding register
    write_reg(COEF_BASE + 14'(16 * 5 + 0), 32'h1111_1111);
    write_reg(COEF_BASE + 14'(16 * 9 + 4), 32'h2222_2222);
    write_reg(COEF_BASE + 14'(16 * 100 + 8), 32'h3333_3333);
    write_reg(COEF_BASE + 14'(16 * 7 + 4), 32'h4444_4444, 4'b1110, SLVERR);
    write_reg(COEF_BASE + 14'(16 * 7 + 12), 32'h5555_5555);
    for (int b = 0; b < 4; b++) read_reg(COEF_BASE + 14'(16 * 7 + 4 * b), value);
    check(value == 32'h5555_5555, "store word 7 top");
    read_reg(COEF_BASE + 14'(16 * 7 + 4), value);
    check(value == 32'h2222_2222, "holding register not tied to an address");
    write_reg(COEF_BASE + 14'(16 * 255 + 12), 32'h6666_6666);
    read_reg(COEF_BASE + 14'(16 * 255 + 0), value);
    check(value == 32'h1111_1111, "holding register kept after a word write");
    write_reg(COEF_BASE + 14'(16 * 8 + 12), 32'h7777_7777, 4'b0111, SLVERR);
    read_reg(COEF_BASE + 14'(16 * 8 + 12), value);

    // store address bits
    for (int b = 0; b <= 8; b++) write_store_word((b == 8) ? 0 : (1 << b), {3{32'(hash4(seed, b, 700, 2))}}, 32'(b));
    for (int b = 0; b <= 8; b++)
      for (int part = 0; part < 4; part++) read_reg(COEF_BASE + 14'(16 * ((b == 8) ? 0 : (1 << b)) + 4 * part), value);

    // holding register and SUBCARRIER_CONTROL across resets
    write_reg(COEF_BASE + 14'(16 * 3 + 8), 32'h8888_8888);
    write_reg(ADDR_SUBCARRIER, 32'h0000_A55A);
    axi_reset(2);
    write_reg(COEF_BASE + 14'(16 * 11 + 12), 32'h9999_9999);
    read_reg(COEF_BASE + 14'(16 * 11 + 8), value);
    check(value == 32'h8888_8888, "holding register lost by the AXI reset");
    read_reg(ADDR_SUBCARRIER, value);
    check(value == 32'h0000_A55A, "SUBCARRIER_CONTROL changed by the AXI reset");
    core_reset(4);
    wait_cycles(4);
    write_reg(COEF_BASE + 14'(16 * 12 + 12), 32'hAAAA_AAAA);
    for (int b = 0; b < 3; b++) begin
      read_reg(COEF_BASE + 14'(16 * 12 + 4 * b), value);
      check(value == 0, "holding register not cleared by rst_n");
    end
    read_reg(ADDR_CONTROL, value);
    check(value == CONTROL_RESET, "CONTROL not reset by rst_n");
    read_reg(ADDR_SUBCARRIER, value);
    check(value == 0, "SUBCARRIER_CONTROL not reset by rst_n");

    // channel order
    axi_slot();
    s_axi_awaddr = ADDR_CONTROL;
    s_axi_awvalid = 1;
    s_axi_wdata = 32'h0000_1061;
    s_axi_wstrb = 4'hF;
    repeat (4) axi_slot();
    check(s_axi_awvalid == 1, "AW accepted without W");
    s_axi_wvalid = 1;
    while (!(s_axi_awready && s_axi_wready)) axi_slot();
    @(negedge clk);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    do axi_slot(); while (!s_axi_bvalid);
    axi_slot();
    fork
      axi_read(ADDR_CONTROL, value, response, answered);
      write_reg(ADDR_DUAL, 0);
      begin
        wait (model.last_hs_edge > now() - 2 && !model.last_hs_write);
        read_hs = model.last_hs_edge;
      end
    join
    write_hs = model.last_hs_edge;
    check(model.last_hs_write && read_hs < write_hs, "a read and a write waiting together: the read was not taken first");
    check(value == 32'h0000_1061, "CONTROL after AW before W");

    // response backpressure
    s_axi_bready = 0;
    fork
      write_reg(ADDR_CONTROL, 32'h0000_1040);
      begin
        wait (s_axi_bvalid == 1);
        wait_cycles(9);
        s_axi_bready = 1;
      end
    join
    s_axi_rready = 0;
    fork
      read_reg(ADDR_ID, value);
      begin
        wait (s_axi_rvalid == 1);
        wait_cycles(7);
        s_axi_rready = 1;
      end
    join

    // sticky flags and dual pilot count
    data_mode = DATA_RANDOM;
    pattern_normal(512, 16);
    pattern_fill(0, 100, 400, 1, 2'b11);
    pattern_fill(1, 100, 400, 1, 2'b11);
    pattern_entries();
    stream_reset();
    start_traffic();
    wait_aligned(600);
    wait_cycles(450);
    read_reg(ADDR_DUAL, value);
    check(value == 300, $sformatf("DUAL_PILOT_COUNT %0d after 300 cycles with both pilots", value));
    write_reg(ADDR_DUAL, 32'h0, 4'b0010);
    read_reg(ADDR_DUAL, value);
    check(value == 0, "DUAL_PILOT_COUNT cleared by a write with one strobe");
    @(negedge clk);
    drop_from[4] = now() + 3;
    drop_to[4] = now() + 5;
    wait_cycles(120);
    @(negedge clk);
    drop_from[1] = now() + 3;
    drop_to[1] = now() + 120;
    wait_cycles(160);
    expect_status(4'b0110, 4'b0110, "both sticky flags");
    write_reg(ADDR_STATUS, 32'h2);
    expect_status(4'b0110, 4'b0100, "OVERFLOW cleared alone");
    write_reg(ADDR_STATUS, 32'h4);
    expect_status(4'b0110, 4'b0000, "MISALIGN cleared");

    // walking one through both resets
    tx_walking_one = 1;
    wait_cycles(100);
    core_reset(7);
    wait_cycles(100);
    axi_reset(5);
    wait_cycles(320);
    tx_walking_one = 0;
    wait_cycles(20);
  endtask

  // resource conflicts
  task automatic run_conflicts();
    bit [31:0] value;
    longint burst_drive;
    longint burst_read_end;
    longint loads_before;

    watchdog_edges = 16000;
    start_bench();
    data_mode = DATA_CHANNEL;
    pattern_normal(512, 16);
    pattern_fill(0, 160, 224, 1, 2'b01);
    pattern_fill(1, 160, 224, 1, 2'b01);
    pattern_entries();
    write_pilot_table(0, 256);
    for (int t = 0; t < 8; t++) write_store_word(16 + t, leak_word(t, 1));
    for (int t = 0; t < 8; t++) write_store_word(24 + t, leak_word(t, 2));
    for (int t = 0; t < 8; t++) write_store_word(32 + t, leak_word(t, 3));
    for (int t = 0; t < 8; t++) write_store_word(40 + t, leak_word(7 - t, 1));
    set_control(control_value(1, 0, 6, amplitude));
    stream_reset();
    start_traffic();
    wait_aligned(700);

    // pilot table against the sequencer
    $display("conflicts: pilot table against the sequencer");
    @(negedge clk);
    burst_drive = now() + 1 + (160 - position[7] % 512 + 512) % 512;
    burst_read_end = burst_drive + 63 + 4 + 1;
    to_edge(burst_drive + 10);
    write_reg(PILOT_BASE + 14'(4 * 200), 32'h5A5A_A5A5);
    $display("conflicts: pilot burst driven from edge %0d, write accepted at %0d, answered at %0d",
             burst_drive, model.last_hs_edge, model.last_resp_edge);
    check(model.last_resp_edge > burst_read_end,
          $sformatf("pilot table write answered at edge %0d, inside the run of pilot reads ending at %0d",
                    model.last_resp_edge, burst_read_end));
    read_reg(PILOT_BASE + 14'(4 * 200), value);
    check(value == 32'h5A5A_A5A5, "pilot entry 200 after the waiting write");
    to_edge(burst_drive + 512 + 10);
    read_reg(PILOT_BASE + 14'(4 * 201), value);
    check(model.last_resp_edge > burst_read_end + 512, "pilot table read answered inside a run of pilot reads");
    // write after the entry's use in this frame
    write_reg(PILOT_BASE + 14'(4 * 2), ~bench_table[2]);
    bench_table[2] = ~bench_table[2];
    wait_cycles(600);

    // store access against a command
    $display("conflicts: coefficient store against commands");
    write_reg(ADDR_COMMAND, (2 << 8) | 1);
    read_reg(COEF_BASE + 14'(16 * 17 + 4), value);
    check(value == leak_word(1, 1)[63:32], "store read behind a load");
    wait_not_busy();
    write_reg(ADDR_COMMAND, (5 << 8) | 2);
    write_store_word(40, 96'h0123_4567_89AB_CDEF_0F1E_2D3C, 32'hFFFF_0000);
    wait_not_busy();
    for (int b = 0; b < 4; b++) read_reg(COEF_BASE + 14'(16 * 40 + 4 * b), value);
    check(value == 32'hFFFF_0000, "store word written behind a snapshot lost to it");
    for (int w = 41; w < 48; w++)
      for (int b = 0; b < 4; b++) read_reg(COEF_BASE + 14'(16 * w + 4 * b), value);

    // command while another runs
    write_reg(ADDR_COMMAND, (3 << 8) | 1);
    write_reg(ADDR_COMMAND, (4 << 8) | 2, 4'hF, SLVERR);
    wait_not_busy();
    for (int b = 0; b < 4; b++) read_reg(COEF_BASE + 14'(16 * 32 + 4 * b), value);
    wait_cycles(60);

    // load against LMS updates in flight
    // A pilot in every cycle leaves updates in flight for every coefficient as it is loaded, and random
    // symbols make those updates large.
    $display("conflicts: load against LMS updates");
    data_mode = DATA_RANDOM;
    pattern_fill(0, 0, 512, 1, 2'b01);
    pattern_fill(1, 0, 512, 1, 2'b01);
    pattern_entries();
    set_control(control_value(1, 0, 9, amplitude));
    wait_cycles(40);
    loads_before = model.loads_in_traffic;
    write_reg(ADDR_COMMAND, (3 << 8) | 1);
    wait_not_busy();
    check(model.loads_in_traffic == loads_before + 64,
          $sformatf("load against LMS: %0d of 64 coefficients met updates in flight",
                    model.loads_in_traffic - loads_before));
    wait_cycles(60);
    write_reg(ADDR_COMMAND, (7 << 8) | 2);
    wait_not_busy();
    for (int w = 56; w < 64; w++)
      for (int b = 0; b < 4; b++) read_reg(COEF_BASE + 14'(16 * w + 4 * b), value);
    data_mode = DATA_CHANNEL;
    set_control(control_value(1, 0, 6, amplitude));

    // snapshot against LMS updates
    $display("conflicts: snapshot against LMS updates");
    pattern_normal(512, 2);
    pattern_entries();
    wait_cycles(80);
    write_reg(ADDR_COMMAND, (6 << 8) | 2);
    wait_not_busy();
    for (int w = 48; w < 56; w++)
      for (int b = 0; b < 4; b++) read_reg(COEF_BASE + 14'(16 * w + 4 * b), value);

    // CONTROL during adaptation
    $display("conflicts: CONTROL during adaptation");
    pattern_normal(512, 64);
    pattern_entries();
    wait_cycles(200);
    @(negedge clk);
    while (model.last_pilot_entry_edge != now() - 16) @(negedge clk);
    write_reg(ADDR_CONTROL, control_value(1, 0, 9, amplitude));
    wait_cycles(200);
    write_reg(ADDR_CONTROL, control_value(1, 1, 9, amplitude));
    wait_cycles(60);
    write_reg(ADDR_CONTROL, control_value(1, 0, 9, amplitude));
    wait_cycles(300);
  endtask

  // pilot cases and step sizes
  task automatic run_pilots();
    bit [31:0] value;
    longint duals;

    watchdog_edges = 16000;
    start_bench();
    pattern_normal(640, 16);
    for (int parity = 0; parity < 2; parity++) begin
      pattern_fill(parity, 96, 128, 1, 2'b01);
      pattern_fill(parity, 128, 144, 1, 2'b11);
      pattern_fill(parity, 150, 183, 16, 2'b10);
      pattern_fill(parity, 190, 191, 1, 2'b11);
      pattern_fill(parity, 191, 192, 1, 2'b10);
      pattern_fill(parity, 200, 500, 1, 2'b01);
    end
    pattern_sof_pilot[1] = 0;
    pattern_fill(1, 5, 6, 1, 2'b01);
    pattern_entries();
    write_pilot_table(0, 256);
    stream_reset();
    for (int s = 0; s < 8; s++) position[s] = -20 - ((s * 5) % 11);

    for (int k = 4; k <= 11; k++) begin
      data_mode = (k % 2 == 0) ? DATA_RANDOM : DATA_CHANNEL;
      set_control(control_value(1, 0, k, (k % 2 == 0) ? 24 : amplitude));
      if (k == 4) begin
        start_traffic();
        wait_aligned(300);
      end
      duals = model.dual_count;
      wait_cycles(660);
      read_reg(ADDR_DUAL, value);
      check(model.dual_count > duals, "no pilots on both lanes were counted");
    end
    check(model.pilot_updates > 8 * 300, "pilot run: too few updates");
  endtask

  // LMS convergence from a seed set
  task automatic run_converge();
    bit [31:0] value;
    longint early;
    longint late;
    int count;
    int worst;

    watchdog_edges = 16000;
    start_bench();
    data_mode = DATA_CHANNEL;
    pattern_normal(1024, 16);
    pattern_entries();
    write_pilot_table(0, 64);
    for (int t = 0; t < 8; t++) write_store_word(40 + t, leak_word(t, -2));
    run_command(1, 5);
    set_control(control_value(1, 0, 4, amplitude));
    stream_reset();
    for (int s = 0; s < 8; s++) position[s] = -20 - ((s * 9) % 23);
    start_traffic();
    wait_aligned(800);
    wait_cycles(6000);
    pause_traffic(30);

    count = model.pilot_error_sum.size();
    check(count > 300, "converge: too few pilots");
    early = 0;
    late = 0;
    for (int i = 0; i < 30; i++) begin
      early += model.pilot_error_sum[i];
      late += model.pilot_error_sum[count - 1 - i];
    end
    $display("converge: pilot error power %0d over the first 30 pilots, %0d over the last 30", early, late);
    check(late * 3 < early, "converge: the pilot error did not fall");

    run_command(2, 7);
    worst = 0;
    for (int t = 0; t < 8; t++) begin
      bit [95:0] coefs;
      for (int b = 0; b < 3; b++) begin
        read_reg(COEF_BASE + 14'(16 * (56 + t) + 4 * b), value);
        coefs[32*b +: 32] = value;
      end
      for (int j = 0; j < 8; j++) begin
        int miss_re;
        int miss_im;
        miss_re = coef_re(coefs[12*j +: 12]) - leak[t][2*j];
        miss_im = coef_im(coefs[12*j +: 12]) - leak[t][2*j+1];
        if (miss_re < 0) miss_re = -miss_re;
        if (miss_im < 0) miss_im = -miss_im;
        if (miss_re > worst) worst = miss_re;
        if (miss_im > worst) worst = miss_im;
      end
    end
    $display("converge: largest coefficient error %0d LSB", worst);
    check(worst <= 4, "converge: snapshot coefficients far from the channel's leakage");
  endtask

  // per-subcarrier hold and bypass

  task automatic snapshot_set(int set, output bit [95:0] coefs [8]);
    bit [31:0] value;
    run_command(2, set);
    for (int t = 0; t < 8; t++)
      for (int b = 0; b < 3; b++) begin
        read_reg(COEF_BASE + 14'(16 * (8 * set + t) + 4 * b), value);
        coefs[t][32*b +: 32] = value;
      end
  endtask

  // largest distance in LSB between a tile's coefficients and the channel's leakage
  function automatic int leak_distance(bit [95:0] coefs, int tile);
    int worst;
    worst = 0;
    for (int j = 0; j < 8; j++) begin
      int miss_re;
      int miss_im;
      miss_re = coef_re(coefs[12*j +: 12]) - leak[tile][2*j];
      miss_im = coef_im(coefs[12*j +: 12]) - leak[tile][2*j+1];
      if (miss_re < 0) miss_re = -miss_re;
      if (miss_im < 0) miss_im = -miss_im;
      if (miss_re > worst) worst = miss_re;
      if (miss_im > worst) worst = miss_im;
    end
    return worst;
  endfunction

  // The bypass of every listed tile must switch exactly at tile input step at: words that tell the two
  // values apart use the old one before it and the new one from it on, and some do on both sides.
  task automatic check_switch(bit [7:0] tiles, longint at, string text);
    longint last_old;
    longint first_new;
    last_old = NEVER;
    first_new = FAR;
    for (int t = 0; t < 8; t++) begin
      if (!tiles[t]) continue;
      check(model.bypass_last_old[t] < at && model.bypass_first_new[t] >= at,
            $sformatf("%s: tile %0d switched bypass after the word at %0d and before the one at %0d, expected at %0d",
                      text, t, model.bypass_last_old[t], model.bypass_first_new[t], at));
      if (model.bypass_last_old[t] > last_old) last_old = model.bypass_last_old[t];
      if (model.bypass_first_new[t] < first_new) first_new = model.bypass_first_new[t];
    end
    check(last_old == at - 1 && first_new == at,
          $sformatf("%s: no words tell the bypass values apart around step %0d (%0d, %0d)", text, at, last_old, first_new));
  endtask

  // one tile held and bypassed while the other seven adapt
  task automatic run_subcarrier_hold();
    localparam int HELD = 3;
    localparam int LATER = 5;
    bit [95:0] seeds [8];
    bit [95:0] first [8];
    bit [95:0] second [8];
    bit [95:0] third [8];
    longint updates [8];
    longint bypassed [8];
    longint switch_step;

    watchdog_edges = 16000;
    start_bench();
    data_mode = DATA_CHANNEL;
    pattern_normal(256, 4);
    pattern_entries();
    write_pilot_table(0, 64);
    for (int t = 0; t < 8; t++) begin
      seeds[t] = leak_word(t, -2);
      write_store_word(40 + t, seeds[t]);
    end
    run_command(1, 5);
    set_control(control_value(1, 0, 5, amplitude));
    write_reg(ADDR_SUBCARRIER, subcarrier_value(8'h01 << HELD, 8'h01 << HELD));
    stream_reset();
    for (int s = 0; s < 8; s++) position[s] = -20 - ((s * 9) % 23);
    start_traffic();
    wait_aligned(800);

    // the seven others converge, the held tile keeps its seeds and passes its symbols through
    wait_cycles(1200);
    snapshot_set(6, first);
    wait_cycles(1200);
    snapshot_set(7, second);
    for (int t = 0; t < 8; t++) begin
      updates[t] = model.tile_updates[t];
      bypassed[t] = model.bypass_words[t];
      $display("subcarrier_hold: tile %0d, %0d updates, %0d words bypassed, %0d LSB from the leakage", t,
               updates[t], bypassed[t], leak_distance(second[t], t));
      if (t == HELD) begin
        check(first[t] == seeds[t] && second[t] == seeds[t],
              $sformatf("hold: held tile %0d coefficients %h and %h, expected the seeds %h", t, first[t], second[t],
                        seeds[t]));
        check(updates[t] == 0 && bypassed[t] > 2000, "hold: the held tile adapted or was not bypassed");
      end else begin
        check(second[t] != seeds[t] && leak_distance(second[t], t) <= 4,
              $sformatf("hold: tile %0d did not converge beside the held tile", t));
        check(updates[t] > 400 && bypassed[t] == 0, $sformatf("hold: tile %0d did not adapt, or was bypassed", t));
      end
    end
    check(leak_distance(second[HELD], HELD) > 4, "hold: the seeds of the held tile are already near the leakage");

    // bypass moves from the held tile to another in one byte write while symbols flow
    write_reg(ADDR_SUBCARRIER + 1, subcarrier_value(8'h00, 8'h01 << LATER), 4'b0010);
    wait_cycles(40);
    switch_step = model.bypass_first_new[HELD];
    if (model.bypass_first_new[LATER] < switch_step) switch_step = model.bypass_first_new[LATER];
    check_switch((8'h01 << HELD) | (8'h01 << LATER), switch_step, "hold, one byte write");
    wait_cycles(600);
    check(model.tile_updates[HELD] == updates[HELD], "hold: the held tile adapted without its bypass");
    check(model.tile_updates[LATER] > updates[LATER], "hold: a bypassed tile stopped adapting");

    // release: the held tile adapts from its seeds, and the bypassed one shows its coefficients again
    set_subcarrier(0);
    wait_cycles(1200);
    snapshot_set(8, third);
    check(third[HELD] != seeds[HELD] && leak_distance(third[HELD], HELD) < leak_distance(seeds[HELD], HELD),
          "hold: the released tile did not adapt");
    check(leak_distance(third[LATER], LATER) <= 4, "hold: the tile that was bypassed lost its convergence");
    check(model.tile_updates[HELD] > updates[HELD], "hold: no updates after the release");
  endtask

  // HOLD and BYPASS changed while symbols flow, each switch at the cycle of a CONTROL.BYPASS change
  task automatic run_subcarrier_live();
    bit [31:0] value;
    bit [15:0] masks;
    bit control_bypass;
    longint offset;
    longint held_updates [8];
    bit [31:0] data [10];
    bit [3:0] strobe [10];
    bit [1:0] target [10];

    watchdog_edges = 12000;
    start_bench();
    data_mode = DATA_RANDOM;
    pattern_normal(512, 64);
    pattern_entries();
    write_pilot_table(0, 8);
    for (int t = 0; t < 8; t++) write_store_word(t, leak_word(t, -2));
    load_set(0);
    set_control(control_value(1, 0, 4, amplitude));
    stream_reset();
    for (int s = 0; s < 8; s++) position[s] = -20 - ((s * 5) % 13);
    start_traffic();
    wait_aligned(700);
    wait_cycles(100);

    // target 0 writes SUBCARRIER_CONTROL at address offset i % 4, 1 and 2 set and clear CONTROL.BYPASS
    data = '{32'h0000_2400, 32'h0000_0081, 32'h5A3C_5A3C, 32'hFFFF_0000, 32'h0, 32'h0000_C300, 32'h0,
             32'h0000_0000, 32'h0000_00FF, 32'h0000_0000};
    strobe = '{4'b0010, 4'b0001, 4'b0011, 4'b1100, 4'h0, 4'b0010, 4'h0, 4'b1111, 4'b0001, 4'b0001};
    target = '{0, 0, 0, 0, 1, 0, 2, 0, 0, 0};
    masks = 0;
    control_bypass = 0;
    offset = NEVER;
    for (int i = -2; i < 10; i++) begin
      bit [15:0] next_masks;
      bit next_bypass;
      longint hs;
      int kind;
      kind = (i < 0) ? 3 + i : target[i];
      next_masks = masks;
      next_bypass = control_bypass;
      if (kind == 0) next_masks = (masks & ~strobe_mask(strobe[i])) | (data[i] & strobe_mask(strobe[i]));
      else next_bypass = kind == 1;

      // between two pilots, so that a change of HOLD meets none
      @(negedge clk);
      while (model.last_pilot_entry_edge != now() - 16) @(negedge clk);
      if (kind == 0) write_reg(ADDR_SUBCARRIER + 14'(i % 4), data[i], strobe[i]);
      else write_reg(ADDR_CONTROL, control_value(1, next_bypass, 4, amplitude));
      hs = model.last_hs_edge;
      for (int t = 0; t < 8; t++) held_updates[t] = model.tile_updates[t];
      wait_cycles(40);

      // the calibration step gives the offset that every later switch must keep
      if (offset == NEVER) begin
        offset = FAR;
        for (int t = 0; t < 8; t++)
          if (model.bypass_first_new[t] - hs < offset) offset = model.bypass_first_new[t] - hs;
        $display("subcarrier_live: CONTROL.BYPASS written at edge %0d, first word with the new value at the outputs after edge %0d",
                 hs, hs + offset + 5);
        check(offset + 5 >= 3 && offset + 5 <= 11,
              $sformatf("live: the bypass switched %0d edges after the handshake, outside the window", offset + 5));
      end
      begin
        bit [7:0] changed;
        for (int t = 0; t < 8; t++) begin
          changed[t] = (control_bypass | masks[8 + t]) != (next_bypass | next_masks[8 + t]);
          check((model.bypass_change_edge[t] == hs) == changed[t],
                $sformatf("live step %0d: tile %0d bypass change %0d, expected %0d", i, t,
                          model.bypass_change_edge[t] == hs, changed[t]));
        end
        if (changed != 0) check_switch(changed, hs + offset, $sformatf("live step %0d", i));
      end
      masks = next_masks;
      control_bypass = next_bypass;
      read_reg(ADDR_SUBCARRIER + 14'((i + 2) % 4), value);
      check(value == {16'b0, masks}, $sformatf("live step %0d: SUBCARRIER_CONTROL %h, expected %h", i, value, masks));

      // two pilots under the new masks
      wait_cycles(100);
      for (int t = 0; t < 8; t++)
        check((model.tile_updates[t] > held_updates[t]) == !masks[t],
              $sformatf("live step %0d: tile %0d adapted with HOLD %0d", i, t, masks[t]));
    end
  endtask

  // refused-command flag (release 2.1, M3)
  task automatic run_refused();
    bit [31:0] value;
    bit [31:0] read_value;
    bit [1:0] read_response;
    bit read_answered;
    bit [1:0] write_response;
    bit write_answered;
    longint read_hs;
    longint write_hs;
    longint expect_edge;

    watchdog_edges = 9000;
    start_bench();
    for (int t = 0; t < 8; t++) write_store_word(8 + t, leak_word(t, 1));
    expect_refused(0, "after reset");

    // other error responses
    write_reg(14'h0018, 32'h0000_0003, 4'hF, SLVERR);
    read_reg(14'h001C, value, SLVERR);
    write_reg(PILOT_BASE + 14'h0010, 32'h0000_0003, 4'b0111, SLVERR);
    write_reg(COEF_BASE + 14'h000C, 32'h0000_0003, 4'b0001, SLVERR);
    expect_refused(0, "SLVERR of another address");

    // unknown operations, and the clear
    for (int op = 0; op < 4; op += 3) begin
      write_reg(ADDR_COMMAND, (1 << 8) | op, 4'hF, SLVERR);
      expect_refused(1, $sformatf("operation %0d", op));
      expect_refused(1, "second read");
      write_reg(ADDR_STATUS, 32'hFFFF_FFEF);
      expect_refused(1, "STATUS write with bit 4 clear");
      write_reg(ADDR_DUAL, 32'h0000_0010);
      write_reg(ADDR_ID, 32'h0000_0010);
      write_reg(ADDR_SUBCARRIER, 32'h0000_0010);
      write_reg(ADDR_SUBCARRIER, 32'h0000_0000);
      expect_refused(1, "bit 4 written to other registers");
      write_reg(ADDR_STATUS, 32'h0000_0010, (op == 0) ? 4'h0 : 4'hF);
      expect_refused(0, "write-one-to-clear");
    end
    write_reg(ADDR_COMMAND, 32'h0000_0003, 4'h0, SLVERR);
    expect_refused(1, "unknown operation without strobes");
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    expect_refused(0, "STATUS written with ones");

    // accepted commands
    run_command(1, 1);
    expect_refused(0, "accepted load");
    run_command(2, 3);
    expect_refused(0, "accepted snapshot");

    // commands while BUSY
    write_reg(ADDR_COMMAND, (1 << 8) | 1);
    write_reg(ADDR_COMMAND, (2 << 8) | 2, 4'hF, SLVERR);
    status(value);
    check(value[STATUS_BUSY] && value[STATUS_REFUSED], $sformatf("snapshot during a load: STATUS %h", value));
    wait_not_busy();
    expect_refused(1, "after the load ended");
    run_command(1, 1);
    expect_refused(1, "accepted load with the flag set");
    write_reg(ADDR_STATUS, 32'h0000_0010);
    write_reg(ADDR_COMMAND, (4 << 8) | 2);
    write_reg(ADDR_COMMAND, (1 << 8) | 1, 4'hF, SLVERR);
    expect_refused(1, "load during a snapshot");
    wait_not_busy();
    write_reg(ADDR_STATUS, 32'h0000_0010);
    expect_refused(0, "cleared after the snapshot");

    // s_axi_aresetn alone, then a refusal at the first edge after it
    write_reg(ADDR_COMMAND, 32'h0000_0003, 4'hF, SLVERR);
    axi_reset(3);
    expect_refused(1, "after s_axi_aresetn alone");
    write_reg(ADDR_STATUS, 32'h0000_0010);
    axi_reset(2);
    write_reg(ADDR_COMMAND, 32'h0000_0003, 4'hF, SLVERR);
    check(model.last_hs_write && model.last_hs_edge == model.last_axi_reset_edge + 4,
          $sformatf("refusal after s_axi_aresetn accepted at edge %0d, expected %0d", model.last_hs_edge,
                    model.last_axi_reset_edge + 4));
    expect_refused(1, "refusal right after s_axi_aresetn");

    // rst_n alone, then a refusal at the first edge after it, reset edges on and between s_axi_aclk edges
    core_reset(4);
    expect_refused(0, "after rst_n alone");
    for (int phase = 0; phase < 2; phase++) begin
      write_reg(ADDR_COMMAND, 32'h0000_0000, 4'hF, SLVERR);
      core_reset_on(9, (phase == 0) ? model.axi_edge_parity : 1 - model.axi_edge_parity,
                    (phase == 0) ? model.axi_edge_parity : 1 - model.axi_edge_parity);
      write_reg(ADDR_COMMAND, (2 << 8) | 3, 4'hF, SLVERR);
      expect_edge = second_axi_edge_after(model.last_f_clear_edge);
      check(model.last_hs_write && model.last_hs_edge == expect_edge,
            $sformatf("refusal after rst_n accepted at edge %0d, expected %0d", model.last_hs_edge, expect_edge));
      expect_refused(1, "refusal right after rst_n");
    end
    core_reset(2);
    expect_refused(0, "after a short rst_n");

    // M3: a read waiting with a refused write is taken first and sees the flag clear
    fork
      axi_read(ADDR_STATUS, read_value, read_response, read_answered);
      axi_write(ADDR_COMMAND, 32'h0000_0103, 4'hF, write_response, write_answered);
      begin
        wait (model.last_hs_edge > now() - 2 && !model.last_hs_write);
        read_hs = model.last_hs_edge;
      end
    join
    write_hs = model.last_hs_edge;
    check(model.last_hs_write && read_hs < write_hs, "M3: the read was not taken ahead of the waiting write");
    check(read_answered && read_response == OKAY && read_value[STATUS_REFUSED] == 0,
          $sformatf("M3: STATUS read ahead of the refused write %h, expected REFUSED 0", read_value));
    check(write_answered && write_response == SLVERR, "M3: the waiting COMMAND write was not refused");
    expect_refused(1, "M3: read after the refused write");

    // the same with a write while BUSY
    write_reg(ADDR_STATUS, 32'h0000_0010);
    write_reg(ADDR_COMMAND, (1 << 8) | 1);
    fork
      axi_read(ADDR_STATUS, read_value, read_response, read_answered);
      axi_write(ADDR_COMMAND, (1 << 8) | 1, 4'hF, write_response, write_answered);
    join
    check(read_value[STATUS_BUSY] && !read_value[STATUS_REFUSED] && write_response == SLVERR,
          $sformatf("M3 while BUSY: STATUS %h ahead of a write answered %b", read_value, write_response));
    expect_refused(1, "M3 while BUSY: read after the refused write");
    wait_not_busy();

    // a read waiting with the clearing write still sees the flag
    fork
      axi_read(ADDR_STATUS, read_value, read_response, read_answered);
      axi_write(ADDR_STATUS, 32'h0000_0010, 4'hF, write_response, write_answered);
    join
    check(read_value[STATUS_REFUSED] && write_response == OKAY,
          $sformatf("STATUS %h read ahead of the clearing write, expected REFUSED 1", read_value));
    expect_refused(0, "after the clearing write");
    check(model.refusals == 13 && model.refused_reads >= 12,
          $sformatf("%0d refusals and %0d reads with REFUSED set", model.refusals, model.refused_reads));
  endtask

  // reference model vectors
  task automatic run_model();
    string folder;
    int file;
    bit [415:0] line;
    bit [407:0] expected [$];
    bit [31:0] setup [321];
    int lines;
    int matched;

    watchdog_edges = 200000;
    folder = "tests/cases/model";
    file = $fopen({folder, "/setup.hex"}, "r");
    if (file == 0) begin
      finish_fail({"model vectors not found: ", folder, "/setup.hex"});
      return;
    end
    lines = 0;
    while (lines < 321 && $fscanf(file, "%h", setup[lines]) == 1) lines++;
    $fclose(file);
    if (lines != 321) finish_fail($sformatf("setup.hex has %0d values, expected 321", lines));
    file = $fopen({folder, "/stimulus.hex"}, "r");
    if (file == 0) finish_fail("model vectors not found: stimulus.hex");
    while ($fscanf(file, "%h", line) == 1) replay_inputs.push_back(line);
    $fclose(file);
    file = $fopen({folder, "/expected.hex"}, "r");
    if (file == 0) finish_fail("model vectors not found: expected.hex");
    begin
      bit [407:0] output_line;
      while ($fscanf(file, "%h", output_line) == 1) expected.push_back(output_line);
    end
    $fclose(file);
    if (replay_inputs.size() == 0 || expected.size() == 0) finish_fail("model vectors are empty");
    watchdog_edges = 20000 + 4 * replay_inputs.size();

    start_bench();
    for (int i = 0; i < 256; i++) write_reg(PILOT_BASE + 14'(4 * i), setup[i]);
    for (int t = 0; t < 8; t++) begin
      bit [95:0] word;
      for (int j = 0; j < 8; j++) word[12*j +: 12] = setup[257 + 8*t + j][11:0];
      write_store_word(t, word);
    end
    run_command(1, 0);
    write_reg(ADDR_CONTROL, setup[256]);
    wait_cycles(8);

    matched = 0;
    @(negedge clk);
    replay = 1;
    fork
      begin
        while (!failing) begin
          @(posedge clk);
          if (sym_out_valid === 8'hFF) begin
            if (matched >= expected.size()) begin
              check(0, "more output words than expected.hex holds");
            end else if ({sym_out_sof, sym_out_pilot, sym_out_data} !== expected[matched]) begin
              check(0, $sformatf("model vector %0d: output %h, expected %h", matched,
                                 {sym_out_sof, sym_out_pilot, sym_out_data}, expected[matched]));
            end
            matched++;
          end else if (sym_out_valid !== 8'h00) begin
            check(0, $sformatf("partial sym_out_valid %b", sym_out_valid));
          end
        end
      end
    join_none
    while (replay_index < replay_inputs.size()) @(negedge clk);
    wait_cycles(40);
    disable fork;
    check(matched == expected.size(), $sformatf("%0d output words, expected.hex holds %0d", matched, expected.size()));
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": run_workload();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_sof": run_reset_sof();
      "skew": run_skew();
      "slip": run_slip();
      "registers": run_registers();
      "conflicts": run_conflicts();
      "pilots": run_pilots();
      "converge": run_converge();
      "model": run_model();
      "subcarrier_hold": run_subcarrier_hold();
      "subcarrier_live": run_subcarrier_live();
      "subcarrier": begin
        run_subcarrier_hold();
        driving = 0;
        wait_cycles(40);
        run_subcarrier_live();
      end
      "refused": run_refused();
      default: finish_fail({"unknown test ", name});
    endcase
  endtask

  // +then names a second test, run after the first in the same simulation
  initial begin
    string then_name;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    keep_going = $test$plusargs("keep_going");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (period_ns <= 0.0) period_ns = 0.941;
    stream_reset();
    run_test(test_name);
    if ($value$plusargs("then=%s", then_name)) begin
      driving = 0;
      wait_cycles(40);
      watchdog_base = now();
      test_name = then_name;
      run_test(test_name);
    end
    wait_cycles(20);
    if (error_count > 0) finish_fail(first_error);
    $display("FIGURE cycles %0d", now());
    $display("BENCH PASS");
    $finish;
  end

endmodule
