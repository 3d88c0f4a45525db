// Ossipee-ZC depth cache: quad distributor, eight slices, L2 crossbar, ring root and memory BIST
module zc_top
  import zc_pkg::*;
(
  // clocks and resets (asynchronous, active low)
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                ring_clk,
  input  logic                                ring_rst_n,

  // quad input, eight lanes, lane 0 oldest
  input  logic [NUM_SLICES-1:0]               quad_valid,
  output logic                                quad_ready,
  input  logic [NUM_SLICES*COORD_W-1:0]       quad_x,
  input  logic [NUM_SLICES*COORD_W-1:0]       quad_y,
  input  logic [NUM_SLICES*DEPTH_W-1:0]       quad_depth,
  input  logic [NUM_SLICES*COV_W-1:0]         quad_coverage,
  input  logic [NUM_SLICES*TAG_W-1:0]         quad_tag,

  // results, lane s from slice s
  output logic [NUM_SLICES-1:0]               result_valid,
  input  logic [NUM_SLICES-1:0]               result_ready,
  output logic [NUM_SLICES*TAG_W-1:0]         result_tag,
  output logic [NUM_SLICES*COV_W-1:0]         result_mask,

  // L2 ports 0 and 1
  output logic [NUM_L2_PORTS-1:0]             l2_req_valid,
  input  logic [NUM_L2_PORTS-1:0]             l2_req_ready,
  output logic [NUM_L2_PORTS-1:0]             l2_req_write,
  output logic [NUM_L2_PORTS*TILE_ADDR_W-1:0] l2_req_addr,
  output logic [NUM_L2_PORTS*L2_ID_W-1:0]     l2_req_id,
  output logic [NUM_L2_PORTS*LINE_W-1:0]      l2_req_data,
  input  logic [NUM_L2_PORTS-1:0]             l2_rsp_valid,
  output logic [NUM_L2_PORTS-1:0]             l2_rsp_ready,
  input  logic [NUM_L2_PORTS*L2_ID_W-1:0]     l2_rsp_id,
  input  logic [NUM_L2_PORTS*LINE_W-1:0]      l2_rsp_data,

  // register ring
  input  logic                                ring_in_valid,
  input  logic [RING_W-1:0]                   ring_in_data,
  output logic                                ring_out_valid,
  output logic [RING_W-1:0]                   ring_out_data,

  // test
  input  logic                                test_mode,
  input  logic                                scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]          scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]          scan_out
);

endmodule
