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

  // Slices 2r and 2r + 1 form floorplan row r, row 0 at the north edge beside the quad
  // input, the result output and L2 port 0, row 3 at the south edge beside L2 port 1.
  // Every slice link has one register rank on the top side, standing in the slice's row:
  // the quad row register (the distributor's queue head for row 0), the result row
  // stage, and the crossbar's row stages. The top's logic and each slice run on their
  // own root clock gate, opened a cycle ahead from ordinary flops.

  // resets
  logic                  rst;
  logic                  ring_rst;
  logic [NUM_SLICES-1:0] rst_slice;
  logic [NUM_SLICES-1:0] ring_rst_slice;
  logic                  rst_seen;
  logic                  slices_in_reset;

  zc_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  zc_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // One retiming register for each slice on the way to it, which drives nothing else.
  // A slice leaves reset two edges after the top; each unit keeps its own copy of
  // that window, and the clock enables read these two.
  always_ff @(posedge clk) begin
    rst_slice <= {NUM_SLICES{rst}};
    rst_seen <= rst;
    slices_in_reset <= rst || rst_seen;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_slice <= {NUM_SLICES{ring_rst}};
  end

  // slice link signals
  logic [NUM_SLICES-1:0]                  slice_quad_valid;
  quad_t [NUM_SLICES-1:0]                 slice_quad;
  logic [NUM_SLICES-1:0]                  slice_quad_ready;
  logic [NUM_SLICES-1:0]                  slice_result_valid;
  logic [NUM_SLICES-1:0]                  slice_result_ready;
  logic [NUM_SLICES*TAG_W-1:0]            slice_result_tag;
  logic [NUM_SLICES*COV_W-1:0]            slice_result_mask;
  logic [NUM_SLICES-1:0]                  slice_req_valid;
  logic [NUM_SLICES-1:0]                  slice_req_ready;
  logic [NUM_SLICES-1:0]                  slice_req_write;
  logic [NUM_SLICES-1:0][TILE_ADDR_W-1:0] slice_req_addr;
  logic [NUM_SLICES-1:0][MISS_ID_W-1:0]   slice_req_id;
  logic [NUM_SLICES-1:0][LINE_W-1:0]      slice_req_data;
  logic [NUM_SLICES-1:0]                  slice_rsp_valid;
  logic [NUM_SLICES-1:0][MISS_ID_W-1:0]   slice_rsp_id;
  logic [NUM_SLICES-1:0][LINE_W-1:0]      slice_rsp_data;
  logic [NUM_SLICES-1:0]                  slice_rsp_credit;
  logic [NUM_SLICES:0]                    chain_valid;
  logic [NUM_SLICES:0][RING_W-1:0]        chain_data;
  logic [NUM_SLICES*SRAMS_PER_SLICE-1:0]  slice_bist_fail;
  logic [NUM_SLICES-1:0]                  slice_busy;
  logic [NUM_SLICES-1:0]                  slice_ring_wake;

  // A slice's busy and BIST fail flags are registered in its row before they travel,
  // so the paths to the clock gates and the ring root start from top flops.
  logic [NUM_SLICES-1:0]                 busy_row;
  logic [NUM_SLICES*SRAMS_PER_SLICE-1:0] bist_fail_row;
  logic                                  bist_active;
  logic [1:0]                            bist_tail;
  logic                                  bist_window;

  always_ff @(posedge clk) begin
    busy_row <= slice_busy;
  end

  logic fail_clk;

  zc_clock_gate u_fail_gate (
    .clk         (clk),
    .enable      (rst || bist_active || bist_window),
    .test_enable (test_mode),
    .gated_clk   (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (rst) begin
      bist_fail_row <= '0;
    end else begin
      bist_fail_row <= slice_bist_fail;
    end
  end

  // clock control
  logic                  top_clk;
  logic [NUM_SLICES-1:0] slice_clk;
  logic [NUM_SLICES-1:0] slice_on;
  logic [NUM_SLICES-1:0] slice_was_on;
  logic                  top_enable_next;
  logic [NUM_SLICES-1:0] slice_enable_next;

  zc_clock_ctrl u_clock_ctrl (
    .clk               (clk),
    .test_mode         (test_mode),
    .top_enable_next   (top_enable_next),
    .slice_enable_next (slice_enable_next),
    .top_clk           (top_clk),
    .slice_clk         (slice_clk),
    .slice_on          (slice_on),
    .slice_was_on      (slice_was_on)
  );

  // Wake-up terms sampled on the ungated clock. Each quad_valid pin has a flop of its
  // own, and the OR comes after them.
  logic                  global_enable;
  logic                  root_wake;
  logic [NUM_SLICES-1:0] quad_seen;
  logic                  quad_wake;
  logic [NUM_SLICES-1:0] ring_wake_sync;

  always_ff @(posedge clk) begin
    quad_seen <= quad_valid;
  end

  assign quad_wake = (quad_seen != '0) && global_enable;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_wake_sync
    zc_sync u_sync (
      .clk (clk),
      .d   (slice_ring_wake[s]),
      .q   (ring_wake_sync[s])
    );
  end

  // quad distributor
  logic                  bist_running;
  logic [NUM_SLICES-1:0] distributor_pending;
  logic [NUM_SLICES-1:0] distributor_took;
  logic                  distributor_holding;
  logic                  top_busy;

  zc_distributor u_distributor (
    .clk             (top_clk),
    .rst             (rst),
    .test_mode       (test_mode),
    .quad_valid      (quad_valid),
    .quad_ready      (quad_ready),
    .quad_x          (quad_x),
    .quad_y          (quad_y),
    .quad_depth      (quad_depth),
    .quad_coverage   (quad_coverage),
    .quad_tag        (quad_tag),
    .accept_enable   (global_enable && !bist_running && !bist_active),
    .top_stays_on    (top_busy || quad_wake),
    .slice_valid     (slice_quad_valid),
    .slice_quad      (slice_quad),
    .slice_ready     (slice_quad_ready),
    .slice_on        (slice_on),
    .slice_pending   (distributor_pending),
    .slice_took      (distributor_took),
    .holding         (distributor_holding)
  );

  // result path
  logic [NUM_SLICES-1:0] results_took;
  logic                  results_holding;

  zc_results u_results (
    .clk            (top_clk),
    .rst            (rst),
    .test_mode      (test_mode),
    .top_stays_on   (top_busy),
    .slice_valid    (slice_result_valid),
    .slice_ready    (slice_result_ready),
    .slice_tag      (slice_result_tag),
    .slice_mask     (slice_result_mask),
    .slice_on       (slice_on),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_tag     (result_tag),
    .result_mask    (result_mask),
    .slice_took     (results_took),
    .holding        (results_holding)
  );

  // L2 crossbar
  logic [NUM_SLICES-1:0] xbar_pending;
  logic [NUM_SLICES-1:0] xbar_took;
  logic                  xbar_holding;

  zc_l2_xbar u_l2_xbar (
    .clk                 (top_clk),
    .rst                 (rst),
    .test_mode           (test_mode),
    .top_stays_on        (top_busy),
    .bist_running        (bist_running || bist_active),
    .slice_req_valid     (slice_req_valid),
    .slice_req_ready     (slice_req_ready),
    .slice_req_write     (slice_req_write),
    .slice_req_addr      (slice_req_addr),
    .slice_req_id        (slice_req_id),
    .slice_req_data      (slice_req_data),
    .slice_rsp_valid     (slice_rsp_valid),
    .slice_rsp_id        (slice_rsp_id),
    .slice_rsp_data      (slice_rsp_data),
    .slice_rsp_credit    (slice_rsp_credit),
    .slice_on            (slice_on),
    .slice_was_on        (slice_was_on),
    .l2_req_valid        (l2_req_valid),
    .l2_req_ready        (l2_req_ready),
    .l2_req_write        (l2_req_write),
    .l2_req_addr         (l2_req_addr),
    .l2_req_id           (l2_req_id),
    .l2_req_data         (l2_req_data),
    .l2_rsp_valid        (l2_rsp_valid),
    .l2_rsp_ready        (l2_rsp_ready),
    .l2_rsp_id           (l2_rsp_id),
    .l2_rsp_data         (l2_rsp_data),
    .slice_pending       (xbar_pending),
    .slice_took          (xbar_took),
    .holding             (xbar_holding)
  );

  // Busy: anything in a slice or held by the top. It also keeps the top's clock running
  // for a cycle, so the links toward the slices use it to know that the next edge comes.
  // A slice's busy reaches busy_row two cycles after it takes a quad, while the quad has
  // left the distributor after one, so the hand-off itself counts to close that gap.
  always_ff @(posedge top_clk) begin
    if (rst) begin
      top_busy <= 1'b0;
    end else begin
      top_busy <= (busy_row != '0) || distributor_holding || (distributor_took != '0) || results_holding
                  || xbar_holding;
    end
  end

  // memory BIST
  logic                   bist_request;
  logic                   bist_ack;
  logic                   bist_done;
  logic                   bist_refused;
  logic [NUM_SLICES*SRAMS_PER_SLICE-1:0] bist_fail;
  logic                   bist_write;
  logic                   bist_read;
  logic [BIST_ADDR_W-1:0] bist_addr;
  logic                   bist_data;
  logic                   bist_clear;

  zc_mbist u_mbist (
    .clk           (top_clk),
    .rst           (rst),
    .start_request (bist_request),
    .start_ack     (bist_ack),
    .global_enable (global_enable),
    .top_busy      (top_busy),
    .running       (bist_running),
    .done          (bist_done),
    .refused       (bist_refused),
    .fail          (bist_fail),
    .bist_active   (bist_active),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .slice_fail    (bist_fail_row)
  );

  // ring root
  zc_ring_root u_ring_root (
    .ring_clk        (ring_clk),
    .ring_rst        (ring_rst),
    .test_mode       (test_mode),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .chain_out_valid (chain_valid[0]),
    .chain_out_data  (chain_data[0]),
    .chain_in_valid  (chain_valid[NUM_SLICES]),
    .chain_in_data   (chain_data[NUM_SLICES]),
    .clk             (clk),
    .global_enable   (global_enable),
    .bist_request    (bist_request),
    .wake            (root_wake),
    .top_busy        (top_busy),
    .bist_ack        (bist_ack),
    .bist_running    (bist_running),
    .bist_done       (bist_done),
    .bist_refused    (bist_refused),
    .bist_fail       (bist_fail)
  );

  // Clock enables, a cycle ahead. A slice also stays clocked for three cycles after
  // any transfer with the top, because its busy reaches the gate two cycles late, once
  // registered in the slice and once in its row. Each unit registers its transfers
  // beside the links, so every term here starts at a flop.
  logic [NUM_SLICES-1:0] recent;
  logic [NUM_SLICES-1:0] recent_late;
  logic [NUM_SLICES-1:0] recent_last;

  assign recent = distributor_took | results_took | xbar_took;

  always_ff @(posedge top_clk) begin
    if (rst) begin
      recent_late <= '0;
      recent_last <= '0;
    end else begin
      recent_late <= recent;
      recent_last <= recent_late;
    end
  end

  // The slices invalidate their tags a few edges after bist_active falls, so their
  // clocks run on for three cycles; the window is one flop.
  always_ff @(posedge top_clk) begin
    if (rst) begin
      bist_tail <= '0;
      bist_window <= 1'b0;
    end else begin
      bist_tail <= {bist_tail[0], bist_active};
      bist_window <= bist_active || (bist_tail != '0);
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_enable_next[s] = slices_in_reset || distributor_pending[s] || busy_row[s] || xbar_pending[s]
                          || ring_wake_sync[s] || bist_active || bist_window
                          || recent[s] || recent_late[s] || recent_last[s];
    end
  end

  // The top's clock also runs for the cycle after rst falls, so that every unit's copy
  // of the slices' reset window ends with the window itself.
  assign top_enable_next = rst || rst_seen || quad_wake || root_wake || (busy_row != '0)
                        || (ring_wake_sync != '0) || distributor_holding || results_holding
                        || xbar_holding || bist_active || bist_window || bist_running || bist_ack
                        || (recent != '0) || (recent_late != '0) || (recent_last != '0) || top_busy;

  // scan: slice s chain c is top chain 4s + c; the top's own chains are tied off until
  // the flow stitches them
  logic unused_scan;

  assign scan_out[TOP_SCAN_CHAINS-1:NUM_SLICES*SLICE_SCAN_CHAINS] = '0;
  assign unused_scan = ^scan_in[TOP_SCAN_CHAINS-1:NUM_SLICES*SLICE_SCAN_CHAINS];

  // slices
  zc_slice u_slice_0 (
    .clk            (slice_clk[0]),
    .ring_clk       (ring_clk),
    .rst            (rst_slice[0]),
    
    .ring_rst       (ring_rst_slice[0]),
    .quad_valid     (slice_quad_valid[0]),
    .quad_ready     (slice_quad_ready[0]),
    .quad_x         (slice_quad[0].x),
    .quad_y         (slice_quad[0].y),
    .quad_depth     (slice_quad[0].depth),
    .quad_coverage  (slice_quad[0].coverage),
    .quad_tag       (slice_quad[0].tag),
    .result_valid   (slice_result_valid[0]),
    .result_ready   (slice_result_ready[0]),
    .result_tag     (slice_result_tag[0*TAG_W +: TAG_W]),
    .result_mask    (slice_result_mask[0*COV_W +: COV_W]),
    .mem_req_valid  (slice_req_valid[0]),
    .mem_req_ready  (slice_req_ready[0]),
    .mem_req_write  (slice_req_write[0]),
    .mem_req_addr   (slice_req_addr[0]),
    .mem_req_id     (slice_req_id[0]),
    .mem_req_data   (slice_req_data[0]),
    .mem_rsp_valid  (slice_rsp_valid[0]),
    .mem_rsp_id     (slice_rsp_id[0]),
    .mem_rsp_data   (slice_rsp_data[0]),
    .mem_rsp_credit (slice_rsp_credit[0]),
    .ring_in_valid  (chain_valid[0]),
    .ring_in_data   (chain_data[0]),
    .ring_out_valid (chain_valid[1]),
    .ring_out_data  (chain_data[1]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (slice_bist_fail[0*SRAMS_PER_SLICE +: SRAMS_PER_SLICE]),
    .busy           (slice_busy[0]),
    .ring_wake      (slice_ring_wake[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[0*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  zc_slice u_slice_1 (
    .clk            (slice_clk[1]),
    .ring_clk       (ring_clk),
    .rst            (rst_slice[1]),
    
    .ring_rst       (ring_rst_slice[1]),
    .quad_valid     (slice_quad_valid[1]),
    .quad_ready     (slice_quad_ready[1]),
    .quad_x         (slice_quad[1].x),
    .quad_y         (slice_quad[1].y),
    .quad_depth     (slice_quad[1].depth),
    .quad_coverage  (slice_quad[1].coverage),
    .quad_tag       (slice_quad[1].tag),
    .result_valid   (slice_result_valid[1]),
    .result_ready   (slice_result_ready[1]),
    .result_tag     (slice_result_tag[1*TAG_W +: TAG_W]),
    .result_mask    (slice_result_mask[1*COV_W +: COV_W]),
    .mem_req_valid  (slice_req_valid[1]),
    .mem_req_ready  (slice_req_ready[1]),
    .mem_req_write  (slice_req_write[1]),
    .mem_req_addr   (slice_req_addr[1]),
    .mem_req_id     (slice_req_id[1]),
    .mem_req_data   (slice_req_data[1]),
    .mem_rsp_valid  (slice_rsp_valid[1]),
    .mem_rsp_id     (slice_rsp_id[1]),
    .mem_rsp_data   (slice_rsp_data[1]),
    .mem_rsp_credit (slice_rsp_credit[1]),
    .ring_in_valid  (chain_valid[1]),
    .ring_in_data   (chain_data[1]),
    .ring_out_valid (chain_valid[2]),
    .ring_out_data  (chain_data[2]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (slice_bist_fail[1*SRAMS_PER_SLICE +: SRAMS_PER_SLICE]),
    .busy           (slice_busy[1]),
    .ring_wake      (slice_ring_wake[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[1*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  zc_slice u_slice_2 (
    .clk            (slice_clk[2]),
    .ring_clk       (ring_clk),
    .rst            (rst_slice[2]),
    
    .ring_rst       (ring_rst_slice[2]),
    .quad_valid     (slice_quad_valid[2]),
    .quad_ready     (slice_quad_ready[2]),
    .quad_x         (slice_quad[2].x),
    .quad_y         (slice_quad[2].y),
    .quad_depth     (slice_quad[2].depth),
    .quad_coverage  (slice_quad[2].coverage),
    .quad_tag       (slice_quad[2].tag),
    .result_valid   (slice_result_valid[2]),
    .result_ready   (slice_result_ready[2]),
    .result_tag     (slice_result_tag[2*TAG_W +: TAG_W]),
    .result_mask    (slice_result_mask[2*COV_W +: COV_W]),
    .mem_req_valid  (slice_req_valid[2]),
    .mem_req_ready  (slice_req_ready[2]),
    .mem_req_write  (slice_req_write[2]),
    .mem_req_addr   (slice_req_addr[2]),
    .mem_req_id     (slice_req_id[2]),
    .mem_req_data   (slice_req_data[2]),
    .mem_rsp_valid  (slice_rsp_valid[2]),
    .mem_rsp_id     (slice_rsp_id[2]),
    .mem_rsp_data   (slice_rsp_data[2]),
    .mem_rsp_credit (slice_rsp_credit[2]),
    .ring_in_valid  (chain_valid[2]),
    .ring_in_data   (chain_data[2]),
    .ring_out_valid (chain_valid[3]),
    .ring_out_data  (chain_data[3]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (slice_bist_fail[2*SRAMS_PER_SLICE +: SRAMS_PER_SLICE]),
    .busy           (slice_busy[2]),
    .ring_wake      (slice_ring_wake[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[2*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  zc_slice u_slice_3 (
    .clk            (slice_clk[3]),
    .ring_clk       (ring_clk),
    .rst            (rst_slice[3]),
    
    .ring_rst       (ring_rst_slice[3]),
    .quad_valid     (slice_quad_valid[3]),
    .quad_ready     (slice_quad_ready[3]),
    .quad_x         (slice_quad[3].x),
    .quad_y         (slice_quad[3].y),
    .quad_depth     (slice_quad[3].depth),
    .quad_coverage  (slice_quad[3].coverage),
    .quad_tag       (slice_quad[3].tag),
    .result_valid   (slice_result_valid[3]),
    .result_ready   (slice_result_ready[3]),
    .result_tag     (slice_result_tag[3*TAG_W +: TAG_W]),
    .result_mask    (slice_result_mask[3*COV_W +: COV_W]),
    .mem_req_valid  (slice_req_valid[3]),
    .mem_req_ready  (slice_req_ready[3]),
    .mem_req_write  (slice_req_write[3]),
    .mem_req_addr   (slice_req_addr[3]),
    .mem_req_id     (slice_req_id[3]),
    .mem_req_data   (slice_req_data[3]),
    .mem_rsp_valid  (slice_rsp_valid[3]),
    .mem_rsp_id     (slice_rsp_id[3]),
    .mem_rsp_data   (slice_rsp_data[3]),
    .mem_rsp_credit (slice_rsp_credit[3]),
    .ring_in_valid  (chain_valid[3]),
    .ring_in_data   (chain_data[3]),
    .ring_out_valid (chain_valid[4]),
    .ring_out_data  (chain_data[4]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (slice_bist_fail[3*SRAMS_PER_SLICE +: SRAMS_PER_SLICE]),
    .busy           (slice_busy[3]),
    .ring_wake      (slice_ring_wake[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[3*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  zc_slice u_slice_4 (
    .clk            (slice_clk[4]),
    .ring_clk       (ring_clk),
    .rst            (rst_slice[4]),
    
    .ring_rst       (ring_rst_slice[4]),
    .quad_valid     (slice_quad_valid[4]),
    .quad_ready     (slice_quad_ready[4]),
    .quad_x         (slice_quad[4].x),
    .quad_y         (slice_quad[4].y),
    .quad_depth     (slice_quad[4].depth),
    .quad_coverage  (slice_quad[4].coverage),
    .quad_tag       (slice_quad[4].tag),
    .result_valid   (slice_result_valid[4]),
    .result_ready   (slice_result_ready[4]),
    .result_tag     (slice_result_tag[4*TAG_W +: TAG_W]),
    .result_mask    (slice_result_mask[4*COV_W +: COV_W]),
    .mem_req_valid  (slice_req_valid[4]),
    .mem_req_ready  (slice_req_ready[4]),
    .mem_req_write  (slice_req_write[4]),
    .mem_req_addr   (slice_req_addr[4]),
    .mem_req_id     (slice_req_id[4]),
    .mem_req_data   (slice_req_data[4]),
    .mem_rsp_valid  (slice_rsp_valid[4]),
    .mem_rsp_id     (slice_rsp_id[4]),
    .mem_rsp_data   (slice_rsp_data[4]),
    .mem_rsp_credit (slice_rsp_credit[4]),
    .ring_in_valid  (chain_valid[4]),
    .ring_in_data   (chain_data[4]),
    .ring_out_valid (chain_valid[5]),
    .ring_out_data  (chain_data[5]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (slice_bist_fail[4*SRAMS_PER_SLICE +: SRAMS_PER_SLICE]),
    .busy           (slice_busy[4]),
    .ring_wake      (slice_ring_wake[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[4*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  zc_slice u_slice_5 (
    .clk            (slice_clk[5]),
    .ring_clk       (ring_clk),
    .rst            (rst_slice[5]),
    
    .ring_rst       (ring_rst_slice[5]),
    .quad_valid     (slice_quad_valid[5]),
    .quad_ready     (slice_quad_ready[5]),
    .quad_x         (slice_quad[5].x),
    .quad_y         (slice_quad[5].y),
    .quad_depth     (slice_quad[5].depth),
    .quad_coverage  (slice_quad[5].coverage),
    .quad_tag       (slice_quad[5].tag),
    .result_valid   (slice_result_valid[5]),
    .result_ready   (slice_result_ready[5]),
    .result_tag     (slice_result_tag[5*TAG_W +: TAG_W]),
    .result_mask    (slice_result_mask[5*COV_W +: COV_W]),
    .mem_req_valid  (slice_req_valid[5]),
    .mem_req_ready  (slice_req_ready[5]),
    .mem_req_write  (slice_req_write[5]),
    .mem_req_addr   (slice_req_addr[5]),
    .mem_req_id     (slice_req_id[5]),
    .mem_req_data   (slice_req_data[5]),
    .mem_rsp_valid  (slice_rsp_valid[5]),
    .mem_rsp_id     (slice_rsp_id[5]),
    .mem_rsp_data   (slice_rsp_data[5]),
    .mem_rsp_credit (slice_rsp_credit[5]),
    .ring_in_valid  (chain_valid[5]),
    .ring_in_data   (chain_data[5]),
    .ring_out_valid (chain_valid[6]),
    .ring_out_data  (chain_data[6]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (slice_bist_fail[5*SRAMS_PER_SLICE +: SRAMS_PER_SLICE]),
    .busy           (slice_busy[5]),
    .ring_wake      (slice_ring_wake[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[5*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  zc_slice u_slice_6 (
    .clk            (slice_clk[6]),
    .ring_clk       (ring_clk),
    .rst            (rst_slice[6]),
    
    .ring_rst       (ring_rst_slice[6]),
    .quad_valid     (slice_quad_valid[6]),
    .quad_ready     (slice_quad_ready[6]),
    .quad_x         (slice_quad[6].x),
    .quad_y         (slice_quad[6].y),
    .quad_depth     (slice_quad[6].depth),
    .quad_coverage  (slice_quad[6].coverage),
    .quad_tag       (slice_quad[6].tag),
    .result_valid   (slice_result_valid[6]),
    .result_ready   (slice_result_ready[6]),
    .result_tag     (slice_result_tag[6*TAG_W +: TAG_W]),
    .result_mask    (slice_result_mask[6*COV_W +: COV_W]),
    .mem_req_valid  (slice_req_valid[6]),
    .mem_req_ready  (slice_req_ready[6]),
    .mem_req_write  (slice_req_write[6]),
    .mem_req_addr   (slice_req_addr[6]),
    .mem_req_id     (slice_req_id[6]),
    .mem_req_data   (slice_req_data[6]),
    .mem_rsp_valid  (slice_rsp_valid[6]),
    .mem_rsp_id     (slice_rsp_id[6]),
    .mem_rsp_data   (slice_rsp_data[6]),
    .mem_rsp_credit (slice_rsp_credit[6]),
    .ring_in_valid  (chain_valid[6]),
    .ring_in_data   (chain_data[6]),
    .ring_out_valid (chain_valid[7]),
    .ring_out_data  (chain_data[7]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (slice_bist_fail[6*SRAMS_PER_SLICE +: SRAMS_PER_SLICE]),
    .busy           (slice_busy[6]),
    .ring_wake      (slice_ring_wake[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[6*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  zc_slice u_slice_7 (
    .clk            (slice_clk[7]),
    .ring_clk       (ring_clk),
    .rst            (rst_slice[7]),
    
    .ring_rst       (ring_rst_slice[7]),
    .quad_valid     (slice_quad_valid[7]),
    .quad_ready     (slice_quad_ready[7]),
    .quad_x         (slice_quad[7].x),
    .quad_y         (slice_quad[7].y),
    .quad_depth     (slice_quad[7].depth),
    .quad_coverage  (slice_quad[7].coverage),
    .quad_tag       (slice_quad[7].tag),
    .result_valid   (slice_result_valid[7]),
    .result_ready   (slice_result_ready[7]),
    .result_tag     (slice_result_tag[7*TAG_W +: TAG_W]),
    .result_mask    (slice_result_mask[7*COV_W +: COV_W]),
    .mem_req_valid  (slice_req_valid[7]),
    .mem_req_ready  (slice_req_ready[7]),
    .mem_req_write  (slice_req_write[7]),
    .mem_req_addr   (slice_req_addr[7]),
    .mem_req_id     (slice_req_id[7]),
    .mem_req_data   (slice_req_data[7]),
    .mem_rsp_valid  (slice_rsp_valid[7]),
    .mem_rsp_id     (slice_rsp_id[7]),
    .mem_rsp_data   (slice_rsp_data[7]),
    .mem_rsp_credit (slice_rsp_credit[7]),
    .ring_in_valid  (chain_valid[7]),
    .ring_in_data   (chain_data[7]),
    .ring_out_valid (chain_valid[8]),
    .ring_out_data  (chain_data[8]),
    .bist_active    (bist_active),
    .bist_write     (bist_write),
    .bist_read      (bist_read),
    .bist_addr      (bist_addr),
    .bist_data      (bist_data),
    .bist_clear     (bist_clear),
    .bist_fail      (slice_bist_fail[7*SRAMS_PER_SLICE +: SRAMS_PER_SLICE]),
    .busy           (slice_busy[7]),
    .ring_wake      (slice_ring_wake[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out       (scan_out[7*SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // no port takes a transfer while the logic behind it is in reset
  assert property (@(posedge clk) (rst && $past(rst) && $past(rst, 2))
    |-> (!quad_ready && (l2_rsp_ready == '0) && (result_valid == '0) && (l2_req_valid == '0)));
  assert property (@(posedge ring_clk) (ring_rst && $past(ring_rst)) |-> !ring_out_valid);

  // BIST keeps the quad input and the L2 requests quiet
  assert property (@(posedge clk) disable iff (rst) (bist_active || bist_running) |-> (!quad_ready && (l2_req_valid == '0)));

endmodule
