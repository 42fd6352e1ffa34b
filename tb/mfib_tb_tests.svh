// Test sequences, chosen by +test=NAME

// Routes that only ever take one entry row, so an entry or path write changes them alone
localparam bit [31:0] R_SRC = 32'h0a141e28;
localparam bit [27:0] R_GRP = 28'h1234567;
localparam bit [31:0] R2_SRC = 32'hc0a80101;
localparam bit [27:0] R2_GRP = 28'habcdef1;

bit [17:0] r_oil = 18'h00100;
bit [11:0] r_iif = 12'h0a5;
bit [17:0] r2_oil = 18'h00200;

function bit [95:0] r_key();
  return make_key(10, R_SRC, R_GRP, r_iif);
endfunction

function bit [95:0] r2_key();
  return make_key(11, R2_SRC, R2_GRP, 12'h0b6);
endfunction

// Changes route R and plans the writes that commit it at a level
function void change_r(int level, bit flip_iif);
  int sel;
  r_oil = r_oil + 18'h1;
  if (flip_iif)
    r_iif = r_iif ^ 12'h001;
  sel = model.add_route(10, R_SRC, 32, R_GRP, 28, r_iif, r_oil);
  void'(model.commit_vrf(10, level, sel));
endfunction

function void change_r2();
  int sel;
  r2_oil = r2_oil + 18'h1;
  sel = model.add_route(11, R2_SRC, 32, R2_GRP, 28, 12'h0b6, r2_oil);
  void'(model.commit_vrf(11, ENTRY_LEVEL, sel));
endfunction

// Routes R and R2 among nested prefixes in VRFs 10 and 11. VRF 11 has no route that covers every key, so keys that
// miss can be drawn inside these tables.
function void small_tables();
  void'(model.add_route(10, 32'h0, 0, 28'h0, 0, 12'h001, 18'h00011));
  void'(model.add_route(10, 32'h0a140000, 16, 28'h1230000, 16, 12'h002, 18'h00012));
  void'(model.add_route(10, 32'h0a141e00, 24, 28'h1234560, 24, 12'h003, 18'h00013));
  void'(model.add_route(10, R_SRC, 32, 28'h1234000, 14, 12'h004, 18'h00014));
  void'(model.add_route(10, R_SRC, 32, R_GRP, 28, r_iif, r_oil));
  void'(model.add_route(10, 32'h0a141e29, 31, 28'h1234567, 27, 12'h005, 18'h00015));

  void'(model.add_route(11, 32'hc0a80100, 24, 28'habc0000, 12, 12'h006, 18'h00016));
  void'(model.add_route(11, R2_SRC, 32, R2_GRP, 28, 12'h0b6, r2_oil));
  void'(model.add_route(11, 32'h0, 0, 28'habcdef0, 25, 12'h007, 18'h00017));
endfunction

// Nested prefixes in fixed VRFs, the pushed-route example, and random VRFs
function void standard_tables(int extra, int routes_each);
  // pushed-route example: the /32's group trie holds a copy of the /16's route
  void'(model.add_route(5, 32'h0a010000, 16, 28'hf010101, 28, 12'h011, 18'h0a0a));
  void'(model.add_route(5, 32'h0a010203, 32, 28'hf020202, 28, 12'h022, 18'h0b0b));
  small_tables();

  model.random_vrf(0, 5, 5, routes_each);
  model.random_vrf(255, 5, 5, routes_each);
  for (int i = 0; i < extra; i++)
    model.random_vrf(20 + 29 * i, 6, 6, routes_each);
endfunction

// Releases both resets after their minimum lengths from time zero. With order 1 the core reset is released about
// 100 core cycles after the ring reset, and with order 2 the ring reset 20 ring cycles after the core reset.
task power_up(int order = 0);
  while (cyc < 64 || ring_cyc < 8)
    @(posedge core_clk);
  #0.1;
  if (order != 2)
    ring_rst_n = 1;
  if (order == 1)
    repeat (100) @(posedge core_clk);
  #0.1 core_rst_n = 1;
  if (order == 2) begin
    repeat (20) @(posedge ring_clk);
    #0.1 ring_rst_n = 1;
  end
  wait_core_window();
  ring_idle(2);
endtask

// A request queued as ring_rst_n rises is sampled at the first ring edge that also samples the reset high
task after_ring_rise();
  wait (ring_rst_n);
endtask

task probe_all(bit [95:0] key, int times);
  @(posedge core_clk);
  for (int t = 0; t < times; t++)
    for (int p = 0; p < 8; p++)
      directed[p].push_back(key);
endtask

// Waits until the ring has sent a request, and returns the core cycle and ring edge that took it
task wait_sent(int s, output int c, output int r);
  while (!req_sent[s])
    @(negedge ring_clk);
  c = req_cyc[s];
  r = req_edge[s];
endtask

// The reset is sampled low from edge f, or from the next edge if that has passed. Waiting on the falling edge keeps
// clear of the rising edge that counts cyc.
task core_reset_at(int f);
  while (cyc < f - 2)
    @(negedge core_clk);
  core_reset_pulse();
endtask

task ring_reset_at(int r);
  while (ring_cyc < r)
    @(posedge ring_clk);
  #0.1 ring_rst_n = 0;
  repeat (8) @(posedge ring_clk);
  #0.1 ring_rst_n = 1;
endtask

// After a ring reset the write command may have been lost. Without a bubble it was not applied and is sent again.
task settle_ring_reset();
  wait_cycles(150);
  for (int i = pending_seq.size() - 1; i >= 0; i--) begin
    model.planned.push_front(pending_write[i]);
    model.planned_gen.push_front(pending_gen[i]);
    pending_seq.delete(i);
    pending_gen.delete(i);
    pending_cyc.delete(i);
    pending_ok.delete(i);
    pending_write.delete(i);
  end
  last_cmd_seq_id = -1;
  wait_idle(100);
endtask

