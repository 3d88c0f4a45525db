// L2 crossbar between the eight slices and the two L2 ports. Requests: an arbiter per
// port grants one slice a cycle, round-robin, keeping a writeback burst whole, and
// books the cycle in which the beat will reach the port queue and a queue entry for
// it, so the row stages between the slices and the port never stall. Responses: one
// scheduler sends each port's head beat to its slice only with a fill credit and an
// arrival cycle at that slice that no other beat holds.
module zc_l2_xbar
  import zc_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 6
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   top_enable_next,
  input  logic                                   bist_running,

  // slice request links
  input  logic [NUM_SLICES-1:0]                  slice_req_valid,
  output logic [NUM_SLICES-1:0]                  slice_req_ready,
  input  logic [NUM_SLICES-1:0]                  slice_req_write,
  input  logic [NUM_SLICES-1:0][TILE_ADDR_W-1:0] slice_req_addr,
  input  logic [NUM_SLICES-1:0][MISS_ID_W-1:0]   slice_req_id,
  input  logic [NUM_SLICES-1:0][LINE_W-1:0]      slice_req_data,

  // slice response links
  output logic [NUM_SLICES-1:0]                  slice_rsp_valid,
  output logic [NUM_SLICES-1:0][MISS_ID_W-1:0]   slice_rsp_id,
  output logic [NUM_SLICES-1:0][LINE_W-1:0]      slice_rsp_data,
  input  logic [NUM_SLICES-1:0]                  slice_rsp_credit,

  // slice clocks and resets
  input  logic [NUM_SLICES-1:0]                  slice_on,
  input  logic [NUM_SLICES-1:0]                  slice_was_on,
  input  logic [NUM_SLICES-1:0]                  slice_in_reset,

  // L2 pins
  output logic [NUM_L2_PORTS-1:0]                l2_req_valid,
  input  logic [NUM_L2_PORTS-1:0]                l2_req_ready,
  output logic [NUM_L2_PORTS-1:0]                l2_req_write,
  output logic [NUM_L2_PORTS*TILE_ADDR_W-1:0]    l2_req_addr,
  output logic [NUM_L2_PORTS*L2_ID_W-1:0]        l2_req_id,
  output logic [NUM_L2_PORTS*LINE_W-1:0]         l2_req_data,
  input  logic [NUM_L2_PORTS-1:0]                l2_rsp_valid,
  output logic [NUM_L2_PORTS-1:0]                l2_rsp_ready,
  input  logic [NUM_L2_PORTS*L2_ID_W-1:0]        l2_rsp_id,
  input  logic [NUM_L2_PORTS*LINE_W-1:0]         l2_rsp_data,

  // status
  output logic [NUM_SLICES-1:0]                  slice_pending,
  output logic [NUM_SLICES-1:0]                  slice_take,
  output logic                                   holding
);

  localparam int ROWS = NUM_SLICES / 2;
  localparam int PORTS = NUM_L2_PORTS;
  localparam int COUNT_W = $clog2(REQ_QUEUE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(FILL_CREDITS + 1);

  // Port 0 is at the north edge next to row 0, port 1 at the south edge next to row 3.
  // A beat between row r and port p passes hops(p, r) row stages.
  function automatic int hops(input int port, input int row);
    return (port == 0) ? row : ROWS - 1 - row;
  endfunction

  typedef struct packed {
    logic                   write;
    logic [TILE_ADDR_W-1:0] addr;
    logic [L2_ID_W-1:0]     id;
    logic [LINE_W-1:0]      data;
  } request_t;

  typedef struct packed {
    logic [2:0]           slice;
    logic [MISS_ID_W-1:0] id;
    logic [LINE_W-1:0]    data;
  } response_t;

  // ================================================================ requests

  // grants: the slice's ready for the next cycle, per port
  logic [PORTS-1:0][NUM_SLICES-1:0] grant;
  logic [PORTS-1:0][NUM_SLICES-1:0] xfer;
  logic [NUM_SLICES-1:0]            xfer_any;
  request_t [NUM_SLICES-1:0]        beat;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      beat[s] = '{
        write: slice_req_write[s],
        addr:  slice_req_addr[s],
        id:    {3'(s), slice_req_id[s]},
        data:  slice_req_data[s]
      };
      for (int p = 0; p < PORTS; p++) begin
        xfer[p][s] = grant[p][s] && slice_req_valid[s] && slice_on[s] && !slice_in_reset[s];
      end
      xfer_any[s] = xfer[0][s] || xfer[1][s];
    end
  end

  // row stages: stage[p][h] sits at the row h hops from port p
  logic [PORTS-1:0][ROWS-1:1]  stage_valid;
  request_t [PORTS-1:0][ROWS-1:1] stage_beat;
  logic [PORTS-1:0]            queue_push;
  request_t [PORTS-1:0]        queue_beat;

  for (genvar p = 0; p < PORTS; p++) begin : g_req_port
    // beats that enter at each hop from the row's own slices
    logic [ROWS-1:0]     enter;
    request_t [ROWS-1:0] enter_beat;

    always_comb begin
      for (int h = 0; h < ROWS; h++) begin
        int row;
        row = (p == 0) ? h : ROWS - 1 - h;
        enter[h] = xfer[p][2*row] || xfer[p][2*row+1];
        enter_beat[h] = xfer[p][2*row] ? beat[2*row] : beat[2*row+1];
      end
    end

    for (genvar h = 1; h < ROWS; h++) begin : g_stage
      logic     load;
      request_t source;

      if (h == ROWS - 1) begin : g_last
        assign load = enter[h];
        assign source = enter_beat[h];
      end else begin : g_middle
        assign load = enter[h] || stage_valid[p][h+1];
        assign source = enter[h] ? enter_beat[h] : stage_beat[p][h+1];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          stage_valid[p][h] <= 1'b0;
        end else begin
          stage_valid[p][h] <= load;
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          stage_beat[p][h] <= source;
        end
      end

      assert property (@(posedge clk) disable iff (rst) !(enter[h] && (h < ROWS - 1) && stage_valid[p][h < ROWS - 1 ? h + 1 : h]));
    end

    assign queue_push[p] = enter[0] || stage_valid[p][1];
    assign queue_beat[p] = enter[0] ? enter_beat[0] : stage_beat[p][1];

    assert property (@(posedge clk) disable iff (rst) !(enter[0] && stage_valid[p][1]));
  end

  // port queues; the head drives the pins
  logic [PORTS-1:0]              queue_pop;
  logic [PORTS-1:0][COUNT_W-1:0] queue_count;
  request_t [PORTS-1:0]          queue_head;

  for (genvar p = 0; p < PORTS; p++) begin : g_req_queue
    assign queue_pop[p] = l2_req_valid[p] && l2_req_ready[p];

    zc_port_fifo #(
      .WIDTH ($bits(request_t)),
      .DEPTH (REQ_QUEUE_DEPTH)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .push      (queue_push[p]),
      .push_data (queue_beat[p]),
      .pop       (queue_pop[p]),
      .out_valid (l2_req_valid[p]),
      .out_data  (queue_head[p]),
      .count     (queue_count[p])
    );

    assign l2_req_write[p] = queue_head[p].write;
    assign l2_req_addr[p*TILE_ADDR_W +: TILE_ADDR_W] = queue_head[p].addr;
    assign l2_req_id[p*L2_ID_W +: L2_ID_W] = queue_head[p].id;
    assign l2_req_data[p*LINE_W +: LINE_W] = queue_head[p].data;
  end

  // arbiters
  logic [PORTS-1:0][NUM_SLICES-1:0] grant_next;
  logic [PORTS-1:0]                 arbiter_busy;

  for (genvar p = 0; p < PORTS; p++) begin : g_arbiter
    // Every granted beat holds a queue entry from the grant until it leaves the pins,
    // and arrival[j] marks a beat that reaches the queue j edges from now.
    logic [COUNT_W-1:0]    owed;
    logic [ROWS+1:1]       arrival;
    logic [ROWS+1:1]       burst_arrival;
    logic [2:0]            pointer;
    logic [2:0]            burst_count;
    logic [2:0]            burst_slice;
    logic                  wasted;
    logic                  write_now;
    logic [2:0]            xfer_slice;
    logic [2:0]            burst_count_next;
    logic                  locked;
    logic [2:0]            locked_slice;
    logic [NUM_SLICES-1:0] eligible;
    logic [NUM_SLICES-1:0] winner;
    logic                  granted;
    logic [2:0]            winner_slice;
    logic [ROWS+1:1]       arrival_next;
    logic [ROWS+1:1]       burst_arrival_next;
    logic [ROWS+1:1]       after_all;
    logic                  ordered;

    always_comb begin
      wasted = 1'b0;
      write_now = 1'b0;
      xfer_slice = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (grant[p][s] && !xfer[p][s]) begin
          wasted = 1'b1;
        end
        if (xfer[p][s]) begin
          write_now = slice_req_write[s];
          xfer_slice = 3'(s);
        end
      end
    end

    // a writeback burst locks the port from its first beat until its eighth
    assign burst_count_next = burst_count + 3'(write_now);
    assign locked = burst_count_next != '0;
    assign locked_slice = write_now ? xfer_slice : burst_slice;

    // Rows reach the queue after different numbers of stages, so beats granted later
    // can overtake earlier ones. after_all[j] says that a beat arriving j edges from now
    // comes after every booked beat. Burst beats, and any beat while burst beats are on
    // their way, keep that order, which keeps each burst whole at the port.
    always_comb begin
      for (int j = 1; j <= ROWS + 1; j++) begin
        after_all[j] = (arrival >> (j - 1)) == '0;
      end
    end

    assign ordered = locked || (burst_arrival != '0);

    // A slice whose head leaves at this edge shows its next head only after it, so it
    // is granted again only inside a burst, whose beats all go to this port.
    always_comb begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        int  slot;
        logic in_order;
        slot = 2 + hops(p, s / 2);
        in_order = after_all[slot] || !(ordered || slice_req_write[s]);
        if (locked) begin
          eligible[s] = (3'(s) == locked_slice) && after_all[slot];
        end else begin
          eligible[s] = slice_req_valid[s] && (slice_req_addr[s][0] == 1'(p)) && !xfer_any[s]
                        && !slice_in_reset[s] && !arrival[slot] && in_order;
        end
      end
      if (owed == COUNT_W'(REQ_QUEUE_DEPTH) || bist_running || !top_enable_next) begin
        eligible = '0;
      end
    end

    // round-robin from the slice after the last winner
    always_comb begin
      logic [2*NUM_SLICES-1:0] doubled;
      logic [2*NUM_SLICES-1:0] masked;
      logic [2*NUM_SLICES-1:0] first;
      doubled = {eligible, eligible};
      masked = doubled & ({2*NUM_SLICES{1'b1}} << pointer);
      first = masked & (~masked + 1'b1);
      winner = first[NUM_SLICES-1:0] | first[2*NUM_SLICES-1:NUM_SLICES];
      granted = winner != '0;
      winner_slice = '0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (winner[s]) begin
          winner_slice = 3'(s);
        end
      end
    end

    always_comb begin
      arrival_next = arrival >> 1;
      burst_arrival_next = burst_arrival >> 1;
      if (granted) begin
        arrival_next[1 + hops(p, int'(winner_slice) / 2)] = 1'b1;
        burst_arrival_next[1 + hops(p, int'(winner_slice) / 2)] = locked || slice_req_write[winner_slice];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        owed <= '0;
        arrival <= '0;
        burst_arrival <= '0;
        pointer <= '0;
        burst_count <= '0;
        burst_slice <= '0;
      end else begin
        owed <= owed + COUNT_W'(granted) - COUNT_W'(wasted) - COUNT_W'(queue_pop[p]);
        arrival <= arrival_next;
        burst_arrival <= burst_arrival_next;
        if (granted) begin
          pointer <= winner_slice + 3'd1;
        end
        burst_count <= burst_count_next;
        burst_slice <= locked_slice;
      end
    end

    assign grant_next[p] = winner;
    assign arbiter_busy[p] = (owed != '0) || (burst_count != '0);

    assert property (@(posedge clk) disable iff (rst) granted |-> !arrival[2 + hops(p, int'(winner_slice) / 2)]);
    assert property (@(posedge clk) disable iff (rst) owed >= queue_count[p]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      slice_req_ready <= '0;
    end else begin
      grant <= grant_next;
      slice_req_ready <= grant_next[0] | grant_next[1];
    end
  end

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_req_check
    assert property (@(posedge clk) disable iff (rst) !(grant[0][s] && grant[1][s]));
    assert property (@(posedge clk) disable iff (rst) xfer[0][s] |-> !slice_req_addr[s][0]);
    assert property (@(posedge clk) disable iff (rst) xfer[1][s] |-> slice_req_addr[s][0]);
  end

  // ================================================================ responses

  // two-entry response register per port
  logic [PORTS-1:0]      rsp_push;
  logic [PORTS-1:0]      launch;
  logic [PORTS-1:0]      head_valid;
  response_t [PORTS-1:0] head;
  logic [PORTS-1:0][1:0] rsp_count;

  for (genvar p = 0; p < PORTS; p++) begin : g_rsp_queue
    logic [1:0] count_next;

    assign rsp_push[p] = l2_rsp_valid[p] && l2_rsp_ready[p];
    assign count_next = rsp_count[p] + 2'(rsp_push[p]) - 2'(launch[p]);

    zc_port_fifo #(
      .WIDTH ($bits(response_t)),
      .DEPTH (2)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .push      (rsp_push[p]),
      .push_data ({l2_rsp_id[p*L2_ID_W +: L2_ID_W], l2_rsp_data[p*LINE_W +: LINE_W]}),
      .pop       (launch[p]),
      .out_valid (head_valid[p]),
      .out_data  (head[p]),
      .count     (rsp_count[p])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        l2_rsp_ready[p] <= 1'b0;
      end else begin
        l2_rsp_ready[p] <= top_enable_next && (count_next != 2'd2);
      end
    end
  end

  // Scheduler. A beat launched by port p for a slice in row r is at that slice's link
  // hops(p, r) edges later. booked[s][j] marks a beat at slice s's link j edges from
  // now, and a launch needs its own arrival cycle free and a credit.
  logic [NUM_SLICES-1:0][ROWS:0]         booked;
  logic [NUM_SLICES-1:0][CREDIT_W-1:0]   credit;
  logic                                  favour_south;
  logic [PORTS-1:0]                      want;
  logic [NUM_SLICES-1:0]                 credit_return;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      credit_return[s] = slice_rsp_credit[s] && slice_was_on[s] && !slice_in_reset[s];
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      int s;
      s = int'(head[p].slice);
      want[p] = head_valid[p] && (credit[s] != '0) && !booked[s][1 + hops(p, s / 2)]
                && !slice_in_reset[s];
    end
    launch = want;
    // both ports for one slice with a single credit: alternate
    if (want[0] && want[1] && (head[0].slice == head[1].slice)
        && (credit[head[0].slice] == CREDIT_W'(1))) begin
      launch = favour_south ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      booked <= '0;
      credit <= {NUM_SLICES{CREDIT_W'(FILL_CREDITS)}};
      favour_south <= 1'b0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        logic [ROWS:0]       next_booked;
        logic [CREDIT_W-1:0] used;
        next_booked = booked[s] >> 1;
        used = '0;
        for (int p = 0; p < PORTS; p++) begin
          if (launch[p] && (int'(head[p].slice) == s)) begin
            next_booked[hops(p, s / 2)] = 1'b1;
            used = used + 1'b1;
          end
        end
        booked[s] <= next_booked;
        credit[s] <= credit[s] - used + CREDIT_W'(credit_return[s]);
      end
      if (want[0] && want[1] && (launch != 2'b11)) begin
        favour_south <= !favour_south;
      end
    end
  end

  // response row stages: port 0 runs south from row 0, port 1 north from row 3
  logic [PORTS-1:0][ROWS-1:0]      rsp_valid;
  response_t [PORTS-1:0][ROWS-1:0] rsp_beat;

  for (genvar p = 0; p < PORTS; p++) begin : g_rsp_port
    for (genvar h = 0; h < ROWS; h++) begin : g_stage
      localparam int ROW = (p == 0) ? h : ROWS - 1 - h;
      localparam int PREVIOUS = (p == 0) ? ROW - 1 : ROW + 1;
      logic      load;
      response_t source;

      if (h == 0) begin : g_first
        assign load = launch[p];
        assign source = head[p];
      end else begin : g_next
        // a beat goes on only while its row lies further on
        logic further;
        assign further = (p == 0) ? (int'(rsp_beat[p][PREVIOUS].slice) / 2 >= ROW)
                                  : (int'(rsp_beat[p][PREVIOUS].slice) / 2 <= ROW);
        assign load = rsp_valid[p][PREVIOUS] && further;
        assign source = rsp_beat[p][PREVIOUS];
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          rsp_valid[p][ROW] <= 1'b0;
        end else begin
          rsp_valid[p][ROW] <= load;
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          rsp_beat[p][ROW] <= source;
        end
      end
    end
  end

  // Delivery. The two slices of a row can each take a beat from a different port in
  // one cycle, so each slice has its own choice between the two row stages.
  for (genvar r = 0; r < ROWS; r++) begin : g_delivery
    logic [PORTS-1:0] here;

    for (genvar p = 0; p < PORTS; p++) begin : g_here
      assign here[p] = rsp_valid[p][r] && (int'(rsp_beat[p][r].slice) / 2 == r);
    end

    for (genvar i = 0; i < 2; i++) begin : g_slice
      localparam int S = 2 * r + i;
      logic [PORTS-1:0] mine;

      for (genvar p = 0; p < PORTS; p++) begin : g_mine
        assign mine[p] = here[p] && (rsp_beat[p][r].slice[0] == 1'(i));
      end

      assign slice_rsp_valid[S] = mine != '0;
      assign slice_rsp_id[S] = mine[0] ? rsp_beat[0][r].id : rsp_beat[1][r].id;
      assign slice_rsp_data[S] = mine[0] ? rsp_beat[0][r].data : rsp_beat[1][r].data;

      assert property (@(posedge clk) disable iff (rst) !(mine[0] && mine[1]));
      assert property (@(posedge clk) disable iff (rst) slice_rsp_valid[S] |-> (slice_on[S] && !slice_in_reset[S]));
      assert property (@(posedge clk) disable iff (rst) slice_rsp_valid[S] == booked[S][0]);
    end
  end

  // ================================================================ status

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_pending[s] = grant[0][s] || grant[1][s] || (booked[s] != '0)
                      || (credit[s] != CREDIT_W'(FILL_CREDITS))
                      || (head_valid[0] && (int'(head[0].slice) == s))
                      || (head_valid[1] && (int'(head[1].slice) == s));
      slice_take[s] = xfer_any[s] || credit_return[s];
    end
  end

  assign holding = (arbiter_busy != '0) || (stage_valid != '0) || (l2_req_valid != '0)
                || (head_valid != '0) || (rsp_valid != '0) || (grant != '0);

endmodule
