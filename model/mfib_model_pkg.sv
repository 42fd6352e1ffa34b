// Reference model: route lists, table images as software builds them, and expected lookups
package mfib_model_pkg;

  typedef struct packed {
    bit [7:0]  vrf;
    bit [31:0] src;
    bit [5:0]  slen;
    bit [27:0] grp;
    bit [4:0]  glen;
    bit [11:0] iif;
    bit [17:0] oil;
  } route_t;

  // One entry row of a generation: the (source prefix, group prefix) pair it serves
  typedef struct packed {
    bit [31:0] route;
    bit [9:0]  entry;
    bit [31:0] src;
    bit [5:0]  slen;
    bit [27:0] grp;
    bit [4:0]  glen;
  } row_map_t;

  typedef struct packed {
    bit [4:0]   target;
    bit [7:0]   row;
    bit [127:0] data;
  } table_write_t;

  typedef struct packed {
    bit        match;
    bit        rpf_pass;
    bit [17:0] oil;
    bit [9:0]  entry;
  } lookup_t;

  localparam int NEVER = 32'h7fffffff;
  localparam int ENTRY_LEVEL = 13;
  localparam int EVEN_NODE = 5;
  localparam int ODD_NODE = 6;

  // Prefix arithmetic
  function automatic bit [31:0] src_mask(int len);
    return (len == 0) ? 32'h0 : (32'hffffffff << (32 - len));
  endfunction

  function automatic bit [27:0] grp_mask(int len);
    return (len == 0) ? 28'h0 : (28'hfffffff << (28 - len));
  endfunction

  function automatic bit src_covers(bit [31:0] prefix, int len, bit [31:0] addr);
    return ((prefix ^ addr) & src_mask(len)) == 0;
  endfunction

  function automatic bit grp_covers(bit [27:0] prefix, int len, bit [27:0] addr);
    return ((prefix ^ addr) & grp_mask(len)) == 0;
  endfunction

  function automatic int src_level(int len);
    return (len / 5 < 6) ? len / 5 : 6;
  endfunction

  function automatic int grp_level(int len);
    return 7 + ((len / 5 < 5) ? len / 5 : 5);
  endfunction

  // Chunk geometry: the top bit of the chunk and its width at each level
  function automatic int chunk_top(int level);
    return (level <= 6) ? 31 - 5 * level : 27 - 5 * (level - 7);
  endfunction

  function automatic int chunk_width(int level);
    if (level == 6)
      return 2;
    if (level == 12)
      return 3;
    return 5;
  endfunction

  function automatic bit is_leaf(int level);
    return level == 6 || level == 12;
  endfunction

  function automatic int level_base(int level);
    return (level <= 6) ? 5 * level : 5 * (level - 7);
  endfunction

  // Prefix length inside a node for internal bit b
  function automatic int bit_length(int b);
    if (b == 0)
      return 0;
    if (b <= 2)
      return 1;
    if (b <= 6)
      return 2;
    if (b <= 14)
      return 3;
    return 4;
  endfunction

  function automatic bit [30:0] internal_valid(int level);
    if (level == 6)
      return 31'h7f;
    if (level == 12)
      return 31'h7fff;
    return 31'h7fffffff;
  endfunction

  // Value of the l prefix bits that follow the node's path, for a key field aligned at bit 31 (source) or 27 (group)
  function automatic int prefix_value(bit [31:0] field, int level, int l);
    bit [31:0] v;
    if (l == 0)
      return 0;
    v = field >> (chunk_top(level) - l + 1);
    return int'(v & ((32'h1 << l) - 1));
  endfunction

  function automatic int chunk_of(bit [31:0] field, int level);
    bit [31:0] v;
    v = field >> (chunk_top(level) - chunk_width(level) + 1);
    return int'(v & ((32'h1 << chunk_width(level)) - 1));
  endfunction

  function automatic bit [127:0] make_node(bit [30:0] internal, bit [31:0] external, bit [7:0] child_base,
                                           bit [9:0] result_base);
    return {47'h0, result_base, child_base, external, internal};
  endfunction

  // Keys
  function automatic bit [95:0] make_key(int vrf, bit [31:0] src, bit [27:0] grp, bit [11:0] iif);
    return {vrf[7:0], src, grp, iif, 16'h0};
  endfunction

  // Software's tables: route lists, generations, the image builder and expected lookups
  class mfib_model;

    int model_errors = 0;

    function void model_fail(string msg);
      model_errors++;
      $display("ERROR model: %s", msg);
    endfunction

    // Random numbers from a private xorshift generator, so that runs repeat in every simulator
    bit [63:0] rng_state = 64'h9e3779b97f4a7c15;

    function bit [31:0] rnd32();
      rng_state = rng_state ^ (rng_state << 13);
      rng_state = rng_state ^ (rng_state >> 7);
      rng_state = rng_state ^ (rng_state << 17);
      return rng_state[63:32];
    endfunction

    function void rng_seed(int seed);
      rng_state = 64'h9e3779b97f4a7c15 ^ ({32'h0, seed} * 64'hbf58476d1ce4e5b9);
      if (rng_state == 0)
        rng_state = 1;
      repeat (8) void'(rnd32());
    endfunction

    function int rnd_range(int lo, int hi);
      bit [31:0] span;
      span = hi - lo + 1;
      return lo + int'(rnd32() % span);
    endfunction

    function bit rnd_pct(int pct);
      return int'(rnd32() % 100) < pct;
    endfunction

    // Software's route lists
    route_t work[$];

    function route_t make_route(int vrf, bit [31:0] src, int slen, bit [27:0] grp, int glen,
                                bit [11:0] iif, bit [17:0] oil);
      route_t r;
      r.vrf = vrf[7:0];
      r.src = src & src_mask(slen);
      r.slen = slen[5:0];
      r.grp = grp & grp_mask(glen);
      r.glen = glen[4:0];
      r.iif = iif;
      r.oil = oil;
      return r;
    endfunction

    function bit same_prefixes(route_t a, route_t b);
      return a.vrf == b.vrf && a.slen == b.slen && a.src == b.src && a.glen == b.glen && a.grp == b.grp;
    endfunction

    function int find_route(route_t r);
      foreach (work[i])
        if (same_prefixes(work[i], r))
          return i;
      return -1;
    endfunction

    // Adds a route, or updates iif and oil of the route with the same prefixes. Returns its index.
    function int add_route(int vrf, bit [31:0] src, int slen, bit [27:0] grp, int glen, bit [11:0] iif,
                           bit [17:0] oil);
      route_t r;
      int i;
      r = make_route(vrf, src, slen, grp, glen, iif, oil);
      i = find_route(r);
      if (i >= 0) begin
        work[i] = r;
        return i;
      end
      work.push_back(r);
      return work.size() - 1;
    endfunction

    function void remove_route(int i);
      work.delete(i);
    endfunction

    function int routes_of_vrf(int vrf);
      int n = 0;
      foreach (work[i])
        if (work[i].vrf == vrf)
          n++;
      return n;
    endfunction

    // Generations: the route list and row map of one VRF as committed by one table write
    route_t   gen_route[$];
    row_map_t gen_map[$];
    int gen_vrf[$];
    int gen_commit[$];
    int gen_prev[$];
    int gen_route_first[$];
    int gen_route_count[$];
    int gen_map_first[$];
    int gen_map_count[$];
    int vrf_head[256];

    // Mirror of the table memories after every planned write
    bit [127:0] node_image[13][256];
    bit [31:0]  entry_image[1024];
    bit node_live[13][256];
    bit node_reserved[13][256];
    bit entry_live[1024];
    bit entry_reserved[1024];
    bit junk_fields = 1;

    // Writes waiting to be sent, with the generation that each one commits (-1 for none)
    table_write_t planned[$];
    int planned_gen[$];

    function void model_init(int seed);
      rng_seed(seed);
      work.delete();
      gen_route.delete();
      gen_map.delete();
      gen_vrf.delete();
      gen_commit.delete();
      gen_prev.delete();
      gen_route_first.delete();
      gen_route_count.delete();
      gen_map_first.delete();
      gen_map_count.delete();
      planned.delete();
      planned_gen.delete();
      for (int v = 0; v < 256; v++)
        vrf_head[v] = -1;
      for (int m = 0; m < 13; m++) begin
        for (int r = 0; r < 256; r++) begin
          node_image[m][r] = 0;
          node_live[m][r] = 0;
          node_reserved[m][r] = 0;
        end
      end
      for (int e = 0; e < 1024; e++) begin
        entry_image[e] = 0;
        entry_live[e] = 0;
        entry_reserved[e] = 0;
      end
    endfunction

    // Live rows are found from the 256 roots of the mirror
    function void collect_subtree(int level, int row, ref int rows_m[$], ref int rows_r[$],
                                  ref int entries[$]);
      int stack_m[$];
      int stack_r[$];
      stack_m.push_back(level);
      stack_r.push_back(row);
      while (stack_m.size() > 0) begin
        int m;
        int r;
        bit [127:0] w;
        bit [30:0] internal;
        bit [31:0] external;
        int rank;
        m = stack_m.pop_back();
        r = stack_r.pop_back();
        rows_m.push_back(m);
        rows_r.push_back(r);
        w = node_image[m][r];
        internal = w[30:0] & internal_valid(m);
        external = w[62:31];
        rank = 0;
        for (int b = 0; b < 31; b++) begin
          if (internal[b]) begin
            if (m <= 6) begin
              stack_m.push_back(7);
              stack_r.push_back((int'(w[80:71]) + rank) & 255);
            end else begin
              entries.push_back((int'(w[80:71]) + rank) & 1023);
            end
            rank++;
          end
        end
        if (!is_leaf(m)) begin
          rank = 0;
          for (int c = 0; c < 32; c++) begin
            if (external[c]) begin
              stack_m.push_back(m + 1);
              stack_r.push_back((int'(w[70:63]) + rank) & 255);
              rank++;
            end
          end
        end
      end
    endfunction

    function void collect_garbage();
      int rows_m[$];
      int rows_r[$];
      int entries[$];
      for (int m = 0; m < 13; m++)
        for (int r = 0; r < 256; r++) begin
          node_live[m][r] = 0;
          node_reserved[m][r] = 0;
        end
      for (int e = 0; e < 1024; e++) begin
        entry_live[e] = 0;
        entry_reserved[e] = 0;
      end
      for (int v = 0; v < 256; v++)
        collect_subtree(0, v, rows_m, rows_r, entries);
      foreach (rows_m[i])
        node_live[rows_m[i]][rows_r[i]] = 1;
      foreach (entries[i])
        entry_live[entries[i]] = 1;
    endfunction


    function string usage();
      string text;
      int n;
      collect_garbage();
      text = "rows used:";
      for (int m = 0; m < 13; m++) begin
        n = 0;
        for (int r = 0; r < 256; r++)
          n += node_live[m][r];
        text = {text, $sformatf(" %0d", n)};
      end
      n = 0;
      for (int e = 0; e < 1024; e++)
        n += entry_live[e];
      return {text, $sformatf(", entries %0d", n)};
    endfunction

    // Blocks go to a random place among those where they fit, so that rows of every address and the same row of
    // every entry bank are in use
    function int alloc_nodes(int level, int n);
      int fits[$];
      int start;
      for (int t = 0; t < 256; t++) begin
        bit ok;
        ok = 1;
        for (int i = 0; i < n && ok; i++)
          if (node_live[level][(t + i) & 255] || node_reserved[level][(t + i) & 255])
            ok = 0;
        if (ok)
          fits.push_back(t);
      end
      if (fits.size() == 0) begin
        model_fail($sformatf("node memory %0d has no %0d free rows", level, n));
        return 0;
      end
      start = fits[rnd_range(0, fits.size() - 1)];
      for (int i = 0; i < n; i++)
        node_reserved[level][(start + i) & 255] = 1;
      return start;
    endfunction

    function int alloc_entries(int n);
      int fits[$];
      int start;
      for (int t = 0; t < 1024; t++) begin
        bit ok;
        ok = 1;
        for (int i = 0; i < n && ok; i++)
          if (entry_live[(t + i) & 1023] || entry_reserved[(t + i) & 1023])
            ok = 0;
        if (ok)
          fits.push_back(t);
      end
      if (fits.size() == 0) begin
        model_fail($sformatf("entry table has no %0d free rows", n));
        return 0;
      end
      start = fits[rnd_range(0, fits.size() - 1)];
      for (int i = 0; i < n; i++)
        entry_reserved[(start + i) & 1023] = 1;
      return start;
    endfunction

    // Image builder
    route_t   build_routes[$];
    row_map_t build_map[$];
    bit [127:0] build_root;

    // The push rule: the route picked by precedence among those whose source covers S and group covers G
    function int push_choice(bit [31:0] s, int slen, bit [27:0] g, int glen);
      int best = -1;
      foreach (build_routes[i]) begin
        route_t r;
        r = build_routes[i];
        if (r.slen <= slen && src_covers(r.src, r.slen, s) && r.glen <= glen && grp_covers(r.grp, r.glen, g)) begin
          if (best < 0)
            best = i;
          else if (r.slen > build_routes[best].slen ||
                   (r.slen == build_routes[best].slen && r.glen > build_routes[best].glen))
            best = i;
        end
      end
      return best;
    endfunction

    function bit [31:0] junk_bits();
      return junk_fields ? rnd32() : 32'h0;
    endfunction

    // Builds the whole image of one VRF into free rows, breadth first. The root word is left in build_root.
    function void build_image(int vrf);
      int job_level[$];
      int job_row[$];
      bit [31:0] job_path[$];
      bit [31:0] job_ssrc[$];
      int job_slen[$];
      bit [31:0] source_value[$];
      int source_length[$];

      build_routes.delete();
      build_map.delete();
      foreach (work[i])
        if (work[i].vrf == vrf)
          build_routes.push_back(work[i]);

      foreach (build_routes[i]) begin
        bit found;
        found = 0;
        foreach (source_value[j])
          if (source_length[j] == build_routes[i].slen && source_value[j] == build_routes[i].src)
            found = 1;
        if (!found) begin
          source_value.push_back(build_routes[i].src);
          source_length.push_back(build_routes[i].slen);
        end
      end

      job_level.push_back(0);
      job_row.push_back(-1);
      job_path.push_back(0);
      job_ssrc.push_back(0);
      job_slen.push_back(0);

      while (job_level.size() > 0) begin
        int m;
        int row;
        bit [31:0] path;
        bit [31:0] ssrc;
        int slen;
        int base;
        int w;
        bit [30:0] internal;
        bit [31:0] external;
        bit [7:0] child_base;
        bit [9:0] result_base;
        int rank;
        bit [127:0] word;

        m = job_level.pop_front();
        row = job_row.pop_front();
        path = job_path.pop_front();
        ssrc = job_ssrc.pop_front();
        slen = job_slen.pop_front();
        base = level_base(m);
        w = chunk_width(m);
        internal = 0;
        external = 0;

        if (m <= 6) begin
          foreach (source_value[j]) begin
            if (source_length[j] < base || !src_covers(path, base, source_value[j]))
              continue;
            if (src_level(source_length[j]) == m) begin
              int l;
              l = source_length[j] - base;
              internal[(1 << l) - 1 + prefix_value(source_value[j], m, l)] = 1;
            end else begin
              external[chunk_of(source_value[j], m)] = 1;
            end
          end
        end else begin
          foreach (build_routes[i]) begin
            route_t r;
            r = build_routes[i];
            if (!(r.slen <= slen && src_covers(r.src, r.slen, ssrc)))
              continue;
            if (r.glen < base || !grp_covers(path[27:0], base, r.grp))
              continue;
            if (grp_level(r.glen) == m) begin
              int l;
              l = r.glen - base;
              internal[(1 << l) - 1 + prefix_value({4'h0, r.grp}, m, l)] = 1;
            end else begin
              external[chunk_of({4'h0, r.grp}, m)] = 1;
            end
          end
        end

        // result block: group roots for a source node, entries for a group node
        if (internal == 0)
          result_base = junk_bits();
        else if (m <= 6)
          result_base = {2'(junk_bits()), 8'(alloc_nodes(7, $countones(internal)))};
        else
          result_base = alloc_entries($countones(internal));
        if (external == 0)
          child_base = junk_bits();
        else
          child_base = alloc_nodes(m + 1, $countones(external));

        rank = 0;
        for (int b = 0; b < 31; b++) begin
          if (internal[b]) begin
            int l;
            int v;
            l = bit_length(b);
            v = b - ((1 << l) - 1);
            if (m <= 6) begin
              job_level.push_back(7);
              job_row.push_back((int'(result_base) + rank) & 255);
              job_path.push_back(0);
              job_ssrc.push_back(path | (l == 0 ? 32'h0 : (32'(v) << (chunk_top(m) - l + 1))));
              job_slen.push_back(base + l);
            end else begin
              bit [27:0] g;
              int idx;
              int ri;
              g = path[27:0] | (l == 0 ? 28'h0 : (28'(v) << (chunk_top(m) - l + 1)));
              ri = push_choice(ssrc, slen, g, base + l);
              idx = (int'(result_base) + rank) & 1023;
              if (ri < 0) begin
                model_fail("push rule found no route for a group prefix");
                ri = 0;
              end
              entry_image[idx] = {2'b00, build_routes[ri].oil, build_routes[ri].iif};
              build_map.push_back('{route: ri, entry: idx[9:0], src: ssrc, slen: slen[5:0], grp: g, glen: 5'(base + l)});
            end
            rank++;
          end
        end

        if (!is_leaf(m)) begin
          rank = 0;
          for (int c = 0; c < 32; c++) begin
            if (external[c]) begin
              job_level.push_back(m + 1);
              job_row.push_back((int'(child_base) + rank) & 255);
              job_path.push_back(path | (32'(c) << (chunk_top(m) - w + 1)));
              job_ssrc.push_back(ssrc);
              job_slen.push_back(slen);
              rank++;
            end
          end
        end

        // fields that a leaf ignores
        if (is_leaf(m)) begin
          internal = internal | (31'(junk_bits()) & ~internal_valid(m));
          external = junk_bits();
          child_base = junk_bits();
        end

        word = make_node(internal, external, child_base, result_base);
        if (row < 0)
          build_root = word;
        else
          node_image[m][row] = word;
      end
    endfunction

    // Software's own walk to the row that holds a route's node at one level (level 13 is its entry)
    function int route_row(bit [127:0] root, route_t r, int level);
      bit [127:0] w;
      int row;
      int m;
      int group_root;
      w = root;
      row = r.vrf;
      for (m = 0; m <= 6; m++) begin
        if (m == level)
          return row;
        if (m == src_level(r.slen)) begin
          int l;
          int b;
          l = r.slen - level_base(m);
          b = (1 << l) - 1 + prefix_value(r.src, m, l);
          if (!w[b])
            model_fail("route_row: source prefix missing");
          group_root = (int'(w[80:71]) + $countones(w[30:0] & ((31'h1 << b) - 1))) & 255;
          break;
        end else begin
          int c;
          c = chunk_of(r.src, m);
          if (!w[31 + c])
            model_fail("route_row: source child missing");
          row = (int'(w[70:63]) + $countones(w[62:31] & ((32'h1 << c) - 1))) & 255;
          w = node_image[m + 1][row];
        end
      end
      row = group_root;
      w = node_image[7][row];
      for (m = 7; m <= 12; m++) begin
        if (m == level)
          return row;
        if (m == grp_level(r.glen)) begin
          int l;
          int b;
          l = r.glen - level_base(m);
          b = (1 << l) - 1 + prefix_value({4'h0, r.grp}, m, l);
          if (!w[b])
            model_fail("route_row: group prefix missing");
          return (int'(w[80:71]) + $countones(w[30:0] & ((31'h1 << b) - 1))) & 1023;
        end else begin
          int c;
          c = chunk_of({4'h0, r.grp}, m);
          if (!w[31 + c])
            model_fail("route_row: group child missing");
          row = (int'(w[70:63]) + $countones(w[62:31] & ((32'h1 << c) - 1))) & 255;
          w = node_image[m + 1][row];
        end
      end
      return 0;
    endfunction

    function void plan_write(int target, int row, bit [127:0] data, int gen);
      table_write_t t;
      t.target = target[4:0];
      t.row = row[7:0];
      t.data = data;
      planned.push_back(t);
      planned_gen.push_back(gen);
    endfunction

    function void plan_entry_write(int idx, int gen);
      plan_write(16 + idx / 256, idx % 256, {96'h0, entry_image[idx]}, gen);
    endfunction

    // Rows under a path commit at a level, for the pair (S, G)
    function bit under_commit(row_map_t e, route_t r, int level);
      if (level == 0)
        return 1;
      if (level <= 6)
        return src_level(e.slen) >= level && ((e.src ^ r.src) & src_mask(5 * level)) == 0;
      if (level <= 12)
        return e.slen == r.slen && e.src == r.src && grp_level(e.glen) >= level &&
               ((e.grp ^ r.grp) & grp_mask(5 * (level - 7))) == 0;
      return e.slen == r.slen && e.src == r.src && e.glen == r.glen && e.grp == r.grp;
    endfunction

    function int new_generation(int vrf);
      int g;
      g = gen_vrf.size();
      gen_vrf.push_back(vrf);
      gen_commit.push_back(NEVER);
      gen_prev.push_back(vrf_head[vrf]);
      gen_route_first.push_back(gen_route.size());
      gen_route_count.push_back(build_routes.size());
      foreach (build_routes[i])
        gen_route.push_back(build_routes[i]);
      gen_map_first.push_back(gen_map.size());
      vrf_head[vrf] = g;
      return g;
    endfunction

    function int old_entry(int h, row_map_t e);
      for (int i = gen_map_first[h]; i < gen_map_first[h] + gen_map_count[h]; i++)
        if (gen_map[i].slen == e.slen && gen_map[i].src == e.src && gen_map[i].glen == e.glen && gen_map[i].grp == e.grp)
          return gen_map[i].entry;
      model_fail("old generation lacks a row");
      return 0;
    endfunction

    // Plans the writes that move one VRF to software's current route list.
    // Level 0 commits a new image at the root. A level of 1 to 12 rewrites in place the node at that level on the path
    // of route sel, whose iif or oil is all that changed, and 13 rewrites its entry row. Returns the generation.
    function int commit_vrf(int vrf, int level, int sel);
      int h;
      int g;
      route_t r;
      int rows_m[$];
      int rows_r[$];
      int entries[$];

      h = vrf_head[vrf];
      if (level > 0) begin
        if (h < 0 || sel < 0 || work[sel].vrf != vrf) begin
          model_fail("path commit without a route");
          return -1;
        end
        r = work[sel];
      end
      collect_garbage();

      if (level == ENTRY_LEVEL) begin
        int rows;
        int idx;
        build_routes.delete();
        build_map.delete();
        foreach (work[i])
          if (work[i].vrf == vrf)
            build_routes.push_back(work[i]);
        rows = 0;
        for (int i = gen_map_first[h]; i < gen_map_first[h] + gen_map_count[h]; i++) begin
          row_map_t e;
          e = gen_map[i];
          for (int j = 0; j < build_routes.size(); j++)
            if (same_prefixes(build_routes[j], gen_route[e.route])) begin
              e.route = j;
              break;
            end
          if (same_prefixes(gen_route[gen_map[i].route], r)) begin
            rows++;
            idx = e.entry;
          end
          build_map.push_back(e);
        end
        if (rows != 1) begin
          model_fail($sformatf("entry commit needs a route with one row, it has %0d", rows));
          return -1;
        end
        g = new_generation(vrf);
        foreach (build_map[i]) begin
          row_map_t e;
          e = build_map[i];
          e.route = gen_route_first[g] + e.route;
          gen_map.push_back(e);
        end
        gen_map_count.push_back(build_map.size());
        entry_image[idx] = {2'b00, r.oil, r.iif};
        plan_entry_write(idx, g);
        return g;
      end

      build_image(vrf);
      g = new_generation(vrf);

      if (level == 0) begin
        foreach (build_map[i]) begin
          row_map_t e;
          e = build_map[i];
          e.route = gen_route_first[g] + e.route;
          gen_map.push_back(e);
        end
        gen_map_count.push_back(build_map.size());
        node_image[0][vrf] = build_root;
        collect_subtree(0, vrf, rows_m, rows_r, entries);
        foreach (entries[i])
          plan_entry_write(entries[i], -1);
        for (int m = 12; m >= 1; m--)
          foreach (rows_m[i])
            if (rows_m[i] == m)
              plan_write(m, rows_r[i], node_image[m][rows_r[i]], -1);
        plan_write(0, vrf, build_root, g);
        return g;
      end else begin
        int old_row;
        int new_row;
        old_row = route_row(node_image[0][vrf], r, level);
        new_row = route_row(build_root, r, level);
        foreach (build_map[i]) begin
          row_map_t e;
          e = build_map[i];
          if (!under_commit(e, r, level)) begin
            if (same_prefixes(build_routes[e.route], r))
              model_fail("path commit leaves a row of the changed route outside its subtree");
            e.entry = old_entry(h, e);
          end
          e.route = gen_route_first[g] + e.route;
          gen_map.push_back(e);
        end
        gen_map_count.push_back(build_map.size());
        collect_subtree(level, new_row, rows_m, rows_r, entries);
        foreach (entries[i])
          plan_entry_write(entries[i], -1);
        for (int m = 12; m > level; m--)
          foreach (rows_m[i])
            if (rows_m[i] == m)
              plan_write(m, rows_r[i], node_image[m][rows_r[i]], -1);
        node_image[level][old_row] = node_image[level][new_row];
        plan_write(level, old_row, node_image[level][new_row], g);
        return g;
      end
    endfunction

    // Empty roots for every VRF
    function void plan_empty_roots();
      for (int v = 0; v < 256; v++) begin
        node_image[0][v] = 0;
        plan_write(0, v, 128'h0, -1);
      end
    endfunction

    // Expected result, found by searching the generation's route list with the precedence rule.
    // ver counts the writes that the key sees; force_gen, if it is a generation of the key's VRF, is taken as committed.
    function lookup_t expect_lookup(bit [95:0] key, int ver, int force_gen);
      lookup_t res;
      int vrf;
      bit [31:0] src;
      bit [27:0] grp;
      int g;
      int best;
      int s_best;
      int g_best;

      res = 0;
      vrf = key[95:88];
      src = key[87:56];
      grp = key[55:28];
      if (force_gen >= 0 && gen_vrf[force_gen] == vrf)
        g = force_gen;
      else begin
        g = vrf_head[vrf];
        while (g >= 0 && !(gen_commit[g] < ver))
          g = gen_prev[g];
      end
      if (g < 0)
        return res;

      best = -1;
      s_best = -1;
      g_best = -1;
      for (int i = gen_route_first[g]; i < gen_route_first[g] + gen_route_count[g]; i++) begin
        route_t r;
        r = gen_route[i];
        if (!src_covers(r.src, r.slen, src))
          continue;
        if (int'(r.slen) > s_best)
          s_best = r.slen;
        if (!grp_covers(r.grp, r.glen, grp))
          continue;
        if (int'(r.glen) > g_best)
          g_best = r.glen;
        if (best < 0)
          best = i;
        else if (r.slen > gen_route[best].slen || (r.slen == gen_route[best].slen && r.glen > gen_route[best].glen))
          best = i;
      end
      if (best < 0)
        return res;

      res.match = 1;
      res.rpf_pass = gen_route[best].iif == key[27:16];
      res.oil = gen_route[best].oil;
      for (int i = gen_map_first[g]; i < gen_map_first[g] + gen_map_count[g]; i++) begin
        row_map_t e;
        e = gen_map[i];
        if (int'(e.slen) == s_best && e.src == (src & src_mask(s_best)) && int'(e.glen) == g_best &&
            e.grp == (grp & grp_mask(g_best))) begin
          if (!same_prefixes(gen_route[e.route], gen_route[best]))
            model_fail("row of the longest source and group prefixes holds another route");
          res.entry = e.entry;
          return res;
        end
      end
      model_fail("no row for the matched prefixes");
      return res;
    endfunction

    function lookup_t expect_now(bit [95:0] key);
      return expect_lookup(key, NEVER - 1, -1);
    endfunction


    // Random tables with nested source and group prefixes, /32 sources and full 28-bit groups
    function void random_prefixes(int count, int width, ref bit [31:0] value[$], ref int len[$]);
      while (value.size() < count) begin
        bit [31:0] v;
        int l;
        int steps;
        l = rnd_pct(15) ? 0 : rnd_range(1, width - 8);
        v = rnd32();
        steps = rnd_range(1, 4);
        for (int i = 0; i < steps && value.size() < count; i++) begin
          bit [31:0] mask;
          mask = (l == 0) ? 32'h0 : (32'hffffffff << (32 - l));
          value.push_back((v & mask) >> (32 - width));
          len.push_back(l);
          if (l == width)
            break;
          l = (rnd_pct(40) || l + 8 > width) ? width : l + rnd_range(1, 8);
          v = (v & mask) | (rnd32() & ~mask);
        end
      end
    endfunction

    function void random_vrf(int vrf, int n_src, int n_grp, int n_routes);
      bit [31:0] sv[$];
      int sl[$];
      bit [31:0] gv[$];
      int gl[$];
      int added;
      random_prefixes(n_src, 32, sv, sl);
      random_prefixes(n_grp, 28, gv, gl);
      added = 0;
      for (int t = 0; t < 20 * n_routes && added < n_routes; t++) begin
        route_t r;
        int i;
        int j;
        i = rnd_range(0, sv.size() - 1);
        j = rnd_range(0, gv.size() - 1);
        r = make_route(vrf, sv[i], sl[i], gv[j][27:0], gl[j], 12'(rnd32()), 18'(rnd32()));
        if (find_route(r) < 0) begin
          work.push_back(r);
          added++;
        end
      end
    endfunction

    // Keys


    // A VRF whose nodes are full: every prefix that ends at one source level under one path, each with a (S,*)
    // route, and every prefix that ends at one group level and at the group leaf under one /32 source
    function void dense_vrf(int vrf, int src_lvl, int grp_lvl);
      bit [31:0] path;
      bit [31:0] s0;
      bit [27:0] g;
      int base;
      int width;
      path = rnd32();
      base = level_base(src_lvl);
      width = (src_lvl == 6) ? 2 : 4;
      for (int l = 0; l <= width; l++)
        for (int v = 0; v < (1 << l); v++) begin
          bit [31:0] src;
          src = (path & src_mask(base)) | (l == 0 ? 32'h0 : (32'(v) << (32 - base - l)));
          void'(add_route(vrf, src, base + l, 28'h0, 0, 12'(rnd32()), 18'(rnd32())));
        end
      s0 = rnd32();
      for (int lv = 0; lv < 2; lv++) begin
        int k;
        k = (lv == 0) ? grp_lvl - 7 : 5;
        g = 28'(rnd32());
        base = 5 * k;
        width = (k == 5) ? 3 : 4;
        for (int l = 0; l <= width; l++)
          for (int v = 0; v < (1 << l); v++) begin
            bit [27:0] grp;
            grp = (g & grp_mask(base)) | (l == 0 ? 28'h0 : (28'(v) << (28 - base - l)));
            void'(add_route(vrf, s0, 32, grp, base + l, 12'(rnd32()), 18'(rnd32())));
          end
      end
    endfunction

    // One source node of a level, under its path, with an (S,*) route for each prefix it holds. Shapes 0 to 4 hold
    // every prefix of that length or shorter, and shapes EVEN_NODE and ODD_NODE hold the prefixes of length 1 or
    // more whose last bit is 0 or 1.
    function void source_node(int vrf, int level, bit [31:0] path, int shape);
      int base;
      int lengths;
      base = level_base(level);
      lengths = is_leaf(level) ? chunk_width(level) + 1 : chunk_width(level);
      for (int l = 0; l < lengths; l++)
        for (int v = 0; v < (1 << l); v++) begin
          bit [31:0] src;
          if (shape < EVEN_NODE ? l > shape : (l == 0 || v % 2 != shape - EVEN_NODE))
            continue;
          src = (path & src_mask(base)) | (l == 0 ? 32'h0 : (32'(v) << (32 - base - l)));
          void'(add_route(vrf, src, base + l, 28'h0, 0, 12'(rnd32()), 18'(rnd32())));
        end
    endfunction

    // A key for each chunk value of the source node under a path, random below the chunk
    function void source_keys(int vrf, int level, bit [31:0] path, ref bit [95:0] keys[$]);
      int base;
      int width;
      base = level_base(level);
      width = chunk_width(level);
      for (int c = 0; c < (1 << width); c++) begin
        bit [31:0] src;
        src = (path & src_mask(base)) | (32'(c) << (32 - base - width)) | (rnd32() & ~src_mask(base + width));
        keys.push_back(make_key(vrf, src, 28'(rnd32()), 12'(rnd32())));
      end
    endfunction

    // Suffix bits below a prefix: random, or all zeros or all ones at the edges of the range
    function bit [31:0] suffix_bits();
      case (rnd_range(0, 7))
        0: return 32'h0;
        1: return 32'hffffffff;
        default: return rnd32();
      endcase
    endfunction

    // A key inside a random route's prefixes, with its iif or another
    function bit [95:0] key_near_route(int pass_pct);
      route_t r;
      bit [31:0] src;
      bit [27:0] grp;
      bit [11:0] iif;
      if (work.size() == 0)
        return make_key(rnd_range(0, 255), rnd32(), 28'(rnd32()), 12'(rnd32()));
      r = work[rnd_range(0, work.size() - 1)];
      src = r.src | (suffix_bits() & ~src_mask(r.slen));
      grp = r.grp | (28'(suffix_bits()) & ~grp_mask(r.glen));
      // stay near longer nested prefixes by keeping more bits of another route now and then
      if (rnd_pct(30)) begin
        route_t n;
        n = work[rnd_range(0, work.size() - 1)];
        if (n.vrf == r.vrf && src_covers(r.src, r.slen, n.src))
          src = n.src | (suffix_bits() & ~src_mask(n.slen));
      end
      iif = rnd_pct(pass_pct) ? r.iif : 12'(rnd32());
      return make_key(r.vrf, src, grp, iif);
    endfunction

    // A key of a VRF that has routes, whose source or group misses every route
    function bit [95:0] key_miss(bit source_miss);
      for (int t = 0; t < 200; t++) begin
        bit [95:0] k;
        lookup_t e;
        route_t r;
        if (work.size() == 0)
          break;
        r = work[rnd_range(0, work.size() - 1)];
        if (source_miss)
          k = make_key(r.vrf, rnd32(), r.grp | (28'(rnd32()) & ~grp_mask(r.glen)), r.iif);
        else
          k = make_key(r.vrf, r.src | (rnd32() & ~src_mask(r.slen)), 28'(rnd32()), r.iif);
        e = expect_now(k);
        if (!e.match)
          return k;
      end
      return make_key(rnd_range(0, 255), rnd32(), 28'(rnd32()), 12'(rnd32()));
    endfunction

  endclass

endpackage
