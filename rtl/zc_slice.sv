// Depth cache slice: one 8x8-tile interleave of the screen, hardened once and placed eight times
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

  // Quads pass IN, ADDR, GROUP and ROB in fixed cycles, so SELECT sees every
  // quad in its own cycle 4 and an on-time hit reaches WRITE in cycle 8 and
  // the result port in cycle 9. Nothing after the slice edge stalls: quad_ready
  // admits a quad only when a group and a reorder-buffer entry are sure to be
  // free, and the result path issues against credits.

  slice_cfg_t cfg;
  logic       cfg_hold;
  logic       flush_start;
  logic       flush_busy;
  logic       response_dropped;
  logic       tiles_valid;
  logic       busy_next;

  // BIST edge registers
  logic                   bist_active_q;
  logic                   bist_write_q;
  logic                   bist_read_q;
  logic [BIST_ADDR_W-1:0] bist_addr_q;
  logic                   bist_data_q;
  logic                   bist_clear_q;
  logic                   bist_ended;
  logic [7:0]             bank_fail;
  logic [2:0]             payload_fail;
  logic                   bist_enable;
  logic                   bist_settle;
  logic                   bist_clk;

  // The collars' comparators and fail flags share this clock. A flag can change
  // in the cycle after the last read or clear, and the fail register here takes
  // it a cycle later still, so the gate stays open for two cycles after BIST.
  assign bist_enable = rst || bist_active || bist_active_q || bist_clear || bist_clear_q || bist_ended;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_settle <= 1'b0;
    end else begin
      bist_settle <= bist_enable;
    end
  end

  zc_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (bist_enable || bist_settle),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

  always_ff @(posedge bist_clk) begin
    if (rst) begin
      bist_active_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_read_q <= 1'b0;
      bist_clear_q <= 1'b0;
    end else begin
      bist_active_q <= bist_active;
      bist_write_q <= bist_write;
      bist_read_q <= bist_read;
      bist_clear_q <= bist_clear;
    end
  end

  always_ff @(posedge bist_clk) begin
    if (rst) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= {payload_fail, bank_fail};
    end
  end

  always_ff @(posedge bist_clk) begin
    bist_addr_q <= bist_addr;
    bist_data_q <= bist_data;
  end

  // every tile is invalid after BIST
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ended <= 1'b0;
    end else begin
      bist_ended <= bist_active_q && !bist_active;
    end
  end

  // IN
  logic  in_valid;
  quad_t in_quad;
  logic  quad_ready_q;
  logic  accept;
  logic  in_clk;

  assign accept = quad_valid && quad_ready;
  assign quad_ready = quad_ready_q;

  zc_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge in_clk) begin
    in_quad <= '{x: quad_x, y: quad_y, depth: quad_depth, coverage: quad_coverage, tag: quad_tag};
  end

  // ADDR
  logic                   addr_valid;
  quad_t                  addr_quad;
  logic [KEY_W-1:0]       addr_key;
  logic [3:0]             addr_index;
  logic [TILE_ADDR_W-1:0] addr_tile;

  zs_ingress u_ingress (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_valid   (in_valid),
    .in_quad    (in_quad),
    .cfg        (cfg),
    .stall      (1'b0),
    .addr_valid (addr_valid),
    .addr_quad  (addr_quad),
    .addr_key   (addr_key),
    .addr_index (addr_index),
    .addr_tile  (addr_tile)
  );

  // GROUP
  logic                   join_valid;
  logic [NUM_GROUPS-1:0]  join_group;
  logic                   join_new;
  logic                   join_hazard;
  logic                   probe_fire;
  logic [NUM_GROUPS-1:0]  probe_group;
  logic                   probe_valid;
  logic [NUM_GROUPS-1:0]  probe_result_group;
  logic                   probe_done;
  logic                   probe_hit;
  logic [4:0]             probe_slot;
  logic                   retry_valid;
  logic [NUM_GROUPS-1:0]  retry_group;
  logic [2:0]             retry_set;
  logic [TILE_ADDR_W-1:0] retry_tile;
  logic [NUM_GROUPS-1:0]  group_resident;
  logic [NUM_GROUPS-1:0][4:0] group_slot;
  logic                   groups_available;
  logic                   groups_empty;
  logic                   close_valid;
  logic [4:0]             close_slot;
  logic                   complete_valid;
  logic [NUM_GROUPS-1:0]  complete_group;
  logic [3:0]             complete_index;
  logic [COV_W-1:0]       complete_owned;
  logic                   fill_done;
  logic [NUM_GROUPS-1:0]  fill_done_group;
  logic [4:0]             fill_done_slot;

  zs_group u_group (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .addr_valid       (addr_valid),
    .addr_key         (addr_key),
    .addr_index       (addr_index),
    .addr_coverage    (addr_quad.coverage),
    .addr_tile        (addr_tile),
    .join_valid       (join_valid),
    .join_group       (join_group),
    .join_new         (join_new),
    .join_hazard      (join_hazard),
    .complete_valid   (complete_valid),
    .complete_group   (complete_group),
    .complete_index   (complete_index),
    .complete_owned   (complete_owned),
    .probe_fire       (probe_fire),
    .probe_group      (probe_group),
    .probe_done       (probe_valid && probe_done),
    .probe_done_group (probe_result_group),
    .probe_hit        (probe_hit),
    .probe_slot       (probe_slot),
    .fill_done        (fill_done),
    .fill_done_group  (fill_done_group),
    .retry_valid      (retry_valid),
    .retry_group      (retry_group),
    .retry_set        (retry_set),
    .retry_tile       (retry_tile),
    .group_resident   (group_resident),
    .group_slot       (group_slot),
    .groups_available (groups_available),
    .groups_empty     (groups_empty),
    .close_valid      (close_valid),
    .close_slot       (close_slot)
  );

  // GROUP to ROB
  logic [5:0]             free_entry;
  logic [5:0]             rob_entry;
  logic [3:0]             rob_index;
  logic [2:0]             rob_set;
  logic [TILE_ADDR_W-1:0] rob_tile;
  logic [COV_W-1:0]       rob_coverage;
  logic [GROUP_W-1:0]     rob_group;
  logic                   rob_clk;

  zc_clock_gate u_rob_gate (
    .clk         (clk),
    .enable      (addr_valid),
    .test_enable (scan_en),
    .gated_clk   (rob_clk)
  );

  always_ff @(posedge rob_clk) begin
    rob_entry <= free_entry;
    rob_index <= addr_index;
    rob_set <= {addr_key[KEY_X_W], addr_key[1:0]};
    rob_tile <= addr_tile;
    rob_coverage <= addr_quad.coverage;
  end

  always_comb begin
    rob_group = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      rob_group |= join_group[g] ? GROUP_W'(g) : '0;
    end
  end

  // ROB to SELECT
  logic       select_valid;
  logic [5:0] select_entry;
  logic [GROUP_W-1:0] select_group;
  logic [3:0] select_index;
  logic       select_hazard;
  logic       select_clk;

  zc_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (join_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      select_valid <= 1'b0;
    end else begin
      select_valid <= join_valid;
    end
  end

  always_ff @(posedge select_clk) begin
    select_entry <= rob_entry;
    select_group <= rob_group;
    select_index <= rob_index;
    select_hazard <= join_hazard;
  end

  // reorder buffer
  logic                      rob_available;
  logic                      rob_empty;
  logic                      list_active;
  logic                      enqueue_valid;
  logic [5:0]                enqueue_entry;
  logic [GROUP_W-1:0]        enqueue_group;
  logic                      dequeue_valid;
  logic [GROUP_W-1:0]        dequeue_group;
  logic [NUM_GROUPS-1:0]     late_waiting;
  logic [NUM_GROUPS-1:0][5:0] late_head;
  logic [5:0]                late_next;
  logic                      late_last;
  logic [5:0]                lookup_entry;
  logic [3:0]                lookup_index;
  logic                      read_valid;
  logic [5:0]                read_entry;
  logic [4:0]                read_slot;
  logic [3:0]                read_index;
  logic [GROUP_W-1:0]        read_group;
  logic [DEPTH_W-1:0]        payload_depth;
  logic [COV_W-1:0]          payload_coverage;
  logic [TAG_W-1:0]          payload_tag;
  logic                      write_valid;
  logic [5:0]                write_entry;
  logic [GROUP_W-1:0]        write_group;
  logic [3:0]                write_index;
  logic [4:0]                write_slot;
  logic                      write_dirty;
  logic [TAG_W-1:0]          write_tag;
  logic [COV_W-1:0]          write_pass;

  zs_rob u_rob (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .group_valid      (addr_valid),
    .free_entry       (free_entry),
    .rob_available    (rob_available),
    .rob_empty        (rob_empty),
    .group_depth      (addr_quad.depth),
    .group_coverage   (addr_quad.coverage),
    .group_tag        (addr_quad.tag),
    .write_valid      (join_valid),
    .write_entry      (rob_entry),
    .write_group      (rob_group),
    .write_index      (rob_index),
    .write_coverage   (rob_coverage),
    .list_active      (list_active),
    .enqueue_valid    (enqueue_valid),
    .enqueue_entry    (enqueue_entry),
    .enqueue_group    (enqueue_group),
    .dequeue_valid    (dequeue_valid),
    .dequeue_group    (dequeue_group),
    .late_waiting     (late_waiting),
    .late_head        (late_head),
    .late_next        (late_next),
    .late_last        (late_last),
    .lookup_entry     (lookup_entry),
    .lookup_index     (lookup_index),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .read_depth       (payload_depth),
    .read_coverage    (payload_coverage),
    .read_tag         (payload_tag),
    .complete_valid   (write_valid),
    .complete_entry   (write_entry),
    .complete_group   (write_group),
    .complete_index   (write_index),
    .complete_owned   (complete_owned),
    .bist_clk         (bist_clk),
    .bist_active      (bist_active_q),
    .bist_write       (bist_write_q),
    .bist_read        (bist_read_q),
    .bist_addr        (bist_addr_q),
    .bist_data        (bist_data_q),
    .bist_clear       (bist_clear_q),
    .bist_fail        (payload_fail)
  );

  assign complete_valid = write_valid;
  assign complete_index = write_index;

  always_comb begin
    complete_group = '0;
    complete_group[write_group] = 1'b1;
  end

  // tag store
  logic [MISS_BUFFERS-1:0]  buffer_free;
  logic                     alloc_valid;
  logic [MISS_BUFFERS-1:0]  alloc_buffer;
  logic                     alloc_fill;
  logic [TILE_ADDR_W-1:0]   alloc_fill_tile;
  logic [4:0]               alloc_slot;
  logic [NUM_GROUPS-1:0]    alloc_group;
  logic                     alloc_writeback;
  logic [TILE_ADDR_W-1:0]   alloc_victim_tile;
  logic                     quads_drained;
  logic                     memory_idle;
  logic                     new_probe;

  assign new_probe = join_new;

  zs_tags u_tags (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .new_valid         (new_probe),
    .new_group         (join_group),
    .new_set           (rob_set),
    .new_tile          (rob_tile),
    .retry_valid       (retry_valid),
    .retry_group       (retry_group),
    .retry_set         (retry_set),
    .retry_tile        (retry_tile),
    .probe_fire        (probe_fire),
    .probe_group       (probe_group),
    .result_valid      (probe_valid),
    .result_group      (probe_result_group),
    .result_done       (probe_done),
    .result_hit        (probe_hit),
    .result_slot       (probe_slot),
    .buffer_free       (buffer_free),
    .alloc_valid       (alloc_valid),
    .alloc_buffer      (alloc_buffer),
    .alloc_fill        (alloc_fill),
    .alloc_fill_tile   (alloc_fill_tile),
    .alloc_slot        (alloc_slot),
    .alloc_group       (alloc_group),
    .alloc_writeback   (alloc_writeback),
    .alloc_victim_tile (alloc_victim_tile),
    .close_valid       (close_valid),
    .close_slot        (close_slot),
    .dirty_valid       (write_dirty),
    .dirty_slot        (write_slot),
    .fill_done         (fill_done),
    .fill_done_slot    (fill_done_slot),
    .invalidate_all    (bist_ended),
    .bist_active       (bist_active_q),
    .flush_start       (flush_start),
    .quads_drained     (quads_drained),
    .memory_idle       (memory_idle),
    .flush_busy        (flush_busy),
    .tiles_valid       (tiles_valid)
  );

  // issue select
  logic result_returned;
  logic [1:0] evict_request;
  logic [1:0] evict_grant;
  logic [1:0] fill_request;
  logic [1:0] fill_grant;
  logic on_time;
  logic bubble_request;
  logic issue_pending;

  zs_issue u_issue (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .select_valid    (select_valid),
    .select_entry    (select_entry),
    .select_group    (select_group),
    .select_index    (select_index),
    .select_hazard   (select_hazard),
    .group_resident  (group_resident),
    .group_slot      (group_slot),
    .probe_hit       (probe_valid && probe_done && probe_hit),
    .probe_group     (probe_result_group),
    .probe_slot      (probe_slot),
    .late_waiting    (late_waiting),
    .late_head       (late_head),
    .late_next       (late_next),
    .late_last       (late_last),
    .enqueue_valid   (enqueue_valid),
    .enqueue_entry   (enqueue_entry),
    .enqueue_group   (enqueue_group),
    .dequeue_valid   (dequeue_valid),
    .dequeue_group   (dequeue_group),
    .lookup_entry    (lookup_entry),
    .lookup_index    (lookup_index),
    .result_returned (result_returned),
    .evict_waiting   (|(evict_request & ~evict_grant)),
    .fill_waiting    ((|fill_request) && !(|fill_grant)),
    .probe_waiting   (retry_valid && new_probe),
    .read_valid      (read_valid),
    .read_entry      (read_entry),
    .read_slot       (read_slot),
    .read_index      (read_index),
    .read_group      (read_group),
    .on_time         (on_time),
    .bubble_request  (bubble_request),
    .pending         (issue_pending),
    .list_active     (list_active)
  );

  // depth store
  logic [4:0]             evict_slot;
  logic [1:0][1:0]        evict_row;
  logic [1:0][LINE_W-1:0] evict_data;
  logic [1:0][4:0]        fill_slot;
  logic [1:0][1:0]        fill_row;
  logic                   fill_older;
  logic [LINE_W-1:0]      fill_data;

  zs_depth_store u_depth_store (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .func             (cfg.func),
    .write_enable     (cfg.write_enable),
    .read_valid       (read_valid),
    .read_entry       (read_entry),
    .read_slot        (read_slot),
    .read_index       (read_index),
    .read_group       (read_group),
    .payload_depth    (payload_depth),
    .payload_coverage (payload_coverage),
    .payload_tag      (payload_tag),
    .evict_request    (evict_request),
    .evict_slot       (evict_slot),
    .evict_row        (evict_row),
    .evict_grant      (evict_grant),
    .evict_data       (evict_data),
    .fill_request     (fill_request),
    .fill_slot        (fill_slot),
    .fill_row         (fill_row),
    .fill_older       (fill_older),
    .fill_data        (fill_data),
    .fill_grant       (fill_grant),
    .write_valid      (write_valid),
    .write_entry      (write_entry),
    .write_group      (write_group),
    .write_index      (write_index),
    .write_slot       (write_slot),
    .write_dirty      (write_dirty),
    .write_tag        (write_tag),
    .write_pass       (write_pass),
    .bist_clk         (bist_clk),
    .bist_active      (bist_active_q),
    .bist_write       (bist_write_q),
    .bist_read        (bist_read_q),
    .bist_addr        (bist_addr_q),
    .bist_data        (bist_data_q),
    .bist_clear       (bist_clear_q),
    .bist_fail        (bank_fail)
  );

  // results; the issue holds eight credits, and the ninth place keeps the
  // buffer behind the output register a power of two deep
  logic             result_backlog;
  logic [3:0]       result_count;

  zs_queue #(
    .WIDTH (TAG_W + COV_W),
    .DEPTH (9)
  ) u_result_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (write_valid),
    .push_data  ({write_tag, write_pass}),
    .out_valid  (result_valid),
    .out_data   ({result_tag, result_mask}),
    .out_ready  (result_ready),
    .count      (result_count)
  );

  assign result_backlog = (result_count > 4'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      result_returned <= 1'b0;
    end else begin
      result_returned <= result_valid && result_ready;
    end
  end

  // memory response edge register; the beat's data goes straight into the fill buffer
  logic                 response_valid;
  logic [MISS_ID_W-1:0] response_id;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= mem_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (mem_rsp_valid) begin
      response_id <= mem_rsp_id;
    end
  end

  // miss buffers and memory link
  zs_miss u_miss (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bist_active       (bist_active_q),
    .alloc_valid       (alloc_valid),
    .alloc_buffer      (alloc_buffer),
    .alloc_fill        (alloc_fill),
    .alloc_fill_tile   (alloc_fill_tile),
    .alloc_slot        (alloc_slot),
    .alloc_group       (alloc_group),
    .alloc_writeback   (alloc_writeback),
    .alloc_victim_tile (alloc_victim_tile),
    .buffer_free       (buffer_free),
    .evict_request     (evict_request),
    .evict_slot        (evict_slot),
    .evict_row         (evict_row),
    .evict_grant       (evict_grant),
    .evict_data        (evict_data),
    .fill_request      (fill_request),
    .fill_slot         (fill_slot),
    .fill_row          (fill_row),
    .fill_older        (fill_older),
    .fill_data         (fill_data),
    .fill_grant        (fill_grant),
    .fill_done         (fill_done),
    .fill_done_group   (fill_done_group),
    .fill_done_slot    (fill_done_slot),
    .response_arriving (mem_rsp_valid && !rst),
    .response_data     (mem_rsp_data),
    .response_valid    (response_valid),
    .response_id       (response_id),
    .response_credit   (mem_rsp_credit),
    .response_dropped  (response_dropped),
    .request_valid     (mem_req_valid),
    .request_ready     (mem_req_ready),
    .request_write     (mem_req_write),
    .request_addr      (mem_req_addr),
    .request_id        (mem_req_id),
    .request_data      (mem_req_data),
    .memory_idle       (memory_idle)
  );

  // admission
  logic in_flight;

  assign in_flight = in_valid || addr_valid || join_valid || select_valid;
  assign quads_drained = !in_flight && groups_empty && rob_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_ready_q <= 1'b0;
    end else begin
      quad_ready_q <= !cfg_hold && !bist_active_q && !flush_busy && !flush_start && !bubble_request
                      && groups_available && rob_available && !result_backlog;
    end
  end

  // The ring node reports a dropped response through a handshake that needs
  // clk, but its busy state does not reach this slice. busy is held for 128
  // cycles after the last dropped beat, longer than the two handshakes a burst of
  // drops takes at the 5.0 ns ring clock (about 90 cycles).
  logic [6:0] drop_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_hold <= '0;
    end else if (response_dropped) begin
      drop_hold <= '1;
    end else if (drop_hold != '0) begin
      drop_hold <= drop_hold - 7'd1;
    end
  end

  // busy
  assign busy_next = accept || in_flight || !groups_empty || !rob_empty || issue_pending || !memory_idle
                     || (result_count != '0) || response_valid || alloc_valid || flush_busy || (drop_hold != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= busy_next;
    end
  end

  // configuration ring node; a quad taken in the cycle a copy arrives keeps the
  // slice from being idle, so that it runs under the old configuration
  zs_ring_node u_ring_node (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .ring_wake        (ring_wake),
    .cfg              (cfg),
    .cfg_hold         (cfg_hold),
    .flush_start      (flush_start),
    .core_idle        (!busy && !accept),
    .core_tiles_valid (tiles_valid),
    .flush_busy       (flush_busy),
    .response_dropped (response_dropped)
  );

  // scan chains are stitched by the flow, and ADDR has already used x and y
  logic unused_inputs;

  assign scan_out = '0;
  assign unused_inputs = test_mode ^ (^scan_in) ^ (^addr_quad.x) ^ (^addr_quad.y);

  // hit latency
  assert property (@(posedge clk) disable iff (rst) $past(accept, 4) |-> select_valid);
  assert property (@(posedge clk) disable iff (rst)
    (select_valid && u_issue.resident_now && !select_hazard && u_issue.credit_ok) |-> on_time);
  assert property (@(posedge clk) disable iff (rst)
    $past(on_time, 4) |-> (write_valid && write_entry == $past(select_entry, 4)));
  assert property (@(posedge clk) disable iff (rst)
    (write_valid && !result_backlog && (!result_valid || result_ready)) |=> (result_valid && result_tag == $past(write_tag)));

  // nothing is taken or offered in reset; the ports are registered, so this holds from the
  // second cycle of rst, and in the first the top's side is already one retiming stage into reset
  assert property (@(posedge clk) (rst && $past(rst)) |-> (!quad_ready && !result_valid && !mem_req_valid));

  // payload reads feed DATA in the next cycle
  assert property (@(posedge clk) disable iff (rst) read_valid |=> u_depth_store.data_valid);

endmodule
