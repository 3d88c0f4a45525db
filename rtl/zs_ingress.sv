// Slice address stage: tile key, quad index and tile address under the surface swizzle
module zs_ingress
  import zc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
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

  // One multiplier serves the linear and the 4x4-tile block layouts. The block layout's
  // shift by 4 is folded into the pitch operand and Morton zeroes it, so the row term
  // enters the final sum as plain partial products beside base and column.
  logic [8:0]  row_index;
  logic [13:0] row_pitch;

  assign row_index = block4 ? {2'b00, tile_y[8:2]} : tile_y;

  always_comb begin
    if (morton) begin
      row_pitch = '0;
    end else if (block4) begin
      row_pitch = {2'd0, cfg.pitch[9:2], 4'd0};
    end else begin
      row_pitch = {4'd0, cfg.pitch};
    end
  end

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

  logic [TILE_ADDR_W-1:0] tile_address;

  always_comb begin
    tile_address = cfg.base + TILE_ADDR_W'(column_offset);
    for (int i = 0; i < 9; i++) begin
      tile_address = tile_address + (row_index[i] ? TILE_ADDR_W'(row_pitch) << i : '0);
    end
  end

  // ADDR register
  always_ff @(posedge clk) begin
    if (rst) begin
      addr_valid <= 1'b0;
    end else if (!stall) begin
      addr_valid <= in_valid;
    end
  end

  // One gate for the whole stage; inferred gates would split it into many small
  // ones, each a sink of the free clock tree.
  logic addr_clk;

  zc_clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (in_valid && !stall),
    .test_enable (scan_en),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    addr_quad <= in_quad;
    addr_key <= {tile_y[8:1], tile_x[8:2]};
    addr_index <= {in_quad.y[1:0], in_quad.x[1:0]};
    addr_tile <= tile_address;
  end

endmodule
