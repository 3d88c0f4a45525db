// Miss buffers, eviction read-out, fill buffer and the memory request queue
//
// Each miss buffer holds a fill and an optional dirty victim. One eviction
// engine reads victims out beat by beat into the request queue, and no other
// request enters the queue between the eight beats of a burst. A fill request
// waits for its own writeback and for any buffer whose victim is the tile
// being filled, and each fill beat written or dropped returns one credit.
module zs_miss
  import zc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // allocation from the tag store
  input  logic                     alloc_valid,
  input  logic [MISS_BUFFERS-1:0]  alloc_buffer,
  input  logic                     alloc_fill,
  input  logic [TILE_ADDR_W-1:0]   alloc_fill_tile,
  input  logic [4:0]               alloc_slot,
  input  logic [NUM_GROUPS-1:0]    alloc_group,
  input  logic                     alloc_writeback,
  input  logic [TILE_ADDR_W-1:0]   alloc_victim_tile,
  output logic [MISS_BUFFERS-1:0]  buffer_free,

  // eviction reads
  output logic                     evict_request,
  output logic [4:0]               evict_slot,
  output logic [2:0]               evict_beat,
  input  logic                     evict_grant,
  input  logic [LINE_W-1:0]        evict_data,

  // fill writes
  output logic                     fill_request,
  output logic [4:0]               fill_slot,
  output logic [2:0]               fill_beat,
  output logic [LINE_W-1:0]        fill_data,
  input  logic                     fill_grant,
  output logic                     fill_done,
  output logic [NUM_GROUPS-1:0]    fill_done_group,
  output logic [4:0]               fill_done_slot,

  // memory response: the data goes straight into the fill buffer, the
  // valid and id a cycle later from the slice edge register
  input  logic                     response_arriving,
  input  logic [LINE_W-1:0]        response_data,
  input  logic                     response_valid,
  input  logic [MISS_ID_W-1:0]     response_id,
  output logic                     response_credit,
  output logic                     response_dropped,

  // memory request link
  output logic                     request_valid,
  input  logic                     request_ready,
  output logic                     request_write,
  output logic [TILE_ADDR_W-1:0]   request_addr,
  output logic [MISS_ID_W-1:0]     request_id,
  output logic [LINE_W-1:0]        request_data,

  output logic                     memory_idle
);

  localparam int QUEUE_DEPTH = 3;
  localparam int REQUEST_W = 1 + TILE_ADDR_W + MISS_ID_W + LINE_W;

  // miss buffers
  logic [MISS_BUFFERS-1:0]                   busy;
  logic [MISS_BUFFERS-1:0]                   writeback;
  logic [MISS_BUFFERS-1:0]                   fill;
  logic [MISS_BUFFERS-1:0]                   receiving;
  logic [MISS_BUFFERS-1:0][3:0]              received;
  logic [MISS_BUFFERS-1:0][MISS_BUFFERS-1:0] wait_for;
  logic [MISS_BUFFERS-1:0][TILE_ADDR_W-1:0]  fill_tile;
  logic [MISS_BUFFERS-1:0][TILE_ADDR_W-1:0]  victim_tile;
  logic [MISS_BUFFERS-1:0][4:0]              slot;
  logic [MISS_BUFFERS-1:0][NUM_GROUPS-1:0]   group;

  // eviction engine
  logic                         evict_active;
  logic [MISS_ID_W-1:0]         evict_buffer;
  logic [2:0]                   evict_next;
  logic                         evict_read_done;
  logic                         evict_arriving;
  logic                         evict_arriving_last;
  logic [MISS_BUFFERS-1:0]      evict_candidates;
  logic [MISS_BUFFERS-1:0]      evict_first;
  logic                         evict_start;
  logic [MISS_BUFFERS-1:0]      writeback_queued;

  // request queue
  logic [$clog2(QUEUE_DEPTH+1)-1:0] queue_count;
  logic                         push_valid;
  logic [REQUEST_W-1:0]         push_data;
  logic                         queue_room;

  // fill requests
  logic [MISS_BUFFERS-1:0]      fill_candidates;
  logic [MISS_BUFFERS-1:0]      fill_first;
  logic                         fill_push;
  logic [MISS_ID_W-1:0]         fill_push_id;

  // fill buffer
  localparam int FILL_W = LINE_W + MISS_ID_W + 3 + 1;
  logic [FILL_CREDITS-1:0][FILL_W-1:0] fill_entry;
  logic [$clog2(FILL_CREDITS)-1:0] fill_read;
  logic [$clog2(FILL_CREDITS)-1:0] fill_data_write;
  logic [$clog2(FILL_CREDITS)-1:0] fill_write;
  logic [$clog2(FILL_CREDITS+1)-1:0] fill_count;
  logic                         fill_push_beat;
  logic                         fill_pop;
  logic                         head_valid;
  logic                         head_drop;
  logic [MISS_ID_W-1:0]         head_id;
  logic [2:0]                   head_beat;
  logic [4:0]                   head_slot;
  logic                         response_accept;
  localparam int TAG_BITS = FILL_W - LINE_W;
  logic [$clog2(FILL_CREDITS)-1:0]   read_next;
  logic [$clog2(FILL_CREDITS+1)-1:0] count_next;
  logic [TAG_BITS-1:0]               incoming_tag;
  logic [TAG_BITS-1:0]               head_tag_next;
  logic [MISS_ID_W-1:0]              head_id_next;
  logic                         fill_finish;
  logic [MISS_BUFFERS-1:0]      fill_finish_onehot;

  // eviction engine
  assign evict_candidates = busy & writeback & ~(evict_active ? (MISS_BUFFERS'(1) << evict_buffer) : '0);

  zs_first_one #(
    .WIDTH (MISS_BUFFERS)
  ) u_evict_first (
    .vector (evict_candidates),
    .first  (evict_first)
  );

  assign evict_start = !evict_active && (|evict_candidates);
  assign queue_room = (32'(queue_count) + 32'(evict_arriving)) < QUEUE_DEPTH;
  assign evict_request = evict_active && !evict_read_done && queue_room;
  assign evict_slot = slot[evict_buffer];
  assign evict_beat = evict_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_active <= 1'b0;
      evict_read_done <= 1'b0;
      evict_arriving <= 1'b0;
      evict_arriving_last <= 1'b0;
    end else begin
      evict_arriving <= evict_grant;
      evict_arriving_last <= evict_grant && evict_next == 3'd7;
      if (evict_start) begin
        evict_active <= 1'b1;
        evict_read_done <= 1'b0;
      end else if (evict_arriving_last) begin
        evict_active <= 1'b0;
      end
      if (evict_grant && evict_next == 3'd7) begin
        evict_read_done <= 1'b1;
      end
    end
  end

  logic [MISS_ID_W-1:0] evict_first_id;

  always_comb begin
    evict_first_id = '0;
    for (int i = 0; i < MISS_BUFFERS; i++) begin
      evict_first_id |= evict_first[i] ? MISS_ID_W'(i) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (evict_start) begin
      evict_next <= '0;
      evict_buffer <= evict_first_id;
    end else if (evict_grant) begin
      evict_next <= evict_next + 3'd1;
    end
  end

  always_comb begin
    writeback_queued = '0;
    writeback_queued[evict_buffer] = evict_arriving_last;
  end

  // fill requests, never inside a writeback burst
  assign fill_candidates = busy & fill & ~writeback & ~receiving;

  logic [MISS_BUFFERS-1:0] fill_ready;

  always_comb begin
    for (int i = 0; i < MISS_BUFFERS; i++) begin
      fill_ready[i] = fill_candidates[i] && (wait_for[i] == '0);
    end
  end

  zs_first_one #(
    .WIDTH (MISS_BUFFERS)
  ) u_fill_first (
    .vector (fill_ready),
    .first  (fill_first)
  );

  assign fill_push = !evict_active && (|fill_ready) && (32'(queue_count) < QUEUE_DEPTH);

  always_comb begin
    fill_push_id = '0;
    for (int i = 0; i < MISS_BUFFERS; i++) begin
      fill_push_id |= fill_first[i] ? MISS_ID_W'(i) : '0;
    end
  end

  // request queue
  assign push_valid = evict_arriving || fill_push;
  assign push_data = evict_arriving ? {1'b1, victim_tile[evict_buffer], evict_buffer, evict_data}
                                    : {1'b0, fill_tile[fill_push_id], fill_push_id, {LINE_W{1'b0}}};

  zs_queue #(
    .WIDTH (REQUEST_W),
    .DEPTH (QUEUE_DEPTH)
  ) u_request_queue (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .push_valid (push_valid),
    .push_data  (push_data),
    .out_valid  (request_valid),
    .out_data   ({request_write, request_addr, request_id, request_data}),
    .out_ready  (request_ready),
    .count      (queue_count)
  );

  // responses: a beat for a buffer that expects no more is dropped
  assign response_accept = response_valid && busy[response_id] && receiving[response_id] && !received[response_id][3];

  // miss buffer entries
  logic [MISS_BUFFERS-1:0] wait_match;

  always_comb begin
    for (int j = 0; j < MISS_BUFFERS; j++) begin
      wait_match[j] = busy[j] && writeback[j] && !writeback_queued[j] && victim_tile[j] == alloc_fill_tile;
    end
  end

  for (genvar i = 0; i < MISS_BUFFERS; i++) begin : g_buffer
    logic allocate;
    logic accept_here;
    logic push_here;
    logic finish_here;
    logic enable;
    logic gated_clk;

    assign allocate = alloc_valid && alloc_buffer[i];
    assign accept_here = response_accept && response_id == MISS_ID_W'(i);
    assign push_here = fill_push && fill_first[i];
    assign finish_here = fill_finish && fill_finish_onehot[i];
    assign enable = rst || allocate || accept_here || push_here || finish_here || (|writeback_queued) || (busy[i] && !writeback[i] && !fill[i] && !receiving[i]);

    zc_clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic                         busy_q;
    logic                         writeback_q;
    logic                         fill_q;
    logic                         receiving_q;
    logic [MISS_BUFFERS-1:0]      wait_for_q;
    logic [3:0]                   received_q;
    logic [TILE_ADDR_W-1:0]       fill_tile_q;
    logic [TILE_ADDR_W-1:0]       victim_tile_q;
    logic [4:0]                   slot_q;
    logic [NUM_GROUPS-1:0]        group_q;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        busy_q <= 1'b0;
        writeback_q <= 1'b0;
        fill_q <= 1'b0;
        receiving_q <= 1'b0;
        wait_for_q <= '0;
      end else if (allocate) begin
        busy_q <= 1'b1;
        writeback_q <= alloc_writeback;
        fill_q <= alloc_fill;
        receiving_q <= 1'b0;
        wait_for_q <= alloc_fill ? wait_match : '0;
      end else begin
        if (writeback_queued[i]) begin
          writeback_q <= 1'b0;
        end
        wait_for_q <= wait_for_q & ~writeback_queued;
        if (push_here) begin
          fill_q <= 1'b0;
          receiving_q <= 1'b1;
        end
        if (finish_here) begin
          busy_q <= 1'b0;
          receiving_q <= 1'b0;
        end
        if (busy_q && !writeback_q && !fill_q && !receiving_q) begin
          busy_q <= 1'b0;
        end
      end
    end

    always_ff @(posedge gated_clk) begin
      if (allocate) begin
        received_q <= '0;
        fill_tile_q <= alloc_fill_tile;
        victim_tile_q <= alloc_victim_tile;
        slot_q <= alloc_slot;
        group_q <= alloc_group;
      end else if (accept_here) begin
        received_q <= received_q + 4'd1;
      end
    end

    assign busy[i] = busy_q;
    assign writeback[i] = writeback_q;
    assign fill[i] = fill_q;
    assign receiving[i] = receiving_q;
    assign wait_for[i] = wait_for_q;
    assign received[i] = received_q;
    assign fill_tile[i] = fill_tile_q;
    assign victim_tile[i] = victim_tile_q;
    assign slot[i] = slot_q;
    assign group[i] = group_q;
  end

  assign buffer_free = ~busy;

  // fill buffer
  assign fill_push_beat = response_valid;
  assign fill_request = head_valid && !head_drop;
  assign fill_slot = head_slot;
  assign fill_beat = head_beat;
  assign fill_data = fill_entry[fill_read][LINE_W-1:0];
  assign fill_pop = head_valid && (head_drop || fill_grant);
  assign fill_finish = fill_request && fill_grant && head_beat == 3'd7;

  always_comb begin
    fill_finish_onehot = '0;
    fill_finish_onehot[head_id] = 1'b1;
  end

  for (genvar i = 0; i < FILL_CREDITS; i++) begin : g_fill
    logic                         data_here;
    logic                         tag_here;
    logic                         data_clk;
    logic [LINE_W-1:0]            data_q;
    logic [FILL_W-LINE_W-1:0]     tag_q;

    assign data_here = response_arriving && fill_data_write == $clog2(FILL_CREDITS)'(i);
    assign tag_here = fill_push_beat && fill_write == $clog2(FILL_CREDITS)'(i);

    zc_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_here),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (data_here) begin
        data_q <= response_data;
      end
    end

    always_ff @(posedge clk) begin
      if (tag_here) begin
        tag_q <= incoming_tag;
      end
    end

    assign fill_entry[i] = {tag_q, data_q};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_read <= '0;
      fill_data_write <= '0;
      fill_write <= '0;
      fill_count <= '0;
    end else begin
      if (fill_pop) begin
        fill_read <= fill_read + 1'b1;
      end
      if (response_arriving) begin
        fill_data_write <= fill_data_write + 1'b1;
      end
      if (fill_push_beat) begin
        fill_write <= fill_write + 1'b1;
      end
      if (fill_pop || fill_push_beat) begin
        fill_count <= count_next;
      end
    end
  end

  // head of the fill buffer, registered so that the bank write enables start from flops
  assign incoming_tag = {!response_accept, response_id, received[response_id][2:0]};
  assign read_next = fill_pop ? fill_read + 1'b1 : fill_read;
  assign count_next = fill_count + ($clog2(FILL_CREDITS+1))'(fill_push_beat) - ($clog2(FILL_CREDITS+1))'(fill_pop);
  assign head_tag_next = (fill_push_beat && fill_write == read_next) ? incoming_tag : fill_entry[read_next][FILL_W-1 -: TAG_BITS];
  assign head_id_next = head_tag_next[3 +: MISS_ID_W];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= (count_next != '0);
    end
  end

  always_ff @(posedge clk) begin
    if (fill_pop || fill_push_beat) begin
      {head_drop, head_id, head_beat} <= head_tag_next;
      head_slot <= slot[head_id_next];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      response_credit <= 1'b0;
      response_dropped <= 1'b0;
    end else begin
      response_credit <= fill_pop;
      response_dropped <= response_valid && !response_accept;
    end
  end

  assign fill_done = fill_finish;
  assign fill_done_group = group[head_id];
  assign fill_done_slot = slot[head_id];

  assign memory_idle = !(|busy) && (fill_count == '0) && (queue_count == '0) && !evict_active;

  // no fill beat arrives at a full fill buffer
  assert property (@(posedge clk) disable iff (rst) response_valid |-> fill_count < ($clog2(FILL_CREDITS+1))'(FILL_CREDITS));

endmodule
