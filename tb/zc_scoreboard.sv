// Testbench scoreboard: results, L2 traffic and depth buffer checked against the reference model
package zc_scoreboard;
  import zc_pkg::*;
  import zc_model::*;

  typedef struct {
    bit              owed;
    logic [3:0]      mask;
    tile_addr_t      addr;
    int unsigned     ordinal;
    longint unsigned accepted;
    bit              timed;
    bit              by_rule;
    longint unsigned arrival;
    longint unsigned older[4];
    quad_t           quad;
    logic [127:0]    old_depth;
  } owed_result_t;

  class scoreboard;
    zc_reference model;
    int unsigned errors;
    int unsigned error_limit;

    // results owed, by slice and tag
    owed_result_t owed[NUM_SLICES][1 << TAG_W];
    int unsigned  outstanding[NUM_SLICES];
    int unsigned  outstanding_total;

    // counts
    longint unsigned accepted;
    longint unsigned completed;
    longint unsigned completed_slice[NUM_SLICES];
    longint unsigned reads;
    longint unsigned writebacks;

    // latency of hits, from acceptance at the quad port to the result transfer
    bit              latency_on;
    int unsigned     latency_limit[NUM_SLICES];
    int unsigned     max_latency;
    longint unsigned latency_count;

    // Quads marked by_rule are held to the bound when the results show that they were on
    // time (see on_time_shown). The top adds top_stages cycles around each slice. A bubble
    // can leave up to three quads of a row 0 slice waiting ahead of a quad in the top
    // (its queue and the head beat), so such a quad may enter the slice four cycles late.
    int unsigned     top_stages[NUM_SLICES];
    int unsigned     bubble_allowance;
    longint unsigned rule_checked;
    longint unsigned rule_beside_late;

    // per tile: quads still owed in arrival order, recent completions, the first result
    // since the tile's last fill request
    typedef struct {
      longint unsigned arrival;
      longint unsigned returned;
      bit              on_time;
    } done_t;
    longint unsigned tile_owed[tile_addr_t][$];
    done_t           tile_done[tile_addr_t][$];
    longint unsigned resident_since[tile_addr_t];
    longint unsigned returned_at[longint unsigned];

    // A clean tile is never written back. Writing quads are counted per tile when taken
    // and when returned; a fill request that finds the two equal starts a clean copy.
    longint unsigned writes_taken[tile_addr_t];
    longint unsigned writes_returned[tile_addr_t];
    longint unsigned clean_from[tile_addr_t];
    bit              writes_quad[longint unsigned];

    // optional log of results in return order
    typedef struct {
      tile_addr_t      addr;
      longint unsigned accepted;
      int unsigned     latency;
    } logged_t;
    bit              log_on;
    logged_t         log[$];

    // after BIST or a flush every tile must be fetched before its first result
    bit first_fetch_on;
    bit fetched[tile_addr_t];
    bit first_seen[tile_addr_t];

    // an id is reused for a fill only after the eight beats of its last fill
    bit fill_busy[1 << L2_ID_W];

    // optional log of fill read addresses in request order
    bit         fill_log_on;
    tile_addr_t fill_log[$];

    // L2 contents written by complete bursts; a tile lives on port addr[0]
    tile_line_t l2_store[tile_addr_t];

    // Results of quads that share a pixel leave in arrival order: each quad remembers the
    // last older quad on each of its pixels, which must have returned first.
    longint unsigned last_on_pixel[logic [TILE_ADDR_W+5:0]];
    bit              in_flight[longint unsigned];
    logic [10:0]     in_flight_quad[longint unsigned];
    longint unsigned arrival;

    // owner slice of each tile address that a quad reached
    logic [2:0] owner[tile_addr_t];

    function new(slice_cfg_t reset_value);
      model = new(reset_value);
      errors = 0;
      error_limit = 20;
      outstanding_total = 0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        outstanding[s] = 0;
        completed_slice[s] = 0;
        for (int t = 0; t < (1 << TAG_W); t++) begin
          owed[s][t].owed = 1'b0;
        end
      end
      accepted = 0;
      arrival = 0;
      completed = 0;
      reads = 0;
      writebacks = 0;
      latency_on = 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        latency_limit[s] = 0;
      end
      max_latency = 0;
      latency_count = 0;
      bubble_allowance = 4;
      rule_checked = 0;
      rule_beside_late = 0;
      log_on = 1'b0;
      first_fetch_on = 1'b0;
      fill_log_on = 1'b0;
      drop_fills();
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
      if (errors >= error_limit) begin
        $error("BENCH FAIL: %0d errors, stopping", errors);
        $finish;
      end
    endfunction

    function bit tag_busy(quad_t quad);
      return owed[slice_of(quad.x, quad.y)][quad.tag].owed;
    endfunction

    // quad taken at the quad port, in beat and lane order
    function void accept(quad_t quad, longint unsigned cycle, bit timed, bit by_rule = 1'b0);
      quad_outcome_t outcome;
      logic [127:0]  old_depth;
      bit            writes;
      old_depth = model.quad_depths(quad);
      writes = model.node[slice_of(quad.x, quad.y)].applied.write_enable;
      outcome = model.apply(quad);
      writes = writes && outcome.mask != '0;
      if (owed[outcome.slice][quad.tag].owed) begin
        fail($sformatf("testbench sent tag %0d to slice %0d while it was outstanding", quad.tag, outcome.slice));
      end
      owed[outcome.slice][quad.tag].owed = 1'b1;
      owed[outcome.slice][quad.tag].mask = outcome.mask;
      owed[outcome.slice][quad.tag].addr = outcome.addr;
      owed[outcome.slice][quad.tag].ordinal = outcome.ordinal;
      owed[outcome.slice][quad.tag].accepted = cycle;
      owed[outcome.slice][quad.tag].timed = timed;
      owed[outcome.slice][quad.tag].by_rule = by_rule;
      owed[outcome.slice][quad.tag].quad = quad;
      owed[outcome.slice][quad.tag].old_depth = old_depth;
      arrival++;
      owed[outcome.slice][quad.tag].arrival = arrival;
      for (int i = 0; i < 4; i++) begin
        logic [TILE_ADDR_W+5:0] key;
        key = {outcome.addr, 6'(8 * (2 * quad.y[1:0] + i / 2) + 2 * quad.x[1:0] + i % 2)};
        owed[outcome.slice][quad.tag].older[i] = 0;
        if (quad.coverage[i]) begin
          if (last_on_pixel.exists(key)) begin
            owed[outcome.slice][quad.tag].older[i] = last_on_pixel[key];
          end
          last_on_pixel[key] = arrival;
        end
      end
      in_flight[arrival] = 1'b1;
      in_flight_quad[arrival] = {outcome.slice, quad.tag};
      tile_owed[outcome.addr].push_back(arrival);
      if (writes) begin
        writes_quad[arrival] = 1'b1;
        writes_taken[outcome.addr] = writes_taken.exists(outcome.addr) ? writes_taken[outcome.addr] + 1 : 1;
      end
      outstanding[outcome.slice]++;
      outstanding_total++;
      owner[outcome.addr] = outcome.slice;
      accepted++;
    endfunction

    function void result(int unsigned slice, logic [TAG_W-1:0] tag, logic [3:0] mask, longint unsigned cycle);
      int unsigned latency;
      tile_addr_t  addr;
      if (!owed[slice][tag].owed) begin
        fail($sformatf("slice %0d returned tag %0d, which is not outstanding", slice, tag));
        return;
      end
      addr = owed[slice][tag].addr;
      if (mask !== owed[slice][tag].mask) begin
        fail($sformatf("slice %0d tag %0d tile %07h accepted at cycle %0d: mask expected %b, seen %b",
                       slice, tag, addr, owed[slice][tag].accepted, owed[slice][tag].mask, mask));
        $display("  quad x %0d y %0d coverage %b func %0d, new depths %h, depths before it %h",
                 owed[slice][tag].quad.x, owed[slice][tag].quad.y, owed[slice][tag].quad.coverage,
                 model.node[slice].applied.func, owed[slice][tag].quad.depth, owed[slice][tag].old_depth);
      end
      for (int i = 0; i < 4; i++) begin
        if (in_flight.exists(owed[slice][tag].older[i])) begin
          logic [10:0] older;
          older = in_flight_quad[owed[slice][tag].older[i]];
          fail($sformatf("slice %0d tag %0d tile %07h (accepted at cycle %0d) left before tag %0d (accepted at cycle %0d), an older quad on the same pixel",
                         slice, tag, addr, owed[slice][tag].accepted, older[7:0], owed[older[10:8]][older[7:0]].accepted));
          break;
        end
      end
      in_flight.delete(owed[slice][tag].arrival);
      in_flight_quad.delete(owed[slice][tag].arrival);
      latency = int'(cycle - owed[slice][tag].accepted);
      if (owed[slice][tag].by_rule) begin
        check_by_rule(slice, tag, latency);
      end
      track_tile(slice, tag, cycle);
      if (latency_on && owed[slice][tag].timed) begin
        latency_count++;
        if (latency > max_latency) begin
          max_latency = latency;
        end
        if (latency > latency_limit[slice]) begin
          fail($sformatf("slice %0d tag %0d tile %07h: hit latency %0d cycles, limit %0d",
                         slice, tag, addr, latency, latency_limit[slice]));
        end
      end
      model.tile(addr).seen(owed[slice][tag].ordinal);
      if (first_fetch_on && !first_seen.exists(addr)) begin
        first_seen[addr] = 1'b1;
        if (!fetched.exists(addr)) begin
          fail($sformatf("slice %0d tag %0d: tile %07h hit after BIST without a fill", slice, tag, addr));
        end
      end
      owed[slice][tag].owed = 1'b0;
      outstanding[slice]--;
      outstanding_total--;
      completed++;
      completed_slice[slice]++;
    endfunction

    // Rule of the specification's issue priority: a quad is on time when its tile is
    // resident as it joins, and it is no hazard or its group has no late quad. The bench
    // sees a quad's GROUP cycle no earlier than top_stages + 2 after acceptance, and an
    // older quad that returned by then has passed WRITE before it.
    function bit on_time_shown(int unsigned slice, logic [TAG_W-1:0] tag, output bit beside_late);
      owed_result_t    entry;
      longint unsigned seen_by;
      bit              hazard;
      done_t           done[$];
      entry = owed[slice][tag];
      seen_by = entry.accepted + top_stages[slice] + 2;
      beside_late = 1'b0;
      if (!resident_since.exists(entry.addr) || resident_since[entry.addr] > seen_by) begin
        return 1'b0;
      end
      hazard = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (entry.quad.coverage[i] && entry.older[i] != 0
            && (!returned_at.exists(entry.older[i]) || returned_at[entry.older[i]] > seen_by)) begin
          hazard = 1'b1;
        end
      end
      // an older quad of the tile still owed has issued after this one, so it was late
      beside_late = tile_owed[entry.addr][0] < entry.arrival;
      if (!hazard) begin
        return 1'b1;
      end
      if (beside_late) begin
        return 1'b0;
      end
      done = tile_done[entry.addr];
      foreach (done[k]) begin
        if (done[k].arrival < entry.arrival && done[k].returned > seen_by && !done[k].on_time) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    bit rule_result;

    function void check_by_rule(int unsigned slice, logic [TAG_W-1:0] tag, int unsigned latency);
      bit beside_late;
      rule_result = on_time_shown(slice, tag, beside_late);
      if (!rule_result) begin
        return;
      end
      rule_checked++;
      if (beside_late) begin
        rule_beside_late++;
      end
      if (latency > latency_limit[slice] + bubble_allowance) begin
        fail($sformatf("slice %0d tag %0d tile %07h: on-time quad took %0d cycles, limit %0d%s",
                       slice, tag, owed[slice][tag].addr, latency, latency_limit[slice] + bubble_allowance,
                       beside_late ? ", beside an older late quad of its tile" : ""));
      end
    endfunction

    function void track_tile(int unsigned slice, logic [TAG_W-1:0] tag, longint unsigned cycle);
      tile_addr_t      addr;
      longint unsigned arrival;
      int              where[$];
      done_t           done;
      addr = owed[slice][tag].addr;
      arrival = owed[slice][tag].arrival;
      where = tile_owed[addr].find_first_index(a) with (a == arrival);
      if (where.size() > 0) begin
        tile_owed[addr].delete(where[0]);
      end
      done.arrival = arrival;
      done.returned = cycle;
      done.on_time = owed[slice][tag].by_rule && rule_result;
      tile_done[addr].push_back(done);
      if (tile_done[addr].size() > 64) begin
        void'(tile_done[addr].pop_front());
      end
      returned_at[arrival] = cycle;
      if (!resident_since.exists(addr)) begin
        resident_since[addr] = cycle;
      end
      if (writes_quad.exists(arrival)) begin
        writes_quad.delete(arrival);
        writes_returned[addr] = writes_returned.exists(addr) ? writes_returned[addr] + 1 : 1;
      end
      if (log_on) begin
        logged_t entry;
        entry.addr = addr;
        entry.accepted = owed[slice][tag].accepted;
        entry.latency = int'(cycle - owed[slice][tag].accepted);
        log.push_back(entry);
      end
      rule_result = 1'b0;
    endfunction

    // a core reset discards every quad in the block
    function void drop_owed();
      tile_owed.delete();
      writes_quad.delete();
      writes_taken.delete();
      writes_returned.delete();
      clean_from.delete();
      resident_since.delete();
      in_flight.delete();
      in_flight_quad.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        outstanding[s] = 0;
        for (int t = 0; t < (1 << TAG_W); t++) begin
          owed[s][t].owed = 1'b0;
        end
      end
      outstanding_total = 0;
    endfunction

    function void check_owner(string what, tile_addr_t addr, logic [L2_ID_W-1:0] id);
      if (!owner.exists(addr)) begin
        fail($sformatf("%s of tile %07h, which no quad reached (id %0d)", what, addr, id));
      end
      else if (owner[addr] != id[L2_ID_W-1:MISS_ID_W]) begin
        fail($sformatf("%s of tile %07h carries slice %0d in its id, the tile is slice %0d's",
                       what, addr, id[L2_ID_W-1:MISS_ID_W], owner[addr]));
      end
    endfunction

    function void fill_request(int unsigned port, tile_addr_t addr, logic [L2_ID_W-1:0] id);
      reads++;
      if (fill_busy[id]) begin
        fail($sformatf("fill of tile %07h on port %0d reuses id %0d before its last fill has arrived", addr, port, id));
      end
      fill_busy[id] = 1'b1;
      if (fill_log_on) begin
        fill_log.push_back(addr);
      end
      check_owner($sformatf("fill on port %0d", port), addr, id);
      resident_since.delete(addr);
      clean_from.delete(addr);
      if (taken_writes(addr) == returned_writes(addr)) begin
        clean_from[addr] = taken_writes(addr);
      end
      if (first_fetch_on) begin
        fetched[addr] = 1'b1;
      end
    endfunction

    function void fill_delivered(logic [L2_ID_W-1:0] id);
      fill_busy[id] = 1'b0;
    endfunction

    function void drop_fills();
      for (int i = 0; i < (1 << L2_ID_W); i++) begin
        fill_busy[i] = 1'b0;
      end
    endfunction

    function longint unsigned taken_writes(tile_addr_t addr);
      return writes_taken.exists(addr) ? writes_taken[addr] : 0;
    endfunction

    function longint unsigned returned_writes(tile_addr_t addr);
      return writes_returned.exists(addr) ? writes_returned[addr] : 0;
    endfunction

    function int unsigned writeback_start(int unsigned port, tile_addr_t addr, logic [L2_ID_W-1:0] id);
      check_owner($sformatf("writeback on port %0d", port), addr, id);
      if (clean_from.exists(addr) && taken_writes(addr) == clean_from[addr]) begin
        fail($sformatf("writeback of tile %07h on port %0d (id %0d), which no quad has written since its fill",
                       addr, port, id));
      end
      clean_from.delete(addr);
      return model.tile(addr).seen_ordinal;
    endfunction

    function void writeback(int unsigned port, tile_addr_t addr, logic [L2_ID_W-1:0] id,
                            tile_line_t line, int unsigned min_ordinal);
      int          found;
      zc_tile      entry;
      tile_depth_t data;
      writebacks++;
      entry = model.tile(addr);
      data = zc_layout::to_depth(line);
      found = entry.match(data, min_ordinal);
      if (found < 0) begin
        fail($sformatf("writeback of tile %07h on port %0d (id %0d) matches no state after its %0d returned quads: %s",
                       addr, port, id, min_ordinal - entry.first_ordinal, describe(entry.current(), data)));
      end
      else begin
        entry.trim_to(found);
      end
    endfunction

    function tile_line_t l2_read(tile_addr_t addr);
      if (l2_store.exists(addr)) begin
        return l2_store[addr];
      end
      return zc_layout::initial_line(addr);
    endfunction

    // after a core reset or BIST the L2 holds the only copy of every tile
    function void adopt_l2();
      tile_addr_t addr;
      if (model.tiles.first(addr)) begin
        do begin
          model.tiles[addr].adopt(zc_layout::to_depth(l2_read(addr)));
        end while (model.tiles.next(addr));
      end
    endfunction

    // every tile the model knows against the L2, and every stored tile against the model
    function void check_l2();
      tile_addr_t  addr;
      int unsigned checked;
      checked = 0;
      if (model.tiles.first(addr)) begin
        do begin
          check_l2_tile(addr, l2_read(addr));
          checked++;
        end while (model.tiles.next(addr));
      end
      if (l2_store.first(addr)) begin
        do begin
          if (!model.tiles.exists(addr)) begin
            fail($sformatf("L2 holds tile %07h, which no quad reached", addr));
          end
        end while (l2_store.next(addr));
      end
      $display("checked %0d tiles of the L2 against the model", checked);
    endfunction

    function string describe(tile_depth_t expected, tile_depth_t seen);
      int unsigned differing;
      int          first;
      differing = 0;
      first = -1;
      for (int p = 0; p < 64; p++) begin
        if (expected[32*p +: 32] !== seen[32*p +: 32]) begin
          differing++;
          if (first < 0) begin
            first = p;
          end
        end
      end
      if (first < 0) begin
        return "no pixel differs from the latest state";
      end
      return $sformatf("%0d pixels differ from the latest state, first (%0d,%0d) expected %08h seen %08h",
                       differing, first % 8, first / 8, expected[32*first +: 32], seen[32*first +: 32]);
    endfunction

    // L2 contents against the model once every dirty tile has been written back
    function void check_l2_tile(tile_addr_t addr, tile_line_t line);
      tile_depth_t expected;
      tile_depth_t seen;
      expected = model.depth_of(addr);
      seen = zc_layout::to_depth(line);
      if (seen !== expected) begin
        fail($sformatf("L2 tile %07h after flush: %s", addr, describe(expected, seen)));
      end
    endfunction
  endclass

  scoreboard sb;

endpackage
