module xtc_tile_tb;
  timeunit 1ns;
  timeprecision 100fs;

  import xtc_tb_pkg::*;

  localparam longint NEVER = -1000;
  localparam int RING = 32;

  // clock
  real period_ns = 0.941;
  logic clk = 0;
  bit clock_on = 0;

  initial begin
    wait (clock_on);
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  // ports
  logic rst_n = 0;
  logic own_valid = 0;
  logic own_sof = 0;
  logic [1:0] own_pilot = 0;
  logic [47:0] own_data = 0;
  logic [47:0] lo_data = 0;
  logic [47:0] hi_data = 0;
  logic [3:0] pilot_ref = 0;
  logic [2:0] cfg_step = 3'd4;
  logic cfg_adapt = 0;
  logic [5:0] cfg_pilot_amp = 6'd16;
  logic cfg_bypass = 0;
  logic coef_in_valid = 0;
  logic coef_in_read = 0;
  logic [2:0] coef_in_index = 0;
  logic [11:0] coef_in_data = 0;
  logic coef_snap = 0;
  logic coef_out_valid;
  logic [11:0] coef_out_data;
  logic out_valid;
  logic out_sof;
  logic [1:0] out_pilot;
  logic [47:0] out_data;
  logic scan_en = 0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  xtc_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .own_valid(own_valid),
    .own_sof(own_sof),
    .own_pilot(own_pilot),
    .own_data(own_data),
    .lo_data(lo_data),
    .hi_data(hi_data),
    .pilot_ref(pilot_ref),
    .cfg_step(cfg_step),
    .cfg_adapt(cfg_adapt),
    .cfg_pilot_amp(cfg_pilot_amp),
    .cfg_bypass(cfg_bypass),
    .coef_in_valid(coef_in_valid),
    .coef_in_read(coef_in_read),
    .coef_in_index(coef_in_index),
    .coef_in_data(coef_in_data),
    .coef_snap(coef_snap),
    .coef_out_valid(coef_out_valid),
    .coef_out_data(coef_out_data),
    .out_valid(out_valid),
    .out_sof(out_sof),
    .out_pilot(out_pilot),
    .out_data(out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run bookkeeping
  string test_name = "";
  int unsigned seed = 1;
  longint edge_count = 0;
  longint watchdog_edges = 20000;
  bit failing = 0;

  function automatic longint now();
    return edge_count;
  endfunction

  task automatic finish_fail(string reason);
    $display("BENCH FAIL %s: %s", test_name, reason);
    $fatal(1, "%s", reason);
  endtask

  function automatic void error(string text);
    note_error($sformatf("edge %0d: %s", edge_count, text));
  endfunction

  always @(posedge clk) begin
    if (error_count > 0 && !failing) begin
      failing = 1;
      fork
        begin
          repeat (20) @(posedge clk);
          finish_fail(first_error);
        end
      join_none
    end
    if (edge_count > watchdog_edges && !failing) begin
      failing = 1;
      finish_fail($sformatf("watchdog: the run passed %0d edges", watchdog_edges));
    end
  end

  // tile model, stepped at every edge

  bit checks_on = 0;
  bit rst_sampled = 0;
  int acc [16];
  longint drop_until [8];

  bit word_alive [RING];
  longint word_edge [RING];
  bit word_sof [RING];
  bit [1:0] word_pilot [RING];
  bit [47:0] word_expect [RING];

  bit pilot_alive [RING];
  longint pilot_edge [RING];
  bit [23:0] pilot_y [RING];
  bit [23:0] pilot_lo [RING];
  bit [23:0] pilot_hi [RING];
  int pilot_amplitude [RING];
  int pilot_step_k [RING];
  bit [3:0] pilot_reference [RING];

  bit load_due = 0;
  int load_due_index = 0;
  bit [11:0] load_due_data = 0;
  bit snap_due = 0;
  bit [95:0] snapshot = '0;
  bit snapshot_known = 0;

  bit read_alive [RING];
  bit read_partial [RING];
  longint read_edge [RING];
  bit [11:0] read_expect [RING];
  bit read_known [RING];
  bit [11:0] held_data = 0;
  bit held_known = 0;
  bit [11:0] returned [longint];

  longint cfg_change_edge = NEVER;
  longint adapt_change_edge = NEVER;
  bit [10:0] cfg_before = 0;
  longint last_word_edge = NEVER;
  longint last_pilot_edge = NEVER;
  longint updates_applied = 0;
  longint updates_dropped = 0;
  longint loads_taken = 0;
  longint reads_returned = 0;

  function automatic bit [95:0] coefs_in_use();
    bit [95:0] value;
    for (int j = 0; j < 8; j++) value[12*j +: 12] = coef_from_acc(acc[2*j], acc[2*j+1]);
    return value;
  endfunction

  function automatic void reset_state(longint current);
    for (int i = 0; i < 16; i++) acc[i] = 0;
    for (int j = 0; j < 8; j++) drop_until[j] = NEVER;
    for (int i = 0; i < RING; i++) pilot_alive[i] = 0;
    for (longint n = current - 5; n < current; n++) if (n >= 0) word_alive[int'(n % RING)] = 0;

    // A read sampled one edge before the reset never returns. One sampled two edges before loses its
    // valid but still sets coef_out_data, and either value is accepted here.
    for (int i = 0; i < RING; i++) begin
      if (!read_alive[i]) continue;
      if (read_edge[i] == current - 2) read_partial[i] = 1;
      if (read_edge[i] >= current - 2) read_alive[i] = 0;
    end
    load_due = 0;
    snap_due = 0;
    snapshot_known = 0;
  endfunction

  function automatic void check_outputs();
    longint step;
    int slot;

    if (scan_out !== 8'h00) error($sformatf("scan_out %b, expected low", scan_out));
    if ($isunknown({out_valid, coef_out_valid})) begin
      error($sformatf("out_valid %b or coef_out_valid %b unknown", out_valid, coef_out_valid));
      return;
    end

    // corrected words, six edges after sampling
    step = edge_count - 6;
    slot = int'(step % RING);
    if (step >= 0 && word_alive[slot] && word_edge[slot] == step) begin
      if (!out_valid) error($sformatf("out_valid low where the word sampled at edge %0d is due", step));
      else begin
        if (out_sof !== word_sof[slot] || out_pilot !== word_pilot[slot])
          error($sformatf("flags sof %b pilot %b, expected %b %b (word of edge %0d)", out_sof, out_pilot,
                          word_sof[slot], word_pilot[slot], step));
        if (out_data !== word_expect[slot])
          error($sformatf("out_data %h, expected %h (word of edge %0d)", out_data, word_expect[slot], step));
      end
    end else if (out_valid) begin
      error($sformatf("out_valid high with no word due (edge %0d)", step));
    end

    // read-back, three edges after sampling
    step = edge_count - 3;
    slot = int'(step % RING);
    if (step >= 0 && read_alive[slot] && read_edge[slot] == step) begin
      if (!coef_out_valid) error($sformatf("coef_out_valid low where the read of edge %0d returns", step));
      else if (read_known[slot] && coef_out_data !== read_expect[slot])
        error($sformatf("coef_out_data %h, expected %h (read of edge %0d)", coef_out_data, read_expect[slot], step));
      held_data = coef_out_data;
      held_known = !$isunknown(coef_out_data);
      returned[step] = coef_out_data;
      reads_returned++;
      read_alive[slot] = 0;
    end else begin
      if (coef_out_valid) error($sformatf("coef_out_valid high with no read due (edge %0d)", step));
      if (step >= 0 && read_partial[slot] && read_edge[slot] == step) begin
        if (held_known && coef_out_data !== held_data && !(read_known[slot] && coef_out_data === read_expect[slot]))
          error($sformatf("coef_out_data %h after a read cut by reset, expected %h or %h", coef_out_data,
                          held_data, read_expect[slot]));
        held_data = coef_out_data;
        held_known = !$isunknown(coef_out_data);
        read_partial[slot] = 0;
      end else if (held_known && coef_out_data !== held_data) begin
        error($sformatf("coef_out_data changed from %h to %h without a read", held_data, coef_out_data));
        held_data = coef_out_data;
      end
    end
  endfunction

  // configuration changes must stay clear of words and pilots
  function automatic void watch_config();
    bit [10:0] cfg_now;
    cfg_now = {cfg_step, cfg_pilot_amp, cfg_bypass, cfg_adapt};
    if (cfg_now[10:1] != cfg_before[10:1]) begin
      cfg_change_edge = edge_count;
      if (last_word_edge >= edge_count - 7) error("bench: configuration changed with a word in the tile");
      if (last_pilot_edge >= edge_count - 10) error("bench: configuration changed with an update in flight");
    end
    if (cfg_now[0] != cfg_before[0]) adapt_change_edge = edge_count;
    cfg_before = cfg_now;
  endfunction

  function automatic void sample_inputs(bit [95:0] coefs);
    int slot;
    slot = int'(edge_count % RING);

    // own word
    word_alive[slot] = own_valid;
    word_edge[slot] = edge_count;
    pilot_alive[slot] = 0;
    if (own_valid) begin
      bit [47:0] corrected;
      if (edge_count <= cfg_change_edge + 8) error("bench: word sampled inside a configuration window");
      last_word_edge = edge_count;
      corrected = correct_word(own_data, lo_data, hi_data, coefs, 0);
      word_sof[slot] = own_sof;
      word_pilot[slot] = own_pilot;
      word_expect[slot] = cfg_bypass ? own_data : corrected;
      if (own_pilot != 0 && cfg_adapt) begin
        int lane;
        if (edge_count <= cfg_change_edge + 9 || edge_count <= adapt_change_edge + 9)
          error("bench: pilot sampled inside a configuration window");
        lane = own_pilot[0] ? 0 : 1;
        last_pilot_edge = edge_count;
        pilot_alive[slot] = 1;
        pilot_edge[slot] = edge_count;
        pilot_y[slot] = corrected[24*lane +: 24];
        pilot_lo[slot] = lo_data[24*lane +: 24];
        pilot_hi[slot] = hi_data[24*lane +: 24];
        pilot_amplitude[slot] = int'(cfg_pilot_amp);
        pilot_step_k[slot] = int'(cfg_step) + 4;
      end
    end

    // reference, two edges after the pilot's word
    begin
      int earlier;
      earlier = int'((edge_count - 2) % RING);
      if (edge_count >= 2 && pilot_alive[earlier] && pilot_edge[earlier] == edge_count - 2)
        pilot_reference[earlier] = pilot_ref;
    end
  endfunction

  function automatic void step_model();
    bit [95:0] coefs;
    int slot;

    if (!rst_sampled) begin
      reset_state(edge_count);
      return;
    end
    coefs = coefs_in_use();
    slot = int'(edge_count % RING);
    sample_inputs(coefs);

    // a load sampled at the last edge, and the updates it drops
    if (load_due) begin
      int j;
      j = load_due_index;
      acc[2*j] = 256 * coef_re(load_due_data);
      acc[2*j+1] = 256 * coef_im(load_due_data);
      drop_until[j] = edge_count + 8;
      loads_taken++;
      load_due = 0;
    end

    // update of the pilot sampled nine edges ago
    begin
      int landing;
      landing = int'((edge_count - 9) % RING);
      if (edge_count >= 9 && pilot_alive[landing] && pilot_edge[landing] == edge_count - 9) begin
        int delta [16];
        lms_delta(pilot_y[landing], pilot_lo[landing], pilot_hi[landing], pilot_reference[landing],
                  pilot_amplitude[landing], pilot_step_k[landing], delta);
        for (int j = 0; j < 8; j++) begin
          if (edge_count <= drop_until[j]) begin
            updates_dropped++;
            continue;
          end
          acc[2*j] = sat14(acc[2*j] + delta[2*j]);
          acc[2*j+1] = sat14(acc[2*j+1] + delta[2*j+1]);
        end
        updates_applied++;
        pilot_alive[landing] = 0;
      end
    end

    // snapshot strobed at the last edge holds what the word of this edge is multiplied by
    if (snap_due) begin
      snapshot = coefs;
      snapshot_known = 1;
      snap_due = 0;
    end

    // coefficient operation of this edge
    read_alive[slot] = 0;
    read_partial[slot] = 0;
    if (coef_in_valid) begin
      if (coef_in_read) begin
        read_alive[slot] = 1;
        read_edge[slot] = edge_count;
        read_known[slot] = snapshot_known;
        read_expect[slot] = snapshot[12*coef_in_index +: 12];
      end else begin
        load_due = 1;
        load_due_index = int'(coef_in_index);
        load_due_data = coef_in_data;
      end
    end
    snap_due = coef_snap;
  endfunction

  always @(posedge clk) begin
    edge_count++;
    if (checks_on) check_outputs();
    watch_config();
    step_model();
    rst_sampled = rst_n;
  end

  // stimulus, planned per edge and applied on the falling edge before it

  int unsigned draw_count = 0;
  bit traffic = 0;
  int valid_percent = 85;
  int pilot_percent = 10;
  int both_percent = 20;
  int op_percent = 0;
  bit extreme_coefs = 0;
  bit reset_low [longint];
  bit [1:0] plan_pilot [longint];
  bit [16:0] plan_op [longint];
  bit plan_strobe [longint];

  function automatic int unsigned draw();
    draw_count++;
    return hash4(seed, draw_count, 900, 3);
  endfunction

  function automatic bit [23:0] random_symbol();
    int unsigned h;
    int part [4];
    h = draw();
    for (int i = 0; i < 4; i++) begin
      part[i] = int'((h >> (6 * i)) & 63) - 32;
      if (((h >> 28) & 7) == i) part[i] = ((h >> 24) & 1) ? 31 : -32;
    end
    return pack_symbol(part);
  endfunction

  function automatic bit [11:0] random_coef();
    int unsigned h;
    h = draw();
    if (extreme_coefs && h[31:30] == 0) return {h[29] ? 6'h20 : 6'h1F, h[28] ? 6'h20 : 6'h1F};
    return h[11:0];
  endfunction

  function automatic void drive_inputs(longint target);
    int unsigned h;
    bit valid;
    bit [1:0] flags;

    rst_n = !reset_low.exists(target);

    // own word and neighbors
    h = draw();
    valid = traffic && (h % 100) < valid_percent;
    flags = 2'b00;
    if (((h >> 8) % 100) < pilot_percent) flags = (((h >> 16) % 100) < both_percent) ? 2'b11 : ((h >> 24) & 1) ? 2'b10 : 2'b01;
    if (plan_pilot.exists(target)) begin
      valid = 1;
      flags = plan_pilot[target];
    end
    own_valid = valid;
    own_sof = (h >> 25) % 37 == 0;
    own_pilot = flags;
    for (int l = 0; l < LANES; l++) begin
      own_data[24*l +: 24] = random_symbol();
      lo_data[24*l +: 24] = random_symbol();
      hi_data[24*l +: 24] = random_symbol();
    end
    pilot_ref = 4'(draw());

    // coefficient port; the fields carry noise whenever the port is idle
    h = draw();
    coef_in_valid = 0;
    coef_in_read = h[0];
    coef_in_index = h[3:1];
    coef_in_data = h[15:4];
    coef_snap = 0;
    if (((h >> 16) % 100) < op_percent) begin
      coef_in_valid = 1;
      coef_in_data = random_coef();
    end
    if (((h >> 24) % 100) < op_percent / 3) coef_snap = 1;
    if (plan_op.exists(target)) {coef_in_valid, coef_in_read, coef_in_index, coef_in_data} = plan_op[target];
    if (plan_strobe.exists(target)) coef_snap = plan_strobe[target];
  endfunction

  always @(negedge clk) drive_inputs(now() + 1);

  // falling edge before a given rising edge
  task automatic to_edge(longint target);
    @(negedge clk);
    while (now() < target - 1) @(negedge clk);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic void plan_load(longint target, int index, bit [11:0] value);
    plan_op[target] = {1'b1, 1'b0, 3'(index), value};
  endfunction

  function automatic void plan_read(longint target, int index);
    plan_op[target] = {1'b1, 1'b1, 3'(index), 12'h000};
  endfunction

  function automatic void plan_reset(longint first, int edges);
    for (int i = 0; i < edges; i++) reset_low[first + i] = 1;
  endfunction

  // whole set, one coefficient per edge
  task automatic load_set(bit [95:0] value);
    longint first;
    first = now() + 3;
    for (int j = 0; j < 8; j++) plan_load(first + j, j, value[12*j +: 12]);
    to_edge(first + 10);
  endtask

  // coefficient returned on the pins for the read sampled at an edge
  function automatic bit [11:0] returned_at(longint read_sampled);
    if (!returned.exists(read_sampled)) begin
      error($sformatf("read of edge %0d did not return", read_sampled));
      return 0;
    end
    return returned[read_sampled];
  endfunction

  // snapshot, then each coefficient read back
  task automatic read_snapshot(output bit [95:0] value);
    longint first;
    first = now() + 3;
    plan_strobe[first] = 1;
    for (int j = 0; j < 8; j++) plan_read(first + 1 + j, j);
    to_edge(first + 14);
    for (int j = 0; j < 8; j++) value[12*j +: 12] = returned_at(first + 1 + j);
  endtask

  // traffic is held off around the change, so that no word or update meets it
  task automatic set_config(bit adapt, bit bypass, int step_k, int amplitude);
    bit was_on;
    was_on = traffic;
    traffic = 0;
    wait_cycles(14);
    cfg_adapt = adapt;
    cfg_bypass = bypass;
    cfg_step = 3'(step_k - 4);
    cfg_pilot_amp = 6'(amplitude);
    wait_cycles(12);
    traffic = was_on;
  endtask

  task automatic start_bench();
    for (int i = 0; i < RING; i++) begin
      word_alive[i] = 0;
      pilot_alive[i] = 0;
      read_alive[i] = 0;
      read_partial[i] = 0;
    end
    reset_state(0);
    plan_reset(1, 6);
    clock_on = 1;
    wait_cycles(4);
    checks_on = 1;
    to_edge(12);
  endtask

  function automatic bit [95:0] random_set();
    bit [95:0] value;
    for (int j = 0; j < 8; j++) value[12*j +: 12] = random_coef();
    return value;
  endfunction

  // runs

  // adaptation at every step size, with loads, snapshots and reads among the pilots
  task automatic run_lms();
    longint base;

    watchdog_edges = 9000;
    start_bench();
    extreme_coefs = 1;
    load_set(random_set());
    set_config(1, 0, 4, 20);
    traffic = 1;

    for (int k = 4; k <= 11; k++) begin
      if (k > 4) set_config(1, k == 9, k, (k * 13) % 64);
      pilot_percent = (k % 3 == 0) ? 60 : 15;
      both_percent = (k % 2 == 0) ? 30 : 0;
      op_percent = 8;
      wait_cycles(300);

      // a load of each coefficient among back-to-back pilots
      op_percent = 0;
      base = now() + 4;
      for (int i = 0; i < 24; i++) plan_pilot[base + i] = (i % 5 == 4) ? 2'b10 : 2'b01;
      for (int j = 0; j < 8; j++) plan_load(base + 9 + j, j, random_coef());
      plan_load(base + 18, 3, random_coef());
      plan_load(base + 20, 3, random_coef());
      plan_strobe[base + 17] = 1;
      plan_strobe[base + 19] = 1;
      plan_read(base + 19, 3);
      plan_read(base + 21, 3);
      to_edge(base + 40);
    end

    // adaptation switched off right after a pilot; the update still lands
    pilot_percent = 0;
    wait_cycles(20);
    base = now() + 3;
    plan_pilot[base] = 2'b01;
    to_edge(base + 1);
    cfg_adapt = 0;
    wait_cycles(30);

    // pilots with adaptation off change nothing
    pilot_percent = 40;
    op_percent = 8;
    wait_cycles(200);
    pilot_percent = 0;
    op_percent = 0;
    wait_cycles(20);
    check(updates_applied > 600, $sformatf("only %0d updates applied", updates_applied));
    check(updates_dropped > 200, $sformatf("only %0d updates dropped by loads", updates_dropped));
  endtask

  // read-back rules
  task automatic run_readback();
    bit [95:0] value;
    bit [95:0] loaded;
    longint base;

    watchdog_edges = 6000;
    start_bench();

    // loads alone never return anything
    loaded = random_set();
    load_set(loaded);
    load_set(~loaded);
    wait_cycles(10);
    check(reads_returned == 0, "a load returned a coefficient");
    read_snapshot(value);
    check(value == ~loaded, $sformatf("snapshot %h after loading %h", value, ~loaded));

    // coef_out_data holds through loads and idle noise on the port
    load_set(loaded);
    wait_cycles(40);
    read_snapshot(value);
    check(value == loaded, $sformatf("snapshot %h after loading %h", value, loaded));

    // snapshot and loads around the strobe edge
    base = now() + 4;
    plan_load(base - 1, 2, 12'h3C5);
    plan_load(base, 5, 12'h0A7);
    plan_strobe[base] = 1;
    plan_read(base, 2);
    plan_read(base + 1, 2);
    plan_read(base + 2, 5);
    plan_load(base + 3, 2, 12'h111);
    plan_read(base + 4, 2);
    to_edge(base + 8);
    check(returned_at(base + 1) == 12'h3C5, "a load one edge before the strobe is not in the snapshot");
    check(returned_at(base + 2) == loaded[60 +: 12], "a load at the strobe edge is in the snapshot");
    check(returned_at(base) == loaded[24 +: 12], "a read at the strobe edge saw the new snapshot");

    // back-to-back reads, then a long hold
    base = now() + 3;
    plan_strobe[base] = 1;
    for (int i = 0; i < 16; i++) plan_read(base + 1 + i, (i * 5) % 8);
    to_edge(base + 20);
    wait_cycles(100);

    // updates landing at and after the strobe edge
    set_config(1, 0, 6, 24);
    traffic = 1;
    valid_percent = 100;
    pilot_percent = 0;
    for (int round = 0; round < 4; round++) begin
      base = now() + 4;
      plan_pilot[base] = 2'b01;
      plan_pilot[base + 1] = 2'b10;
      plan_strobe[base + 9 + round % 2] = 1;
      for (int j = 0; j < 8; j++) plan_read(base + 11 + j, j);
      to_edge(base + 30);
    end

    // random operations in traffic
    valid_percent = 80;
    pilot_percent = 20;
    op_percent = 25;
    wait_cycles(1500);
    op_percent = 0;
    pilot_percent = 0;
    wait_cycles(20);
    check(reads_returned > 200, $sformatf("only %0d reads returned", reads_returned));
  endtask

  // core resets in traffic, alone and against every operation
  task automatic run_reset();
    bit [95:0] value;
    bit [95:0] loaded;
    longint base;
    int lengths [4];

    watchdog_edges = 8000;
    start_bench();
    extreme_coefs = 1;
    set_config(1, 0, 7, 18);
    traffic = 1;
    pilot_percent = 30;

    // long and short resets after a load and adaptation
    lengths = '{5, 1, 2, 8};
    foreach (lengths[i]) begin
      loaded = random_set();
      if (loaded == 0) loaded[0] = 1;
      load_set(loaded);
      op_percent = 10;
      wait_cycles(150);
      op_percent = 0;
      base = now() + 4;
      plan_reset(base, lengths[i]);
      plan_load(base - 2, 1, 12'h7DF);
      plan_read(base - 1, 4);
      plan_strobe[base - 1] = 1;

      // the first edge after the reset ends takes a word, a snapshot and the reads behind it
      plan_pilot[base + lengths[i] + 1] = 2'b01;
      plan_strobe[base + lengths[i] + 1] = 1;
      for (int j = 0; j < 8; j++) plan_read(base + lengths[i] + 2 + j, j);
      to_edge(base + lengths[i] + 14);
      for (int j = 0; j < 8; j++) value[12*j +: 12] = returned_at(base + lengths[i] + 2 + j);
      check(value == 0, $sformatf("reset of %0d edges: snapshot %h after it, expected zero", lengths[i], value));
      wait_cycles(40);
    end

    // one-edge resets against a load, a read and a strobe at each edge around them
    pilot_percent = 50;
    for (int j = 0; j < 8; j++) begin
      loaded = random_set();
      load_set(loaded);
      read_snapshot(value);
      wait_cycles(20);
      base = now() + 4;
      plan_reset(base, 1);
      plan_load(base, j, (j % 2 == 0) ? 12'h820 : 12'h7DF);
      plan_load(base + 1, (j + 3) % 8, 12'h5A5);
      plan_strobe[base - 1 + (j % 3)] = 1;
      plan_pilot[base + 2] = 2'b10;
      plan_load(base + 2, (j + 5) % 8, 12'h3E1);
      to_edge(base + 8);
      read_snapshot(value);
      check(value[12*j +: 12] == 0 && value[12*((j + 3) % 8) +: 12] == 0,
            $sformatf("load at the reset edge kept: snapshot %h", value));
      check(value[12*((j + 5) % 8) +: 12] == 12'h3E1, "load in the first edge after the reset was not taken");
      wait_cycles(30);

      // read at the reset edge, and one edge before it
      read_snapshot(value);
      base = now() + 4;
      plan_strobe[base - 3] = 1;
      plan_load(base - 4, j, 12'h2C3);
      plan_read(base - (j % 2), j);
      plan_reset(base, 1);
      to_edge(base + 10);
      wait_cycles(30);
    end
    op_percent = 10;
    wait_cycles(300);
    check(updates_applied > 500, $sformatf("only %0d updates applied", updates_applied));
  endtask

  function automatic void check(bit condition, string text);
    if (!condition) error(text);
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "lms";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.941;
    if (period_ns <= 0.0) period_ns = 0.941;
    case (test_name)
      "lms": run_lms();
      "readback": run_readback();
      "reset": run_reset();
      default: finish_fail({"unknown test ", test_name});
    endcase
    wait_cycles(10);
    if (error_count > 0) finish_fail(first_error);
    $display("tile %s: %0d updates applied, %0d dropped, %0d loads, %0d reads", test_name, updates_applied,
             updates_dropped, loads_taken, reads_returned);
    $display("BENCH PASS");
    $finish;
  end

endmodule
