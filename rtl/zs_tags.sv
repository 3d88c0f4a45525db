// Tag store of the slice: 8 sets of 4 ways in flops
//
// A group probes once, in its opener's ROB cycle or later as a retry, and the
// probe picks either the hit way or a victim (an invalid way, else pseudo-LRU
// order over unlocked ways) and a free miss buffer. The result is written back
// a cycle later, so a probe treats the way that the previous probe took in the
// same set as locked, and as a miss if the previous probe replaced it.
// A flush walks the ways only while BIST is off. A run that starts during the
// walk sends it back to wait, and after the run every way is invalid, so the
// walk then finds nothing to write back.
module zs_tags
  import zc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // probe from the opener of a group in ROB
  input  logic                     new_valid,
  input  logic [NUM_GROUPS-1:0]    new_group,
  input  logic [2:0]               new_set,
  input  logic [TILE_ADDR_W-1:0]   new_tile,

  // probe retry
  input  logic                     retry_valid,
  input  logic [NUM_GROUPS-1:0]    retry_group,
  input  logic [2:0]               retry_set,
  input  logic [TILE_ADDR_W-1:0]   retry_tile,

  output logic                     probe_fire,
  output logic [NUM_GROUPS-1:0]    probe_group,

  // probe result, registered
  output logic                     result_valid,
  output logic [NUM_GROUPS-1:0]    result_group,
  output logic                     result_done,
  output logic                     result_hit,
  output logic [4:0]               result_slot,

  // miss buffer allocation, registered
  input  logic [MISS_BUFFERS-1:0]  buffer_free,
  output logic                     alloc_valid,
  output logic [MISS_BUFFERS-1:0]  alloc_buffer,
  output logic                     alloc_fill,
  output logic [TILE_ADDR_W-1:0]   alloc_fill_tile,
  output logic [4:0]               alloc_slot,
  output logic [NUM_GROUPS-1:0]    alloc_group,
  output logic                     alloc_writeback,
  output logic [TILE_ADDR_W-1:0]   alloc_victim_tile,

  // updates
  input  logic                     close_valid,
  input  logic [4:0]               close_slot,
  input  logic                     dirty_valid,
  input  logic [4:0]               dirty_slot,
  input  logic                     fill_done,
  input  logic [4:0]               fill_done_slot,
  input  logic                     invalidate_all,
  input  logic                     bist_active,

  // flush
  input  logic                     flush_start,
  input  logic                     quads_drained,
  input  logic                     memory_idle,
  output logic                     flush_busy,

  output logic                     tiles_valid
);

  logic [TILE_SLOTS-1:0]                  valid;
  logic [TILE_SLOTS-1:0]                  dirty;
  logic [TILE_SLOTS-1:0]                  lock;
  logic [TILE_SLOTS-1:0]                  filling;
  logic [TILE_SLOTS-1:0][TILE_ADDR_W-1:0] tile;
  logic [TAG_SETS-1:0][2:0]               lru;

  // flush walk
  typedef enum logic [1:0] {
    FLUSH_IDLE,
    FLUSH_DRAIN,
    FLUSH_WALK,
    FLUSH_FINISH
  } flush_state_t;

  flush_state_t           flush_state;
  logic [4:0]             walk_slot;
  logic                   walk_run;
  logic                   walk_dirty;
  logic                   walk_step;
  logic                   walk_alloc;

  // probe source, a new group first
  logic                   probe_valid;
  logic [2:0]             probe_set;
  logic [TILE_ADDR_W-1:0] probe_tile;

  // a flush walk reads its entries through the probe's set mux, as no probe runs then
  assign probe_valid = new_valid || retry_valid;
  assign probe_group = new_valid ? new_group : retry_group;
  assign probe_set = new_valid ? new_set : (retry_valid ? retry_set : walk_slot[4:2]);
  assign probe_tile = new_valid ? new_tile : retry_tile;
  assign probe_fire = probe_valid;

  // ways of the probed set
  logic [TAG_WAYS-1:0]                  way_valid;
  logic [TAG_WAYS-1:0]                  way_dirty;
  logic [TAG_WAYS-1:0]                  way_lock;
  logic [TAG_WAYS-1:0][TILE_ADDR_W-1:0] way_tile;
  logic [2:0]                           set_lru;

  always_comb begin
    for (int w = 0; w < TAG_WAYS; w++) begin
      way_valid[w] = valid[{probe_set, 2'(w)}];
      way_dirty[w] = dirty[{probe_set, 2'(w)}];
      way_lock[w] = lock[{probe_set, 2'(w)}];
      way_tile[w] = tile[{probe_set, 2'(w)}];
    end
    set_lru = lru[probe_set];
  end

  // the previous probe's way, not yet written
  logic                previous_same_set;
  logic [TAG_WAYS-1:0] previous_way;
  logic [TAG_WAYS-1:0] previous_replaced;

  assign previous_same_set = result_valid && result_done && (result_slot[4:2] == probe_set);

  always_comb begin
    previous_way = '0;
    previous_way[result_slot[1:0]] = previous_same_set;
    previous_replaced = result_hit ? '0 : previous_way;
  end

  // hit
  logic [TAG_WAYS-1:0] hit_way;
  logic                hit;

  always_comb begin
    for (int w = 0; w < TAG_WAYS; w++) begin
      hit_way[w] = way_valid[w] && (way_tile[w] == probe_tile) && !previous_replaced[w];
    end
  end

  assign hit = |hit_way;

  // victim: an invalid way, else pseudo-LRU order over unlocked ways
  logic [TAG_WAYS-1:0] allowed;
  logic [TAG_WAYS-1:0] invalid_first;
  logic [3:0][1:0]     order;
  logic [TAG_WAYS-1:0] ordered_first;
  logic [TAG_WAYS-1:0] victim_way;
  logic                victim_any;

  assign allowed = ~way_lock & ~previous_way;

  zs_first_one #(
    .WIDTH (TAG_WAYS)
  ) u_invalid (
    .vector (allowed & ~way_valid),
    .first  (invalid_first)
  );

  // lru[0] names the older pair, lru[1] and lru[2] the older way in each pair
  always_comb begin
    logic near;
    logic far;
    near = set_lru[0] ? set_lru[2] : set_lru[1];
    far = set_lru[0] ? set_lru[1] : set_lru[2];
    order[0] = {set_lru[0], near};
    order[1] = {set_lru[0], !near};
    order[2] = {!set_lru[0], far};
    order[3] = {!set_lru[0], !far};
    ordered_first = '0;
    for (int i = 3; i >= 0; i--) begin
      if (allowed[order[i]]) begin
        ordered_first = '0;
        ordered_first[order[i]] = 1'b1;
      end
    end
  end

  assign victim_way = (|invalid_first) ? invalid_first : ordered_first;
  assign victim_any = |allowed;

  // miss buffer, not the one taken by the previous result
  logic [MISS_BUFFERS-1:0] buffer_first;
  logic [MISS_BUFFERS-1:0] buffer_open;

  assign buffer_open = buffer_free & ~(alloc_valid ? alloc_buffer : '0);

  zs_first_one #(
    .WIDTH (MISS_BUFFERS)
  ) u_buffer (
    .vector (buffer_open),
    .first  (buffer_first)
  );

  logic [1:0]             victim_index;
  logic                   victim_dirty;
  logic [TILE_ADDR_W-1:0] victim_tile;
  logic [1:0]             hit_index;
  logic                   miss_alloc;

  always_comb begin
    victim_index = '0;
    hit_index = '0;
    victim_dirty = 1'b0;
    victim_tile = '0;
    for (int w = 0; w < TAG_WAYS; w++) begin
      victim_index |= victim_way[w] ? 2'(w) : 2'd0;
      hit_index |= hit_way[w] ? 2'(w) : 2'd0;
      victim_dirty |= victim_way[w] && way_valid[w] && way_dirty[w];
      victim_tile |= victim_way[w] ? way_tile[w] : '0;
    end
  end

  assign miss_alloc = probe_valid && !hit && victim_any && (|buffer_open);

  assign walk_run = (flush_state == FLUSH_WALK) && !bist_active;
  assign walk_dirty = way_valid[walk_slot[1:0]] && way_dirty[walk_slot[1:0]];
  assign walk_alloc = walk_run && walk_dirty && (|buffer_open);
  assign walk_step = walk_run && (!walk_dirty || (|buffer_open));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
      walk_slot <= '0;
    end else begin
      case (flush_state)
        FLUSH_IDLE: begin
          if (flush_start) begin
            flush_state <= FLUSH_DRAIN;
          end
        end
        FLUSH_DRAIN: begin
          if (quads_drained && memory_idle && !bist_active) begin
            flush_state <= FLUSH_WALK;
            walk_slot <= '0;
          end
        end
        FLUSH_WALK: begin
          if (bist_active) begin
            flush_state <= FLUSH_DRAIN;
          end else if (walk_step) begin
            walk_slot <= walk_slot + 5'd1;
            if (walk_slot == 5'(TILE_SLOTS - 1)) begin
              flush_state <= FLUSH_FINISH;
            end
          end
        end
        default: begin
          if (bist_active) begin
            flush_state <= FLUSH_DRAIN;
          end else if (memory_idle && !alloc_valid) begin
            flush_state <= FLUSH_IDLE;
          end
        end
      endcase
    end
  end

  assign flush_busy = (flush_state != FLUSH_IDLE);

  // Unit gate in front of the result, allocation, set and tile gates, so that
  // the free clock tree reaches one gate here. Its enable covers theirs.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = rst || invalidate_all || probe_valid || result_valid || close_valid || dirty_valid
                       || fill_done || (flush_state == FLUSH_WALK);

  zc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // probe result and allocation
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      result_done <= 1'b0;
      alloc_valid <= 1'b0;
    end else begin
      result_valid <= probe_valid;
      result_done <= probe_valid && (hit || miss_alloc);
      alloc_valid <= miss_alloc || walk_alloc;
    end
  end

  logic result_clk;

  zc_clock_gate u_result_gate (
    .clk         (unit_clk),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_group <= probe_group;
    result_hit <= hit;
    result_slot <= {probe_set, hit ? hit_index : victim_index};
  end

  logic alloc_clk;

  zc_clock_gate u_alloc_gate (
    .clk         (unit_clk),
    .enable      (probe_valid || (flush_state == FLUSH_WALK)),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_buffer <= buffer_first;
    alloc_fill <= miss_alloc;
    alloc_fill_tile <= probe_tile;
    alloc_slot <= miss_alloc ? {probe_set, victim_index} : walk_slot;
    alloc_group <= probe_group;
    alloc_writeback <= miss_alloc ? victim_dirty : 1'b1;
    alloc_victim_tile <= miss_alloc ? victim_tile : way_tile[walk_slot[1:0]];
  end

  // entries, gated by set
  logic apply_miss;

  assign apply_miss = result_valid && result_done && !result_hit;

  for (genvar s = 0; s < TAG_SETS; s++) begin : g_set
    logic apply_here;
    logic close_here;
    logic dirty_here;
    logic fill_here;
    logic walk_here;
    logic enable;
    logic gated_clk;

    assign apply_here = result_valid && result_done && result_slot[4:2] == 3'(s);
    assign close_here = close_valid && close_slot[4:2] == 3'(s);
    assign dirty_here = dirty_valid && dirty_slot[4:2] == 3'(s);
    assign fill_here = fill_done && fill_done_slot[4:2] == 3'(s);
    assign walk_here = walk_step && walk_slot[4:2] == 3'(s);
    assign enable = rst || invalidate_all || apply_here || close_here || dirty_here || fill_here || walk_here;

    zc_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [2:0] lru_q;

    always_ff @(posedge gated_clk) begin
      if (rst || invalidate_all) begin
        lru_q <= '0;
      end else if (apply_here) begin
        lru_q[0] <= !result_slot[1];
        if (result_slot[1]) begin
          lru_q[2] <= !result_slot[0];
        end else begin
          lru_q[1] <= !result_slot[0];
        end
      end
    end

    assign lru[s] = lru_q;

    for (genvar w = 0; w < TAG_WAYS; w++) begin : g_way
      localparam logic [4:0] SLOT = 5'(s * TAG_WAYS + w);

      logic                   valid_q;
      logic                   dirty_q;
      logic                   lock_q;
      logic                   filling_q;
      logic [TILE_ADDR_W-1:0] tile_q;

      always_ff @(posedge gated_clk) begin
        if (rst || invalidate_all) begin
          valid_q <= 1'b0;
          dirty_q <= 1'b0;
          lock_q <= 1'b0;
          filling_q <= 1'b0;
        end else if (apply_here && result_slot == SLOT) begin
          lock_q <= 1'b1;
          if (apply_miss) begin
            valid_q <= 1'b1;
            dirty_q <= 1'b0;
            filling_q <= 1'b1;
          end
        end else begin
          if (walk_here && walk_slot == SLOT) begin
            valid_q <= 1'b0;
            dirty_q <= 1'b0;
          end
          if (close_here && close_slot == SLOT) begin
            lock_q <= 1'b0;
          end
          if (dirty_here && dirty_slot == SLOT) begin
            dirty_q <= 1'b1;
          end
          if (fill_here && fill_done_slot == SLOT) begin
            filling_q <= 1'b0;
          end
        end
      end

      logic replace;
      logic tile_clk;

      assign replace = apply_miss && apply_here && result_slot == SLOT;

      zc_clock_gate u_tile_gate (
        .clk         (unit_clk),
        .enable      (replace),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
      );

      always_ff @(posedge tile_clk) begin
        tile_q <= alloc_fill_tile;
      end

      assign valid[SLOT] = valid_q;
      assign dirty[SLOT] = dirty_q;
      assign lock[SLOT] = lock_q;
      assign filling[SLOT] = filling_q;
      assign tile[SLOT] = tile_q;
    end
  end

  assign tiles_valid = |valid;

  // a tile being filled belongs to an open group, so no other group can hit it
  assert property (@(posedge clk) disable iff (rst)
    probe_valid |-> !(|(hit_way & {filling[{probe_set, 2'd3}], filling[{probe_set, 2'd2}], filling[{probe_set, 2'd1}], filling[{probe_set, 2'd0}]})));

endmodule
