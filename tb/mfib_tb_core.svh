// Key pipes, result checks and the statistics model

typedef struct packed {
  bit [95:0] key;
  bit [31:0] acc;
  bit [31:0] ver;
  bit [1:0]  en;
  bit        cancel;
} flight_t;

// Traffic settings, changed by the tests away from the falling edge
int pipe_pct[8] = '{default: 0};
int miss_pct = 10;
int pass_pct = 80;
int dr01_pct = 0;
bit [95:0] directed[8][$];
bit hold[8] = '{default: 0};
bit [15:0] tag_next[8] = '{default: 0};
bit [95:0] hot_keys[$];
int hot_pct = 0;
int gap_list[8][$];
int gap_next[8] = '{default: -1};
int arm_bubble[8] = '{default: -1};
int armed_edge[8] = '{default: -1};

flight_t flight[8][$];

// Key of each pipe's result this edge, for the agreement check
bit [79:0] seen_key[8];

// What keys see: writes passed and lookup_en
int ver_now = 0;
bit en_known = 0;
bit en_pending = 0;
bit en_new = 0;

// Core reset tracking
bit core_window = 1;
int core_fall_seen = 1;
int cmds_accepted = 0;
bit core_initial = 1;
int core_resets = 0;
int first_accept[8] = '{default: -1};

// Write commands sent, and writes whose bubble has passed
int pending_seq[$];
int pending_gen[$];
int pending_cyc[$];
bit pending_ok[$];
table_write_t pending_write[$];
int last_write_bubble = -1000;
bit [4:0] last_bubble_target;
int bubbles = 0;
int last_bubble = -10;
int last_cmd_gen = -1;
bit last_cmd_bubbled = 0;
int last_cmd_seq_id = -1;
bit req_bubbled[64] = '{default: 0};
table_write_t last_cmd_w;

// Results, for counters, hit bits and punt events
int res_time[8][$];
int match_count[8][$];
int fail_count[8][$];
int hit_first[1024];
int hit_last[1024];
int hit_req_prev[32];
int hit_resp_prev[32];
bit [127:0] event_log[8][$];
int event_time[8][$];
int event_next[8] = '{default: 0};
int popped[8] = '{default: 0};
int skipped[8] = '{default: 0};
int popped_unread = 0;

// Keys accepted at the edges on either side of each bubble, per pipe
int bubble_before[8] = '{default: 0};
int bubble_after[8] = '{default: 0};
int last_accept[8] = '{default: -10};

// Route R after a core reset met its write: every pipe must read the same outcome
bit split_watch = 0;
bit [79:0] split_key;
int split_ver;
bit split_have;
int split_pipe;
bit [19:0] split_seen;
int split_count[8];

// Figures
int results_total = 0;
int latency_min = 1 << 30;
int latency_max = 0;
int lost_slots[8] = '{default: 0};
bit busy_window = 0;
int busy_results = 0;
int busy_cycles = 0;

function automatic void clear_core_stats(int now);
  for (int p = 0; p < 8; p++) begin
    res_time[p].delete();
    match_count[p].delete();
    fail_count[p].delete();
    event_log[p].delete();
    event_time[p].delete();
    event_next[p] = 0;
    popped[p] = 0;
    skipped[p] = 0;
  end
  popped_unread = 0;
  for (int b = 0; b < 1024; b++) begin
    hit_first[b] = -1;
    hit_last[b] = -1000;
  end
  for (int w = 0; w < 32; w++) begin
    hit_req_prev[w] = now;
    hit_resp_prev[w] = now;
  end
endfunction

// An edge offset with its sign, as in F+6 or T-34
function automatic string offset_text(int v);
  return v < 0 ? $sformatf("%0d", v) : $sformatf("+%0d", v);
endfunction

