// Quad distributor: a beat of up to eight quads enters the port register, moves into
// one of two queue slots, and a selector per slice sends the oldest unsent quad of the
// two slots that the slice owns into that slice's row register, one per clock. A slot
// frees when all its quads are sent. A quad leaves its row register only at an edge
// that the slice's clock gate lets through.
module zc_distributor
  import zc_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst,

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
  // the top's clock runs at the next edge
  input  logic                             top_enable_next,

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

  // owner of a quad: s = {ty[0], tx[1:0]} XOR {tx[2], ty[2:1]}
  function automatic logic [2:0] owner(input logic [4:2] x, input logic [4:2] y);
    return {y[2] ^ x[4], x[3] ^ y[4], x[2] ^ y[3]};
  endfunction

  // port register
  logic [LANES-1:0]  port_valid;
  quad_t [LANES-1:0] port_quad;
  logic              port_full;
  logic              capture;
  logic              move;

  assign port_full = port_valid != '0;
  assign capture = quad_ready && (quad_valid != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= '0;
    end else if (capture) begin
      port_valid <= quad_valid;
    end else if (move) begin
      port_valid <= '0;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_port_lane
    always_ff @(posedge clk) begin
      if (capture && quad_valid[l]) begin
        port_quad[l] <= '{
          x:        quad_x[l*COORD_W +: COORD_W],
          y:        quad_y[l*COORD_W +: COORD_W],
          depth:    quad_depth[l*DEPTH_W +: DEPTH_W],
          coverage: quad_coverage[l*COV_W +: COV_W],
          tag:      quad_tag[l*TAG_W +: TAG_W]
        };
      end
    end
  end

  // queue slots; unsent marks the quads still to go
  logic [1:0][LANES-1:0]  unsent;
  quad_t [1:0][LANES-1:0] slot_quad;
  logic                   older;
  logic [1:0]             slot_free;
  logic                   target;

  assign slot_free[0] = unsent[0] == '0;
  assign slot_free[1] = unsent[1] == '0;
  assign move = port_full && (slot_free != 2'b00);
  assign target = !slot_free[0];

  for (genvar k = 0; k < 2; k++) begin : g_slot
    for (genvar l = 0; l < LANES; l++) begin : g_lane
      always_ff @(posedge clk) begin
        if (move && (target == 1'(k)) && port_valid[l]) begin
          slot_quad[k][l] <= port_quad[l];
        end
      end
    end
  end

  // selectors: candidates of the older slot come first, lane 0 first within a slot
  logic [1:0][LANES-1:0][2:0]            slot_owner;
  logic [NUM_SLICES-1:0][1:0][LANES-1:0] pick;
  logic [NUM_SLICES-1:0]                 found;
  logic [NUM_SLICES-1:0]                 send;
  logic [NUM_SLICES-1:0]                 take;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      for (int l = 0; l < LANES; l++) begin
        slot_owner[k][l] = owner(slot_quad[k][l].x[4:2], slot_quad[k][l].y[4:2]);
      end
    end
  end

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      logic [2*LANES-1:0] ordered;
      logic [2*LANES-1:0] first;

      for (int l = 0; l < LANES; l++) begin
        ordered[l] = unsent[older][l] && (slot_owner[older][l] == 3'(s));
        ordered[LANES + l] = unsent[!older][l] && (slot_owner[!older][l] == 3'(s));
      end
      first = ordered & (~ordered + 1'b1);
      found[s] = ordered != '0;
      pick[s][older] = first[LANES-1:0];
      pick[s][!older] = first[2*LANES-1:LANES];
    end
  end

  // a row register is free when empty or when its quad leaves at this edge
  assign take = slice_valid & slice_ready & slice_on & ~slice_in_reset;
  assign send = found & (~slice_valid | take);

  // sent quads leave their slot
  logic [1:0][LANES-1:0] sent;
  logic [1:0][LANES-1:0] unsent_next;

  always_comb begin
    sent = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (send[s]) begin
        sent = sent | pick[s];
      end
    end
    for (int k = 0; k < 2; k++) begin
      if (move && (target == 1'(k))) begin
        unsent_next[k] = port_valid;
      end else begin
        unsent_next[k] = unsent[k] & ~sent[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unsent <= '0;
      older <= 1'b0;
    end else begin
      unsent <= unsent_next;
      if (move) begin
        older <= (unsent_next[!target] != '0) ? !target : target;
      end else if (unsent_next[older] == '0) begin
        older <= !older;
      end
    end
  end

  // row registers
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_row
    quad_t chosen;

    always_comb begin
      chosen = '0;
      for (int k = 0; k < 2; k++) begin
        for (int l = 0; l < LANES; l++) begin
          chosen = chosen | (slot_quad[k][l] & {QUAD_W{pick[s][k][l]}});
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        slice_valid[s] <= 1'b0;
      end else if (send[s]) begin
        slice_valid[s] <= 1'b1;
      end else if (take[s]) begin
        slice_valid[s] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (send[s]) begin
        slice_quad[s] <= chosen;
      end
    end
  end

  // The source may present a beat whenever quad_ready is high, so ready promises that
  // the port register is free at the next edge or moves on then. It also falls before
  // the top's clock gate closes, so no beat is offered to a stopped clock.
  logic port_full_next;
  logic slot_free_next;

  assign port_full_next = quad_ready || (port_full && !move);
  assign slot_free_next = (unsent_next[0] == '0) || (unsent_next[1] == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      quad_ready <= 1'b0;
    end else begin
      quad_ready <= accept_enable && top_enable_next && (!port_full_next || slot_free_next);
    end
  end

  // status for the clock gates and the busy flag
  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      slice_pending[s] = slice_valid[s] || found[s];
    end
  end

  assign slice_take = take;
  assign holding = port_full || (unsent != '0) || (slice_valid != '0);

  // checks
  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_check
    assert property (@(posedge clk) disable iff (rst) take[s] |-> slice_on[s]);
    assert property (@(posedge clk) disable iff (rst) send[s] |-> $onehot(pick[s]));
  end
  assert property (@(posedge clk) rst |=> !quad_ready);
  assert property (@(posedge clk) disable iff (rst) capture |-> (!port_full || move));

endmodule
