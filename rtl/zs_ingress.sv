// Slice address stage: tile key, quad index and tile address under the surface swizzle
module zs_ingress
  import zc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   in_valid,
  input  quad_t                  in_quad,
  input  slice_cfg_t             cfg,
  input  logic                   stall,
  output logic                   addr_valid,
  output quad_t                  addr_quad,
  output logic [KEY_W-1:0]       addr_key,
  output logic [3:0]             addr_index,
  output logic [TILE_ADDR_W-1:0] addr_tile
);

  // the depth function is read by the depth test, not here
  logic unused_cfg;

  assign unused_cfg = ^{cfg.func, cfg.write_enable};

  // tile coordinates in quad units
  logic [8:0] tile_x;
  logic [8:0] tile_y;

  assign tile_x = in_quad.x[COORD_W-1:2];
  assign tile_y = in_quad.y[COORD_W-1:2];

  // swizzle decode
  logic block4;
  logic morton;

  assign block4 = cfg.swizzle == SWIZZLE_BLOCK4;
  assign morton = cfg.swizzle == SWIZZLE_MORTON;

  // One multiplier serves the linear and the 4x4-tile block layouts. Only tile_y is
  // data here, the pitch side is static while quads flow.
  logic [8:0]  row_index;
  logic [9:0]  row_pitch;
  logic [18:0] row_offset;

  assign row_index = block4 ? {2'b00, tile_y[8:2]} : tile_y;
  assign row_pitch = morton ? 10'd0 : (block4 ? {2'b00, cfg.pitch[9:2]} : cfg.pitch);
  assign row_offset = row_index * row_pitch;

  // column and interleave part
  logic [17:0] interleave;
  logic [17:0] column_offset;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      interleave[2*i] = tile_x[i];
      interleave[2*i+1] = tile_y[i];
    end
  end

  always_comb begin
    if (morton) begin
      column_offset = interleave;
    end else if (block4) begin
      column_offset = {7'd0, tile_x[8:2], tile_y[1:0], tile_x[1:0]};
    end else begin
      column_offset = {9'd0, tile_x};
    end
  end

  logic [TILE_ADDR_W-1:0] scaled_row;
  logic [TILE_ADDR_W-1:0] tile_address;

  assign scaled_row = block4 ? TILE_ADDR_W'({row_offset, 4'd0}) : TILE_ADDR_W'(row_offset);
  assign tile_address = cfg.base + scaled_row + TILE_ADDR_W'(column_offset);

  // ADDR register
  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid <= 1'b0;
    end else if (!stall) begin
      addr_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid && !stall) begin
      addr_quad <= in_quad;
      addr_key <= {tile_y[8:1], tile_x[8:2]};
      addr_index <= {in_quad.y[1:0], in_quad.x[1:0]};
      addr_tile <= tile_address;
    end
  end

endmodule
