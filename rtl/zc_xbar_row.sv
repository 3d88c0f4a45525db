// One floorplan row of the L2 crossbar: the row's stage of each port's request bus and
// response bus, and the top side of the memory links of slices 2r and 2r + 1.
//
// A request slot passes every row on its way to the port and carries a grant. A slice
// whose grant reaches its row puts its beat into the slot as it passes into this row's
// stage, straight from the slice's edge register; the slice's ready is set a cycle
// ahead from the grant of the slot about to arrive. A reserved slot belongs to a
// writeback burst, which takes eight of them in a row. A response beat leaves its port's bus at its slice's row, where the
// row holds the slice's fill credits and picks one port when both have a beat for it.
module zc_xbar_row
  import zc_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          test_mode,
  // the top's clock runs at the next edge
  input  logic                          top_stays_on,

  // request buses: the grant and slot from the row upstream, this row's own, and the
  // port's hold at the next edge
  input  logic [1:0][5:0]               grant_up,
  output logic [1:0][5:0]               grant_here,
  input  logic [1:0]                    slot_up_valid,
  input  logic [1:0][289:0]             slot_up,
  output logic [1:0]                    slot_valid,
  output logic [1:0][289:0]             slot,
  input  logic [1:0]                    request_hold_next,

  // response buses: the beat upstream and whether it comes on at this edge, this row's
  // own, and the port's freeze, made from every row's wait
  input  logic [1:0]                    beat_up_moving,
  input  logic [1:0][260:0]             beat_up,
  output logic [1:0]                    beat_valid,
  output logic [1:0]                    beat_moving,
  output logic [1:0][260:0]             beat,
  input  logic [1:0]                    response_freeze,
  output logic [1:0]                    response_wait,

  // the row's two slices
  input  logic [1:0]                    req_valid,
  output logic [1:0]                    req_ready,
  input  logic [1:0]                    req_write,
  input  logic [1:0][TILE_ADDR_W-1:0]   req_addr,
  input  logic [1:0][MISS_ID_W-1:0]     req_id,
  input  logic [1:0][LINE_W-1:0]        req_data,
  output logic [1:0]                    rsp_valid,
  output logic [1:0][MISS_ID_W-1:0]     rsp_id,
  output logic [1:0][LINE_W-1:0]        rsp_data,
  input  logic [1:0]                    rsp_credit,
  input  logic [1:0]                    slice_on,
  input  logic [1:0]                    slice_was_on,
  input  logic [1:0]                    slice_in_reset,
  input  logic [1:0]                    slice_in_reset_next,

  // reports to each port's slot generator: head waiting for the port, head is a write,
  // a plain grant passed, the burst's eighth beat went
  output logic [1:0][1:0][3:0]          report,

  // status
  output logic [1:0]                    pending,
  output logic [1:0]                    take,
  output logic [NUM_SLICES-1:0]         claims,
  output logic                          holding
);

  localparam int PORTS = NUM_L2_PORTS;
  localparam int CREDIT_W = $clog2(FILL_CREDITS + 1);

  typedef struct packed {
    logic       valid;
    logic [2:0] slice;
    logic       reserved;
    logic       first;
  } grant_t;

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

  // A port's last row in the response flow delivers every beat that reaches it.
  function automatic bit response_end(input int port);
    return (port == 0) ? (ROW == NUM_SLICES / 2 - 1) : (ROW == 0);
  endfunction

  // slices of the row
  logic [1:0][2:0] slice_number;
  logic [1:0]      transfer;
  logic [1:0]      head_port;

  assign slice_number[0] = 3'(2 * ROW);
  assign slice_number[1] = 3'(2 * ROW + 1);

  for (genvar x = 0; x < 2; x++) begin : g_link
    assign transfer[x] = req_valid[x] && req_ready[x] && slice_on[x] && !slice_in_reset[x];
    assign head_port[x] = req_addr[x][0];
  end

  // ================================================================ requests

  // Each row keeps its own copy of the port's hold, so the wire from the port's queue
  // ends at a flop here and not in the row's logic.
  logic [PORTS-1:0] request_hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_hold <= '0;
    end else begin
      request_hold <= request_hold_next;
    end
  end

  grant_t [PORTS-1:0]       current;
  grant_t [PORTS-1:0]       upstream;
  logic [PORTS-1:0][1:0]    insert;
  logic [PORTS-1:0][1:0]    lock_open;
  logic [PORTS-1:0][1:0]    lock_open_next;
  logic [PORTS-1:0][1:0]    burst_going_on;
  logic [PORTS-1:0][1:0]    burst_done;
  logic [PORTS-1:0][1:0]    plain_passed;

  for (genvar p = 0; p < PORTS; p++) begin : g_request
    logic     shift;
    logic     slot_clk;
    logic     load;
    request_t source;
    request_t stage;
    request_t [1:0] offered;

    assign upstream[p] = grant_t'(grant_up[p]);
    assign shift = !request_hold[p];

    // the grant of the slot at this row's insertion point
    always_ff @(posedge clk) begin
      if (rst) begin
        current[p] <= '0;
      end else if (shift) begin
        current[p] <= upstream[p];
      end
    end

    assign grant_here[p] = current[p];

    // A slice's beat goes into the slot only on the slot's own grant and the port that
    // the ready was set for; the assertion below checks that no transfer is missed.
    for (genvar x = 0; x < 2; x++) begin : g_insert
      logic mine;

      assign mine = current[p].valid && (current[p].slice == slice_number[x])
                 && (current[p].reserved ? (current[p].first || lock_open[p][x]) : 1'b1);
      assign insert[p][x] = shift && mine && transfer[x] && (head_port[x] == 1'(p))
                         && (req_write[x] == current[p].reserved);
      assign plain_passed[p][x] = shift && current[p].valid && !current[p].reserved
                               && (current[p].slice == slice_number[x]);

      assign offered[x] = '{
        write: req_write[x],
        addr:  req_addr[x],
        id:    {slice_number[x], req_id[x]},
        data:  req_data[x]
      };
    end

    // burst state of each slice on this port
    for (genvar x = 0; x < 2; x++) begin : g_burst
      logic [2:0] beats;
      logic       opening;
      logic       written;
      logic       closing;

      assign opening = shift && current[p].valid && current[p].reserved && current[p].first
                    && (current[p].slice == slice_number[x]);
      assign written = insert[p][x] && req_write[x];
      assign closing = written && (beats == 3'd7);
      assign burst_done[p][x] = closing;
      assign lock_open_next[p][x] = (lock_open[p][x] || opening) && !closing;
      assign burst_going_on[p][x] = written && !closing;

      always_ff @(posedge clk) begin
        if (rst) begin
          lock_open[p][x] <= 1'b0;
          beats <= '0;
        end else begin
          lock_open[p][x] <= lock_open_next[p][x];
          if (closing) begin
            beats <= '0;
          end else if (written) begin
            beats <= beats + 3'd1;
          end else if (opening) begin
            beats <= '0;
          end
        end
      end

      assert property (@(posedge clk) disable iff (rst) insert[p][x] |-> (lock_open[p][x] || current[p].first || !req_write[x]));

      // The generator gives a burst exactly eight reserved slots, so each must take a
      // beat: the slice keeps its burst coming, and its clock runs while grants for it
      // are on the bus.
      assert property (@(posedge clk) disable iff (rst)
        (shift && current[p].valid && current[p].reserved && (current[p].slice == slice_number[x])
         && (current[p].first || lock_open[p][x])) |-> insert[p][x]);
    end

    // the slot's stage
    assign load = shift && (slot_up_valid[p] || (insert[p] != '0));
    assign source = insert[p][0] ? offered[0] : (insert[p][1] ? offered[1] : request_t'(slot_up[p]));

    always_ff @(posedge clk) begin
      if (rst) begin
        slot_valid[p] <= 1'b0;
      end else if (shift) begin
        slot_valid[p] <= slot_up_valid[p] || (insert[p] != '0);
      end
    end

    zc_clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      stage <= source;
    end

    assign slot[p] = stage;

    // a slot already holding a beat reaches a slice only if no grant was given for it
    assert property (@(posedge clk) disable iff (rst) (insert[p] != '0) |-> !slot_up_valid[p]);
    assert property (@(posedge clk) disable iff (rst) $onehot0(insert[p]));
  end

  // Ready for the next cycle. The slot that will stand at the insertion point is the one
  // there now if the bus holds, else the upstream one. A slice's head is known when no
  // transfer happens now; after a burst beat other than the eighth, the next head is
  // the burst's next beat or nothing.
  for (genvar x = 0; x < 2; x++) begin : g_ready
    logic [PORTS-1:0] ready_for;

    for (genvar p = 0; p < PORTS; p++) begin : g_port
      grant_t coming;
      logic   mine;
      logic   head_fits;

      assign coming = request_hold[p] ? current[p] : upstream[p];
      assign mine = coming.valid && (coming.slice == slice_number[x])
                 && (coming.reserved ? (coming.first || lock_open_next[p][x]) : 1'b1);
      assign head_fits = transfer[x] ? (burst_going_on[p][x] && coming.reserved)
                                     : (req_valid[x] && (head_port[x] == 1'(p)) && (req_write[x] == coming.reserved));
      assign ready_for[p] = mine && head_fits && !request_hold_next[p];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        req_ready[x] <= 1'b0;
      end else begin
        req_ready[x] <= (ready_for != '0) && top_stays_on && !slice_in_reset_next[x];
      end
    end

    assert property (@(posedge clk) disable iff (rst) transfer[x] |-> ((insert[0][x] || insert[1][x])));
  end

  // reports: a head that leaves at this edge is not reported as waiting
  for (genvar p = 0; p < PORTS; p++) begin : g_report
    for (genvar x = 0; x < 2; x++) begin : g_slice
      always_ff @(posedge clk) begin
        if (rst) begin
          report[p][x] <= '0;
        end else begin
          report[p][x] <= {req_valid[x] && !transfer[x] && !slice_in_reset[x] && (head_port[x] == 1'(p)),
                           req_write[x], plain_passed[p][x], burst_done[p][x]};
        end
      end
    end
  end

  // ================================================================ responses

  response_t [PORTS-1:0]      held;
  logic [PORTS-1:0][1:0]      deliver;
  logic [PORTS-1:0]           delivering;
  logic [1:0][CREDIT_W-1:0]   credit;
  logic [1:0][CREDIT_W-1:0]   credit_next;
  logic [1:0]                 credit_return;
  logic [1:0]                 favour_south;
  logic [PORTS-1:0]           here_move;
  logic [PORTS-1:0]           here_stay;
  logic [PORTS-1:0][1:0]      want_move;
  logic [PORTS-1:0][1:0]      want_stay;
  logic [PORTS-1:0][1:0]      deliver_next;

  for (genvar p = 0; p < PORTS; p++) begin : g_response
    logic      beat_clk;
    logic      advance;
    response_t stage;

    assign held[p] = stage;
    assign beat[p] = stage;
    assign delivering[p] = deliver[p] != '0;
    assign advance = !response_freeze[p];

    // A beat moves on when the bus advances, unless it leaves here now; a beat for
    // this row that cannot leave is the reason the bus holds.
    always_ff @(posedge clk) begin
      if (rst) begin
        beat_valid[p] <= 1'b0;
      end else if (advance) begin
        beat_valid[p] <= beat_up_moving[p];
      end else if (delivering[p]) begin
        beat_valid[p] <= 1'b0;
      end
    end

    zc_clock_gate u_beat_gate (
      .clk         (clk),
      .enable      (advance && beat_up_moving[p]),
      .test_enable (test_mode),
      .gated_clk   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      stage <= beat_up[p];
    end

    assign beat_moving[p] = beat_valid[p] && !delivering[p];

    // The beat that stands here at the next edge, both if the bus moves and if it holds.
    // The freeze comes from every row, so it only picks between the two at the end.
    logic [2:0] up_slice;

    assign up_slice = beat_up[p][$bits(response_t)-1 -: 3];
    assign here_move[p] = beat_up_moving[p] && ((int'(up_slice) / 2 == ROW) || response_end(p));
    assign here_stay[p] = beat_valid[p] && !delivering[p] && ((int'(held[p].slice) / 2 == ROW) || response_end(p));

    for (genvar x = 0; x < 2; x++) begin : g_want
      assign want_move[p][x] = here_move[p] && (up_slice[0] == 1'(x));
      assign want_stay[p][x] = here_stay[p] && (held[p].slice[0] == 1'(x));
    end

    assert property (@(posedge clk) disable iff (rst) (beat_valid[p] && response_end(p)) |-> (int'(held[p].slice) / 2 == ROW));
  end

  // Credits and the choice between the ports, one cycle ahead, for each way the two
  // buses may go. A beat leaves only when the top's clock runs at that edge, so that a
  // beat the slice takes is gone here too.
  logic [1:0] allowed;

  for (genvar x = 0; x < 2; x++) begin : g_credit
    logic [CREDIT_W-1:0] used;

    assign credit_return[x] = rsp_credit[x] && slice_was_on[x] && !slice_in_reset[x];
    assign used = CREDIT_W'(deliver[0][x] || deliver[1][x]);
    assign credit_next[x] = credit[x] - used + CREDIT_W'(credit_return[x]);
    assign allowed[x] = (credit_next[x] != '0) && top_stays_on && !slice_in_reset_next[x];

    assert property (@(posedge clk) disable iff (rst) credit[x] <= CREDIT_W'(FILL_CREDITS));
    assert property (@(posedge clk) disable iff (rst) (deliver[0][x] || deliver[1][x]) |-> (credit[x] != '0));
  end

  logic [3:0][PORTS-1:0][1:0] deliver_case;
  logic [3:0][PORTS-1:0]      wait_case;
  logic [3:0][1:0]            flip_case;
  logic [1:0]                 freeze_case;
  logic [1:0]                 flip;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [PORTS-1:0]      here;
      logic [PORTS-1:0][1:0] wants;
      for (int p = 0; p < PORTS; p++) begin
        here[p] = c[p] ? here_stay[p] : here_move[p];
        wants[p] = c[p] ? want_stay[p] : want_move[p];
      end
      for (int x = 0; x < 2; x++) begin
        deliver_case[c][0][x] = allowed[x] && wants[0][x] && (!wants[1][x] || !favour_south[x]);
        deliver_case[c][1][x] = allowed[x] && wants[1][x] && (!wants[0][x] || favour_south[x]);
        flip_case[c][x] = allowed[x] && wants[0][x] && wants[1][x];
      end
      for (int p = 0; p < PORTS; p++) begin
        wait_case[c][p] = here[p] && (deliver_case[c][p] == '0);
      end
    end
  end

  assign freeze_case = response_freeze;
  assign deliver_next = deliver_case[freeze_case];
  assign flip = flip_case[freeze_case];

  always_ff @(posedge clk) begin
    if (rst) begin
      deliver <= '0;
      response_wait <= '0;
      credit <= {2{CREDIT_W'(FILL_CREDITS)}};
      favour_south <= '0;
    end else begin
      deliver <= deliver_next;
      response_wait <= wait_case[freeze_case];
      credit <= credit_next;
      favour_south <= favour_south ^ flip;
    end
  end

  // delivery to the slices: one beat a cycle each, from one port or the other
  for (genvar x = 0; x < 2; x++) begin : g_delivery
    assign rsp_valid[x] = deliver[0][x] || deliver[1][x];
    assign rsp_id[x] = deliver[1][x] ? held[1].id : held[0].id;
    assign rsp_data[x] = deliver[1][x] ? held[1].data : held[0].data;

    assert property (@(posedge clk) disable iff (rst) !(deliver[0][x] && deliver[1][x]));
    assert property (@(posedge clk) disable iff (rst) rsp_valid[x] |-> (slice_on[x] && !slice_in_reset[x]));
    for (genvar p = 0; p < PORTS; p++) begin : g_check
      assert property (@(posedge clk) disable iff (rst)
        deliver[p][x] |-> (beat_valid[p] && (held[p].slice == slice_number[x])));
    end
  end

  // ================================================================ status

  // slices with a grant or a response beat in this row
  always_comb begin
    claims = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (current[p].valid) begin
        claims[current[p].slice] = 1'b1;
      end
      if (beat_valid[p]) begin
        claims[held[p].slice] = 1'b1;
      end
    end
    for (int x = 0; x < 2; x++) begin
      pending[x] = req_ready[x] || lock_open[0][x] || lock_open[1][x] || rsp_valid[x]
                || (credit[x] != CREDIT_W'(FILL_CREDITS));
      take[x] = transfer[x] || rsp_valid[x] || credit_return[x];
    end
  end

  assign holding = (slot_valid != '0) || (beat_valid != '0) || current[0].valid || current[1].valid
                || (lock_open != '0) || (deliver != '0)
                || (credit[0] != CREDIT_W'(FILL_CREDITS)) || (credit[1] != CREDIT_W'(FILL_CREDITS));

endmodule
