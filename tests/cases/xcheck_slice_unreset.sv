// Bad input for the four-state check: a slice whose ring output valid comes from a flop that no reset reaches
module zc_slice
  import zc_pkg::*;
(
  // clocks and resets (synchronous, active high, retimed at the top)
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst,
  input  logic                     ring_rst,

  // quad link
  input  logic                     quad_valid,
  output logic                     quad_ready,
  input  logic [COORD_W-1:0]       quad_x,
  input  logic [COORD_W-1:0]       quad_y,
  input  logic [DEPTH_W-1:0]       quad_depth,
  input  logic [COV_W-1:0]         quad_coverage,
  input  logic [TAG_W-1:0]         quad_tag,

  // result link
  output logic                     result_valid,
  input  logic                     result_ready,
  output logic [TAG_W-1:0]         result_tag,
  output logic [COV_W-1:0]         result_mask,

  // memory request link
  output logic                     mem_req_valid,
  input  logic                     mem_req_ready,
  output logic                     mem_req_write,
  output logic [TILE_ADDR_W-1:0]   mem_req_addr,
  output logic [MISS_ID_W-1:0]     mem_req_id,
  output logic [LINE_W-1:0]        mem_req_data,

  // memory response link, sent against credits
  input  logic                     mem_rsp_valid,
  input  logic [MISS_ID_W-1:0]     mem_rsp_id,
  input  logic [LINE_W-1:0]        mem_rsp_data,
  output logic                     mem_rsp_credit,

  // register ring hop (ring_clk)
  input  logic                     ring_in_valid,
  input  logic [RING_W-1:0]        ring_in_data,
  output logic                     ring_out_valid,
  output logic [RING_W-1:0]        ring_out_data,

  // memory BIST
  input  logic                     bist_active,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [BIST_ADDR_W-1:0]   bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic [SRAMS_PER_SLICE-1:0] bist_fail,

  // status
  output logic                     busy,
  output logic                     ring_wake,

  // test
  input  logic                     test_mode,
  input  logic                     scan_en,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  logic held;

  // never reset, never loaded: unknown for good in a four-state run
  always_ff @(posedge ring_clk) begin
    held <= held;
  end

  assign quad_ready = 1'b0;
  assign result_valid = 1'b0;
  assign result_tag = '0;
  assign result_mask = '0;
  assign mem_req_valid = 1'b0;
  assign mem_req_write = 1'b0;
  assign mem_req_addr = '0;
  assign mem_req_id = '0;
  assign mem_req_data = '0;
  assign mem_rsp_credit = 1'b0;
  assign ring_out_valid = held;
  assign ring_out_data = ring_in_data;
  assign bist_fail = '0;
  assign busy = 1'b0;
  assign ring_wake = 1'b0;
  assign scan_out = '0;

endmodule
