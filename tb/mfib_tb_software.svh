// Software: ring access, table writes and the checks of statistics

task ring_send_full(bit [1:0] op, bit [15:0] addr, bit [31:0] wdata, bit autofree, int expect_st, int gen,
                              table_write_t w, output int seq);
  int s;
  s = -1;
  while (s < 0) begin
    for (int i = 0; i < 64 && s < 0; i++)
      if (!req_active[(seq_ptr + i) % 64])
        s = (seq_ptr + i) % 64;
    if (s < 0)
      @(negedge ring_clk);
  end
  seq_ptr = (s + 1) % 64;
  req_active[s] = 1;
  req_sent[s] = 0;
  req_done[s] = 0;
  req_op[s] = op;
  req_addr[s] = addr;
  req_wdata[s] = wdata;
  req_lost_ok[s] = 0;
  req_ignored[s] = 0;
  req_autofree[s] = autofree;
  req_expect[s] = expect_st;
  req_gen[s] = gen;
  req_write[s] = w;
  req_bubbled[s] = 0;
  if (op == OP_WRITE && addr == A_WR_TARGET)
    shadow[0] = wdata;
  if (op == OP_WRITE && addr >= A_WR_DATA && addr <= A_WR_DATA + 3)
    shadow[1 + addr - A_WR_DATA] = wdata;
  txq.push_back({op, s[5:0], 8'h00, addr, wdata});
  seq = s;
endtask

task ring_send(bit [1:0] op, bit [15:0] addr, bit [31:0] wdata, bit autofree, int expect_st, output int seq);
  ring_send_full(op, addr, wdata, autofree, expect_st, -1, '0, seq);
endtask

task ring_wait(int s, output bit [3:0] st, output bit [31:0] rd, output bit got);
  got = 0;
  st = 4'hf;
  rd = 0;
  forever begin
    if (req_done[s]) begin
      got = 1;
      st = req_status[s];
      rd = req_rdata[s];
      req_active[s] = 0;
      return;
    end
    if (!req_active[s])
      return;
    @(negedge ring_clk);
  end
endtask

// One request and its response. A missing response fails the run unless a ring reset took it.
task ring_rw(bit [1:0] op, bit [15:0] addr, bit [31:0] wdata, output bit [3:0] st, output bit [31:0] rd);
  int s;
  bit got;
  ring_send(op, addr, wdata, 0, -1, s);
  ring_wait(s, st, rd, got);
  if (!got && !req_lost_ok[s])
    fail($sformatf("request op %0d addr %h got no response", op, addr));
endtask

task ring_idle(int n);
  repeat (n) @(negedge ring_clk);
endtask

task wait_tx_empty();
  while (txq.size() > 0)
    @(negedge ring_clk);
endtask


bit [31:0] status_last = 0;

task read_status(output bit [31:0] v);
  bit [3:0] st;
  ring_rw(OP_READ, A_STATUS, 0, st, v);
  if (st == ST_OK && v[31:4] != 0)
    fail($sformatf("STATUS reads %h", v));
endtask

// Polls STATUS until busy is low
task wait_idle(int limit);
  bit [31:0] v;
  for (int i = 0; i < limit; i++) begin
    read_status(v);
    status_last = v;
    if (!v[0])
      return;
  end
  fail("STATUS busy does not clear");
endtask

task stage_write(table_write_t w);
  bit [31:0] target;
  int s;
  target = {16'h0, w.row, 3'b000, w.target};
  if (target != shadow[0])
    ring_send(OP_WRITE, A_WR_TARGET, target, 1, ST_OK, s);
  for (int i = 0; i < (w.target >= 16 ? 1 : 4); i++)
    if (w.data[32 * i +: 32] != shadow[1 + i])
      ring_send(OP_WRITE, A_WR_DATA + 16'(i), w.data[32 * i +: 32], 1, ST_OK, s);
endtask

// Sends one table write and returns once WR_CMD is accepted. With poll, STATUS is read until the bridge is idle
// before each WR_CMD and the next write is staged in the ring cycle after it. Without, a BUSY refusal is retried.
task issue_write(table_write_t w, int gen, bit poll, output bit accepted);
  bit [3:0] st;
  bit [31:0] rd;
  bit got;
  int s;
  bit early;
  accepted = 0;
  stage_write(w);
  forever begin
    if (poll)
      wait_idle(300);
    ring_send_full(OP_WRITE, A_WR_CMD, 0, 0, -1, gen, w, s);
    early = 0;
    if (poll && model.planned.size() > 0) begin
      stage_write(model.planned[0]);
      early = 1;
    end
    ring_wait(s, st, rd, got);
    if (!got)
      return;
    if (st == ST_OK) begin
      accepted = 1;
      return;
    end
    if (st == ST_BUSY) begin
      if (poll)
        fail("WR_CMD refused with BUSY after STATUS showed the bridge idle");
      if (early)
        stage_write(w);
      continue;
    end
    if (st != ST_RESET)
      fail($sformatf("WR_CMD answered with status %0d", st));
    return;
  end
endtask

task wait_write_done();
  wait_idle(400);
  if (!status_last[1] || status_last[2])
    fail($sformatf("STATUS %h after a write: write_done should be set and write_aborted clear", status_last));
  foreach (pending_ok[i])
    if (pending_ok[i])
      fail("STATUS shows the write done before its bubble");
endtask

// Sends every planned table write
task sw_flush(bit poll);
  if (model.planned.size() == 0)
    return;
  while (model.planned.size() > 0) begin
    table_write_t w;
    int g;
    bit accepted;
    w = model.planned.pop_front();
    g = model.planned_gen.pop_front();
    issue_write(w, g, poll, accepted);
    if (!accepted) begin
      fail("table write not accepted");
      return;
    end
  end
  wait_write_done();
endtask

// Reads a core-side register, retrying while the bridge is busy
task core_read(bit [15:0] a, output bit [3:0] st, output bit [31:0] rd, output int treq, output int tresp);
  int s;
  bit got;
  for (int i = 0; i < 100; i++) begin
    ring_send(OP_READ, a, 0, 0, -1, s);
    ring_wait(s, st, rd, got);
    treq = req_cyc[s];
    tresp = req_resp_cyc[s];
    if (!got || st != ST_BUSY)
      return;
  end
  fail($sformatf("register %h still busy", a));
endtask

task core_read_ok(bit [15:0] a, output bit [31:0] rd);
  bit [3:0] st;
  int t_req;
  int t_resp;
  core_read(a, st, rd, t_req, t_resp);
  if (st != ST_OK)
    fail($sformatf("read of %h answered with status %0d", a, st));
endtask

task set_lookup_en(bit v);
  bit [3:0] st;
  bit [31:0] rd;
  for (int i = 0; i < 100; i++) begin
    ring_rw(OP_WRITE, A_CONTROL, {31'h0, v}, st, rd);
    if (st == ST_OK)
      break;
    ring_idle(2);
  end
  if (st != ST_OK)
    fail("CONTROL write not accepted");
  core_read_ok(A_CONTROL, rd);
  if (rd != {31'h0, v})
    fail($sformatf("CONTROL reads %h after writing %0d", rd, v));
endtask

// Without every_root, only the roots of VRFs that hold routes are written. Keys then stay inside those VRFs, because
// the other rows of node memory 0 keep whatever the memory powered up with.
task plan_tables(bit every_root);
  if (every_root)
    model.plan_empty_roots();
  for (int v = 0; v < 256; v++)
    if (model.routes_of_vrf(v) > 0)
      void'(model.commit_vrf(v, 0, -1));
endtask

task flush_tables(bit poll);
  real start;
  int first;
  start = $realtime;
  first = cmds_accepted;
  sw_flush(poll);
  $display("%0d routes, %s; %0d writes in %0.1f us", model.work.size(), model.usage(), cmds_accepted - first,
           ($realtime - start) / 1000.0);
  set_lookup_en(1);
endtask

task load_tables(bit poll, bit every_root = 0);
  plan_tables(every_root);
  flush_tables(poll);
endtask

// Traffic
task traffic(int pct, int misses, int pass);
  miss_pct = misses;
  pass_pct = pass;
  for (int p = 0; p < 8; p++)
    pipe_pct[p] = pct;
endtask

task wait_cycles(int n);
  repeat (n) @(posedge core_clk);
endtask

// Stops new keys and waits until every result has been counted
task stop_traffic();
  int n;
  traffic(0, miss_pct, pass_pct);
  for (int p = 0; p < 8; p++)
    directed[p].delete();
  n = 0;
  forever begin
    bit busy;
    busy = 0;
    for (int p = 0; p < 8; p++)
      if (flight[p].size() > 0 || hold[p])
        busy = 1;
    if (!busy)
      break;
    n++;
    if (n > 2000) begin
      fail("keys still in flight 2000 cycles after traffic stopped");
      break;
    end
    @(posedge core_clk);
  end
  wait_cycles(COUNT_DELAY + 4);
endtask

// Counters. The core takes a low-half read at some edge B, and the snapshot holds the counter as it stood after
// edge B+6, which counts every result sampled up to COUNTER_LAG edges before that. B is at least two core edges after
// the ring edge that samples the flit, so at least 5 edges after the cycle in which the flit is sent. The answer at
// edge B+17 comes before the ring edge that carries the response, so B is at least 20 edges before the cycle in
// which the response is seen.
function automatic void counter_window(int lane, int kind, bit [31:0] v, int t_req, int t_resp);
  int lo;
  int hi;
  lo = count_upto(lane, kind, t_req + 5 + 6 - COUNTER_LAG);
  hi = count_upto(lane, kind, t_resp - 20 + 6 - COUNTER_LAG);
  if (int'(v) < lo || int'(v) > hi)
    fail($sformatf("counter lane %0d kind %0d reads %0d, expected %0d to %0d", lane, kind, v, lo, hi));
endfunction

task check_counter(int lane, int kind, bit high = 1);
  bit [3:0] st;
  bit [31:0] v;
  int t_req;
  int t_resp;
  core_read(A_COUNTER + 16'(16 * lane + 2 * kind), st, v, t_req, t_resp);
  if (st != ST_OK) begin
    fail($sformatf("counter lane %0d kind %0d read status %0d", lane, kind, st));
    return;
  end
  counter_window(lane, kind, v, t_req, t_resp);
  if (!high)
    return;
  core_read(A_COUNTER + 16'(16 * lane + 2 * kind + 1), st, v, t_req, t_resp);
  if (st != ST_OK || v != 0)
    fail($sformatf("counter lane %0d kind %0d high half reads %h, status %0d", lane, kind, v, st));
endtask

// Reads whose snapshot meets the result that takes a counter across a multiple of 256, while the carry out of its
// low byte is still on its way. The core takes a read a number of core edges after the ring edge that sends it
// that depends only on the phase between the clocks, so each read teaches that number for its phase, and the next
// read goes out at a ring edge of about the same phase with the result placed on its snapshot. A result on each
// of the two edges either side shows where the snapshot fell. The first read only learns, from 48 results in a row.
int read_offset = -1;
real read_phase = -1.0;

// Core cycle count at a coming time, and the phase of that time within the core period
function automatic int cycle_at(real t, output real phase);
  real n;
  n = (t - edge_time) / edge_period;
  phase = n - $floor(n);
  return cyc + int'($floor(n));
endfunction

task boundary_read(int lane, int kind, bit [95:0] key, output bit met);
  int group;
  int target;
  int first;
  int slot;
  int c_send;
  real phase;
  real best;
  real t0;
  int s;
  bit got;
  bit [3:0] st;
  bit [31:0] v;
  int meet;

  // bring the count to three short of a multiple of 256
  met = 0;
  group = read_offset < 0 ? 48 : 5;
  while (directed[lane].size() > 0 || flight[lane].size() > 0)
    @(posedge core_clk);
  target = count_upto(lane, kind, cyc);
  if (read_offset >= 0) begin
    int feed;
    feed = (256 - (target + 3) % 256) % 256;
    repeat (feed)
      directed[lane].push_back(key);
    target = target + feed + 3;
  end
  while (directed[lane].size() > 0 || flight[lane].size() > 0)
    @(posedge core_clk);
  wait_tx_empty();

  // the ring edge that sends the read, and the results placed around its snapshot
  @(negedge ring_clk);
  t0 = $realtime;
  slot = -1;
  best = 2.0;
  for (int j = 8; j < 16; j++) begin
    int c;
    real ph;
    real gap;
    c = cycle_at(t0 + 5.0 * j, ph);
    gap = read_phase < 0.0 ? 0.0 : (ph > read_phase ? ph - read_phase : read_phase - ph);
    if (gap > 0.5)
      gap = 1.0 - gap;
    if (ph > 0.02 && ph < 0.98 && gap < best) begin
      best = gap;
      slot = j;
      c_send = c;
      phase = ph;
    end
  end
  meet = read_offset < 0 ? c_send + 1 : c_send + read_offset;
  first = read_offset < 0 ? meet : meet - 2;
  for (int i = 0; i < group; i++)
    directed[lane].push_back(key);
  gap_list[lane].delete();
  gap_next[lane] = first - LATENCY;
  ring_idle(slot - 1);
  #1;
  ring_send(OP_READ, A_COUNTER + 16'(16 * lane + 2 * kind), 0, 0, ST_OK, s);
  ring_wait(s, st, v, got);
  if (!got)
    return;
  if (req_cyc[s] != c_send)
    fail($sformatf("read sent in cycle %0d, expected %0d", req_cyc[s], c_send));
  counter_window(lane, kind, v, req_cyc[s], req_resp_cyc[s]);

  // where the snapshot fell among the placed results
  for (int e = first; e < first + group - 1; e++)
    if (count_upto(lane, kind, e) == int'(v)) begin
      read_offset = e - req_cyc[s];
      read_phase = phase;
      met = e == meet && int'(v) == target;
    end
  if (count_upto(lane, kind, first) > int'(v))
    read_offset -= 2;
  else if (count_upto(lane, kind, first + group - 2) < int'(v))
    read_offset += 2;
endtask

// Keys for each kind: a match, a match that fails the RPF check, and a miss
bit [95:0] carry_keys[4];

task check_counter_carries();
  bit met;
  // One by one, because Verilator lost elements of an array literal built from function calls.
  carry_keys[0] = r_key();
  carry_keys[1] = r_key();
  carry_keys[2] = make_key(10, R_SRC, R_GRP, r_iif ^ 12'h800);
  carry_keys[3] = model.key_miss(1);
  boundary_read(0, 0, carry_keys[0], met);
  for (int lane = 0; lane < 8; lane++)
    for (int kind = 0; kind < 4; kind++) begin
      met = 0;
      for (int t = 0; t < 4 && !met; t++)
        boundary_read(lane, kind, carry_keys[kind], met);
      if (!met)
        fail($sformatf("no read of counter lane %0d kind %0d met its carry", lane, kind));
    end
endtask

task check_counters();
  for (int lane = 0; lane < 8; lane++)
    for (int kind = 0; kind < 4; kind++)
      check_counter(lane, kind);
endtask

// Hit bits: a bit set by a result counted after the previous read must read 1, and a bit can read 1 only if a
// result may have set it since the previous read took its word
task check_hit_word(int w);
  bit [3:0] st;
  bit [31:0] v;
  int t_req;
  int t_resp;
  core_read(A_HIT + 16'(w), st, v, t_req, t_resp);
  if (st != ST_OK) begin
    fail($sformatf("HIT %0d read status %0d", w, st));
    return;
  end
  for (int b = 0; b < 32; b++) begin
    int e;
    bit must;
    bit may;
    e = 32 * w + b;
    must = hit_first[e] >= 0 && hit_first[e] + COUNT_DELAY <= t_req;
    may = hit_last[e] + COUNT_DELAY >= hit_req_prev[w];
    if (must && !v[b])
      fail($sformatf("hit bit %0d reads 0 after a match at edge %0d (read at %0d)", e, hit_first[e], t_req));
    if (v[b] && !may)
      fail($sformatf("hit bit %0d reads 1 with no match since edge %0d", e, hit_req_prev[w]));
    hit_first[e] = -1;
  end
  hit_req_prev[w] = t_req;
  hit_resp_prev[w] = t_resp;
endtask

// Each lane alone sets the hit bits of every word that holds a route's entry. In round r, word w gets a key on
// pipe w + r, modulo 8, so every lane meets every word once.
bit [95:0] word_keys[32];
bit word_found[32];

task check_hit_lanes();
  int words;
  words = 0;
  for (int w = 0; w < 32; w++)
    word_found[w] = 0;
  for (int t = 0; t < 4000 && words < 32; t++) begin
    bit [95:0] k;
    lookup_t e;
    k = model.key_near_route(50);
    e = model.expect_now(k);
    if (e.match && !word_found[e.entry / 32]) begin
      word_found[e.entry / 32] = 1;
      word_keys[e.entry / 32] = k;
      words++;
    end
  end
  stop_traffic();
  check_hits();
  for (int r = 0; r < 8; r++) begin
    for (int w = 0; w < 32; w++)
      if (word_found[w])
        directed[(w + r) % 8].push_back(word_keys[w]);
    for (int p = 0; p < 8; p++)
      while (directed[p].size() > 0)
        @(posedge core_clk);
    stop_traffic();
    for (int w = 0; w < 32; w++)
      if (word_found[w])
        check_hit_word(w);
  end
  $display("hit bits of %0d words set by each lane alone", words);
endtask

task check_hits();
  for (int w = 0; w < 32; w++)
    check_hit_word(w);
endtask

// Punt queue
function void match_event(bit [127:0] ev);
  int lane;
  int j;
  lane = ev[98:96];
  if (ev[127:110] != 0)
    fail($sformatf("punt event %h has bits 127:110 set", ev));
  j = -1;
  for (int i = event_next[lane]; i < event_log[lane].size() && j < 0; i++)
    if (event_log[lane][i] == ev)
      j = i;
  if (j < 0) begin
    fail($sformatf("popped event %h is not a pending event of lane %0d", ev, lane));
    return;
  end
  skipped[lane] += j - event_next[lane];
  event_next[lane] = j + 1;
  popped[lane]++;
endfunction

task punt_pop(bit read_words, output bit valid, output int count_before);
  bit [3:0] st;
  bit [31:0] v;
  int t_req;
  int t_resp;
  valid = 0;
  count_before = -1;
  core_read(A_PUNT_POP, st, v, t_req, t_resp);
  if (st != ST_OK) begin
    fail($sformatf("PUNT_POP status %0d", st));
    return;
  end
  valid = v[31];
  count_before = v[8:0];
  if (v[30:9] != 0 || count_before > 256 || (!valid && count_before != 0))
    fail($sformatf("PUNT_POP reads %h", v));
  if (!valid)
    return;
  if (read_words) begin
    bit [127:0] ev;
    for (int i = 0; i < 4; i++) begin
      core_read_ok(A_PUNT_W + 16'(i), v);
      ev[32 * i +: 32] = v;
    end
    match_event(ev);
  end else
    popped_unread++;
endtask

function int events_generated();
  int n = 0;
  for (int p = 0; p < 8; p++)
    n += event_log[p].size();
  return n;
endfunction

function int events_popped();
  int n = popped_unread;
  for (int p = 0; p < 8; p++)
    n += popped[p];
  return n;
endfunction

// With traffic stopped: every event is popped, dropped, queued or waiting in its lane's FIFO
task punt_check_quiet(output int drops_total, output int queued);
  bit [31:0] d[8];
  bit [31:0] c;
  int gen_count;
  int rest;
  drops_total = 0;
  for (int p = 0; p < 8; p++) begin
    core_read_ok(A_DROP + 16'(p), d[p]);
    drops_total += d[p];
  end
  core_read_ok(A_PUNT_COUNT, c);
  queued = c[8:0];
  if (c[31:9] != 0 || c > 256)
    fail($sformatf("PUNT_COUNT reads %h", c));
  if (punt_uncertain)
    return;
  gen_count = events_generated();
  rest = gen_count - events_popped() - drops_total - queued;
  if (queued < 256 ? rest != 0 : (rest < 0 || rest > 32))
    fail($sformatf("punt events: %0d generated, %0d popped, %0d dropped, %0d queued", gen_count, events_popped(),
                   drops_total, queued));
  for (int p = 0; p < 8; p++) begin
    if (int'(d[p]) > event_log[p].size() - popped[p])
      fail($sformatf("DROP_COUNT %0d reads %0d with %0d events and %0d popped", p, d[p], event_log[p].size(), popped[p]));
    if (popped_unread == 0 && skipped[p] > int'(d[p]))
      fail($sformatf("lane %0d: %0d events skipped by pops but DROP_COUNT reads %0d", p, skipped[p], d[p]));
    if (popped_unread == 0 && queued == 0 && int'(d[p]) != event_log[p].size() - popped[p])
      fail($sformatf("lane %0d: %0d events, %0d popped, DROP_COUNT %0d", p, event_log[p].size(), popped[p], d[p]));
  end
endtask

// Pops until the queue is empty; each pop reports the count before it
task punt_drain(int read_every);
  int drops;
  int queued;
  int pending;
  bit valid;
  int count;
  int n;
  punt_check_quiet(drops, queued);
  pending = events_generated() - events_popped() - drops;
  n = 0;
  forever begin
    punt_pop(read_every > 0 && (n % read_every == 0 || pending <= 8), valid, count);
    if (!punt_uncertain && count != (pending < 256 ? pending : 256))
      fail($sformatf("PUNT_POP count %0d with %0d events waiting", count, pending));
    if (!valid)
      break;
    pending--;
    n++;
    if (n > 400) begin
      fail("punt queue does not empty");
      break;
    end
  end
  punt_check_quiet(drops, queued);
endtask

task check_all_stats(int pops);
  int drops;
  int queued;
  bit valid;
  int count;
  stop_traffic();
  check_counters();
  check_hits();
  for (int i = 0; i < pops; i++)
    punt_pop(1, valid, count);
  punt_check_quiet(drops, queued);
  if (pending_seq.size() > 0)
    fail("a write command is still waiting for its bubble");
endtask

// Resets
// Both pulses are as short as the interface allows: 64 core edges and at least 8 ring edges sample the core
// reset low, and 8 ring edges the ring reset.
task core_reset_pulse();
  int c0;
  int r0;
  @(posedge core_clk);
  #0.1 core_rst_n = 0;
  c0 = cyc;
  r0 = ring_cyc;
  while (cyc - c0 < 64 || ring_cyc - r0 < 8)
    @(posedge core_clk);
  #0.1 core_rst_n = 1;
endtask

task ring_reset_pulse();
  @(posedge ring_clk);
  #0.1 ring_rst_n = 0;
  repeat (8) @(posedge ring_clk);
  #0.1 ring_rst_n = 1;
endtask

// Each port is held for its own minimum, from a ring edge and the core edge after it
task both_reset_pulse();
  @(posedge ring_clk);
  fork
    begin
      #0.1 ring_rst_n = 0;
      repeat (8) @(posedge ring_clk);
      #0.1 ring_rst_n = 1;
    end
    core_reset_pulse();
  join
endtask

task wait_core_window();
  int n;
  n = 0;
  while (core_window) begin
    @(posedge core_clk);
    n++;
    if (n > 3000) begin
      fail("key ready does not return after the core reset");
      return;
    end
  end
endtask

// A write whose bubble came at edge T reaches node memory m at T+3m+2 and an entry bank at T+41. A core reset lets it
// land in every lane if that edge is F+6 or earlier, and stops it in every lane otherwise.
function automatic int write_edge(bit [4:0] target);
  return target >= 16 ? 41 : 3 * int'(target) + 2;
endfunction

// Decides what became of the writes in flight at the last core reset, and plans again every write that did not land.
// STATUS is read too if the ring side kept it.
bit write_landed;

task settle_writes(bit status_known);
  bit [31:0] v;
  bit landed;
  landed = 1;
  if (last_cmd_seq_id >= 0 && last_cmd_bubbled)
    landed = last_write_bubble + write_edge(last_bubble_target) <= core_fall_cyc + 6;
  if (status_known) begin
    for (int i = 0; i < 300; i++) begin
      read_status(v);
      if (!v[3] && !v[0])
        break;
    end
    if (v[3] || v[0])
      fail($sformatf("STATUS %h long after the core reset", v));
    if (last_cmd_seq_id >= 0 && v[1] == v[2])
      fail($sformatf("STATUS %h: the last write should be either done or aborted", v));
    if (last_cmd_seq_id >= 0 && v[1] && !landed)
      fail($sformatf("STATUS %h shows the write done, but its bubble came at edge F%s", v,
                     offset_text(last_write_bubble - core_fall_cyc)));
  end
  for (int i = pending_seq.size() - 1; i >= 0; i--) begin
    if (pending_ok[i] || !status_known) begin
      model.planned.push_front(pending_write[i]);
      model.planned_gen.push_front(pending_gen[i]);
    end
    pending_seq.delete(i);
    pending_gen.delete(i);
    pending_cyc.delete(i);
    pending_ok.delete(i);
    pending_write.delete(i);
  end
  if (!landed) begin
    if (last_cmd_gen >= 0)
      model.gen_commit[last_cmd_gen] = NEVER;
    model.planned.push_front(last_cmd_w);
    model.planned_gen.push_front(last_cmd_gen);
  end
  write_landed = last_cmd_seq_id >= 0 && last_cmd_bubbled && landed;
  last_cmd_seq_id = -1;
endtask

