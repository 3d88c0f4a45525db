// Reorder buffer of the slice
//
// Quads wait here from GROUP until they pass WRITE. The payload (depths,
// coverage, tag) sits in three 64x64 SRAMs, written in GROUP into the entry
// chosen a cycle ahead; group, quad index, owned pixels
// and the late-list link sit in flops. A quad that misses its own SELECT cycle
// joins its group's late list, which issues strictly in arrival order, and a
// newer quad of the same group and position takes over the pixels it covers.
module zs_rob
  import zc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // free entry for the quad in GROUP, registered
  input  logic                     group_valid,
  output logic [5:0]               free_entry,
  output logic                     rob_available,
  output logic                     rob_empty,

  // payload of the quad in GROUP
  input  logic [DEPTH_W-1:0]       group_depth,
  input  logic [COV_W-1:0]         group_coverage,
  input  logic [TAG_W-1:0]         group_tag,

  // quad in ROB
  input  logic                     write_valid,
  input  logic [5:0]               write_entry,
  input  logic [GROUP_W-1:0]       write_group,
  input  logic [3:0]               write_index,
  input  logic [COV_W-1:0]         write_coverage,

  // late lists; list_active covers every cycle in which they can change
  input  logic                     list_active,
  input  logic                     enqueue_valid,
  input  logic [5:0]               enqueue_entry,
  input  logic [GROUP_W-1:0]       enqueue_group,
  input  logic                     dequeue_valid,
  input  logic [GROUP_W-1:0]       dequeue_group,
  output logic [NUM_GROUPS-1:0]    late_waiting,
  output logic [NUM_GROUPS-1:0][5:0] late_head,
  output logic [5:0]               late_next,
  output logic                     late_last,

  // quad index of an entry
  input  logic [5:0]               lookup_entry,
  output logic [3:0]               lookup_index,

  // payload read in READ, data in DATA
  input  logic                     read_valid,
  input  logic [5:0]               read_entry,
  output logic [DEPTH_W-1:0]       read_depth,
  output logic [COV_W-1:0]         read_coverage,
  output logic [TAG_W-1:0]         read_tag,

  // completion in WRITE
  input  logic                     complete_valid,
  input  logic [5:0]               complete_entry,
  input  logic [GROUP_W-1:0]       complete_group,
  input  logic [3:0]               complete_index,
  output logic [COV_W-1:0]         complete_owned,

  // memory BIST
  input  logic                     bist_clk,
  input  logic                     bist_active,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [BIST_ADDR_W-1:0]   bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic [2:0]               bist_fail
);

  localparam int COUNT_W = $clog2(ROB_ENTRIES) + 1;

  logic [ROB_ENTRIES-1:0]        valid;
  logic [ROB_ENTRIES-1:0][GROUP_W-1:0]   group;
  logic [ROB_ENTRIES-1:0][3:0]   index;
  logic [ROB_ENTRIES-1:0][3:0]   owned;
  logic [ROB_ENTRIES-1:0][5:0]   next;

  // free entry, chosen a cycle ahead
  logic [ROB_ENTRIES-1:0] write_onehot;
  logic [ROB_ENTRIES-1:0] free_onehot;
  logic [ROB_ENTRIES-1:0] free_first;
  logic [5:0]             free_entry_next;

  always_comb begin
    write_onehot = '0;
    free_onehot = '0;
    write_onehot[write_entry] = write_valid;
    free_onehot[free_entry] = group_valid;
  end

  zs_first_one #(
    .WIDTH (ROB_ENTRIES)
  ) u_free (
    .vector (~(valid | write_onehot | free_onehot)),
    .first  (free_first)
  );

  always_comb begin
    free_entry_next = '0;
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      free_entry_next |= free_first[e] ? 6'(e) : 6'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_entry <= '0;
    end else begin
      free_entry <= free_entry_next;
    end
  end

  // occupancy for admission
  logic [COUNT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
    end else if (group_valid || complete_valid) begin
      count <= count + COUNT_W'(group_valid) - COUNT_W'(complete_valid);
    end
  end

  assign rob_available = (count <= COUNT_W'(ROB_ENTRIES - 4));
  assign rob_empty = (count == '0);

  // Unit gate in front of the list and entry gates. The free part of the clock
  // tree then reaches one gate here instead of some two hundred spread over the
  // unit. Its enable covers every enable behind it and starts from flops.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = rst || write_valid || complete_valid || list_active;

  zc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // late lists
  logic [NUM_GROUPS-1:0]      waiting;
  logic [NUM_GROUPS-1:0][5:0] head;
  logic [NUM_GROUPS-1:0][5:0] tail;
  logic [5:0]                 dequeue_head;
  logic [5:0]                 dequeue_next;
  logic                       dequeue_last;
  logic [5:0]                 enqueue_tail;
  logic                       enqueue_append;

  assign dequeue_head = head[dequeue_group];
  assign dequeue_next = next[dequeue_head];
  assign dequeue_last = (dequeue_head == tail[dequeue_group]);
  assign enqueue_tail = tail[enqueue_group];
  assign enqueue_append = waiting[enqueue_group] && !(dequeue_valid && dequeue_group == enqueue_group && dequeue_last);

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_list
    logic enqueue_here;
    logic dequeue_here;
    logic enable;
    logic gated_clk;

    assign enqueue_here = enqueue_valid && enqueue_group == GROUP_W'(g);
    assign dequeue_here = dequeue_valid && dequeue_group == GROUP_W'(g);
    assign enable = rst || enqueue_here || dequeue_here;

    zc_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic       waiting_q;
    logic [5:0] head_q;
    logic [5:0] tail_q;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        waiting_q <= 1'b0;
      end else if (enqueue_here) begin
        waiting_q <= 1'b1;
      end else if (dequeue_here && dequeue_last) begin
        waiting_q <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (enqueue_here) begin
        tail_q <= enqueue_entry;
      end
      if (enqueue_here && !enqueue_append) begin
        head_q <= enqueue_entry;
      end else if (dequeue_here && !dequeue_last) begin
        head_q <= dequeue_next;
      end
    end

    assign waiting[g] = waiting_q;
    assign head[g] = head_q;
    assign tail[g] = tail_q;
  end

  assign late_waiting = waiting;
  assign late_head = head;
  assign late_next = dequeue_next;
  assign late_last = dequeue_last;

  // pixels taken over by the quad in ROB
  logic [ROB_ENTRIES-1:0] takeover;

  always_comb begin
    for (int e = 0; e < ROB_ENTRIES; e++) begin
      takeover[e] = write_valid && valid[e] && group[e] == write_group && index[e] == write_index;
    end
  end

  // completion, with the takeover of this cycle applied
  logic [ROB_ENTRIES-1:0] complete_onehot;
  logic                   complete_takeover;

  always_comb begin
    complete_onehot = '0;
    complete_onehot[complete_entry] = complete_valid;
  end

  assign complete_takeover = write_valid && complete_group == write_group && complete_index == write_index;
  assign complete_owned = owned[complete_entry] & ~(complete_takeover ? write_coverage : 4'b0000);

  // entries
  for (genvar e = 0; e < ROB_ENTRIES; e++) begin : g_entry
    logic link_here;
    logic enable;
    logic gated_clk;
    logic write_clk;
    logic link_clk;

    assign link_here = enqueue_valid && enqueue_append && enqueue_tail == 6'(e);
    assign enable = rst || write_onehot[e] || takeover[e] || complete_onehot[e];

    zc_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    zc_clock_gate u_write_gate (
      .clk         (unit_clk),
      .enable      (write_onehot[e]),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    zc_clock_gate u_link_gate (
      .clk         (unit_clk),
      .enable      (link_here),
      .test_enable (scan_en),
      .gated_clk   (link_clk)
    );

    logic       valid_q;
    logic [GROUP_W-1:0] group_q;
    logic [3:0] index_q;
    logic [3:0] owned_q;
    logic [5:0] next_q;

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
      end else if (write_onehot[e]) begin
        valid_q <= 1'b1;
      end else if (complete_onehot[e]) begin
        valid_q <= 1'b0;
      end
    end

    always_ff @(posedge gated_clk) begin
      if (write_onehot[e]) begin
        owned_q <= write_coverage;
      end else if (takeover[e]) begin
        owned_q <= owned_q & ~write_coverage;
      end
    end

    always_ff @(posedge write_clk) begin
      group_q <= write_group;
      index_q <= write_index;
    end

    always_ff @(posedge link_clk) begin
      next_q <= enqueue_entry;
    end

    assign valid[e] = valid_q;
    assign group[e] = group_q;
    assign index[e] = index_q;
    assign owned[e] = owned_q;
    assign next[e] = next_q;
  end

  assign lookup_index = index[lookup_entry];

  // payload
  logic [2:0][63:0] payload_in;
  logic [2:0][63:0] payload_out;
  logic [2:0][63:0] payload_mask;

  assign payload_in[0] = group_depth[63:0];
  assign payload_in[1] = group_depth[127:64];
  assign payload_in[2] = {{(64 - COV_W - TAG_W){1'b0}}, group_coverage, group_tag};
  assign payload_mask[0] = '1;
  assign payload_mask[1] = '1;
  assign payload_mask[2] = {{(64 - COV_W - TAG_W){1'b0}}, {(COV_W + TAG_W){1'b1}}};

  for (genvar m = 0; m < 3; m++) begin : g_payload
    zs_bist_collar #(
      .ADDR_W (6)
    ) u_collar (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .read_enable  (read_valid && !bist_active),
      .read_addr    (read_entry),
      .read_data    (payload_out[m]),
      .write_enable (group_valid && !bist_active),
      .write_addr   (free_entry),
      .write_data   (payload_in[m]),
      .write_mask   (payload_mask[m]),
      .bist_clk     (bist_clk),
      .bist_active  (bist_active),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[m])
    );
  end

  assign read_depth = {payload_out[1], payload_out[0]};
  assign read_coverage = payload_out[2][TAG_W +: COV_W];
  assign read_tag = payload_out[2][TAG_W-1:0];

  // the unit gate is open whenever a gate behind it is
  assert property (@(posedge clk) (enqueue_valid || dequeue_valid) |-> list_active);

endmodule
