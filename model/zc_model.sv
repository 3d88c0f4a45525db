// Ossipee-ZC reference model: depth test results and depth buffer contents seen at the ports
package zc_model;
  import zc_pkg::*;

  typedef logic [TILE_ADDR_W-1:0] tile_addr_t;

  // tile in pixel order: pixel (px, py) at bits [32 * (8 * py + px) +: 32]
  typedef logic [64*32-1:0] tile_depth_t;

  // tile as the L2 sees it: beat k at bits [LINE_W * k +: LINE_W]
  typedef logic [BEATS_PER_TILE*LINE_W-1:0] tile_line_t;

  typedef struct packed {
    logic [2:0]  slice;
    tile_addr_t  addr;
    logic [3:0]  mask;
    logic [31:0] ordinal;
  } quad_outcome_t;

  // owner slice of a quad, from its tile coordinates
  function automatic logic [2:0] slice_of(logic [COORD_W-1:0] x, logic [COORD_W-1:0] y);
    logic [8:0] tx;
    logic [8:0] ty;
    tx = x[COORD_W-1:2];
    ty = y[COORD_W-1:2];
    return {ty[0] ^ tx[2], tx[1] ^ ty[2], tx[0] ^ ty[1]};
  endfunction

  function automatic logic [2:0] slice_of_tile(int unsigned tx, int unsigned ty);
    return slice_of(COORD_W'(tx * 4), COORD_W'(ty * 4));
  endfunction

  // tile address under the surface's swizzle mode, modulo 2^28
  function automatic tile_addr_t tile_address(slice_cfg_t cfg, logic [COORD_W-1:0] x, logic [COORD_W-1:0] y);
    tile_addr_t tx;
    tile_addr_t ty;
    tile_addr_t pitch;
    tile_addr_t morton;
    tx = tile_addr_t'(x[COORD_W-1:2]);
    ty = tile_addr_t'(y[COORD_W-1:2]);
    pitch = tile_addr_t'(cfg.pitch);
    case (cfg.swizzle)
      SWIZZLE_BLOCK4: begin
        return cfg.base + ((ty >> 2) * (pitch >> 2) + (tx >> 2)) * 16 + (ty & 3) * 4 + (tx & 3);
      end
      SWIZZLE_MORTON: begin
        morton = '0;
        for (int i = 0; i < 9; i++) begin
          morton[2*i] = tx[i];
          morton[2*i+1] = ty[i];
        end
        return cfg.base + morton;
      end
      default: begin
        return cfg.base + ty * pitch + tx;
      end
    endcase
  endfunction

  // IEEE-754 single compare of a new depth against the stored one
  function automatic bit is_nan(logic [31:0] value);
    return value[30:23] == 8'hff && value[22:0] != '0;
  endfunction

  // Signed magnitude mapped onto a signed integer line, so -0 and +0 meet at 0.
  function automatic longint order_key(logic [31:0] value);
    longint magnitude;
    magnitude = longint'(value[30:0]);
    return value[31] ? -magnitude : magnitude;
  endfunction

  function automatic bit depth_passes(logic [2:0] func, logic [31:0] new_depth, logic [31:0] old_depth);
    longint a;
    longint b;
    if (func == FUNC_NEVER) begin
      return 1'b0;
    end
    if (func == FUNC_ALWAYS) begin
      return 1'b1;
    end
    if (is_nan(new_depth) || is_nan(old_depth)) begin
      return func == FUNC_NOTEQUAL;
    end
    a = order_key(new_depth);
    b = order_key(old_depth);
    case (func)
      FUNC_LESS:     return a < b;
      FUNC_EQUAL:    return a == b;
      FUNC_LEQUAL:   return a <= b;
      FUNC_GREATER:  return a > b;
      FUNC_NOTEQUAL: return a != b;
      FUNC_GEQUAL:   return a >= b;
      default:       return 1'b0;
    endcase
  endfunction

  // pixel index in the tile of lane j of memory beat k (a 4x2-pixel block, row-major)
  function automatic int unsigned beat_pixel(int unsigned beat, int unsigned lane);
    int unsigned px;
    int unsigned py;
    px = 4 * (beat % 2) + lane % 4;
    py = 2 * (beat / 2) + lane / 4;
    return 8 * py + px;
  endfunction

  // Tile layout conversions and the initial depth buffer. They are class methods so that
  // the simulator keeps one copy of each instead of expanding it at every call.
  class zc_layout;
    static function tile_line_t to_line(tile_depth_t depth);
      tile_line_t line;
      for (int k = 0; k < BEATS_PER_TILE; k++) begin
        for (int j = 0; j < 8; j++) begin
          line[LINE_W*k + 32*j +: 32] = depth[32*beat_pixel(k, j) +: 32];
        end
      end
      return line;
    endfunction

    static function tile_depth_t to_depth(tile_line_t line);
      tile_depth_t depth;
      for (int k = 0; k < BEATS_PER_TILE; k++) begin
        for (int j = 0; j < 8; j++) begin
          depth[32*beat_pixel(k, j) +: 32] = line[LINE_W*k + 32*j +: 32];
        end
      end
      return depth;
    endfunction

    // Depth buffer contents before any write: a hash of address and pixel in [0.25, 1.0),
    // so a tile read from the wrong address shows up in the first result.
    static function logic [31:0] initial_depth(tile_addr_t addr, int unsigned pixel);
      logic [31:0] h;
      h = {4'd0, addr} * 32'h9e37_79b1 + pixel * 32'h85eb_ca6b + 32'h27d4_eb2f;
      h = h ^ (h >> 15);
      h = h * 32'h2c1b_3c6d;
      h = h ^ (h >> 13);
      return 32'h3e80_0000 + (h % 32'h0100_0000);
    endfunction

    static function tile_depth_t initial_tile(tile_addr_t addr);
      tile_depth_t depth;
      for (int p = 0; p < 64; p++) begin
        depth[32*p +: 32] = initial_depth(addr, p);
      end
      return depth;
    endfunction

    static function tile_line_t initial_line(tile_addr_t addr);
      return to_line(initial_tile(addr));
    endfunction
  endclass

  // One tile of the logical depth buffer, with the states that a writeback may still carry
  class zc_tile;
    tile_addr_t  addr;
    tile_depth_t states[$];
    int unsigned first_ordinal;
    int unsigned last_ordinal;
    int unsigned seen_ordinal;

    function new(tile_addr_t where, tile_depth_t value);
      addr = where;
      states.push_back(value);
      first_ordinal = 0;
      last_ordinal = 0;
      seen_ordinal = 0;
    endfunction

    function tile_depth_t current();
      return states[states.size() - 1];
    endfunction

    function int unsigned push(tile_depth_t value);
      states.push_back(value);
      last_ordinal++;
      return last_ordinal;
    endfunction

    // state from outside (L2 contents after a reset or BIST): earlier states are void
    function void adopt(tile_depth_t value);
      last_ordinal++;
      states.delete();
      states.push_back(value);
      first_ordinal = last_ordinal;
      seen_ordinal = last_ordinal;
    endfunction

    // a returned result shows that its quad is in every later writeback
    function void seen(int unsigned ordinal);
      if (ordinal > seen_ordinal) begin
        seen_ordinal = ordinal;
      end
      while (first_ordinal < seen_ordinal && states.size() > 1) begin
        void'(states.pop_front());
        first_ordinal++;
      end
    endfunction

    // Writeback data must be the state after some prefix of this tile's quads in arrival
    // order, at least as long as the given ordinal. Returns the prefix found, or -1.
    function int match(tile_depth_t value, int unsigned min_ordinal);
      for (int unsigned k = first_ordinal; k <= last_ordinal; k++) begin
        if (k >= min_ordinal && states[k - first_ordinal] == value) begin
          return int'(k);
        end
      end
      return -1;
    endfunction

    function void trim_to(int unsigned ordinal);
      while (first_ordinal < ordinal && states.size() > 1) begin
        void'(states.pop_front());
        first_ordinal++;
      end
    endfunction
  endclass

  // Applied configuration and ring registers of one slice node
  class zc_node_config;
    slice_cfg_t applied;
    slice_cfg_t ring;
    bit         refused;

    function new(slice_cfg_t reset_value);
      applied = reset_value;
      ring = reset_value;
      refused = 1'b0;
    endfunction

    // A copy is refused when it changes the surface while tiles are valid.
    function void copy(bit tiles_valid);
      bit surface_change;
      surface_change = ring.base != applied.base || ring.pitch != applied.pitch || ring.swizzle != applied.swizzle;
      if (surface_change && tiles_valid) begin
        refused = 1'b1;
      end
      else begin
        refused = 1'b0;
        applied = ring;
      end
    endfunction

    function bit differs();
      return ring != applied;
    endfunction
  endclass

  // The whole block: per-pixel depth test in each slice's arrival order over one logical
  // depth buffer, which is what the L2 holds after a flush
  class zc_reference;
    zc_node_config node[NUM_SLICES];
    zc_tile        tiles[tile_addr_t];
    longint unsigned quads_applied;

    function new(slice_cfg_t reset_value);
      for (int s = 0; s < NUM_SLICES; s++) begin
        node[s] = new(reset_value);
      end
      quads_applied = 0;
    endfunction

    function zc_tile tile(tile_addr_t addr);
      if (!tiles.exists(addr)) begin
        tiles[addr] = new(addr, zc_layout::initial_tile(addr));
      end
      return tiles[addr];
    endfunction

    function tile_depth_t depth_of(tile_addr_t addr);
      if (tiles.exists(addr)) begin
        return tiles[addr].current();
      end
      return zc_layout::initial_tile(addr);
    endfunction

    // stored depths of a quad's four pixels, in pixel order
    function logic [127:0] quad_depths(quad_t quad);
      tile_depth_t  depth;
      logic [127:0] result;
      int unsigned  pixel;
      depth = depth_of(tile_address(node[slice_of(quad.x, quad.y)].applied, quad.x, quad.y));
      for (int i = 0; i < 4; i++) begin
        pixel = 8 * (2 * int'(quad.y[1:0]) + i / 2) + 2 * int'(quad.x[1:0]) + i % 2;
        result[32*i +: 32] = depth[32*pixel +: 32];
      end
      return result;
    endfunction

    function quad_outcome_t apply(quad_t quad);
      quad_outcome_t outcome;
      slice_cfg_t    cfg;
      zc_tile        entry;
      tile_depth_t   depth;
      int unsigned   qx;
      int unsigned   qy;
      int unsigned   pixel;
      logic [31:0]   new_depth;
      logic [31:0]   old_depth;

      outcome.slice = slice_of(quad.x, quad.y);
      cfg = node[outcome.slice].applied;
      outcome.addr = tile_address(cfg, quad.x, quad.y);
      entry = tile(outcome.addr);
      depth = entry.current();
      qx = int'(quad.x[1:0]);
      qy = int'(quad.y[1:0]);
      outcome.mask = '0;
      for (int i = 0; i < 4; i++) begin
        pixel = 8 * (2 * qy + i / 2) + 2 * qx + i % 2;
        new_depth = quad.depth[32*i +: 32];
        old_depth = depth[32*pixel +: 32];
        if (quad.coverage[i] && depth_passes(cfg.func, new_depth, old_depth)) begin
          outcome.mask[i] = 1'b1;
          if (cfg.write_enable) begin
            depth[32*pixel +: 32] = new_depth;
          end
        end
      end
      outcome.ordinal = entry.push(depth);
      quads_applied++;
      return outcome;
    endfunction
  endclass

endpackage
