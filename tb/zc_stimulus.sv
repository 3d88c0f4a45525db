// Quad streams for the testbench: beats, tags, depths and tile sweeps
package zc_stimulus;
  import zc_pkg::*;
  import zc_model::*;

  // Timed lanes carry hits without a hazard, held to the hit latency bound. Lanes marked
  // by_rule are held to it when the results show them on time.
  typedef struct packed {
    logic [NUM_SLICES-1:0]  valid;
    logic [NUM_SLICES-1:0]  timed;
    logic [NUM_SLICES-1:0]  by_rule;
    quad_t [NUM_SLICES-1:0] quad;
  } beat_t;

  typedef struct packed {
    logic [15:0] tx;
    logic [15:0] ty;
  } tile_xy_t;

  class quad_source;
    zc_reference      model;
    logic [TAG_W-1:0] next_tag[NUM_SLICES];
    int unsigned      special_pct;
    int unsigned      equal_pct;

    // Unique depths, with exponents that no other stream uses, never equal a stored depth,
    // so LESS and LEQUAL give the same results and a change between them may land anywhere.
    bit               unique_depths;
    int unsigned      unique_count;

    // tiles for random access, and fresh tiles handed out one at a time
    tile_xy_t    pool[NUM_SLICES][$];
    tile_xy_t    cold[NUM_SLICES][$];
    int unsigned cold_next[NUM_SLICES];
    int unsigned peak_count[NUM_SLICES];

    // per-slice sweep over a set of tiles, quad by quad
    tile_xy_t    sweep_tiles[NUM_SLICES][$];
    int unsigned sweep_position[NUM_SLICES];
    logic [3:0]  sweep_columns;

    function new(zc_reference model);
      this.model = model;
      special_pct = 3;
      equal_pct = 3;
      unique_depths = 1'b0;
      unique_count = 0;
      sweep_columns = 4'b1111;
      for (int s = 0; s < NUM_SLICES; s++) begin
        next_tag[s] = '0;
        sweep_position[s] = 0;
        cold_next[s] = 0;
        peak_count[s] = 4 * s;
      end
    endfunction

    // mostly (0, 1), now and then a value that the compare must treat specially
    function logic [31:0] random_depth();
      int unsigned pick;
      if (unique_depths) begin
        unique_count++;
        return {1'b0, 8'(8'h60 + $urandom_range(15)), 23'(unique_count * 32'h9e3779)};
      end
      pick = $urandom_range(99);
      if (pick < special_pct) begin
        case ($urandom_range(7))
          0: return 32'h0000_0000;
          1: return 32'h8000_0000;
          2: return 32'h7fc0_0000 | $urandom_range(32'h3f_ffff);
          3: return 32'h7f80_0000;
          4: return 32'hff80_0000;
          5: return 32'h0000_0001 + $urandom_range(32'h7f_fffe);
          6: return 32'h8000_0001 + $urandom_range(32'h7f_fffe);
          default: return 32'hbf80_0000;
        endcase
      end
      return {1'b0, 8'(8'h70 + $urandom_range(14)), 23'($urandom)};
    endfunction

    function quad_t quad_at(int unsigned tx, int unsigned ty, int unsigned qx, int unsigned qy, logic [3:0] coverage);
      quad_t       quad;
      logic [2:0]  slice;
      tile_addr_t  addr;
      tile_depth_t stored;
      int unsigned pixel;
      quad.x = COORD_W'(tx * 4 + qx);
      quad.y = COORD_W'(ty * 4 + qy);
      quad.coverage = coverage;
      slice = slice_of(quad.x, quad.y);
      quad.tag = next_tag[slice];
      next_tag[slice]++;
      addr = tile_address(model.node[slice].applied, quad.x, quad.y);
      stored = model.depth_of(addr);
      for (int i = 0; i < 4; i++) begin
        pixel = 8 * (2 * qy + i / 2) + 2 * qx + i % 2;
        if (!unique_depths && $urandom_range(99) < equal_pct) begin
          quad.depth[32*i +: 32] = stored[32*pixel +: 32];
        end
        else begin
          quad.depth[32*i +: 32] = random_depth();
        end
      end
      return quad;
    endfunction

    function quad_t quad_flat(int unsigned tx, int unsigned ty, int unsigned qx, int unsigned qy,
                              logic [3:0] coverage, logic [31:0] depth);
      quad_t quad;
      quad = quad_at(tx, ty, qx, qy, coverage);
      quad.depth = {4{depth}};
      return quad;
    endfunction

    // tiles of one slice inside a rectangle of tiles, row by row
    function void tiles_of(int unsigned slice, int unsigned tx0, int unsigned ty0, int unsigned width,
                           int unsigned height, ref tile_xy_t tiles[$]);
      tile_xy_t t;
      for (int unsigned ty = ty0; ty < ty0 + height; ty++) begin
        for (int unsigned tx = tx0; tx < tx0 + width; tx++) begin
          if (slice_of_tile(tx, ty) == 3'(slice)) begin
            t.tx = 16'(tx);
            t.ty = 16'(ty);
            tiles.push_back(t);
          end
        end
      end
    endfunction

    // Sweep each slice's tiles quad by quad with full coverage, so that a tile group
    // never sees the same pixel twice while it is open (no hazard quads).
    function void sweep_over(int unsigned tx0, int unsigned ty0, int unsigned width, int unsigned height);
      for (int s = 0; s < NUM_SLICES; s++) begin
        sweep_tiles[s].delete();
        tiles_of(s, tx0, ty0, width, height, sweep_tiles[s]);
        sweep_position[s] = 0;
      end
    endfunction

    function quad_t sweep_next(int unsigned slice);
      int unsigned quads_per_tile;
      int unsigned position;
      int unsigned index;
      int unsigned column;
      int unsigned columns[$];
      tile_xy_t    t;
      for (int c = 0; c < 4; c++) begin
        if (sweep_columns[c]) begin
          columns.push_back(c);
        end
      end
      quads_per_tile = 4 * columns.size();
      position = sweep_position[slice];
      sweep_position[slice] = (position + 1) % (quads_per_tile * sweep_tiles[slice].size());
      t = sweep_tiles[slice][position / quads_per_tile];
      index = position % quads_per_tile;
      column = columns[index % columns.size()];
      return quad_at(t.tx, t.ty, column, index / columns.size(), 4'b1111);
    endfunction

    // one quad for every slice, lanes in a random order
    function beat_t balanced_beat();
      beat_t       beat;
      int unsigned lanes[NUM_SLICES];
      int unsigned j;
      int unsigned swap;
      for (int i = 0; i < NUM_SLICES; i++) begin
        lanes[i] = i;
      end
      for (int i = NUM_SLICES - 1; i > 0; i--) begin
        j = $urandom_range(i);
        swap = lanes[i];
        lanes[i] = lanes[j];
        lanes[j] = swap;
      end
      beat.valid = '1;
      beat.timed = '0;
      beat.by_rule = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        beat.quad[lanes[s]] = sweep_next(s);
      end
      return beat;
    endfunction

    function beat_t empty_beat();
      beat_t beat;
      beat = '0;
      return beat;
    endfunction
    // beat whose lane l goes to slice slices[l]
    function beat_t mapped_beat(int unsigned slices[NUM_SLICES]);
      beat_t beat;
      beat = '0;
      beat.valid = '1;
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        beat.quad[lane] = sweep_next(slices[lane]);
      end
      return beat;
    endfunction

    // lanes in order from a list of quads
    function beat_t beat_of(quad_t quads[$]);
      beat_t beat;
      beat = '0;
      foreach (quads[i]) begin
        beat.valid[i] = 1'b1;
        beat.quad[i] = quads[i];
      end
      return beat;
    endfunction

    // random lanes, each to a random slice's sweep
    function beat_t random_sweep_beat(int unsigned fill_pct);
      beat_t beat;
      beat = '0;
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        if ($urandom_range(99) < fill_pct) begin
          beat.valid[lane] = 1'b1;
          beat.quad[lane] = sweep_next($urandom_range(NUM_SLICES - 1));
        end
      end
      return beat;
    endfunction

    function logic [3:0] random_coverage();
      case ($urandom_range(9))
        0: return 4'b0000;
        1, 2, 3: return 4'(1 + $urandom_range(14));
        default: return 4'b1111;
      endcase
    endfunction

    function void pool_over(int unsigned tx0, int unsigned ty0, int unsigned width, int unsigned height);
      for (int s = 0; s < NUM_SLICES; s++) begin
        pool[s].delete();
        tiles_of(s, tx0, ty0, width, height, pool[s]);
      end
    endfunction

    function void cold_over(int unsigned tx0, int unsigned ty0, int unsigned width, int unsigned height);
      for (int s = 0; s < NUM_SLICES; s++) begin
        cold[s].delete();
        tiles_of(s, tx0, ty0, width, height, cold[s]);
        cold_next[s] = 0;
      end
    endfunction

    function tile_xy_t cold_tile(int unsigned slice);
      tile_xy_t t;
      t = cold[slice][cold_next[slice] % cold[slice].size()];
      cold_next[slice]++;
      return t;
    endfunction

    // random lanes to random pool tiles, at random positions with random coverage
    function beat_t pool_beat(int unsigned fill_pct);
      beat_t       beat;
      int unsigned slice;
      tile_xy_t    t;
      beat = '0;
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        if ($urandom_range(99) < fill_pct) begin
          slice = $urandom_range(NUM_SLICES - 1);
          t = pool[slice][$urandom_range(pool[slice].size() - 1)];
          beat.valid[lane] = 1'b1;
          beat.quad[lane] = quad_at(t.tx, t.ty, $urandom_range(3), $urandom_range(3), random_coverage());
        end
      end
      return beat;
    endfunction

    // One quad in 32 of each slice goes to a fresh tile. Seven in eight of those write it,
    // so its later eviction is a writeback. Slices take their turns at different beats.
    function beat_t peak_beat();
      beat_t       beat;
      int unsigned s;
      tile_xy_t    t;
      beat = balanced_beat();
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        s = slice_of(beat.quad[lane].x, beat.quad[lane].y);
        peak_count[s]++;
        if (peak_count[s] % 32 == 0) begin
          t = cold_tile(s);
          beat.quad[lane] = quad_flat(t.tx, t.ty, $urandom_range(3), $urandom_range(3), 4'b1111,
                                      cold_next[s] % 8 == 0 ? 32'h4000_0000 : 32'h3d80_0000);
        end
      end
      return beat;
    endfunction

    // every slice to a fresh tile, at quad columns first_column and the one after it
    function beat_t cold_beat(int unsigned first_column);
      beat_t    beat;
      tile_xy_t t;
      beat = '0;
      beat.valid = '1;
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = cold_tile(s);
        beat.quad[s] = quad_at(t.tx, t.ty, first_column + $urandom_range(1), $urandom_range(3), 4'b1111);
      end
      return beat;
    endfunction

    // the tile of a slice inside the 8x8-tile block at (tx0, ty0)
    function tile_xy_t tile_in_block(int unsigned slice, int unsigned tx0, int unsigned ty0);
      tile_xy_t t;
      t = '0;
      for (int ty = 0; ty < 8; ty++) begin
        for (int tx = 0; tx < 8; tx++) begin
          if (slice_of_tile(tx0 + tx, ty0 + ty) == 3'(slice)) begin
            t.tx = 16'(tx0 + tx);
            t.ty = 16'(ty0 + ty);
            return t;
          end
        end
      end
      return t;
    endfunction
  endclass

endpackage
