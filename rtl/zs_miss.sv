// Miss buffers, eviction read-out, fill buffer and the memory request queue
//
// Each miss buffer holds a fill and an optional dirty victim. One eviction
// engine reads a victim's beats in any order, in whichever half of the depth
// banks the quad in READ leaves free, and collects them until the whole burst
// is in the slice; only then does it enter the request register, so the eight
// beats leave on consecutive cycles. A fill request waits for its own
// writeback and for any buffer whose victim is the tile being filled, and each
// fill beat written or dropped returns one credit. A BIST run overwrites the
// banks, so every writeback that is not yet read whole is dropped as the run
// starts, and none starts while it runs.
module zs_miss
  import zc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     bist_active,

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

  // eviction reads, one beat in each half of the banks
  output logic [1:0]               evict_request,
  output logic [4:0]               evict_slot,
  output logic [1:0][1:0]          evict_row,
  input  logic [1:0]               evict_grant,
  input  logic [1:0][LINE_W-1:0]   evict_data,

  // fill writes, the oldest waiting beat of each half
  output logic [1:0]               fill_request,
  output logic [1:0][4:0]          fill_slot,
  output logic [1:0][1:0]          fill_row,
  output logic                     fill_older,
  output logic [LINE_W-1:0]        fill_data,
  input  logic [1:0]               fill_grant,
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

  // miss buffers
  logic [MISS_BUFFERS-1:0]                   busy;
  logic [MISS_BUFFERS-1:0]                   writeback;
  logic [MISS_BUFFERS-1:0]                   fill;
  logic [MISS_BUFFERS-1:0]                   receiving;
  logic [MISS_BUFFERS-1:0][3:0]              received;
  logic [MISS_BUFFERS-1:0][2:0]              beats_written;
  logic [MISS_BUFFERS-1:0][MISS_BUFFERS-1:0] wait_for;
  logic [MISS_BUFFERS-1:0][TILE_ADDR_W-1:0]  fill_tile;
  logic [MISS_BUFFERS-1:0][TILE_ADDR_W-1:0]  victim_tile;
  logic [MISS_BUFFERS-1:0][4:0]              slot;
  logic [MISS_BUFFERS-1:0][NUM_GROUPS-1:0]   group;

  // eviction engine
  logic                         evict_active;
  logic [MISS_ID_W-1:0]         evict_buffer;
  logic [7:0]                   evict_read;
  logic [1:0]                   arriving;
  logic [1:0][2:0]              arriving_beat;
  logic [MISS_BUFFERS-1:0]      evict_candidates;
  logic [MISS_BUFFERS-1:0]      evict_first;
  logic                         evict_start;
  logic                         release_burst;
  logic                         abandon;
  logic [MISS_BUFFERS-1:0]      writeback_queued;

  // writeback staging: entry k holds beat k, and beat 0 waits in the request register
  logic [7:1]                   held;
  logic [7:1][LINE_W-1:0]       stage;
  logic                         first_held;
  logic                         first_ok;

  // request register at the slice edge
  logic                         sending;
  logic [2:0]                   send_beat;
  logic                         request_free;

  // fill requests
  logic [MISS_BUFFERS-1:0]      fill_candidates;
  logic [MISS_BUFFERS-1:0]      fill_first;
  logic                         fill_push;
  logic [MISS_ID_W-1:0]         fill_push_id;

  // fill buffer
  localparam int FILL_ENTRIES = FILL_CREDITS;
  localparam int ENTRY_W = $clog2(FILL_ENTRIES);
  logic [FILL_ENTRIES-1:0]              full;
  logic [FILL_ENTRIES-1:0]              waiting;
  logic [FILL_ENTRIES-1:0][MISS_ID_W-1:0] entry_id;
  logic [FILL_ENTRIES-1:0][2:0]         entry_beat;
  logic [FILL_ENTRIES-1:0][LINE_W-1:0]  entry_data;
  logic [FILL_ENTRIES-1:0][FILL_ENTRIES-1:0] older;
  logic [ENTRY_W-1:0]                   arrival_entry;
  logic                                 response_accept;
  logic                         fill_finish;
  logic [MISS_BUFFERS-1:0]      fill_finish_onehot;

  // Unit gate in front of the unit's own gates, so that the free clock tree
  // reaches one gate here. Its enable covers theirs and starts from flops. The
  // fill buffer's data gates stay on the free clock, because their enable comes
  // straight from the response port.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = rst || alloc_valid || (|busy) || evict_active || (|arriving) || request_valid
                       || response_valid || (|fill_request) || (|waiting);

  zc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // eviction engine
  assign evict_candidates = busy & writeback & ~(evict_active ? (MISS_BUFFERS'(1) << evict_buffer) : '0);

  zs_first_one #(
    .WIDTH (MISS_BUFFERS)
  ) u_evict_first (
    .vector (evict_candidates),
    .first  (evict_first)
  );

  assign evict_start = !evict_active && (|evict_candidates) && !bist_active;
  assign evict_slot = slot[evict_buffer];

  // The lowest unread beat of each half whose place is free. Beat 0 goes
  // straight into the request register, so it is read only when nothing else
  // can load that register in the next cycle.
  logic [1:0][2:0] candidate_beat;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      evict_request[h] = 1'b0;
      candidate_beat[h] = 3'(h);
      for (int j = 3; j >= 0; j--) begin
        logic room;
        room = (2 * j + h == 0) ? first_ok : !held[2 * j + h];
        if (evict_active && !evict_read[2 * j + h] && room) begin
          evict_request[h] = 1'b1;
          candidate_beat[h] = 3'(2 * j + h);
        end
      end
      evict_row[h] = candidate_beat[h][2:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_active <= 1'b0;
      arriving <= '0;
    end else begin
      arriving <= evict_grant;
      if (evict_start) begin
        evict_active <= 1'b1;
      end else if (release_burst || bist_active) begin
        evict_active <= 1'b0;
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

  logic engine_clk;

  zc_clock_gate u_engine_gate (
    .clk         (unit_clk),
    .enable      (evict_start || (|evict_grant)),
    .test_enable (scan_en),
    .gated_clk   (engine_clk)
  );

  always_ff @(posedge engine_clk) begin
    if (evict_start) begin
      evict_buffer <= evict_first_id;
      evict_read <= '0;
    end else begin
      for (int h = 0; h < 2; h++) begin
        if (evict_grant[h]) begin
          evict_read[candidate_beat[h]] <= 1'b1;
        end
      end
    end
    for (int h = 0; h < 2; h++) begin
      if (evict_grant[h]) begin
        arriving_beat[h] <= candidate_beat[h];
      end
    end
  end

  // staging entries, each filled from its own half of the banks
  for (genvar k = 1; k < 8; k++) begin : g_stage
    logic              write_here;
    logic              gated_clk;
    logic [LINE_W-1:0] entry_q;

    assign write_here = arriving[k % 2] && arriving_beat[k % 2] == 3'(k);

    zc_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      entry_q <= evict_data[k % 2];
    end

    assign stage[k] = entry_q;
  end

  // a staged beat leaves its entry when it moves into the request register
  logic first_arriving;
  logic advance;

  assign first_arriving = arriving[0] && arriving_beat[0] == 3'd0;
  assign advance = sending && request_valid && request_ready && send_beat != 3'd7;
  assign release_burst = evict_active && first_held && (&held);

  // An eviction that a run catches part read is abandoned with the beats that
  // it holds. The entries above the beat on the link still belong to a burst
  // that was released before the run, which goes out whole.
  assign abandon = evict_active && bist_active && !release_burst;

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= '0;
      first_held <= 1'b0;
    end else begin
      for (int k = 1; k < 8; k++) begin
        if (arriving[k % 2] && arriving_beat[k % 2] == 3'(k) && !bist_active) begin
          held[k] <= 1'b1;
        end else if (advance && send_beat == 3'(k - 1)) begin
          held[k] <= 1'b0;
        end else if (abandon && !(sending && send_beat < 3'(k))) begin
          held[k] <= 1'b0;
        end
      end
      if (first_arriving && !bist_active) begin
        first_held <= 1'b1;
      end else if (release_burst || bist_active) begin
        first_held <= 1'b0;
      end
    end
  end

  always_comb begin
    writeback_queued = '0;
    writeback_queued[evict_buffer] = release_burst;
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

  always_comb begin
    fill_push_id = '0;
    for (int i = 0; i < MISS_BUFFERS; i++) begin
      fill_push_id |= fill_first[i] ? MISS_ID_W'(i) : '0;
    end
  end

  // The request register is free at the next edge unless it holds a beat that
  // stays, a burst beat other than the last, or the waiting first beat. A fill
  // takes it first. Beat 0 is read only while the register is empty and no fill
  // waits, which keeps mem_req_ready out of the bank address path.
  assign request_free = (!request_valid || (request_ready && !advance)) && !first_held && !first_arriving;
  assign fill_push = request_free && (|fill_ready);
  assign first_ok = !request_valid && !first_held && !first_arriving && !(|fill_ready);

  // request register
  logic request_enable;
  logic request_clk;

  assign request_enable = rst || fill_push || first_arriving || advance || release_burst || (request_valid && request_ready);

  zc_clock_gate u_request_gate (
    .clk         (unit_clk),
    .enable      (request_enable),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      sending <= 1'b0;
    end else if (release_burst) begin
      request_valid <= 1'b1;
      sending <= 1'b1;
    end else if (fill_push) begin
      request_valid <= 1'b1;
      sending <= 1'b0;
    end else if (request_valid && request_ready && !advance) begin
      request_valid <= 1'b0;
      sending <= 1'b0;
    end
  end

  always_ff @(posedge request_clk) begin
    if (release_burst) begin
      send_beat <= 3'd0;
    end else if (advance) begin
      send_beat <= send_beat + 3'd1;
    end
  end

  logic header_clk;
  logic beat_clk;

  zc_clock_gate u_header_gate (
    .clk         (unit_clk),
    .enable      (first_arriving || fill_push),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    request_write <= first_arriving;
    request_addr <= first_arriving ? victim_tile[evict_buffer] : fill_tile[fill_push_id];
    request_id <= first_arriving ? evict_buffer : fill_push_id;
  end

  // a read leaves the data field as it was
  zc_clock_gate u_data_gate (
    .clk         (unit_clk),
    .enable      (first_arriving || advance),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    request_data <= first_arriving ? evict_data[0] : stage[send_beat + 3'd1];
  end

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
    logic write_here;
    logic finish_here;
    logic enable;
    logic gated_clk;

    assign allocate = alloc_valid && alloc_buffer[i];
    assign accept_here = response_accept && response_id == MISS_ID_W'(i);
    assign push_here = fill_push && fill_first[i];
    assign write_here = written && write_id == MISS_ID_W'(i);
    assign finish_here = fill_finish && fill_finish_onehot[i];
    assign enable = rst || allocate || accept_here || push_here || write_here || (|writeback_queued)
                    || (bist_active && (|writeback)) || (busy[i] && !writeback[i] && !fill[i] && !receiving[i]);

    zc_clock_gate u_gate (
      .clk         (unit_clk),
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
    logic [2:0]                   written_q;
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
        writeback_q <= alloc_writeback && !bist_active;
        fill_q <= alloc_fill;
        receiving_q <= 1'b0;
        wait_for_q <= (alloc_fill && !bist_active) ? wait_match : '0;
      end else begin
        if (writeback_queued[i] || bist_active) begin
          writeback_q <= 1'b0;
        end
        wait_for_q <= bist_active ? '0 : (wait_for_q & ~writeback_queued);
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

    logic allocate_clk;

    zc_clock_gate u_allocate_gate (
      .clk         (unit_clk),
      .enable      (allocate),
      .test_enable (scan_en),
      .gated_clk   (allocate_clk)
    );

    always_ff @(posedge allocate_clk) begin
      fill_tile_q <= alloc_fill_tile;
      victim_tile_q <= alloc_victim_tile;
      slot_q <= alloc_slot;
      group_q <= alloc_group;
    end

    always_ff @(posedge gated_clk) begin
      if (allocate) begin
        received_q <= '0;
        written_q <= '0;
      end else begin
        if (accept_here) begin
          received_q <= received_q + 4'd1;
        end
        if (write_here) begin
          written_q <= written_q + 3'd1;
        end
      end
    end

    assign busy[i] = busy_q;
    assign writeback[i] = writeback_q;
    assign fill[i] = fill_q;
    assign receiving[i] = receiving_q;
    assign wait_for[i] = wait_for_q;
    assign received[i] = received_q;
    assign beats_written[i] = written_q;
    assign fill_tile[i] = fill_tile_q;
    assign victim_tile[i] = victim_tile_q;
    assign slot[i] = slot_q;
    assign group[i] = group_q;
  end

  assign buffer_free = ~busy;

  // Fill buffer. A beat's data is written at the slice edge into the first free
  // entry, and its miss buffer and beat number a cycle later. Any waiting beat
  // may be written to the banks, so the oldest of each half is offered and the
  // banks take one whose half the quad in WRITE leaves free.
  logic [FILL_ENTRIES-1:0] free_first;
  logic [ENTRY_W-1:0]      free_entry;
  logic [MISS_ID_W-1:0]    write_id;
  logic [ENTRY_W-1:0]      write_entry;
  logic                    written;
  logic [FILL_ENTRIES-1:0] pop;
  logic                    drop;

  zs_first_one #(
    .WIDTH (FILL_ENTRIES)
  ) u_free_entry (
    .vector (~full),
    .first  (free_first)
  );

  always_comb begin
    free_entry = '0;
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      free_entry |= free_first[e] ? ENTRY_W'(e) : '0;
    end
  end

  // the registered head of each half
  logic [1:0]              head_valid;
  logic [1:0][ENTRY_W-1:0] head_entry;
  logic [1:0][MISS_ID_W-1:0] head_id;
  logic [1:0][2:0]         head_beat;

  assign written = |fill_grant;
  assign write_entry = fill_grant[1] ? head_entry[1] : head_entry[0];
  assign write_id = fill_grant[1] ? head_id[1] : head_id[0];
  assign fill_request = head_valid;
  assign fill_data = entry_data[write_entry];
  assign drop = response_valid && !response_accept;
  assign fill_finish = written && beats_written[write_id] == 3'd7;

  always_comb begin
    pop = '0;
    if (written) begin
      pop[write_entry] = 1'b1;
    end
    if (drop) begin
      pop[arrival_entry] = 1'b1;
    end
  end

  always_comb begin
    fill_finish_onehot = '0;
    fill_finish_onehot[write_id] = 1'b1;
  end

  for (genvar e = 0; e < FILL_ENTRIES; e++) begin : g_fill
    logic              data_here;
    logic              tag_here;
    logic              data_clk;
    logic [LINE_W-1:0] data_q;

    assign data_here = response_arriving && free_first[e];
    assign tag_here = response_accept && arrival_entry == ENTRY_W'(e);

    zc_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_here),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q <= response_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        full[e] <= 1'b0;
        waiting[e] <= 1'b0;
      end else begin
        if (data_here) begin
          full[e] <= 1'b1;
        end else if (pop[e]) begin
          full[e] <= 1'b0;
        end
        if (tag_here) begin
          waiting[e] <= 1'b1;
        end else if (pop[e]) begin
          waiting[e] <= 1'b0;
        end
      end
    end

    logic tag_clk;

    zc_clock_gate u_tag_gate (
      .clk         (unit_clk),
      .enable      (tag_here),
      .test_enable (scan_en),
      .gated_clk   (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      entry_id[e] <= response_id;
      entry_beat[e] <= received[response_id][2:0];
    end

    // a new beat is younger than every waiting one
    always_ff @(posedge clk) begin
      for (int f = 0; f < FILL_ENTRIES; f++) begin
        if (tag_here) begin
          older[e][f] <= 1'b0;
        end else if (response_accept && arrival_entry == ENTRY_W'(f)) begin
          older[e][f] <= waiting[e] && !pop[e];
        end
      end
    end

    assign entry_data[e] = data_q;
  end

  always_ff @(posedge clk) begin
    if (response_arriving) begin
      arrival_entry <= free_entry;
    end
  end

  // Candidates for the next cycle, from the entries as they will be, so that
  // the bank write enables start from flops.
  logic [FILL_ENTRIES-1:0]                waiting_next;
  logic [FILL_ENTRIES-1:0][MISS_ID_W-1:0] id_next;
  logic [FILL_ENTRIES-1:0][2:0]           beat_next;
  logic [FILL_ENTRIES-1:0][FILL_ENTRIES-1:0] older_next;
  logic [1:0]                             next_valid;
  logic [1:0][ENTRY_W-1:0]                next_entry;

  always_comb begin
    for (int e = 0; e < FILL_ENTRIES; e++) begin
      logic arriving_here;
      arriving_here = response_accept && arrival_entry == ENTRY_W'(e);
      waiting_next[e] = arriving_here || (waiting[e] && !pop[e]);
      id_next[e] = arriving_here ? response_id : entry_id[e];
      beat_next[e] = arriving_here ? received[response_id][2:0] : entry_beat[e];
      for (int f = 0; f < FILL_ENTRIES; f++) begin
        logic arriving_there;
        arriving_there = response_accept && arrival_entry == ENTRY_W'(f);
        if (arriving_here) begin
          older_next[e][f] = 1'b0;
        end else if (arriving_there) begin
          older_next[e][f] = waiting[e] && !pop[e];
        end else begin
          older_next[e][f] = older[e][f];
        end
      end
    end
    for (int h = 0; h < 2; h++) begin
      next_valid[h] = 1'b0;
      next_entry[h] = '0;
      for (int e = 0; e < FILL_ENTRIES; e++) begin
        logic oldest;
        oldest = waiting_next[e] && beat_next[e][0] == 1'(h);
        for (int f = 0; f < FILL_ENTRIES; f++) begin
          if (f != e && waiting_next[f] && beat_next[f][0] == 1'(h) && older_next[f][e]) begin
            oldest = 1'b0;
          end
        end
        if (oldest) begin
          next_valid[h] = 1'b1;
          next_entry[h] = ENTRY_W'(e);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
    end else begin
      head_valid <= next_valid;
    end
  end

  for (genvar h = 0; h < 2; h++) begin : g_head
    logic head_clk;

    zc_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (next_valid[h]),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      head_entry[h] <= next_entry[h];
      head_id[h] <= id_next[next_entry[h]];
      head_beat[h] <= beat_next[next_entry[h]];
      fill_slot[h] <= slot[id_next[next_entry[h]]];
    end
  end

  always_ff @(posedge clk) begin
    fill_older <= older_next[next_entry[1]][next_entry[0]];
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      fill_row[h] = head_beat[h][2:1];
    end
  end

  // one credit a cycle; a dropped beat that meets a write returns its credit later
  logic [1:0] credits_owed;
  logic [1:0] credits_due;

  assign credits_due = credits_owed + 2'(written) + 2'(drop);

  always_ff @(posedge clk) begin
    if (rst) begin
      response_credit <= 1'b0;
      response_dropped <= 1'b0;
      credits_owed <= '0;
    end else begin
      response_credit <= credits_due != '0;
      response_dropped <= drop;
      credits_owed <= (credits_due != '0) ? credits_due - 2'd1 : '0;
    end
  end

  // fill completion, registered so that the group and tag gates open from flops
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_done <= 1'b0;
    end else begin
      fill_done <= fill_finish;
    end
  end

  logic done_clk;

  zc_clock_gate u_done_gate (
    .clk         (unit_clk),
    .enable      (fill_finish),
    .test_enable (scan_en),
    .gated_clk   (done_clk)
  );

  always_ff @(posedge done_clk) begin
    fill_done_group <= group[write_id];
    fill_done_slot <= slot[write_id];
  end

  assign memory_idle = !(|busy) && (full == '0) && (credits_owed == '0) && !request_valid && !evict_active && !first_held && (held == '0);

  // no writeback survives the start of a run
  assert property (@(posedge clk) disable iff (rst) bist_active |=> (!evict_active && !first_held && (writeback == '0)));

  // a released burst holds the link until its eighth beat is taken, with the next beat in place each cycle
  assert property (@(posedge clk) disable iff (rst)
    (request_valid && request_write && !(request_ready && send_beat == 3'd7)) |=> (request_valid && request_write));
  assert property (@(posedge clk) disable iff (rst) release_burst |-> !request_valid);
  assert property (@(posedge clk) disable iff (rst) advance |-> held[send_beat + 3'd1]);

  // the unit gate is open whenever a gate behind it is
  assert property (@(posedge clk) (evict_start || (|evict_grant) || fill_push || (request_valid && request_ready)
                                   || response_accept || (|next_valid) || fill_finish) |-> unit_enable);

  // no fill beat arrives at a full fill buffer
  assert property (@(posedge clk) disable iff (rst) response_arriving |-> !(&full));

endmodule
