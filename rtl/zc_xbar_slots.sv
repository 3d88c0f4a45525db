// Slot generator of one L2 port's request bus, at the bus's far end. Each slot that
// enters the bus carries a grant, chosen round-robin among the slices that report a
// head waiting for this port. A read gets one plain grant, and the slice gets no other
// until that grant's slot has passed its row. A write opens a burst of eight reserved
// slots in a row, the first one marked; a slice keeps its burst's beats coming on
// consecutive cycles, so each of them carries a beat. The slice then waits for its
// row's report of the eighth beat before it is granted again.
module zc_xbar_slots
  import zc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  // the bus holds at the next edge
  input  logic                        hold_next,
  input  logic                        enable,

  // per slice: head waiting for this port, head is a write, a plain grant passed, the
  // burst's eighth beat went
  input  logic [NUM_SLICES-1:0][3:0]  report,

  output logic [5:0]                  grant,
  output logic [NUM_SLICES-1:0]       claims,
  output logic                        busy
);

  typedef struct packed {
    logic       valid;
    logic [2:0] slice;
    logic       reserved;
    logic       first;
  } grant_t;

  logic [NUM_SLICES-1:0] waiting;
  logic [NUM_SLICES-1:0] writing;
  logic [NUM_SLICES-1:0] passed;
  logic [NUM_SLICES-1:0] done;

  always_comb begin
    for (int s = 0; s < NUM_SLICES; s++) begin
      waiting[s] = report[s][3];
      writing[s] = report[s][2];
      passed[s] = report[s][1];
      done[s] = report[s][0];
    end
  end

  // the hold at this edge, from a flop of its own
  logic hold;

  always_ff @(posedge clk) begin
    if (rst) begin
      hold <= 1'b0;
    end else begin
      hold <= hold_next;
    end
  end

  // grants in flight, bursts whose eighth beat is not yet reported, the burst in issue
  logic [NUM_SLICES-1:0] outstanding;
  logic [NUM_SLICES-1:0] outstanding_now;
  logic [NUM_SLICES-1:0] bursting;
  logic [NUM_SLICES-1:0] bursting_now;
  logic                  locked;
  logic [2:0]            lock_slice;
  logic [2:0]            lock_left;
  logic [2:0]            pointer;

  assign outstanding_now = outstanding & ~passed;
  assign bursting_now = bursting & ~done;

  // round-robin from the slice after the last winner
  logic [NUM_SLICES-1:0] eligible;
  logic [NUM_SLICES-1:0] winner;
  logic                  granted;
  logic [2:0]            winner_slice;

  assign eligible = (enable && !locked) ? (waiting & ~outstanding_now & ~bursting_now) : '0;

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

  grant_t next_grant;

  always_comb begin
    next_grant = '0;
    if (locked) begin
      next_grant = '{valid: 1'b1, slice: lock_slice, reserved: 1'b1, first: 1'b0};
    end else if (granted) begin
      next_grant = '{valid: 1'b1, slice: winner_slice, reserved: writing[winner_slice], first: writing[winner_slice]};
    end
  end

  // Reports count in every cycle; a new grant leaves only when the bus moves.
  always_ff @(posedge clk) begin
    if (rst) begin
      grant <= '0;
      outstanding <= '0;
      bursting <= '0;
      locked <= 1'b0;
      lock_slice <= '0;
      lock_left <= '0;
      pointer <= '0;
    end else begin
      outstanding <= outstanding_now;
      bursting <= bursting_now;
      if (!hold) begin
        grant <= next_grant;
        if (locked) begin
          lock_left <= lock_left - 3'd1;
          if (lock_left == 3'd1) begin
            locked <= 1'b0;
          end
        end else if (granted) begin
          pointer <= winner_slice + 3'd1;
          if (writing[winner_slice]) begin
            locked <= 1'b1;
            lock_slice <= winner_slice;
            lock_left <= 3'(BEATS_PER_TILE - 1);
            bursting[winner_slice] <= 1'b1;
          end else begin
            outstanding[winner_slice] <= 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    claims = '0;
    if (grant[5]) begin
      claims[grant[4:2]] = 1'b1;
    end
  end

  assign busy = (outstanding != '0) || (bursting != '0) || locked || grant[5];

  assert property (@(posedge clk) disable iff (rst) (passed & ~outstanding) == '0);
  assert property (@(posedge clk) disable iff (rst) (done & ~bursting) == '0);

endmodule
