// Register ring: request queue, response checks and ring reset tracking

// Requests by seq
bit req_active[64] = '{default: 0};
bit req_sent[64] = '{default: 0};
bit req_done[64] = '{default: 0};
bit [1:0] req_op[64];
bit [15:0] req_addr[64];
bit [31:0] req_wdata[64];
int req_edge[64];
int req_cyc[64];
bit req_lost_ok[64] = '{default: 0};
bit req_ignored[64] = '{default: 0};
int req_ignored_until[64];
bit req_autofree[64] = '{default: 0};
int req_expect[64];
bit [3:0] req_status[64];
bit [31:0] req_rdata[64];
int req_resp_cyc[64];
int req_gen[64];
table_write_t req_write[64];
int seq_ptr = 0;
bit [63:0] txq[$];

bit ring_rst_seen = 1;
bit ring_initial = 1;
int ring_fall = 0;
int ring_rise = 0;
int ring_resets = 0;
bit punt_uncertain = 0;
int responses = 0;

// Staging registers as software last wrote them
bit [31:0] shadow[5] = '{default: 0};

function automatic int reg_class(bit [15:0] a, bit [1:0] op);
  bit wr;
  wr = op == OP_WRITE;
  if (a == A_ID || a == A_STATUS)
    return wr ? 0 : 1;
  if (a == A_WR_TARGET || (a >= A_WR_DATA && a <= A_WR_DATA + 3))
    return 1;
  if (a == A_WR_CMD)
    return wr ? 2 : 0;
  if (a == A_CONTROL)
    return 3;
  if (a == A_PUNT_COUNT || a == A_PUNT_POP || (a >= A_PUNT_W && a <= A_PUNT_W + 3) ||
      (a >= A_DROP && a <= A_DROP + 7) || (a >= A_HIT && a <= A_HIT + 31))
    return wr ? 0 : 3;
  if (a >= A_COUNTER && a <= A_COUNTER + 16'h7f && a[3:1] < 4)
    return wr ? 0 : 3;
  return 0;
endfunction

function automatic void ring_response(bit [63:0] d, int q);
  bit [1:0] op;
  int s;
  bit [3:0] st;
  bit [15:0] a;
  bit [31:0] rd;
  int cls;
  bit allowed;
  op = d[63:62];
  s = d[61:56];
  st = d[55:52];
  a = d[47:32];
  rd = d[31:0];
  responses++;
  if (!req_active[s] || !req_sent[s] || req_done[s]) begin
    fail($sformatf("response %h with a seq that has no request", d));
    return;
  end
  if (req_ignored[s]) begin
    fail($sformatf("response %h to a request sent during the ring reset", d));
    return;
  end
  if (op != req_op[s] || a != req_addr[s] || d[51:48] != 0)
    fail($sformatf("response %h does not echo request op %0d addr %h", d, req_op[s], req_addr[s]));

  cls = (op == 0 || op == 3) ? -1 : reg_class(a, op);
  case (cls)
    -1: allowed = st == ST_BADOP;
    0: allowed = st == ST_BADADDR;
    1: allowed = st == ST_OK;
    2: allowed = st == ST_OK || st == ST_BUSY || st == ST_RESET || st == ST_BADADDR;
    default: allowed = st == ST_OK || st == ST_BUSY || st == ST_RESET;
  endcase
  if (!allowed)
    fail($sformatf("status %0d for op %0d addr %h", st, op, a));
  if (req_expect[s] >= 0 && st != req_expect[s])
    fail($sformatf("status %0d for op %0d addr %h, expected %0d", st, op, a, req_expect[s]));
  if ((op != OP_READ || st != ST_OK) && rd != 0)
    fail($sformatf("response %h carries read data", d));
  if (op == OP_READ && a == A_ID && st == ST_OK && rd != 32'h4D464942)
    fail($sformatf("ID reads %h", rd));
  // core_in_reset is high in the core domain after edges F+5 to R+5 and reaches STATUS two or three ring cycles
  // later, so a read wholly inside or wholly outside that span, with 22 core cycles to spare, must show it so
  if (op == OP_READ && a == A_STATUS && st == ST_OK) begin
    if (!rd[3] && req_cyc[s] >= core_fall_cyc + 5 + 22 && cyc <= core_rise_cyc + 6)
      fail($sformatf("STATUS %h at edge F%s of a core reset: core_in_reset should be high", rd,
                     offset_text(req_cyc[s] - core_fall_cyc)));
    if (rd[3] && (cyc < core_fall_cyc + 5 || req_cyc[s] >= core_rise_cyc + 6 + 22))
      fail($sformatf("STATUS %h at edge F%s of the last core reset: core_in_reset should be low", rd,
                     offset_text(req_cyc[s] - core_fall_cyc)));
  end
  // a core-side request already in flight when a core reset begins is answered RESET by the core side
  if (q - req_edge[s] > ((cls == 3 && (st == ST_OK || st == ST_RESET)) ? 24 : 3))
    fail($sformatf("response to op %0d addr %h status %0d after %0d ring cycles", op, a, st, q - req_edge[s]));

  req_done[s] = 1;
  req_status[s] = st;
  req_rdata[s] = rd;
  req_resp_cyc[s] = cyc;

  // write commands and CONTROL
  if (op == OP_WRITE && a == A_WR_CMD) begin
    int i;
    i = -1;
    foreach (pending_seq[j])
      if (pending_seq[j] == s)
        i = j;
    if (st == ST_OK) begin
      cmds_accepted++;
      last_cmd_seq_id = s;
      last_cmd_gen = req_gen[s];
      last_cmd_w = req_write[s];
      last_cmd_bubbled = req_bubbled[s];
      if (i >= 0)
        pending_ok[i] = 1;
    end else begin
      if (req_bubbled[s])
        fail("bubble taken for a write command that was refused");
      if (i >= 0) begin
        pending_seq.delete(i);
        pending_gen.delete(i);
        pending_cyc.delete(i);
        pending_ok.delete(i);
        pending_write.delete(i);
      end
    end
  end
  if (op == OP_WRITE && a == A_CONTROL) begin
    if (st == ST_OK)
      en_known = en_new;
    en_pending = 0;
  end
  if (req_autofree[s])
    req_active[s] = 0;
endfunction

function automatic void ring_step();
  int q;
  q = ring_cyc;

  if (!ring_rst_n && !ring_rst_seen) begin
    ring_rst_seen = 1;
    ring_fall = q;
    ring_resets++;
    for (int s = 0; s < 64; s++)
      if (req_active[s] && req_sent[s] && !req_done[s]) begin
        req_lost_ok[s] = 1;
        if (req_op[s] == OP_READ && req_addr[s] == A_PUNT_POP)
          punt_uncertain = 1;
      end
  end
  if (ring_rst_n && ring_rst_seen) begin
    ring_rst_seen = 0;
    ring_rise = q;
    ring_initial = 0;
    for (int i = 0; i < 5; i++)
      shadow[i] = 0;
    // a HIT read lost in the reset may still have cleared its word
    for (int s = 0; s < 64; s++)
      if (req_lost_ok[s] && !req_done[s] && req_op[s] == OP_READ && req_addr[s] >= A_HIT && req_addr[s] <= A_HIT + 31) begin
        int w;
        w = req_addr[s] - A_HIT;
        hit_resp_prev[w] = cyc + 40;
        for (int b = 0; b < 32; b++)
          hit_first[32 * w + b] = -1;
      end
  end

  if (!ring_initial) begin
    if (ring_out_valid !== 1'b0 && ring_out_valid !== 1'b1)
      fail("ring_out_valid unknown");
    else if (ring_out_valid) begin
      if (ring_rst_seen && q > ring_fall + 2)
        fail("ring_out_valid high during the ring reset");
      else if ($isunknown(ring_out_data))
        fail("ring_out_data unknown with valid");
      else
        ring_response(ring_out_data, q);
    end
  end

  for (int s = 0; s < 64; s++) begin
    if (!req_active[s] || !req_sent[s] || req_done[s])
      continue;
    if (req_ignored[s]) begin
      if (q > req_ignored_until[s])
        req_active[s] = 0;
    end else if (q - req_edge[s] > 26) begin
      if (!req_lost_ok[s])
        fail($sformatf("no response to op %0d addr %h seq %0d", req_op[s], req_addr[s], s));
      req_active[s] = 0;
    end
  end

  if (txq.size() > 0) begin
    bit [63:0] flit;
    int s;
    flit = txq.pop_front();
    s = flit[61:56];
    req_sent[s] = 1;
    req_edge[s] = q + 1;
    req_cyc[s] = cyc;
    if (!ring_rst_n) begin
      req_ignored[s] = 1;
      req_ignored_until[s] = q + 40;
    end
    if (flit[63:62] == OP_WRITE && flit[47:32] == A_WR_CMD && ring_rst_n) begin
      pending_seq.push_back(s);
      pending_gen.push_back(req_gen[s]);
      pending_cyc.push_back(cyc);
      pending_ok.push_back(0);
      pending_write.push_back(req_write[s]);
    end
    if (flit[63:62] == OP_WRITE && flit[47:32] == A_CONTROL && ring_rst_n) begin
      en_pending = 1;
      en_new = flit[0];
    end
    ring_in_valid = 1;
    ring_in_data = flit;
  end else begin
    ring_in_valid = 0;
    ring_in_data = {model.rnd32(), model.rnd32()};
  end
endfunction

always @(negedge ring_clk)
  ring_step();