// Register map, access rules and refused requests
task check_register_map();
  bit [3:0] st;
  bit [31:0] rd;
  int s;
  bit got;
  bit [15:0] bad[$];
  bit [15:0] read_only[$];
  bit [31:0] saved[5];

  saved = shadow;
  ring_rw(OP_READ, A_ID, 0, st, rd);
  ring_rw(OP_READ, A_WR_TARGET, 0, st, rd);
  if (rd != shadow[0])
    fail($sformatf("WR_TARGET reads %h, written %h", rd, shadow[0]));
  for (int i = 0; i < 4; i++) begin
    ring_rw(OP_READ, A_WR_DATA + 16'(i), 0, st, rd);
    if (rd != shadow[1 + i])
      fail($sformatf("WR_DATA%0d reads %h, written %h", i, rd, shadow[1 + i]));
  end
  ring_send(OP_WRITE, A_WR_TARGET, 32'h0000a513, 1, ST_OK, s);
  for (int i = 0; i < 4; i++)
    ring_send(OP_WRITE, A_WR_DATA + 16'(i), model.rnd32(), 1, ST_OK, s);
  ring_rw(OP_READ, A_WR_TARGET, 0, st, rd);
  if (rd != 32'h0000a513)
    fail($sformatf("WR_TARGET reads %h, written a513", rd));
  for (int i = 0; i < 4; i++) begin
    ring_rw(OP_READ, A_WR_DATA + 16'(i), 0, st, rd);
    if (rd != shadow[1 + i])
      fail($sformatf("WR_DATA%0d reads %h, written %h", i, rd, shadow[1 + i]));
  end

  read_only = '{A_ID, A_STATUS, A_PUNT_COUNT, A_PUNT_POP, A_PUNT_W, A_PUNT_W + 3, A_DROP, A_DROP + 7, A_COUNTER,
                A_COUNTER + 16'h7f - 8, A_HIT, A_HIT + 31};
  foreach (read_only[i]) begin
    ring_send(OP_WRITE, read_only[i], 32'hffffffff, 0, ST_BADADDR, s);
    ring_wait(s, st, rd, got);
  end
  ring_send(OP_READ, A_WR_CMD, 0, 0, ST_BADADDR, s);
  ring_wait(s, st, rd, got);

  bad = '{16'h008, 16'h0ff, 16'h103, 16'h108, 16'h10f, 16'h118, 16'h1ff, 16'h208, 16'h20f, 16'h27e, 16'h280,
          16'h2ff, 16'h320, 16'h3ff, 16'h400, 16'hffff};
  foreach (bad[i]) begin
    ring_send(OP_READ, bad[i], 0, 1, ST_BADADDR, s);
    ring_send(OP_WRITE, bad[i], 32'h5a5a5a5a, 1, ST_BADADDR, s);
  end
  // op 0 and 3, a WR_CMD among them, must do nothing
  foreach (read_only[i]) begin
    ring_send(2'd0, A_WR_CMD, 0, 1, ST_BADOP, s);
    ring_send(2'd3, read_only[i], 32'h1, 1, ST_BADOP, s);
  end
  ring_send(2'd3, A_CONTROL, 0, 1, ST_BADOP, s);
  wait_tx_empty();
  ring_idle(6);

  // invalid write targets
  foreach (bad[i]) begin
    bit [4:0] t;
    t = (i % 4 == 0) ? 5'd13 : (i % 4 == 1) ? 5'd15 : (i % 4 == 2) ? 5'd20 : 5'd31;
    ring_send(OP_WRITE, A_WR_TARGET, {16'h0, 8'(i), 3'b000, t}, 1, ST_OK, s);
    ring_send(OP_WRITE, A_WR_CMD, 0, 0, ST_BADADDR, s);
    ring_wait(s, st, rd, got);
  end
  read_status(rd);
  if (!rd[1] || rd[0])
    fail($sformatf("STATUS %h after refused write commands", rd));

  // restore staging so that the next write sends every register
  for (int i = 0; i < 5; i++)
    shadow[i] = ~saved[i];
endtask

// Two write commands in consecutive ring cycles, staging refilled in the cycle after the first, and requests
// refused while the bridge is busy
task back_to_back();
  table_write_t wa;
  table_write_t wb;
  int ga;
  int gb;
  int s1;
  int s2;
  int s3;
  int s4;
  int s5;
  bit [3:0] st;
  bit [31:0] rd;
  bit got;
  bit accepted;

  change_r(ENTRY_LEVEL, 0);
  change_r2();
  wa = model.planned.pop_front();
  ga = model.planned_gen.pop_front();
  wb = model.planned.pop_front();
  gb = model.planned_gen.pop_front();
  stage_write(wa);
  wait_idle(300);
  wait_tx_empty();

  ring_send_full(OP_WRITE, A_WR_CMD, 0, 0, ST_OK, ga, wa, s1);
  ring_send_full(OP_WRITE, A_WR_CMD, 0, 0, ST_BUSY, -1, wa, s2);
  ring_send(OP_READ, A_STATUS, 0, 0, ST_OK, s3);
  stage_write(wb);
  ring_send(OP_READ, A_CONTROL, 0, 0, ST_BUSY, s4);
  ring_send_full(OP_WRITE, A_WR_CMD, 0, 0, ST_BUSY, -1, wb, s5);
  ring_wait(s1, st, rd, got);
  ring_wait(s2, st, rd, got);
  ring_wait(s3, st, rd, got);
  if (got && (rd[3:0] != 4'b0001))
    fail($sformatf("STATUS %h in the ring cycle after an accepted WR_CMD", rd));
  ring_wait(s4, st, rd, got);
  ring_wait(s5, st, rd, got);

  issue_write(wb, gb, 0, accepted);
  if (!accepted)
    fail("second write not accepted on retry");
  wait_write_done();

  // a core-side read keeps the bridge busy for a WR_CMD in the next ring cycle
  ring_send(OP_READ, A_PUNT_COUNT, 0, 0, ST_OK, s1);
  ring_send_full(OP_WRITE, A_WR_CMD, 0, 0, ST_BUSY, -1, wb, s2);
  ring_wait(s1, st, rd, got);
  ring_wait(s2, st, rd, got);
  wait_idle(100);
endtask

// Route and precedence checks under random traffic
task test_routes();
  watchdog_ns = 200000.0;
  // A dense VRF at source level 3 takes 31 group roots in a row, so it comes with one random VRF fewer. Two left too
  // few free rows for the model's table builder with some seeds.
  standard_tables((seed % 2) ? 1 : 2, 12);
  model.dense_vrf(77, (seed % 2) ? 3 : 6, 8 + seed % 4);
  // the tables are planned before any key draws from the random stream, so that they do not follow the reset timing
  plan_tables(full_sweep);
  traffic(60, 0, 80);
  power_up();
  // keys before lookup_en meet the macros' random contents
  wait_cycles(200);
  traffic(5, 10, 80);
  flush_tables(seed % 2 == 0);
  dr01_pct = 25;
  probe_all(make_key(5, 32'h0a010203, 28'hf010101, 12'h011), 2);
  probe_all(make_key(5, 32'h0a010203, 28'hf020202, 12'h022), 2);
  probe_all(make_key(5, 32'h0a010909, 28'hf010101, 12'h011), 2);
  probe_all(make_key(5, 32'h0a010909, 28'hf020202, 12'h022), 2);
  traffic(70, 10, 80);
  wait_cycles(full_sweep ? 1200 : 600);
  for (int i = 0; i < 3; i++) begin
    check_counter(model.rnd_range(0, 7), model.rnd_range(0, 3));
    check_hit_word(model.rnd_range(0, 31));
  end
  traffic(100, 15, 70);
  wait_cycles(full_sweep ? 800 : 400);
  check_hit_lanes();
  check_all_stats(12);
endtask

// Table writes under traffic
task test_writes();
  int bubbles0;
  int lost0[8];
  int writes0;
  watchdog_ns = 300000.0;
  standard_tables(1, 8);
  power_up();
  load_tables(0);
  hot_keys = '{r_key(), r2_key(), make_key(10, R_SRC, R_GRP, 12'h0a4), make_key(10, R_SRC, 28'h1234000, 12'h004)};
  hot_pct = 40;
  traffic(100, 10, 80);
  wait_cycles(100);
  bubbles0 = bubbles;
  lost0 = lost_slots;
  writes0 = cmds_accepted;

  check_register_map();

  // every other level (each level with +full), with STATUS polling and with BUSY retries in turn
  for (int level = 0; level <= ENTRY_LEVEL; level++) begin
    if (!swept(level, 2))
      continue;
    change_r(level, level % 3 == 0);
    hot_keys[0] = r_key();
    sw_flush(level % 2);
  end

  // routes added and removed at the root (only the removal without +full)
  for (int i = 0; i < 2; i++) begin
    if (!full_sweep && i == 0)
      continue;
    void'(model.add_route(10, model.rnd32(), model.rnd_range(8, 32), 28'(model.rnd32()), model.rnd_range(0, 28), 12'(model.rnd32()), 18'(model.rnd32())));
    if (i % 2 == 1) begin
      for (int j = 0; j < model.work.size(); j++)
        if (model.work[j].vrf == 0) begin
          model.remove_route(j);
          break;
        end
      void'(model.commit_vrf(0, 0, -1));
    end
    void'(model.commit_vrf(10, 0, -1));
    sw_flush(i % 2);
  end

  // every pipe offers route R in every cycle, so keys on both sides of each bubble read its old and new words
  begin
    int before0[8];
    int after0[8];
    int bubbles1;
    int levels[$];
    bit [95:0] saved[$];
    saved = hot_keys;
    before0 = bubble_before;
    after0 = bubble_after;
    bubbles1 = bubbles;
    hot_keys = '{r_key()};
    hot_pct = 100;
    levels = '{ENTRY_LEVEL, 12, 6};
    foreach (levels[i]) begin
      change_r(levels[i], i % 2);
      hot_keys[0] = r_key();
      sw_flush(1);
    end
    wait_cycles(60);
    for (int p = 0; p < 8; p++)
      if (bubble_before[p] - before0[p] != bubbles - bubbles1 || bubble_after[p] - after0[p] != bubbles - bubbles1)
        fail($sformatf("pipe %0d took keys before %0d and after %0d of %0d bubbles", p, bubble_before[p] - before0[p],
                       bubble_after[p] - after0[p], bubbles - bubbles1));
    saved[0] = r_key();
    hot_keys = saved;
    hot_pct = 40;
  end

  back_to_back();
  wait_cycles(60);

  if (bubbles - bubbles0 != cmds_accepted - writes0)
    fail($sformatf("%0d bubbles for %0d writes", bubbles - bubbles0, cmds_accepted - writes0));
  for (int p = 0; p < 8; p++)
    if (lost_slots[p] - lost0[p] != cmds_accepted - writes0)
      fail($sformatf("pipe %0d lost %0d key slots in %0d writes", p, lost_slots[p] - lost0[p], cmds_accepted - writes0));
  $display("%0d writes under full traffic, %0d bubbles", cmds_accepted - writes0, bubbles - bubbles0);
  check_all_stats(8);
endtask

// Keys after idle gaps of every length, and writes into idle lanes
task test_idle();
  int offsets[$];
  watchdog_ns = 200000.0;
  if (full_sweep)
    standard_tables(0, 8);
  else
    small_tables();
  power_up();
  load_tables(0);

  for (int p = 0; p < 8; p++) begin
    gap_list[p].delete();
    for (int g = 1; g <= 60; g++)
      gap_list[p].push_back(1 + (g * (2 * p + 1) + 7 * p) % 60);
    gap_list[p].push_back(400 + 50 * p);
    gap_list[p].push_back(3);
    gap_list[p].push_back(2000);
    gap_list[p].push_back(43);
    gap_list[p].push_back(44);
    gap_list[p].push_back(45);
  end
  miss_pct = 10;
  pass_pct = 80;
  @(posedge core_clk);
  for (int p = 0; p < 8; p++)
    gap_next[p] = cyc + 2 + p;
  begin
    int n;
    n = 0;
    forever begin
      bit busy;
      busy = 0;
      for (int p = 0; p < 8; p++)
        if (gap_next[p] >= 0)
          busy = 1;
      n++;
      if (!busy || n > 20000)
        break;
      @(posedge core_clk);
    end
  end
  stop_traffic();

  // writes into idle lanes, with keys from the bubble's own cycle up to the first idle cycle after the write
  offsets = '{0, 1, 2, 3, 4, 38, 39, 40, 41, 42, 43, 44, 45, 46, 47, 48};
  for (int i = 0; i < (full_sweep ? 8 : 4); i++) begin
    wait_cycles(120);
    case (i % 4)
      0: change_r(ENTRY_LEVEL, 1);
      1: change_r(12, 0);
      2: change_r(6, 1);
      default: change_r(0, 0);
    endcase
    // every write but the last goes to free rows
    while (model.planned.size() > 1) begin
      table_write_t w;
      int g;
      bit accepted;
      w = model.planned.pop_front();
      g = model.planned_gen.pop_front();
      issue_write(w, g, 1, accepted);
    end
    wait_idle(300);
    wait_cycles(120);
    for (int p = 0; p < 8; p++) begin
      directed[p].push_back(r_key());
      arm_bubble[p] = offsets[(p + 8 * (i % 2)) % 16];
    end
    sw_flush(1);
    wait_cycles(100);
    for (int p = 0; p < 8; p++)
      if (arm_bubble[p] >= 0 || armed_edge[p] >= 0)
        fail($sformatf("pipe %0d never presented its key after the bubble", p));
  end
  check_all_stats(8);
endtask

// Sweep points: all of them with +full, else every step-th, from a point that the seed picks
function automatic bit swept(int d, int step);
  return full_sweep || d % step == seed % step;
endfunction

// Every pipe holds one key from the middle of a core reset, so each is taken at R+7
task key_on_every_pipe();
  traffic(0, miss_pct, pass_pct);
  wait (core_rst_n === 1'b0);
  wait_cycles(8);
  for (int p = 0; p < 8; p++) begin
    directed[p].delete();
    if (!key_valid[p])
      directed[p].push_back(model.key_near_route(pass_pct));
  end
  wait_core_window();
  for (int p = 0; p < 8; p++)
    if (first_accept[p] != core_rise_cyc + 7)
      fail($sformatf("pipe %0d: first key after the core reset taken at R%s", p,
                     offset_text(first_accept[p] - core_rise_cyc)));
endtask

// Queues a request about 1 ns after a falling ring edge, so that it goes out at the next one, and returns the core
// cycle in which it goes out
task send_timed(bit [1:0] op, bit [15:0] addr, int gen, table_write_t w, output int s, output int c);
  real phase;
  wait_tx_empty();
  @(negedge ring_clk);
  #1;
  c = cycle_at($realtime + 4.0, phase);
  ring_send_full(op, addr, 0, 0, -1, gen, w, s);
endtask

// A table write for route R whose last word meets a core reset. The reset is sampled low from the edge that lies
// offset cycles after WR_CMD goes out, or with after_bubble, offset edges after the write's bubble.
task write_across_core_reset(int offset, int level, bit after_bubble);
  table_write_t w;
  int g;
  int s;
  int c;
  int earlier_bubble;
  int errors_before;
  bit accepted;
  bit [3:0] st;
  bit [31:0] rd;
  bit got;
  change_r(level, offset % 2);
  hot_keys[0] = r_key();
  while (model.planned.size() > 1) begin
    w = model.planned.pop_front();
    g = model.planned_gen.pop_front();
    issue_write(w, g, 1, accepted);
  end
  w = model.planned.pop_front();
  g = model.planned_gen.pop_front();
  stage_write(w);
  wait_idle(300);
  earlier_bubble = last_write_bubble;
  send_timed(OP_WRITE, A_WR_CMD, g, w, s, c);
  fork
    if (after_bubble) begin
      while (last_write_bubble == earlier_bubble)
        @(negedge core_clk);
      core_reset_at(last_write_bubble + offset);
    end else
      core_reset_at(c + offset);
    ring_wait(s, st, rd, got);
  join
  if (!got || !(st == ST_OK || st == ST_RESET))
    fail($sformatf("WR_CMD as a core reset begins: status %0d", st));
  if (got && st == ST_RESET) begin
    model.planned.push_front(w);
    model.planned_gen.push_front(g);
  end
  wait_core_window();
  settle_writes(1);
  if (after_bubble && core_fall_cyc != last_write_bubble + offset)
    fail($sformatf("core reset sampled from edge T%s, meant for T%s", offset_text(core_fall_cyc - last_write_bubble),
                   offset_text(offset)));

  // every pipe must read route R alike, as the write left it
  errors_before = errors;
  set_lookup_en(1);
  split_key = r_key() >> 16;
  split_ver = ver_now;
  split_have = 0;
  split_count = '{default: 0};
  split_watch = 1;
  probe_all(r_key(), 3);
  wait_cycles(60);
  split_watch = 0;
  for (int p = 0; p < 8; p++)
    if (split_count[p] == 0)
      fail($sformatf("pipe %0d read route R not once after the core reset", p));
  if (errors > errors_before)
    $display("route R read wrongly after a core reset sampled low from edge T%s of its write to target %0d",
             offset_text(core_fall_cyc - last_write_bubble), w.target);
  sw_flush(1);
endtask

// A counter read in flight across a core reset that starts d cycles after the request goes out. The core answers it
// RESET unless it answered before the reset, and the next low and high halves count only what came after the reset.
task counter_across_core_reset(int d, bit high);
  int lane;
  int kind;
  int s;
  int c;
  bit [3:0] st;
  bit [31:0] rd;
  bit got;
  lane = (3 * (d + 8) + seed) % 8;
  kind = (d + 8) % 4;
  if (high)
    check_counter(lane, kind, 0);
  send_timed(OP_READ, A_COUNTER + 16'(16 * lane + 2 * kind + (high ? 1 : 0)), -1, '0, s, c);
  fork
    core_reset_at(c + d);
    begin
      ring_wait(s, st, rd, got);
      if (!got || !(st == ST_OK || st == ST_RESET))
        fail($sformatf("counter read as a core reset begins: status %0d", st));
      else if (st == ST_OK && high && rd != 0)
        fail($sformatf("high half of counter lane %0d kind %0d reads %h as a core reset begins", lane, kind, rd));
      else if (st == ST_OK && !high && req_resp_cyc[s] < core_rise_cyc + 7)
        counter_window(lane, kind, rd, req_cyc[s], req_resp_cyc[s]);
    end
  join
  wait_core_window();
  settle_writes(1);
  check_counter(lane, kind);
  check_counter(lane ^ 5, kind ^ 2);
  set_lookup_en(1);
  wait_cycles(30);
endtask

// Core reset alone, in traffic and across a write or a read crossing the bridge
task test_core_reset();
  int landed;
  int writes;
  int s;
  int c;
  bit [3:0] st;
  bit [31:0] rd;
  bit got;
  int points[$];
  watchdog_ns = 300000.0;
  if (full_sweep)
    standard_tables(0, 8);
  else
    small_tables();
  power_up();
  load_tables(0);
  hot_keys = '{r_key()};
  hot_pct = 30;
  traffic(100, 20, 70);
  wait_cycles(300);
  check_counter(2, 0);

  // mid-traffic, with ring requests during the reset, then one key on every pipe in the first cycle after it
  fork
    core_reset_pulse();
    key_on_every_pipe();
    begin
      int s1;
      int s2;
      int s3;
      int s4;
      wait (!core_rst_n);
      ring_idle(4);
      ring_send(OP_READ, A_STATUS, 0, 0, ST_OK, s1);
      ring_send(OP_READ, A_CONTROL, 0, 0, ST_RESET, s2);
      ring_send(OP_WRITE, A_WR_CMD, 0, 0, ST_RESET, s3);
      ring_send(OP_READ, A_ID, 0, 1, ST_OK, s4);
      ring_send(OP_WRITE, A_WR_DATA + 3, 32'h12345678, 1, ST_OK, s4);
      ring_wait(s1, st, rd, got);
      if (got && !rd[3])
        fail($sformatf("STATUS %h in the middle of a core reset", rd));
      ring_wait(s2, st, rd, got);
      ring_wait(s3, st, rd, got);
      wait (core_rst_n);
      // a core-side read in the first ring cycle after the reset
      ring_send(OP_READ, A_CONTROL, 0, 0, -1, s1);
      ring_wait(s1, st, rd, got);
      if (got && !(st == ST_RESET || (st == ST_OK && rd == 0)))
        fail($sformatf("CONTROL read after the core reset: status %0d data %h", st, rd));
    end
  join
  settle_writes(1);
  stop_traffic();
  check_all_stats(8);
  set_lookup_en(1);
  traffic(60, 20, 70);
  wait_cycles(300);

  // a write command crossing the bridge and travelling down the lanes
  landed = 0;
  writes = 0;
  for (int d = -8; d < 64; d++)
    if (swept(d + 8, 8))
      points.push_back(d);
  foreach (points[i]) begin
    write_across_core_reset(points[i], i % 3 == 2 ? 12 : ENTRY_LEVEL, 0);
    landed += write_landed;
    writes++;
  end
  $display("%0d of %0d core resets met the write after it had landed", landed, writes);
  if (landed == 0 || landed == writes)
    fail("the core resets did not sweep across the write's landing");

  // a core-side read crossing the bridge
  for (int d = -8; d < 32; d++) begin
    bit [15:0] a;
    if (!swept(d + 8, 8))
      continue;
    a = (d % 2 == 0) ? A_CONTROL : A_HIT + 16'((d + 8) % 32);
    send_timed(OP_READ, a, -1, '0, s, c);
    fork
      core_reset_at(c + d);
      begin
        ring_wait(s, st, rd, got);
        if (!got || !(st == ST_RESET || st == ST_OK))
          fail($sformatf("read of %h crossing a core reset: status %0d", a, st));
        if (got && st == ST_OK && a == A_CONTROL && rd != 1)
          fail($sformatf("CONTROL reads %h as a core reset begins", rd));
      end
    join
    wait_core_window();
    settle_writes(1);
    set_lookup_en(1);
    wait_cycles(50);
  end

  // counter reads, with the reset in each cycle of the low half's 17 and of its answer's way back
  for (int d = -8; d < 56; d++)
    if (swept(d + 8, 7))
      counter_across_core_reset(d, 0);
  for (int d = -8; d < 24; d++)
    if (swept(d + 8, 8))
      counter_across_core_reset(d, 1);
  check_all_stats(8);
endtask

// A core reset from the last edge that lets a write reach its memory, and from the first that stops it, for the
// entry banks and node memory 12 (and node memories 3 to 11 with +full)
task test_write_landing();
  int levels[$];
  watchdog_ns = 200000.0;
  small_tables();
  power_up();
  load_tables(0);
  hot_keys = '{r_key()};
  hot_pct = 30;
  traffic(60, 20, 70);
  wait_cycles(100);
  levels = '{ENTRY_LEVEL, 12};
  if (full_sweep)
    levels = '{ENTRY_LEVEL, 12, 11, 10, 9, 8, 7, 6, 5, 4, 3};
  foreach (levels[i])
    for (int late = 0; late < 2; late++) begin
      write_across_core_reset(write_edge(levels[i] == ENTRY_LEVEL ? 5'd16 : 5'(levels[i])) - 6 - late, levels[i], 1);
      if (write_landed == late)
        fail("the bench placed the core reset on the wrong side of the write's landing");
    end
  check_all_stats(8);
endtask

// A core reset released with every lane idle and its clock gate closed, then one key and one entry-bank write. The
// key must get its result, and the write must reach all eight copies. Rounds vary the order of the two, the pipe,
// and whether the key comes in the first cycle after the reset, before lookup_en is set again.
task test_idle_reset();
  int rounds;
  watchdog_ns = 200000.0;
  small_tables();
  power_up();
  load_tables(0);
  rounds = full_sweep ? 16 : 3;
  for (int i = 0; i < rounds; i++) begin
    int pipe;
    int order;
    pipe = (seed + 3 * i) % 8;
    order = i % 3;
    traffic(100, 10, 80);
    wait_cycles(100);
    stop_traffic();
    wait_cycles(60 + 7 * i);

    fork
      core_reset_pulse();
      if (order == 2) begin
        wait (core_rst_n === 1'b0);
        wait_cycles(8);
        directed[pipe].push_back(r_key());
      end
    join
    wait_core_window();
    if (order == 2 && first_accept[pipe] != core_rise_cyc + 7)
      fail($sformatf("pipe %0d: the key waiting through the reset was taken at R%s", pipe,
                     offset_text(first_accept[pipe] - core_rise_cyc)));
    settle_writes(1);
    set_lookup_en(1);
    wait_cycles(60);

    // the key and the write, in either order, into lanes whose gates have closed
    if (order == 0) begin
      directed[pipe].push_back(r_key());
      wait_cycles(LATENCY + 10);
    end
    change_r(ENTRY_LEVEL, i % 2);
    sw_flush(1);
    if (order == 1) begin
      wait_cycles(60);
      directed[pipe].push_back(r_key());
      wait_cycles(LATENCY + 10);
    end

    // later lookups on every pipe read the new entry
    wait_cycles(60);
    probe_all(r_key(), 1);
    wait_cycles(LATENCY + 10);
    check_counter(pipe, 0);
    check_counter(pipe, 1);
  end
  check_all_stats(8);
endtask

// Ring reset alone, in traffic and across transfers
task test_ring_reset();
  int s;
  int c;
  int r;
  bit [3:0] st;
  bit [31:0] rd;
  bit got;
  watchdog_ns = 300000.0;
  if (full_sweep)
    standard_tables(0, 8);
  else
    small_tables();
  power_up();
  load_tables(0);
  hot_keys = '{r_key()};
  hot_pct = 30;
  traffic(90, 10, 80);
  wait_cycles(200);

  // requests during the reset get no response; the first after it is served
  fork
    ring_reset_pulse();
    begin
      int sx;
      wait (!ring_rst_n);
      ring_idle(1);
      ring_send(OP_READ, A_ID, 0, 0, -1, sx);
      ring_send(OP_READ, A_STATUS, 0, 0, -1, sx);
      ring_send(OP_WRITE, A_WR_DATA, 32'h77777777, 0, -1, sx);
      ring_send(OP_READ, A_CONTROL, 0, 0, -1, sx);
      ring_send(OP_WRITE, A_WR_CMD, 0, 0, -1, sx);
      ring_send(OP_READ, A_HIT, 0, 0, -1, sx);
      after_ring_rise();
      ring_send(OP_READ, A_ID, 0, 0, ST_OK, sx);
      ring_wait(sx, st, rd, got);
      if (!got)
        fail("no response to the first request after the ring reset");
    end
  join
  for (int i = 0; i < 5; i++) begin
    ring_rw(OP_READ, A_WR_TARGET + 16'(i == 0 ? 0 : i + 1), 0, st, rd);
    if (rd != 0)
      fail($sformatf("staging register %0d reads %h after the ring reset", i, rd));
  end
  settle_ring_reset();
  core_read_ok(A_CONTROL, rd);
  if (rd != 1)
    fail("CONTROL changed by a ring reset");

  // a write command crossing the bridge, with the reset sampled low from ring edge r+d+1, where edge r takes it
  for (int d = -1; d < 20; d++) begin
    table_write_t w;
    int g;
    if (!swept(d + 1, 4))
      continue;
    change_r(ENTRY_LEVEL, d % 2);
    hot_keys[0] = r_key();
    w = model.planned.pop_front();
    g = model.planned_gen.pop_front();
    stage_write(w);
    wait_idle(300);
    wait_tx_empty();
    ring_send_full(OP_WRITE, A_WR_CMD, 0, 1, -1, g, w, s);
    wait_sent(s, c, r);
    fork
      ring_reset_at(r + d);
      begin
        int sx;
        wait (!ring_rst_n);
        after_ring_rise();
        case (d % 3)
          0: ring_send(OP_READ, A_ID, 0, 0, ST_OK, sx);
          1: ring_send(OP_READ, A_CONTROL, 0, 0, ST_OK, sx);
          default: ring_send(OP_WRITE, A_WR_TARGET, 32'h0000_0110, 0, ST_OK, sx);
        endcase
        ring_wait(sx, st, rd, got);
        if (!got)
          fail("no response to the first request after the ring reset");
        if (d % 3 == 1 && got && rd != 1)
          fail($sformatf("CONTROL reads %h after a ring reset", rd));
      end
    join
    settle_ring_reset();
    probe_all(r_key(), 2);
    sw_flush(1);
    probe_all(r_key(), 2);
  end

  // core-side reads crossing the bridge, the counters' answers among them
  for (int d = -1; d < 20; d++) begin
    bit [15:0] a;
    int lane;
    int kind;
    if (!swept(d + 1, 3))
      continue;
    lane = (d + 1 + seed) % 8;
    kind = (d + 5) % 4;
    case ((d + 1) % 4)
      0: a = A_CONTROL;
      1: a = A_HIT + 16'(d + 1);
      2: a = A_COUNTER + 16'(16 * lane + 2 * kind);
      default: a = A_COUNTER + 16'(16 * lane + 2 * kind + 1);
    endcase
    wait_idle(100);
    ring_send(OP_READ, a, 0, 1, -1, s);
    wait_sent(s, c, r);
    ring_reset_at(r + d);
    // the first request after the reset is served normally, and never with the answer that the core was still giving
    after_ring_rise();
    ring_rw(OP_READ, A_CONTROL, 0, st, rd);
    if (st != ST_OK || rd != 1)
      fail($sformatf("CONTROL read in the first ring cycle after a ring reset: status %0d data %h", st, rd));
    check_counter(lane, kind);
    settle_ring_reset();
  end
  check_all_stats(8);
endtask

// Both resets together, from a random start state
task test_both_resets();
  int s;
  int c;
  int r;
  bit [3:0] st;
  bit [31:0] rd;
  bit got;
  watchdog_ns = 300000.0;
  if (full_sweep)
    standard_tables(0, 8);
  else
    small_tables();

  // keys wait at every pipe from the start; the first request goes out in the first ring cycle after the reset
  traffic(100, 0, 80);
  fork
    power_up(seed % 3);
    begin
      after_ring_rise();
      ring_send(OP_READ, A_ID, 0, 0, ST_OK, s);
      ring_wait(s, st, rd, got);
      if (!got)
        fail("no response to the first request after power-up");
    end
  join
  wait_cycles(300);
  stop_traffic();
  check_all_stats(4);
  traffic(5, 10, 80);
  load_tables(0);
  hot_keys = '{r_key()};
  hot_pct = 30;
  traffic(100, 10, 80);
  wait_cycles(200);

  // a write command, and a read behind it, crossing the bridge as both resets begin
  for (int d = 0; d < 60; d++) begin
    table_write_t w;
    int g;
    if (!swept(d, 10))
      continue;
    change_r(ENTRY_LEVEL, d % 2);
    hot_keys[0] = r_key();
    w = model.planned.pop_front();
    g = model.planned_gen.pop_front();
    stage_write(w);
    wait_idle(300);
    wait_tx_empty();
    ring_send_full(OP_WRITE, A_WR_CMD, 0, 1, -1, g, w, s);
    if (d % 3 == 1)
      ring_send(OP_READ, A_PUNT_COUNT, 0, 1, -1, s);
    wait_sent(s, c, r);
    while (cyc < c + d)
      @(negedge core_clk);
    fork
      both_reset_pulse();
      begin
        int sx;
        wait (!ring_rst_n);
        after_ring_rise();
        ring_send(OP_READ, A_ID, 0, 0, ST_OK, sx);
        ring_wait(sx, st, rd, got);
        if (!got)
          fail("no response to the first request after both resets");
      end
    join
    wait_core_window();
    wait_cycles(150);
    settle_writes(0);
    for (int i = 0; i < 5; i++)
      shadow[i] = 0;
    set_lookup_en(1);
    probe_all(r_key(), 3);
    wait_cycles(60);
    sw_flush(1);
    probe_all(r_key(), 2);
    wait_cycles(100);
  end
  check_all_stats(8);
endtask

// Punt queue, drop counters, hit bits and counters against traffic
task test_punt();
  int drops;
  int queued;
  bit valid;
  int count;
  watchdog_ns = 300000.0;
  standard_tables(0, full_sweep ? 8 : 4);
  power_up();
  load_tables(0);

  // one lane alone never drops
  miss_pct = 100;
  pipe_pct[3] = 100;
  wait_cycles(100);
  stop_traffic();
  punt_check_quiet(drops, queued);
  if (drops != 0 || queued != events_generated())
    fail($sformatf("one lane's %0d events: %0d dropped, %0d queued", events_generated(), drops, queued));

  // eight events in one cycle, four cycles running
  for (int t = 0; t < 4; t++)
    probe_all(model.key_miss(t % 2), 1);
  wait_cycles(40);
  stop_traffic();
  punt_check_quiet(drops, queued);
  if (drops != 0 || queued != events_generated())
    fail($sformatf("eight lanes' 32 events: %0d dropped, %0d queued", drops, queued));
  punt_drain(full_sweep ? 1 : 4);

  // pops racing a slow stream of events from one lane
  pass_pct = 0;
  miss_pct = 50;
  gap_list[5].delete();
  for (int i = 0; i < 150; i++)
    gap_list[5].push_back(11 + i % 7);
  @(posedge core_clk);
  gap_next[5] = cyc + 5;
  while (gap_next[5] >= 0)
    punt_pop(full_sweep || popped[5] % 3 == 0, valid, count);
  stop_traffic();
  punt_drain(full_sweep ? 1 : 4);
  punt_check_quiet(drops, queued);
  if (drops != 0)
    fail($sformatf("a slow stream of events lost %0d to drops", drops));

  // overflow of the queue and of every event FIFO
  traffic(100, 60, 0);
  wait_cycles(400);
  stop_traffic();
  punt_check_quiet(drops, queued);
  if (queued != 256 || drops == 0)
    fail($sformatf("after overflow: %0d queued, %0d dropped", queued, drops));
  punt_drain(full_sweep ? 9 : 16);
  traffic(100, 60, 0);
  wait_cycles(25);
  stop_traffic();
  punt_drain(full_sweep ? 1 : 5);

  // hit bits read and cleared while hot routes keep setting them, and counters read in traffic
  hot_keys = '{r_key(), r2_key(), make_key(5, 32'h0a010203, 28'hf010101, 12'h011)};
  hot_pct = 60;
  traffic(100, 5, 90);
  wait_cycles(100);
  for (int i = 0; i < (full_sweep ? 3 : 2); i++)
    check_hits();
  for (int i = 0; i < 8; i++)
    check_counter(i, i % 4);
  stop_traffic();
  check_hits();
  check_hits();
  check_counter_carries();
  check_all_stats(4);
endtask

// Shares of the punt queue between lanes. Every pipe looks up a key that misses in every cycle, so
// every lane punts every result and all eight event FIFOs stay full. A half takes the first of its
// lanes above the one that it took last, the queue takes the two halves in turn, and a single free
// place goes to the halves in turn (interface document, section Punt events). While all lanes wait,
// each lane therefore takes an eighth of the places: the queue's 256 as it fills, then each place
// that a PUNT_POP frees. The events that a lane got into the queue or left waiting in its FIFO, its
// events less its DROP_COUNT, may differ from another lane's by at most two: one for the turn within
// a half and one for the turn between the halves.
task test_punt_share();
  bit [31:0] d;
  int taken[8];
  int least;
  int most;
  bit valid;
  int count;
  string shares;
  watchdog_ns = 300000.0;
  standard_tables(0, 4);
  power_up();
  load_tables(0);

  traffic(100, 100, 0);
  wait_cycles(400);
  for (int i = 0; i < (full_sweep ? 64 : 32); i++)
    punt_pop(1, valid, count);
  stop_traffic();

  least = 1 << 30;
  most = 0;
  shares = "";
  for (int p = 0; p < 8; p++) begin
    core_read_ok(A_DROP + 16'(p), d);
    taken[p] = event_log[p].size() - int'(d);
    shares = {shares, $sformatf(" %0d", taken[p])};
    if (taken[p] < least)
      least = taken[p];
    if (taken[p] > most)
      most = taken[p];
  end
  $display("punt shares of lanes 0 to 7:%s", shares);
  if (most - least > 2)
    fail($sformatf("punt shares of lanes 0 to 7 differ by %0d:%s", most - least, shares));
  punt_drain(full_sweep ? 4 : 16);
  check_all_stats(0);
endtask

// Sustained workload: every pipe busy, then table writes, then idle with clocks running
task test_workload();
  real busy_start;
  real busy_end;
  real idle_start;
  real idle_end;
  int lost0[8];
  int writes0;
  int lost;
  watchdog_ns = 300000.0;
  standard_tables(1, 10);
  power_up();
  load_tables(0);
  hot_keys = '{r_key()};
  hot_pct = 5;

  traffic(100, 3, 95);
  wait_cycles(100);
  busy_results = 0;
  busy_cycles = 0;
  @(negedge core_clk);
  busy_window = 1;
  busy_start = $realtime;
  wait_cycles(2000);
  @(negedge core_clk);
  busy_window = 0;
  busy_end = $realtime;

  // the low half of a counter of every lane (of every counter with +full) under full traffic
  for (int lane = 0; lane < 8; lane++)
    for (int kind = 0; kind < 4; kind++)
      if (full_sweep || kind == (lane + seed) % 4)
        check_counter(lane, kind, 0);

  lost0 = lost_slots;
  writes0 = cmds_accepted;
  for (int i = 0; i < (full_sweep ? 12 : 8); i++) begin
    if (i % 4 == 3) begin
      model.random_vrf(10, 1, 1, 1);
      void'(model.commit_vrf(10, 0, -1));
    end else
      change_r(i % 2 == 0 ? ENTRY_LEVEL : 9, i % 3 == 0);
    hot_keys[0] = r_key();
    sw_flush(1);
  end
  wait_cycles(60);
  lost = 0;
  foreach (lost_slots[p])
    lost += lost_slots[p] - lost0[p];

  stop_traffic();
  wait_cycles(100);
  idle_start = $realtime;
  wait_cycles(2000);
  idle_end = $realtime;

  if (latency_min != LATENCY || latency_max != LATENCY)
    fail($sformatf("latency from %0d to %0d cycles", latency_min, latency_max));
  $display("FIGURE lookups_per_cycle %0.3f", real'(busy_results) / real'(busy_cycles));
  $display("FIGURE latency_cycles %0d", latency_max);
  $display("FIGURE bubbles_per_write %0.3f", real'(lost) / 8.0 / real'(cmds_accepted - writes0));
  $display("FIGURE busy_start_ns %0.1f", busy_start);
  $display("FIGURE busy_end_ns %0.1f", busy_end);
  $display("FIGURE idle_start_ns %0.1f", idle_start);
  $display("FIGURE idle_end_ns %0.1f", idle_end);
  if (busy_results != 8 * busy_cycles)
    fail($sformatf("%0d results in %0d busy cycles", busy_results, busy_cycles));
  check_all_stats(8);
endtask

// Sends each key to a lane of the first partition and to one of the others in turn (to every pipe with +full), half
// of them with the ingress interface of the route that they match
task probe_keys(bit [95:0] keys[$]);
  bit busy;
  @(posedge core_clk);
  foreach (keys[i]) begin
    bit [95:0] k;
    lookup_t e;
    k = keys[i];
    e = model.expect_now(k);
    if (e.match && i % 2 == 0)
      k[27:16] = model.entry_image[e.entry][11:0];
    for (int p = 0; p < 8; p++)
      if (full_sweep || p == i % 2 || p == 2 + i % 6)
        directed[p].push_back(k);
  end
  do begin
    @(posedge core_clk);
    busy = 0;
    for (int p = 0; p < 8; p++)
      if (directed[p].size() > 0)
        busy = 1;
  end while (busy);
  stop_traffic();
endtask

// Source nodes of every shape at every source level, each walked with every chunk value. Each source prefix takes a
// group-trie root in node memory 7, so the levels are loaded a round at a time. Keys carry only the VRFs written
// here, so the other roots are left as they are.
task test_nodes();
  int rounds[6][$];
  int vrfs[$];
  watchdog_ns = 150000.0;
  rounds = '{'{0}, '{1}, '{2}, '{3}, '{4}, '{5, 6}};
  power_up();

  for (int r = 0; r < 6; r++) begin
    bit [95:0] keys[$];

    // drop the previous round
    foreach (vrfs[i]) begin
      for (int j = model.work.size() - 1; j >= 0; j--)
        if (model.work[j].vrf == vrfs[i])
          model.remove_route(j);
      void'(model.commit_vrf(vrfs[i], 0, -1));
    end
    vrfs.delete();

    foreach (rounds[r][i]) begin
      int m;
      int shapes[$];
      bit [31:0] common;
      m = rounds[r][i];
      common = model.rnd32();
      // the largest blocks of group roots first, while node memory 7 has room
      shapes = (m == 6) ? '{2, EVEN_NODE, ODD_NODE, 1, 0} : '{4, EVEN_NODE, ODD_NODE, 3, 2, 1, 0};
      foreach (shapes[n]) begin
        int vrf;
        bit [31:0] path;
        vrf = (m == 0) ? 40 + n : 47 + m;
        // the nodes share their path down to the level above, where each takes its own child
        path = common;
        if (m > 0)
          path[36 - 5 * m -: 5] = 5'(n);
        model.source_node(vrf, m, path, shapes[n]);
        for (int t = 0; t < 2; t++)
          model.source_keys(vrf, m, path, keys);
        if (vrfs.size() == 0 || vrfs[$] != vrf)
          vrfs.push_back(vrf);
      end
    end
    foreach (vrfs[i])
      void'(model.commit_vrf(vrfs[i], 0, -1));
    $display("round %0d: %0d routes, %s", r, model.work.size(), model.usage());
    sw_flush(0);
    if (r == 0)
      set_lookup_en(1);
    probe_keys(keys);
  end
  check_all_stats(4);
endtask

task run_test();
  case (test_name)
    "routes": test_routes();
    "writes": test_writes();
    "idle": test_idle();
    "core_reset": test_core_reset();
    "write_landing": test_write_landing();
    "idle_reset": test_idle_reset();
    "ring_reset": test_ring_reset();
    "both_resets": test_both_resets();
    "punt": test_punt();
    "punt_share": test_punt_share();
    "workload": test_workload();
    "nodes": test_nodes();
    default: fail($sformatf("no test named %s", test_name));
  endcase
endtask
