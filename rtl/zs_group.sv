// Tile groups of the slice
//
// Each quad from ADDR is matched in one cycle against every open group by its
// local tile key, tested against that group's pending bitmap and joined to it,
// or opens the first free group, so that the next quad already sees this one.
// A bitmap bit stays set while the newest quad that covered that pixel is
// waiting or in flight: a completing quad clears only the pixels it still owns.
// A group closes in a cycle in which it is empty and no quad joins it.
module zs_group
  import zc_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // quad from ADDR
  input  logic                   addr_valid,
  input  logic [KEY_W-1:0]       addr_key,
  input  logic [3:0]             addr_index,
  input  logic [COV_W-1:0]       addr_coverage,
  input  logic [TILE_ADDR_W-1:0] addr_tile,

  // GROUP result, registered
  output logic                   join_valid,
  output logic [NUM_GROUPS-1:0]  join_group,
  output logic                   join_new,
  output logic                   join_hazard,

  // completion of a quad at WRITE
  input  logic                   complete_valid,
  input  logic [NUM_GROUPS-1:0]  complete_group,
  input  logic [3:0]             complete_index,
  input  logic [COV_W-1:0]       complete_owned,

  // probe results
  input  logic                   probe_fire,
  input  logic [NUM_GROUPS-1:0]  probe_group,
  input  logic                   probe_done,
  input  logic [NUM_GROUPS-1:0]  probe_done_group,
  input  logic                   probe_hit,
  input  logic [4:0]             probe_slot,

  // fill finished
  input  logic                   fill_done,
  input  logic [NUM_GROUPS-1:0]  fill_done_group,

  // probe retry candidate, registered
  output logic                   retry_valid,
  output logic [NUM_GROUPS-1:0]  retry_group,
  output logic [2:0]             retry_set,
  output logic [TILE_ADDR_W-1:0] retry_tile,

  // group state
  output logic [NUM_GROUPS-1:0]  group_resident,
  output logic [NUM_GROUPS-1:0][4:0] group_slot,
  output logic                   groups_available,
  output logic                   groups_empty,
  output logic                   close_valid,
  output logic [4:0]             close_slot
);

  localparam int COUNT_W = $clog2(ROB_ENTRIES) + 1;

  logic [NUM_GROUPS-1:0]                  valid;
  logic [NUM_GROUPS-1:0][KEY_W-1:0]       key;
  logic [NUM_GROUPS-1:0][63:0]            bitmap;
  logic [NUM_GROUPS-1:0][COUNT_W-1:0]     count;
  logic [NUM_GROUPS-1:0]                  probe_needed;
  logic [NUM_GROUPS-1:0]                  resident;
  logic [NUM_GROUPS-1:0][4:0]             slot;
  logic [NUM_GROUPS-1:0][TILE_ADDR_W-1:0] tile;

  // match and hazard
  logic [NUM_GROUPS-1:0] match;
  logic [NUM_GROUPS-1:0] overlap;
  logic                  match_any;
  logic                  hazard;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      match[g] = valid[g] && (key[g] == addr_key);
      overlap[g] = |(bitmap[g][addr_index*4 +: 4] & addr_coverage);
    end
  end

  assign match_any = |match;
  assign hazard = |(match & overlap);

  // join or open
  logic [NUM_GROUPS-1:0] free_first;
  logic [NUM_GROUPS-1:0] free_first_next;
  logic                  open_new;
  logic [NUM_GROUPS-1:0] allocate;
  logic [NUM_GROUPS-1:0] join_now;
  logic [NUM_GROUPS-1:0] empty;
  logic [NUM_GROUPS-1:0] close;

  assign open_new = addr_valid && !match_any;
  assign allocate = open_new ? free_first : '0;
  assign join_now = addr_valid ? (match | allocate) : '0;

  always_comb begin
    for (int g = 0; g < NUM_GROUPS; g++) begin
      empty[g] = (count[g] == '0);
    end
  end

  assign close = valid & empty & ~join_now;

  // free group for the next cycle
  zs_first_one #(
    .WIDTH (NUM_GROUPS)
  ) u_free (
    .vector (~((valid | allocate) & ~close)),
    .first  (free_first_next)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      free_first <= NUM_GROUPS'(1);
    end else begin
      free_first <= free_first_next;
    end
  end

  // Pixels of this quad and of the completing quad. These are shifts rather than writes
  // to a variable part-select, which a netlist written back as Verilog turns into a
  // select at a negative offset that the simulator reads from bit 0.
  logic [63:0] set_bits;
  logic [63:0] clear_bits;

  assign set_bits = 64'(addr_coverage) << {addr_index, 2'b00};
  assign clear_bits = 64'(complete_owned) << {complete_index, 2'b00};

  // Unit gate in front of the entry and join gates, so that the free clock
  // tree reaches one gate here. Its enable covers theirs and starts from flops.
  logic unit_enable;
  logic unit_clk;

  assign unit_enable = rst || addr_valid || complete_valid || probe_done || fill_done || (|(valid & empty));

  zc_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      (unit_enable),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  // entries
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : g_entry
    logic                   completing;
    logic                   probed;
    logic                   filled;
    logic                   enable;
    logic                   gated_clk;
    logic                   valid_q;
    logic [KEY_W-1:0]       key_q;
    logic [63:0]            bitmap_q;
    logic [COUNT_W-1:0]     count_q;
    logic                   probe_needed_q;
    logic                   resident_q;
    logic [4:0]             slot_q;
    logic [TILE_ADDR_W-1:0] tile_q;

    assign completing = complete_valid && complete_group[g];
    assign probed = probe_done && probe_done_group[g];
    assign filled = fill_done && fill_done_group[g];
    // a wider enable than the update needs, so that it does not wait for the match of all groups
    assign enable = rst || (addr_valid && (match[g] || free_first[g])) || (valid[g] && empty[g]) || completing || probed || filled;

    zc_clock_gate u_gate (
      .clk         (unit_clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (rst) begin
        valid_q <= 1'b0;
        count_q <= '0;
        probe_needed_q <= 1'b0;
        resident_q <= 1'b0;
      end else if (allocate[g]) begin
        valid_q <= 1'b1;
        count_q <= COUNT_W'(1);
        probe_needed_q <= 1'b1;
        resident_q <= 1'b0;
      end else if (close[g]) begin
        valid_q <= 1'b0;
        probe_needed_q <= 1'b0;
        resident_q <= 1'b0;
      end else begin
        if (join_now[g] || completing) begin
          count_q <= count_q + COUNT_W'(join_now[g]) - COUNT_W'(completing);
        end
        if (probed) begin
          probe_needed_q <= 1'b0;
        end
        if ((probed && probe_hit) || filled) begin
          resident_q <= 1'b1;
        end
      end
    end

    // A group is closed only when empty, and an empty group has an empty
    // bitmap, so an allocation needs no clear.
    logic        bitmap_enable;
    logic        bitmap_clk;

    assign bitmap_enable = rst || (addr_valid && (match[g] || free_first[g])) || completing;

    zc_clock_gate u_bitmap_gate (
      .clk         (unit_clk),
      .enable      (bitmap_enable),
      .test_enable (scan_en),
      .gated_clk   (bitmap_clk)
    );

    always_ff @(posedge bitmap_clk) begin
      if (rst) begin
        bitmap_q <= '0;
      end else begin
        bitmap_q <= (bitmap_q & ~(completing ? clear_bits : '0)) | (join_now[g] ? set_bits : '0);
      end
    end

    // The first free group takes every quad's key and tile address; only an
    // allocation makes them count, and until then the group is not valid.
    logic address_clk;

    zc_clock_gate u_address_gate (
      .clk         (unit_clk),
      .enable      (addr_valid && free_first[g]),
      .test_enable (scan_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      key_q <= addr_key;
      tile_q <= addr_tile;
    end

    always_ff @(posedge gated_clk) begin
      if (probed) begin
        slot_q <= probe_slot;
      end
    end

    assign valid[g] = valid_q;
    assign key[g] = key_q;
    assign bitmap[g] = bitmap_q;
    assign count[g] = count_q;
    assign probe_needed[g] = probe_needed_q;
    assign resident[g] = resident_q;
    assign slot[g] = slot_q;
    assign tile[g] = tile_q;
  end

  // GROUP result; join_new implies join_valid, so a new group's probe starts from one flop
  always_ff @(posedge clk) begin
    if (rst) begin
      join_valid <= 1'b0;
      join_new <= 1'b0;
    end else begin
      join_valid <= addr_valid;
      join_new <= open_new;
    end
  end

  logic join_clk;

  zc_clock_gate u_join_gate (
    .clk         (unit_clk),
    .enable      (addr_valid),
    .test_enable (scan_en),
    .gated_clk   (join_clk)
  );

  always_ff @(posedge join_clk) begin
    join_group <= join_now;
    join_hazard <= hazard;
  end

  // open groups, for admission, counted a cycle late
  localparam int OPEN_W = $clog2(NUM_GROUPS) + 1;
  logic [OPEN_W-1:0] open_count;
  logic              closed;

  always_ff @(posedge clk) begin
    if (rst) begin
      closed <= 1'b0;
      open_count <= '0;
    end else begin
      closed <= |close;
      if (join_new || closed) begin
        open_count <= open_count + OPEN_W'(join_new) - OPEN_W'(closed);
      end
    end
  end

  // quad_ready is decided three cycles before the quad it admits reaches GROUP,
  // and open_count lags two cycles, so up to four quads that it has not
  // counted can open groups first; the admitted quad still finds one free.
  assign groups_available = (open_count <= OPEN_W'(NUM_GROUPS - 5));
  assign groups_empty = !(|valid);

  // lock release, registered; at most one group closes per cycle
  logic [4:0] close_slot_next;
  logic [GROUP_W-1:0] close_index;

  always_comb begin
    close_slot_next = '0;
    close_index = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      close_slot_next |= close[g] ? slot[g] : 5'd0;
      close_index |= close[g] ? GROUP_W'(g) : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= |close;
    end
  end

  always_ff @(posedge clk) begin
    if (|close) begin
      close_slot <= close_slot_next;
    end
  end

  // probe retry, round robin over groups that still need a probe
  logic [NUM_GROUPS-1:0]  probe_recent;
  logic [NUM_GROUPS-1:0]  retry_request;
  logic [NUM_GROUPS-1:0]  retry_grant;
  logic [NUM_GROUPS-1:0]  retry_last;
  logic [2:0]             retry_set_next;
  logic [TILE_ADDR_W-1:0] retry_tile_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      probe_recent <= '0;
    end else begin
      probe_recent <= probe_fire ? probe_group : '0;
    end
  end

  assign retry_request = probe_needed & ~probe_recent & ~(probe_fire ? probe_group : '0);

  zs_round_robin #(
    .WIDTH (NUM_GROUPS)
  ) u_retry_arbiter (
    .request (retry_request),
    .last    (retry_last),
    .grant   (retry_grant)
  );

  always_comb begin
    retry_set_next = '0;
    retry_tile_next = '0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      retry_set_next |= retry_grant[g] ? {key[g][KEY_X_W], key[g][1:0]} : 3'b000;
      retry_tile_next |= retry_grant[g] ? tile[g] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      retry_valid <= 1'b0;
      retry_last <= NUM_GROUPS'(1) << (NUM_GROUPS - 1);
    end else begin
      retry_valid <= |retry_request;
      if (|retry_request) begin
        retry_last <= retry_grant;
      end
    end
  end

  logic retry_clk;

  zc_clock_gate u_retry_gate (
    .clk         (clk),
    .enable      (|retry_request),
    .test_enable (scan_en),
    .gated_clk   (retry_clk)
  );

  always_ff @(posedge retry_clk) begin
    retry_group <= retry_grant;
    retry_set <= retry_set_next;
    retry_tile <= retry_tile_next;
  end

  assert property (@(posedge clk) disable iff (rst) (|close) |-> bitmap[close_index] == '0);

  assign group_resident = resident;
  assign group_slot = slot;

endmodule
