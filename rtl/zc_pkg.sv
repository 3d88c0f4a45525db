// Ossipee-ZC shared sizes, link formats and register map
package zc_pkg;

  // block sizes
  localparam int NUM_SLICES = 8;
  localparam int NUM_L2_PORTS = 2;
  localparam int NUM_GROUPS = 12;
  localparam int ROB_ENTRIES = 64;
  localparam int TAG_SETS = 8;
  localparam int TAG_WAYS = 4;
  localparam int TILE_SLOTS = TAG_SETS * TAG_WAYS;
  localparam int MISS_BUFFERS = 4;
  localparam int FILL_CREDITS = 4;
  localparam int SRAMS_PER_SLICE = 11;

  // quad link
  localparam int COORD_W = 11;
  localparam int DEPTH_W = 128;
  localparam int COV_W = 4;
  localparam int TAG_W = 8;
  localparam int QUAD_W = 2 * COORD_W + DEPTH_W + COV_W + TAG_W;

  typedef struct packed {
    logic [COORD_W-1:0] x;
    logic [COORD_W-1:0] y;
    logic [DEPTH_W-1:0] depth;
    logic [COV_W-1:0]   coverage;
    logic [TAG_W-1:0]   tag;
  } quad_t;

  // memory and L2 links
  localparam int TILE_ADDR_W = 28;
  localparam int LINE_W = 256;
  localparam int BEATS_PER_TILE = 8;
  localparam int MISS_ID_W = 2;
  localparam int L2_ID_W = 3 + MISS_ID_W;

  // slice-local tile key: {ty >> 1, tx >> 2} in tile units
  localparam int KEY_X_W = 7;
  localparam int KEY_Y_W = 8;
  localparam int KEY_W = KEY_X_W + KEY_Y_W;

  // swizzle modes
  localparam logic [1:0] SWIZZLE_LINEAR = 2'd0;
  localparam logic [1:0] SWIZZLE_BLOCK4 = 2'd1;
  localparam logic [1:0] SWIZZLE_MORTON = 2'd2;

  // depth compare functions
  localparam logic [2:0] FUNC_NEVER = 3'd0;
  localparam logic [2:0] FUNC_LESS = 3'd1;
  localparam logic [2:0] FUNC_EQUAL = 3'd2;
  localparam logic [2:0] FUNC_LEQUAL = 3'd3;
  localparam logic [2:0] FUNC_GREATER = 3'd4;
  localparam logic [2:0] FUNC_NOTEQUAL = 3'd5;
  localparam logic [2:0] FUNC_GEQUAL = 3'd6;
  localparam logic [2:0] FUNC_ALWAYS = 3'd7;

  // configuration applied in the core domain of a slice
  typedef struct packed {
    logic [TILE_ADDR_W-1:0] base;
    logic [9:0]             pitch;
    logic [1:0]             swizzle;
    logic [2:0]             func;
    logic                   write_enable;
  } slice_cfg_t;

  localparam int CFG_W = $bits(slice_cfg_t);

  // register ring packet
  localparam int RING_W = 48;
  localparam int RING_ADDR_W = 8;
  localparam logic [3:0] RING_NODE_ROOT = 4'd8;

  typedef struct packed {
    logic [3:0]             node;
    logic                   response;
    logic                   write;
    logic [RING_ADDR_W-1:0] addr;
    logic [1:0]             reserved;
    logic [31:0]            data;
  } ring_packet_t;

  // slice registers
  localparam logic [RING_ADDR_W-1:0] REG_SURF_BASE = 8'h00;
  localparam logic [RING_ADDR_W-1:0] REG_SURF_PITCH = 8'h01;
  localparam logic [RING_ADDR_W-1:0] REG_SURF_MODE = 8'h02;
  localparam logic [RING_ADDR_W-1:0] REG_DEPTH_CTRL = 8'h03;
  localparam logic [RING_ADDR_W-1:0] REG_COMMAND = 8'h04;
  localparam logic [RING_ADDR_W-1:0] REG_STATUS = 8'h05;

  // root registers
  localparam logic [RING_ADDR_W-1:0] REG_GLOBAL_CTRL = 8'h00;
  localparam logic [RING_ADDR_W-1:0] REG_BIST_CTRL = 8'h01;
  localparam logic [RING_ADDR_W-1:0] REG_BIST_STATUS = 8'h02;
  localparam logic [RING_ADDR_W-1:0] REG_BIST_FAIL0 = 8'h03;
  localparam logic [RING_ADDR_W-1:0] REG_BIST_FAIL1 = 8'h04;
  localparam logic [RING_ADDR_W-1:0] REG_BIST_FAIL2 = 8'h05;
  localparam logic [RING_ADDR_W-1:0] REG_VERSION = 8'h07;

  localparam logic [31:0] ZC_VERSION = 32'h5a43_0100;

  // scan
  localparam int SLICE_SCAN_CHAINS = 4;
  localparam int TOP_SCAN_CHAINS = NUM_SLICES * SLICE_SCAN_CHAINS + 8;

  // memory BIST
  localparam int BIST_ADDR_W = 7;

  // tile group number
  localparam int GROUP_W = $clog2(NUM_GROUPS);

endpackage
