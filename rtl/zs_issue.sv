// Issue select of the slice (SELECT)
//
// The quad in SELECT issues on time when its group is resident, the result
// path has a credit, and it is no hazard or its group has no late quad; any
// other quad joins its group's late list. A cycle without an on-time quad goes
// to the late candidate, a list head chosen round robin a cycle ahead, unless a
// memory beat has asked for a bubble. Work that waits THRESHOLD cycles asks for
// one, and the slice makes it by holding quad_ready low for a cycle.
module zs_issue
  import zc_pkg::*;
#(
  parameter int THRESHOLD = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // quad in SELECT
  input  logic                     select_valid,
  input  logic [5:0]               select_entry,
  input  logic [GROUP_W-1:0]       select_group,
  input  logic [3:0]               select_index,
  input  logic                     select_hazard,

  // groups
  input  logic [NUM_GROUPS-1:0]    group_resident,
  input  logic [NUM_GROUPS-1:0][4:0] group_slot,
  input  logic                     probe_hit,
  input  logic [NUM_GROUPS-1:0]    probe_group,
  input  logic [4:0]               probe_slot,

  // late lists
  input  logic [NUM_GROUPS-1:0]    late_waiting,
  input  logic [NUM_GROUPS-1:0][5:0] late_head,
  input  logic [5:0]               late_next,
  input  logic                     late_last,
  output logic                     enqueue_valid,
  output logic [5:0]               enqueue_entry,
  output logic [GROUP_W-1:0]       enqueue_group,
  output logic                     dequeue_valid,
  output logic [GROUP_W-1:0]       dequeue_group,
  output logic [5:0]               lookup_entry,
  input  logic [3:0]               lookup_index,

  // result credits
  input  logic                     result_returned,

  // work that needs bubbles
  input  logic                     evict_waiting,
  input  logic                     fill_waiting,
  input  logic                     probe_waiting,

  // quad in READ, registered
  output logic                     read_valid,
  output logic [5:0]               read_entry,
  output logic [4:0]               read_slot,
  output logic [3:0]               read_index,
  output logic [GROUP_W-1:0]       read_group,

  output logic                     on_time,
  output logic                     bubble_request,
  output logic                     pending,
  output logic                     list_active
);

  localparam int CREDITS = 8;
  localparam int CREDIT_W = $clog2(CREDITS + 1);

  // result credits
  logic [CREDIT_W-1:0] credits;
  logic                credit_ok;
  logic                issue;

  assign credit_ok = (credits != '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= CREDIT_W'(CREDITS);
    end else if (issue || result_returned) begin
      credits <= credits - CREDIT_W'(issue) + CREDIT_W'(result_returned);
    end
  end

  // late candidate, chosen a cycle ahead
  logic                  candidate_valid;
  logic [GROUP_W-1:0]    candidate_group;
  logic [5:0]            candidate_entry;
  logic [NUM_GROUPS-1:0] candidate_last;
  logic [NUM_GROUPS-1:0] candidate_onehot;
  logic [NUM_GROUPS-1:0] candidate_request;
  logic [NUM_GROUPS-1:0] candidate_other;
  logic [NUM_GROUPS-1:0] grant_any;
  logic [NUM_GROUPS-1:0] grant_other;

  always_comb begin
    candidate_onehot = '0;
    candidate_onehot[candidate_group] = candidate_valid;
  end

  // the next candidate is chosen twice, with and without the current one's group,
  // and the issue of the current candidate picks between them at the end; with no
  // other group waiting, the issued quad's successor in its list follows it
  assign candidate_request = late_waiting & group_resident;
  assign candidate_other = candidate_request & ~candidate_onehot;

  zs_round_robin #(
    .WIDTH (NUM_GROUPS)
  ) u_arbiter_any (
    .request (candidate_request),
    .last    (candidate_last),
    .grant   (grant_any)
  );

  zs_round_robin #(
    .WIDTH (NUM_GROUPS)
  ) u_arbiter_other (
    .request (candidate_other),
    .last    (candidate_last),
    .grant   (grant_other)
  );

  logic [GROUP_W-1:0] group_any;
  logic [GROUP_W-1:0] group_other;
  logic [5:0] entry_any;
  logic [5:0] entry_other;
  logic       next_valid;
  logic [GROUP_W-1:0] candidate_group_next;
  logic [5:0] candidate_entry_next;

  always_comb begin
    group_any = '0;
    group_other = '0;
    entry_any = '0;
    entry_other = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      group_any |= grant_any[g] ? GROUP_W'(g) : '0;
      group_other |= grant_other[g] ? GROUP_W'(g) : '0;
      entry_any |= grant_any[g] ? late_head[g] : 6'd0;
      entry_other |= grant_other[g] ? late_head[g] : 6'd0;
    end
  end

  logic follow;

  assign follow = !(|candidate_other) && !late_last;
  assign next_valid = dequeue_valid ? ((|candidate_other) || follow) : (|candidate_request);
  assign candidate_group_next = (dequeue_valid && !follow) ? group_other : (dequeue_valid ? candidate_group : group_any);
  assign candidate_entry_next = (dequeue_valid && !follow) ? entry_other : (dequeue_valid ? late_next : entry_any);

  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
      candidate_last <= '0;
      candidate_last[NUM_GROUPS-1] <= 1'b1;
    end else begin
      candidate_valid <= next_valid;
      if (dequeue_valid) begin
        candidate_last <= '0;
        candidate_last[dequeue_group] <= 1'b1;
      end
    end
  end

  logic candidate_clk;

  zc_clock_gate u_candidate_gate (
    .clk         (clk),
    .enable      (next_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  always_ff @(posedge candidate_clk) begin
    candidate_group <= candidate_group_next;
    candidate_entry <= candidate_entry_next;
  end

  // bubble requests
  logic [3:0] waiting;
  logic [3:0] asked;
  logic       memory_urgent;
  logic       late_waiting_now;

  assign waiting = {probe_waiting, fill_waiting, evict_waiting, late_waiting_now};

  for (genvar c = 0; c < 4; c++) begin : g_class
    logic [$clog2(THRESHOLD)-1:0] count;

    assign asked[c] = waiting[c] && count == $clog2(THRESHOLD)'(THRESHOLD - 1);

    always_ff @(posedge clk) begin
      if (rst || !waiting[c]) begin
        count <= '0;
      end else begin
        count <= count + 1'b1;
      end
    end
  end

  // a memory beat that asked for a bubble keeps late quads out of bubbles until it goes
  logic evict_urgent;
  logic fill_urgent;

  always_ff @(posedge clk) begin
    if (rst) begin
      evict_urgent <= 1'b0;
      fill_urgent <= 1'b0;
    end else begin
      evict_urgent <= evict_waiting && (evict_urgent || asked[1]);
      fill_urgent <= fill_waiting && (fill_urgent || asked[2]);
    end
  end

  assign memory_urgent = evict_urgent || fill_urgent;
  assign bubble_request = |asked;

  // select
  logic       resident_now;
  logic [4:0] slot_now;
  logic       late_issue;
  logic       probe_this;

  assign probe_this = probe_hit && probe_group[select_group];
  assign resident_now = group_resident[select_group] || probe_this;
  assign slot_now = probe_this ? probe_slot : group_slot[select_group];
  assign on_time = select_valid && resident_now && (!select_hazard || !late_waiting[select_group]) && credit_ok;
  assign late_issue = !on_time && candidate_valid && credit_ok && !memory_urgent;
  assign issue = on_time || late_issue;
  assign late_waiting_now = candidate_valid && !late_issue;

  assign enqueue_valid = select_valid && !on_time;
  assign enqueue_entry = select_entry;
  assign enqueue_group = select_group;
  assign dequeue_valid = late_issue;
  assign dequeue_group = candidate_group;
  assign lookup_entry = candidate_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  logic read_clk;

  zc_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= on_time ? select_entry : candidate_entry;
    read_slot <= on_time ? slot_now : group_slot[candidate_group];
    read_index <= on_time ? select_index : lookup_index;
    read_group <= on_time ? select_group : candidate_group;
  end

  assign pending = (credits != CREDIT_W'(CREDITS)) || candidate_valid;

  // the late lists change only with a quad in SELECT or a candidate waiting
  assign list_active = select_valid || candidate_valid;

endmodule
