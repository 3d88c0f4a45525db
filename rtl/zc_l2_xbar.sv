// L2 crossbar between the eight slices and the two L2 ports. Requests: an arbiter per
// port grants one slice a cycle, round-robin, keeping a writeback burst whole, and
// only with a free entry in the port's queue, which takes the beat at the next edge
// without ever stalling the slice link. Responses: each port's two-entry response
// register sends its head beat to its slice when the slice holds a fill credit and
// the other port sends nothing to that slice's row in the same cycle.
module zc_l2_xbar
  import zc_pkg::*;
#(
  parameter int REQ_QUEUE_DEPTH = 3
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   test_mode,
  input  logic                                   top_enable_next,
  input  logic                                   bist_running,

  // slice request links
  input  logic [NUM_SLICES-1:0]                  slice_req_valid,
  output logic [NUM_SLICES-1:0]                  slice_req_ready,
  input  logic [NUM_SLICES-1:0]                  slice_req_write,
  input  logic [NUM_SLICES-1:0][TILE_ADDR_W-1:0] slice_req_addr,
  input  logic [NUM_SLICES-1:0][MISS_ID_W-1:0]   slice_req_id,
  input  logic [NUM_SLICES-1:0][LINE_W-1:0]      slice_req_data,

  // slice response links; the two slices of a row share id and data
  output logic [NUM_SLICES-1:0]                  slice_rsp_valid,
  output logic [NUM_SLICES/2-1:0][MISS_ID_W-1:0] row_rsp_id,
  output logic [NUM_SLICES/2-1:0][LINE_W-1:0]    row_rsp_data,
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

  localparam int PORTS = NUM_L2_PORTS;
  localparam int COUNT_W = $clog2(REQ_QUEUE_DEPTH + 1);
  localparam int CREDIT_W = $clog2(FILL_CREDITS + 1);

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

  // requests

  // grant[p][s]: slice s may hand a beat to port p at the next edge
  logic [PORTS-1:0][NUM_SLICES-1:0] grant;
  logic [PORTS-1:0][NUM_SLICES-1:0] xfer;
  logic [NUM_SLICES-1:0]            xfer_any;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int p = 0; p < PORTS; p++) begin
        xfer[p][s] = grant[p][s] && slice_req_valid[s] && slice_on[s] && !slice_in_reset[s];
      end
      xfer_any[s] = xfer[0][s] || xfer[1][s];
    end
  end

  logic [PORTS-1:0][NUM_SLICES-1:0] grant_next;
  logic [PORTS-1:0]                 arbiter_busy;

  for (genvar p = 0; p < PORTS; p++) begin : g_req_port
    logic [COUNT_W-1:0]    owed;
    logic [COUNT_W-1:0]    queue_count;
    logic                  push;
    logic                  pop;
    logic                  queue_valid;
    request_t              beat;
    request_t              head;
    logic [2:0]            pointer;
    logic                  burst_active;
    logic [2:0]            burst_count;
    logic [2:0]            burst_slice;
    logic                  wasted;
    logic                  write_now;
    logic                  burst_start;
    logic                  last_beat_granted;
    logic [NUM_SLICES-1:0] eligible;
    logic [NUM_SLICES-1:0] winner;
    logic                  granted;
    logic [2:0]            winner_slice;

    // the granted slice's beat goes straight into the queue
    always_comb begin
      beat = '0;
      wasted = 1'b0;
      write_now = 1'b0;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (grant[p][s]) begin
          beat = '{
            write: slice_req_write[s],
            addr:  slice_req_addr[s],
            id:    {3'(s), slice_req_id[s]},
            data:  slice_req_data[s]
          };
          wasted = !xfer[p][s];
        end
        if (xfer[p][s]) begin
          write_now = slice_req_write[s];
        end
      end
    end

    assign push = xfer[p] != '0;
    assign pop = queue_valid && l2_req_ready[p];

    zc_port_fifo #(
      .WIDTH    ($bits(request_t)),
      .DEPTH    (REQ_QUEUE_DEPTH),
      .PIN_COPY (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .push      (push),
      .push_data (beat),
      .pop       (pop),
      .out_valid (queue_valid),
      .pin_valid (l2_req_valid[p]),
      .out_data  (head),
      .count     (queue_count)
    );

    assign l2_req_write[p] = head.write;
    assign l2_req_addr[p*TILE_ADDR_W +: TILE_ADDR_W] = head.addr;
    assign l2_req_id[p*L2_ID_W +: L2_ID_W] = head.id;
    assign l2_req_data[p*LINE_W +: LINE_W] = head.data;

    // A writeback burst locks the port from the grant of its first beat until its
    // eighth beat has gone. Inside the burst the slice is granted every cycle, since
    // its next head is the next beat; in the cycle its eighth beat leaves, the other
    // slices compete instead.
    logic burst_ends;

    assign last_beat_granted = (burst_count == 3'd7) && grant[p][burst_slice];
    assign burst_ends = last_beat_granted && xfer[p][burst_slice];

    // Every grant holds a queue entry until its beat leaves the pins, or until the
    // granted cycle passes without a beat. A slice granted in this cycle shows its next
    // head only after the next edge, so outside a burst it waits a cycle.
    always_comb begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (burst_active && !burst_ends) begin
          eligible[s] = 3'(s) == burst_slice;
        end else begin
          eligible[s] = slice_req_valid[s] && (slice_req_addr[s][0] == 1'(p))
                        && !grant[0][s] && !grant[1][s] && !slice_in_reset[s];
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

    assign burst_start = granted && (!burst_active || burst_ends) && slice_req_write[winner_slice];

    always_ff @(posedge clk) begin
      if (rst) begin
        owed <= '0;
        pointer <= '0;
        burst_active <= 1'b0;
        burst_count <= '0;
        burst_slice <= '0;
      end else begin
        owed <= owed + COUNT_W'(granted) - COUNT_W'(wasted) - COUNT_W'(pop);
        if (granted) begin
          pointer <= winner_slice + 3'd1;
        end
        if (burst_start) begin
          burst_active <= 1'b1;
          burst_slice <= winner_slice;
        end else if (burst_ends) begin
          burst_active <= 1'b0;
        end
        if (write_now) begin
          burst_count <= burst_count + 3'd1;
        end
      end
    end

    assign grant_next[p] = winner;
    assign arbiter_busy[p] = (owed != '0) || burst_active;

    assert property (@(posedge clk) disable iff (rst) write_now |-> burst_active);

    assert property (@(posedge clk) disable iff (rst) owed >= queue_count);
    assert property (@(posedge clk) disable iff (rst) $onehot0(grant[p]));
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

  // responses

  logic [PORTS-1:0]      launch;
  logic [PORTS-1:0]      head_valid;
  response_t [PORTS-1:0] head;

  for (genvar p = 0; p < PORTS; p++) begin : g_rsp_port
    logic       push;
    logic       ready;
    logic       unused_pin_valid;
    logic [1:0] count;
    logic [1:0] count_next;

    assign push = l2_rsp_valid[p] && ready;
    assign count_next = count + 2'(push) - 2'(launch[p]);

    zc_port_fifo #(
      .WIDTH ($bits(response_t)),
      .DEPTH (2)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .push      (push),
      .push_data ({l2_rsp_id[p*L2_ID_W +: L2_ID_W], l2_rsp_data[p*LINE_W +: LINE_W]}),
      .pop       (launch[p]),
      .out_valid (head_valid[p]),
      .pin_valid (unused_pin_valid),
      .out_data  (head[p]),
      .count     (count)
    );

    // l2_rsp_ready drives only its pin; a copy serves the logic
    always_ff @(posedge clk) begin
      if (rst) begin
        l2_rsp_ready[p] <= 1'b0;
        ready <= 1'b0;
      end else begin
        l2_rsp_ready[p] <= top_enable_next && (count_next != 2'd2);
        ready <= top_enable_next && (count_next != 2'd2);
      end
    end
  end

  // Scheduler. Both ports reach every slice in the same cycle, and the two slices of a
  // row share one set of response wires, so the ports never send to one row in the
  // same cycle; a slice then takes at most one beat a cycle. A port also sends only
  // with a credit and to a slice whose clock passes the next edge.
  logic [NUM_SLICES-1:0][CREDIT_W-1:0] credit;
  logic                                favour_south;
  logic [PORTS-1:0]                    want;
  logic                                clash;
  logic [NUM_SLICES-1:0]               credit_return;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      credit_return[s] = slice_rsp_credit[s] && slice_was_on[s] && !slice_in_reset[s];
    end
    for (int p = 0; p < PORTS; p++) begin
      want[p] = head_valid[p] && (credit[head[p].slice] != '0) && slice_on[head[p].slice]
                && !slice_in_reset[head[p].slice];
    end
    clash = want[0] && want[1] && (head[0].slice[2:1] == head[1].slice[2:1]);
    launch = want;
    if (clash) begin
      launch = favour_south ? 2'b10 : 2'b01;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      credit <= {NUM_SLICES{CREDIT_W'(FILL_CREDITS)}};
      favour_south <= 1'b0;
    end else begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        logic used;
        used = (launch[0] && (int'(head[0].slice) == s)) || (launch[1] && (int'(head[1].slice) == s));
        credit[s] <= credit[s] - CREDIT_W'(used) + CREDIT_W'(credit_return[s]);
      end
      if (clash) begin
        favour_south <= !favour_south;
      end
    end
  end

  // delivery straight from the response registers, one set of wires per row
  for (genvar r = 0; r < NUM_SLICES / 2; r++) begin : g_delivery
    logic [PORTS-1:0] here;

    for (genvar p = 0; p < PORTS; p++) begin : g_here
      assign here[p] = launch[p] && (int'(head[p].slice[2:1]) == r);
    end

    assign row_rsp_id[r] = here[1] ? head[1].id : head[0].id;
    assign row_rsp_data[r] = here[1] ? head[1].data : head[0].data;

    for (genvar i = 0; i < 2; i++) begin : g_slice
      localparam int S = 2 * r + i;

      assign slice_rsp_valid[S] = ((here[0] && (head[0].slice[0] == 1'(i)))
                                || (here[1] && (head[1].slice[0] == 1'(i))));

      assert property (@(posedge clk) disable iff (rst) slice_rsp_valid[S] |-> (slice_on[S] && !slice_in_reset[S]));
    end

    assert property (@(posedge clk) disable iff (rst) !(here[0] && here[1]));
  end

  // status

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_pending[s] = grant[0][s] || grant[1][s]
                      || (credit[s] != CREDIT_W'(FILL_CREDITS))
                      || (head_valid[0] && (int'(head[0].slice) == s))
                      || (head_valid[1] && (int'(head[1].slice) == s));
      slice_take[s] = xfer_any[s] || credit_return[s];
    end
  end

  assign holding = (arbiter_busy != '0) || (l2_req_valid != '0) || (head_valid != '0) || (grant != '0);

endmodule