function automatic bit [35:0] make_result(bit [15:0] tag, lookup_t e);
  return {tag, e.match ? e.oil : 18'h0, e.match & e.rpf_pass, e.match};
endfunction

// Results counted by a counter up to and including edge t
function automatic int count_upto(int lane, int kind, int t);
  int lo;
  int hi;
  int n;
  lo = 0;
  hi = res_time[lane].size();
  while (lo < hi) begin
    int mid;
    mid = (lo + hi) / 2;
    if (res_time[lane][mid] <= t)
      lo = mid + 1;
    else
      hi = mid;
  end
  n = lo;
  if (n == 0)
    return 0;
  case (kind)
    0: return n;
    1: return match_count[lane][n - 1];
    2: return fail_count[lane][n - 1];
    default: return n - match_count[lane][n - 1];
  endcase
endfunction

function automatic void record_result(int p, bit [95:0] key, lookup_t e, int k);
  int m;
  int f;
  m = res_time[p].size() > 0 ? match_count[p][$] : 0;
  f = res_time[p].size() > 0 ? fail_count[p][$] : 0;
  res_time[p].push_back(k);
  match_count[p].push_back(m + e.match);
  fail_count[p].push_back(f + (e.match & !e.rpf_pass));
  if (e.match) begin
    hit_last[e.entry] = k;
    if (hit_first[e.entry] < 0 && k > hit_resp_prev[e.entry / 32])
      hit_first[e.entry] = k;
  end
  if (!(e.match && e.rpf_pass)) begin
    bit [127:0] ev;
    ev = {18'h0, e.match ? e.entry : 10'h0, e.match, p[2:0], key};
    event_log[p].push_back(ev);
    event_time[p].push_back(k);
  end
endfunction

function automatic void check_result(int p, flight_t f, bit [35:0] data, int k);
  lookup_t alt[$];
  lookup_t e;
  bit found;
  if (f.en != 1)
    alt.push_back(0);
  if (f.en != 0)
    alt.push_back(model.expect_lookup(f.key, f.ver, -1));
  found = 0;
  foreach (alt[i])
    if (!found && data == make_result(f.key[15:0], alt[i])) begin
      found = 1;
      e = alt[i];
    end
  if (!found) begin
    fail($sformatf("pipe %0d key %h accepted at edge %0d: result %h, expected %h%s", p, f.key, f.acc, data,
                   make_result(f.key[15:0], alt[alt.size() - 1]), alt.size() > 1 ? " or another outcome" : ""));
    e = alt[alt.size() - 1];
  end
  if (k - int'(f.acc) < latency_min)
    latency_min = k - int'(f.acc);
  if (k - int'(f.acc) > latency_max)
    latency_max = k - int'(f.acc);
  results_total++;
  record_result(p, f.key, e, k);
endfunction

function automatic void apply_bubble(int k);
  int i;
  bubbles++;
  if (last_bubble == k - 1)
    fail("key ready low for two cycles outside a core reset");
  last_bubble = k;
  i = -1;
  foreach (pending_seq[j])
    if (i < 0)
      i = j;
  if (i < 0) begin
    fail($sformatf("bubble at edge %0d without a write command", k));
    return;
  end
  if (k <= pending_cyc[i])
    fail("bubble before its write command was sent");
  last_write_bubble = k;
  last_bubble_target = pending_write[i].target;
  if (pending_gen[i] >= 0) begin
    model.gen_commit[pending_gen[i]] = ver_now;
  end
  req_bubbled[pending_seq[i]] = 1;
  if (pending_seq[i] == last_cmd_seq_id)
    last_cmd_bubbled = 1;
  ver_now++;
  pending_seq.delete(i);
  pending_gen.delete(i);
  pending_cyc.delete(i);
  pending_ok.delete(i);
  pending_write.delete(i);
endfunction

function automatic void watch_split(int p, flight_t f, bit [35:0] data);
  if (!split_watch || f.en != 1 || int'(f.ver) != split_ver || f.key[95:16] != split_key)
    return;
  split_count[p]++;
  if (!split_have) begin
    split_have = 1;
    split_pipe = p;
    split_seen = data[19:0];
  end else if (data[19:0] != split_seen)
    fail($sformatf("write split by a core reset: pipe %0d reads route R as %h, pipe %0d as %h", split_pipe,
                   split_seen, p, data[19:0]));
endfunction

function automatic bit [95:0] next_key(int p);
  bit [95:0] k;
  if (directed[p].size() > 0)
    k = directed[p].pop_front();
  else if (hot_keys.size() > 0 && model.rnd_pct(hot_pct))
    k = hot_keys[model.rnd_range(0, hot_keys.size() - 1)];
  else if (model.rnd_pct(miss_pct))
    k = model.key_miss(model.rnd_pct(50));
  else begin
    k = model.key_near_route(pass_pct);
    if (model.rnd_pct(dr01_pct)) begin
      directed[p].push_back(model.key_miss(1));
      directed[p].push_back(model.key_near_route(pass_pct));
      directed[p].push_back(model.key_miss(0));
    end
  end
  k[15:0] = tag_next[p];
  tag_next[p] = tag_next[p] + 1;
  return k;
endfunction

function automatic void core_step();
  int k;
  bit [7:0] rdy;
  bit [35:0] seen[8];
  bit seen_valid[8];
  bit bubble_now;
  k = cyc + 1;
  rdy = key_ready;

  // core reset: the last key is taken at F+4, ready is low at edges F+5 to R+6 and the first key is taken at R+7
  // keys that would leave after F+6 are cancelled, and so is every key taken while the window is open
  if (core_fall_cyc != core_fall_seen) begin
    core_fall_seen = core_fall_cyc;
    core_window = 1;
    core_resets++;
    for (int p = 0; p < 8; p++)
      for (int i = 0; i < flight[p].size(); i++)
        if (int'(flight[p][i].acc) + LATENCY > core_fall_cyc + 6)
          flight[p][i].cancel = 1;
  end
  if (core_window && k >= core_fall_cyc + 5 && k <= core_rise_cyc + 6 && rdy !== 8'h00)
    fail($sformatf("key ready %b at edge F+%0d of a core reset, should be low until R+6", rdy, k - core_fall_cyc));
  if (core_window && k == core_rise_cyc + 7) begin
    if (rdy !== 8'hff)
      fail($sformatf("key ready %b at edge R+7 of a core reset, should be high", rdy));
    core_window = 0;
    core_initial = 0;
    clear_core_stats(k);
    en_known = 0;
    en_pending = 0;
    last_bubble = -10;
    for (int p = 0; p < 8; p++)
      first_accept[p] = -1;
  end

  // results, judged from the first edge at which the power-up reset has cleared the lanes
  for (int p = 0; p < 8 && (!core_initial || k > core_fall_cyc + 6); p++) begin
    logic rv;
    rv = res_valid[p];
    seen_valid[p] = 0;
    if (rv !== 1'b0 && rv !== 1'b1) begin
      fail($sformatf("res%0d_valid unknown", p));
      continue;
    end
    if (flight[p].size() > 0 && int'(flight[p][0].acc) + LATENCY < k) begin
      fail($sformatf("pipe %0d: result of key accepted at edge %0d overdue", p, flight[p][0].acc));
      void'(flight[p].pop_front());
    end
    if (flight[p].size() > 0 && int'(flight[p][0].acc) + LATENCY == k) begin
      if (flight[p][0].cancel) begin
        if (rv)
          fail($sformatf("pipe %0d: result for the key accepted at edge F%s, which the core reset cancels", p,
                         offset_text(int'(flight[p][0].acc) - core_fall_cyc)));
        void'(flight[p].pop_front());
      end else if (rv) begin
        if ($isunknown(res_data[p]))
          fail($sformatf("res%0d_data unknown with valid", p));
        check_result(p, flight[p][0], res_data[p], k);
        watch_split(p, flight[p][0], res_data[p]);
        seen[p] = res_data[p];
        seen_valid[p] = 1;
        void'(flight[p].pop_front());
      end else begin
        fail($sformatf("pipe %0d: no result for key accepted at edge %0d (F%s of the last core reset)", p,
                       flight[p][0].acc, offset_text(int'(flight[p][0].acc) - core_fall_cyc)));
        void'(flight[p].pop_front());
      end
    end else if (rv) begin
      fail($sformatf("pipe %0d: result at edge %0d that no key is due for", p, k));
    end
  end

  // pipes given identical keys in one cycle must agree
  for (int p = 0; p < 8; p++)
    for (int q = p + 1; q < 8; q++)
      if (seen_valid[p] && seen_valid[q] && seen_key[p] == seen_key[q] && seen[p][19:0] != seen[q][19:0])
        fail($sformatf("pipes %0d and %0d disagree on key %h: %h and %h", p, q, seen_key[p], seen[p], seen[q]));

  // ready and bubbles
  bubble_now = 0;
  if (!core_window || (!core_initial && k < core_fall_cyc + 5)) begin
    if ($isunknown(rdy))
      fail("key ready unknown");
    else if (rdy != 8'hff && rdy != 8'h00)
      fail($sformatf("pipes disagree on key ready: %b", rdy));
    else if (rdy == 8'h00) begin
      apply_bubble(k);
      bubble_now = 1;
      for (int p = 0; p < 8; p++)
        if (last_accept[p] == k - 1)
          bubble_before[p]++;
    end
  end
  if (busy_window) begin
    busy_cycles++;
    foreach (seen_valid[p])
      busy_results += seen_valid[p];
  end

  // keys for this edge
  for (int p = 0; p < 8; p++) begin
    bit want;
    if (!(key_valid[p] && hold[p])) begin
      want = 0;
      if (arm_bubble[p] >= 0 && bubble_now)
        armed_edge[p] = k + arm_bubble[p];
      if (armed_edge[p] >= 0) begin
        if (k >= armed_edge[p]) begin
          want = 1;
          armed_edge[p] = -1;
          arm_bubble[p] = -1;
        end
      end else if (arm_bubble[p] >= 0) begin
        want = 0;
      end else if (gap_next[p] >= 0) begin
        if (k >= gap_next[p])
          want = 1;
      end else if (directed[p].size() > 0 || (pipe_pct[p] > 0 && model.rnd_pct(pipe_pct[p])))
        want = 1;
      if (want) begin
        key_data[p] = next_key(p);
        key_valid[p] = 1;
      end else begin
        key_valid[p] = 0;
        key_data[p] = {model.rnd32(), model.rnd32(), model.rnd32()};
      end
    end
    hold[p] = key_valid[p];
    if (key_valid[p] && rdy[p] === 1'b1) begin
      flight_t f;
      f.key = key_data[p];
      f.acc = k;
      f.ver = ver_now;
      f.en = en_pending && en_new != en_known ? 2'd2 : {1'b0, en_known};
      f.cancel = core_window;
      flight[p].push_back(f);
      if (first_accept[p] < 0)
        first_accept[p] = k;
      hold[p] = 0;
      if (k == last_bubble + 1)
        bubble_after[p]++;
      last_accept[p] = k;
      if (gap_next[p] >= 0)
        gap_next[p] = gap_list[p].size() > 0 ? k + gap_list[p].pop_front() : -1;
    end else if (key_valid[p] && !core_window && rdy[p] === 1'b0)
      lost_slots[p]++;
  end
endfunction

always @(negedge core_clk) begin
  for (int p = 0; p < 8; p++)
    if (flight[p].size() > 0 && int'(flight[p][0].acc) + LATENCY == cyc + 1)
      seen_key[p] = flight[p][0].key[95:16];
  core_step();
end
