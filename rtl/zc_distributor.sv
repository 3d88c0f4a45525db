// Quad distributor: a beat of up to eight quads waits in the port register, and each
// clock every slice takes the oldest quad of the beat that it owns into its own
// two-entry queue. The port register takes the next beat once every quad has moved.
// Slices of row 0 take their quads straight from the queue's head next to them; every
// other slice has a row register in its own row, a two-entry stage with a registered
// ready, so the long wire down the spine runs from flop to flop. A quad leaves for a
// slice only at an edge that the slice's clock gate lets through.
module zc_distributor
  import zc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             test_mode,

  // quad input pins
  input  logic [NUM_SLICES-1:0]            quad_valid,
  output logic                             quad_ready,
  input  logic [NUM_SLICES*COORD_W-1:0]    quad_x,
  input  logic [NUM_SLICES*COORD_W-1:0]    quad_y,
  input  logic [NUM_SLICES*DEPTH_W-1:0]    quad_depth,
  input  logic [NUM_SLICES*COV_W-1:0]      quad_coverage,
  input  logic [NUM_SLICES*TAG_W-1:0]      quad_tag,

  // quads may be taken: global enable on, no BIST
  input  logic                             accept_enable,
  // the top's clock runs at the next edge, from flops
  input  logic                             top_stays_on,

  // slice links
  output logic [NUM_SLICES-1:0]            slice_valid,
  output quad_t [NUM_SLICES-1:0]           slice_quad,
  input  logic [NUM_SLICES-1:0]            slice_ready,
  input  logic [NUM_SLICES-1:0]            slice_on,
  input  logic [NUM_SLICES-1:0]            slice_in_reset,

  // status
  output logic [NUM_SLICES-1:0]            slice_pending,
  output logic [NUM_SLICES-1:0]            slice_take,
  output logic                             holding
);

  localparam int LANES = NUM_SLICES;
  localparam int QUEUE_DEPTH = 2;

  // owner of a quad: s = {ty[0], tx[1:0]} XOR {tx[2], ty[2:1]}
  function automatic logic [2:0] owner(input logic [4:2] x, input logic [4:2] y);
    return {y[2] ^ x[4], x[3] ^ y[4], x[2] ^ y[3]};
  endfunction

  // port register
  logic [LANES-1:0]  port_valid;
  quad_t [LANES-1:0] port_quad;
  logic              capture;
  logic              ready_internal;

  assign capture = ready_internal && (quad_valid != '0);

  for (genvar l = 0; l < LANES; l++) begin : g_port_lane
    logic  lane_clk;
    quad_t lane_quad;

    zc_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture && quad_valid[l]),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_quad <= '{
        x:        quad_x[l*COORD_W +: COORD_W],
        y:        quad_y[l*COORD_W +: COORD_W],
        depth:    quad_depth[l*DEPTH_W +: DEPTH_W],
        coverage: quad_coverage[l*COV_W +: COV_W],
        tag:      quad_tag[l*TAG_W +: TAG_W]
      };
    end

    assign port_quad[l] = lane_quad;
  end

  // each slice picks the lowest waiting lane that it owns
  logic [LANES-1:0][2:0]            lane_owner;
  logic [NUM_SLICES-1:0][LANES-1:0] owned_lanes;
  logic [NUM_SLICES-1:0][LANES-1:0] pick;
  logic [NUM_SLICES-1:0]            found;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_owner[l] = owner(port_quad[l].x[4:2], port_quad[l].y[4:2]);
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int l = 0; l < LANES; l++) begin
        owned_lanes[s][l] = port_valid[l] && (lane_owner[l] == 3'(s));
      end
      pick[s] = owned_lanes[s] & (~owned_lanes[s] + 1'b1);
      found[s] = owned_lanes[s] != '0;
    end
  end

  // per-slice queues, and the row registers of the slices beyond row 0
  localparam int NEAR_SLICES = 2;

  logic [NUM_SLICES-1:0]      push;
  logic [NUM_SLICES-1:0]      pop;
  logic [NUM_SLICES-1:0]      take;
  logic [NUM_SLICES-1:0][1:0] count;
  logic [NUM_SLICES-1:0][1:0] count_next;
  logic [LANES-1:0]           moved;
  logic [NUM_SLICES-1:0]      head_valid;
  logic [NUM_SLICES-1:0]      row_holding;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_queue
    quad_t chosen;

    always_comb begin
      chosen = '0;
      for (int l = 0; l < LANES; l++) begin
        chosen = chosen | (port_quad[l] & {QUAD_W{pick[s][l]}});
      end
    end

    // A push needs room without counting on this cycle's pop.
    assign push[s] = found[s] && (count[s] != 2'(QUEUE_DEPTH));
    assign count_next[s] = count[s] + 2'(push[s]) - 2'(pop[s]);

    logic  head_pin_valid;
    quad_t head;

    zc_port_fifo #(
      .WIDTH    (QUAD_W),
      .DEPTH    (QUEUE_DEPTH),
      .PIN_COPY (s < NEAR_SLICES)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .push      (push[s]),
      .push_data (chosen),
      .pop       (pop[s]),
      .out_valid (head_valid[s]),
      .pin_valid (head_pin_valid),
      .out_data  (head),
      .count     (count[s])
    );

    if (s < NEAR_SLICES) begin : g_near
      assign take[s] = head_valid[s] && slice_ready[s] && slice_on[s] && !slice_in_reset[s];
      assign pop[s] = take[s];
      assign slice_valid[s] = head_pin_valid;
      assign slice_quad[s] = head;
      assign row_holding[s] = 1'b0;
    end else begin : g_far
      logic row_ready;
      logic unused_row_valid;
      logic unused_row_take;
      logic unused_head_pin;

      assign unused_head_pin = head_pin_valid;

      assign pop[s] = head_valid[s] && row_ready;

      zc_link_stage #(
        .WIDTH    (QUAD_W),
        .PIN_COPY (1'b1)
      ) u_row (
        .clk           (clk),
        .rst           (rst),
        .test_mode     (test_mode),
        .in_valid      (head_valid[s]),
        .in_ready      (row_ready),
        .in_allow      (1'b1),
        .in_data       (head),
        .ready_allow   (1'b1),
        .out_valid     (unused_row_valid),
        .out_pin_valid (slice_valid[s]),
        .out_ready     (slice_ready[s] && slice_on[s] && !slice_in_reset[s]),
        .out_data      (slice_quad[s]),
        .take          (unused_row_take),
        .give          (take[s]),
        .holding       (row_holding[s])
      );
    end
  end

  always_comb begin
    moved = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (push[s]) begin
        moved = moved | pick[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
    end else if (capture) begin
      port_valid <= quad_valid;
    end else begin
      port_valid <= port_valid & ~moved;
    end
  end

  // The source may present a beat whenever quad_ready is high, so ready promises that
  // every quad left in the port register after this edge moves at the next one: at
  // most one per slice, into a queue with room. For a beat taken at this edge the
  // pins are checked for two quads of one slice only, and every queue must have room,
  // which keeps the path from the pins short. Ready also falls before the top's clock
  // gate closes, so no beat is offered to a stopped clock.
  logic pins_spread;
  logic all_room;
  logic rest_movable;
  logic ready_next;

  // number of bits set, saturating at 3, as a tree
  function automatic logic [1:0] lanes_up_to_three(input logic [LANES-1:0] bits);
    logic [LANES-1:0][1:0] sum;
    for (int i = 0; i < LANES; i++) begin
      sum[i] = 2'(bits[i]);
    end
    for (int width = LANES; width > 1; width = width / 2) begin
      for (int i = 0; i < width / 2; i++) begin
        sum[i] = ((sum[2*i] + sum[2*i+1]) > 3'd3) ? 2'd3 : 2'(sum[2*i] + sum[2*i+1]);
      end
    end
    return sum[0];
  endfunction

  // Two valid lanes of one owner, tested pair by pair: each owner bit is the parity of
  // two pin bits, so a pair differs where a four-bit parity is set, and the OR over the
  // 28 pairs stays shallow. This is the path from the quad pins.
  logic [LANES-1:0][5:0] owner_bits;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      owner_bits[l] = {quad_x[l*COORD_W+2 +: 3], quad_y[l*COORD_W+2 +: 3]};
    end
    pins_spread = 1'b1;
    for (int i = 0; i < LANES; i++) begin
      for (int j = i + 1; j < LANES; j++) begin
        logic [5:0] a;
        logic [5:0] b;
        logic       same;
        a = owner_bits[i];
        b = owner_bits[j];
        // bits: {x4 x3 x2 y4 y3 y2}; owner = {y2 ^ x4, x3 ^ y4, x2 ^ y3}
        same = !(a[0] ^ a[5] ^ b[0] ^ b[5]) && !(a[4] ^ a[2] ^ b[4] ^ b[2]) && !(a[3] ^ a[1] ^ b[3] ^ b[1]);
        if (quad_valid[i] && quad_valid[j] && same) begin
          pins_spread = 1'b0;
        end
      end
    end
  end

  always_comb begin
    // Quads left after this edge: those owned by the slice, less the one it takes now.
    // Counting the owned lanes before the move keeps the path short.
    all_room = 1'b1;
    rest_movable = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [1:0] owned;
      logic       room;
      logic       ok;
      owned = lanes_up_to_three(owned_lanes[s]);
      room = count_next[s] != 2'(QUEUE_DEPTH);
      if (push[s]) begin
        ok = (owned == 2'd1) || ((owned == 2'd2) && room);
      end else begin
        ok = (owned == 2'd0) || ((owned == 2'd1) && room);
      end
      if (!room) begin
        all_room = 1'b0;
      end
      if (!ok) begin
        rest_movable = 1'b0;
      end
    end
  end

  // With ready high the port register empties at this edge, so a cycle without a beat
  // needs only the rooms, and the valid pins stay off the select.
  assign ready_next = accept_enable && top_stays_on
                   && (ready_internal ? (pins_spread && all_room) : rest_movable);

  // quad_ready drives only its pin; a copy serves the logic
  always_ff @(posedge clk) begin
    if (rst) begin
      quad_ready <= 1'b0;
      ready_internal <= 1'b0;
    end else begin
      quad_ready <= ready_next;
      ready_internal <= ready_next;
    end
  end

  // status for the clock gates and the busy flag
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_pending[s] = head_valid[s] || found[s] || row_holding[s];
    end
  end

  assign slice_take = take;
  assign holding = (port_valid != '0) || (head_valid != '0) || (row_holding != '0);

  // checks
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) take[s] |-> slice_on[s]);
  end
  assert property (@(posedge clk) rst |=> !quad_ready);
  assert property (@(posedge clk) disable iff (rst) capture |-> ((port_valid & ~moved) == '0));

endmodule
