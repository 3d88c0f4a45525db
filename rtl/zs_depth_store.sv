// Depth banks and the depth pipeline of the slice, READ to WRITE
//
// A quad (qx, qy) of the tile in slot s uses banks qx and qx + 4 at row
// s * 4 + qy; a memory beat uses the four banks of one half. Eviction reads
// take each half that the quad in READ leaves free, and a fill beat the write
// ports of a half that the quad in WRITE leaves free.
// Reads issued up to three cycles behind a write to the same position see the
// merged pixels of that write through forwarding, so ordered quads can issue
// back to back.
module zs_depth_store
  import zc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  input  logic [2:0]               func,
  input  logic                     write_enable,

  // quad in READ
  input  logic                     read_valid,
  input  logic [5:0]               read_entry,
  input  logic [4:0]               read_slot,
  input  logic [3:0]               read_index,
  input  logic [GROUP_W-1:0]       read_group,

  // payload from the reorder buffer in DATA
  input  logic [DEPTH_W-1:0]       payload_depth,
  input  logic [COV_W-1:0]         payload_coverage,
  input  logic [TAG_W-1:0]         payload_tag,

  // eviction reads, one beat in each half of the banks
  input  logic [1:0]               evict_request,
  input  logic [4:0]               evict_slot,
  input  logic [1:0][1:0]          evict_row,
  output logic [1:0]               evict_grant,
  output logic [1:0][LINE_W-1:0]   evict_data,

  // fill writes, a beat offered in each half, at most one taken
  input  logic [1:0]               fill_request,
  input  logic [1:0][4:0]          fill_slot,
  input  logic [1:0][1:0]          fill_row,
  input  logic                     fill_older,
  input  logic [LINE_W-1:0]        fill_data,
  output logic [1:0]               fill_grant,

  // quad in WRITE
  output logic                     write_valid,
  output logic [5:0]               write_entry,
  output logic [GROUP_W-1:0]       write_group,
  output logic [3:0]               write_index,
  output logic [4:0]               write_slot,
  output logic                     write_dirty,
  output logic [TAG_W-1:0]         write_tag,
  output logic [COV_W-1:0]         write_pass,

  // memory BIST
  input  logic                     bist_clk,
  input  logic                     bist_active,
  input  logic                     bist_write,
  input  logic                     bist_read,
  input  logic [BIST_ADDR_W-1:0]   bist_addr,
  input  logic                     bist_data,
  input  logic                     bist_clear,
  output logic [7:0]               bist_fail
);

  localparam int BANKS = 8;

  typedef logic [3:0][31:0] pixels_t;

  // stage registers
  logic          data_valid;
  logic [5:0]    data_entry;
  logic [4:0]    data_slot;
  logic [3:0]    data_index;
  logic [GROUP_W-1:0]    data_group;

  logic          test_valid;
  logic [5:0]    test_entry;
  logic [4:0]    test_slot;
  logic [3:0]    test_index;
  logic [GROUP_W-1:0]    test_group;
  pixels_t       test_new;
  pixels_t       test_old;
  logic [COV_W-1:0] test_coverage;
  logic [TAG_W-1:0] test_tag;
  logic          test_forward;

  logic          write_stage_valid;
  logic [5:0]    write_stage_entry;
  logic [4:0]    write_stage_slot;
  logic [3:0]    write_stage_index;
  logic [GROUP_W-1:0]    write_stage_group;
  pixels_t       write_stage_new;
  logic [3:0]    write_stage_pixels;
  logic [3:0]    write_stage_pass;
  logic [TAG_W-1:0] write_stage_tag;

  logic          written_valid;
  logic [8:0]    written_location;
  pixels_t       written_new;
  logic [3:0]    written_pixels;

  // banks
  logic [BANKS-1:0]        bank_read_enable;
  logic [BANKS-1:0][6:0]   bank_read_addr;
  logic [BANKS-1:0][63:0]  bank_read_data;
  logic [BANKS-1:0]        bank_write_enable;
  logic [BANKS-1:0][6:0]   bank_write_addr;
  logic [BANKS-1:0][63:0]  bank_write_data;
  logic [BANKS-1:0][63:0]  bank_write_mask;

  // READ: the quad's two banks, an eviction beat in each half that the quad leaves free
  logic read_half;

  assign read_half = read_index[1];

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      evict_grant[h] = evict_request[h] && !bist_active && !(read_valid && read_half == 1'(h));
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic quad_bank;
      logic evict_bank;
      quad_bank = read_valid && (b % 4) == 32'(read_index[1:0]);
      evict_bank = evict_grant[(b / 2) % 2];
      bank_read_enable[b] = (quad_bank || evict_bank) && !bist_active;
      bank_read_addr[b] = evict_bank ? {evict_slot, evict_row[(b / 2) % 2]} : {read_slot, read_index[3:2]};
    end
  end

  // eviction data, the cycle after the read
  assign evict_data[0] = {bank_read_data[5], bank_read_data[4], bank_read_data[1], bank_read_data[0]};
  assign evict_data[1] = {bank_read_data[7], bank_read_data[6], bank_read_data[3], bank_read_data[2]};

  // READ to DATA
  always_ff @(posedge clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= read_valid;
    end
  end

  logic data_clk;

  zc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_entry <= read_entry;
    data_slot <= read_slot;
    data_index <= read_index;
    data_group <= read_group;
  end

  // DATA: old pixels, with the writes of the quads two and three ahead merged in
  pixels_t data_old;
  pixels_t data_merged;
  logic [8:0] data_location;
  logic [8:0] write_stage_location;
  logic forward_written;
  logic forward_write;

  assign data_location = {data_slot, data_index};
  assign write_stage_location = {write_stage_slot, write_stage_index};
  assign forward_written = written_valid && written_location == data_location;
  assign forward_write = write_stage_valid && write_stage_location == data_location;

  always_comb begin
    logic [63:0] upper;
    logic [63:0] lower;
    upper = bank_read_data[data_index[1:0]];
    lower = bank_read_data[4 + data_index[1:0]];
    data_old = {lower, upper};
    for (int p = 0; p < 4; p++) begin
      data_merged[p] = data_old[p];
      if (forward_written && written_pixels[p]) begin
        data_merged[p] = written_new[p];
      end
      if (forward_write && write_stage_pixels[p]) begin
        data_merged[p] = write_stage_new[p];
      end
    end
  end

  // DATA to TEST
  logic test_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= data_valid;
    end
  end

  zc_clock_gate u_test_gate (
    .clk         (clk),
    .enable      (data_valid),
    .test_enable (scan_en),
    .gated_clk   (test_clk)
  );

  always_ff @(posedge test_clk) begin
    test_entry <= data_entry;
    test_slot <= data_slot;
    test_index <= data_index;
    test_group <= data_group;
    test_new <= payload_depth;
    test_old <= data_merged;
    test_coverage <= payload_coverage;
    test_tag <= payload_tag;
    test_forward <= test_valid && {test_slot, test_index} == data_location;
  end

  // TEST: the write of the quad one ahead, then the compare
  pixels_t test_merged;
  logic [3:0] test_pass;
  logic [3:0] test_pixels;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      test_merged[p] = (test_forward && write_stage_pixels[p]) ? write_stage_new[p] : test_old[p];
    end
  end

  zs_depth_test u_test (
    .new_depth    (test_new),
    .old_depth    (test_merged),
    .coverage     (test_coverage),
    .func         (func),
    .write_enable (write_enable),
    .pass         (test_pass),
    .write_pixels (test_pixels)
  );

  // TEST to WRITE
  logic write_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_stage_valid <= 1'b0;
    end else begin
      write_stage_valid <= test_valid;
    end
  end

  zc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (test_valid),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_stage_entry <= test_entry;
    write_stage_slot <= test_slot;
    write_stage_index <= test_index;
    write_stage_group <= test_group;
    write_stage_new <= test_new;
    write_stage_pixels <= test_pixels;
    write_stage_pass <= test_pass;
    write_stage_tag <= test_tag;
  end

  // WRITE: masked quad write, or a fill beat in the other half
  logic write_half;
  logic write_any;

  assign write_half = write_stage_index[1];
  assign write_any = write_stage_valid && (|write_stage_pixels);

  // A fill beat takes a half that the quad in WRITE leaves free, whether or not
  // that quad writes a pixel, so the choice starts from flops and not from the
  // compare. With both halves free, the older beat goes first.
  logic [1:0] fill_free;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      fill_free[h] = fill_request[h] && !bist_active && !(write_stage_valid && write_half == 1'(h));
    end
    fill_grant[1] = fill_free[1] && (!fill_free[0] || fill_older);
    fill_grant[0] = fill_free[0] && !fill_grant[1];
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic fill_bank;
      logic quad_bank;
      logic [1:0] quad_pixels;
      fill_bank = fill_grant[(b / 2) % 2];
      quad_bank = write_stage_valid && (b % 4) == 32'(write_stage_index[1:0]);
      quad_pixels = (b < 4) ? write_stage_pixels[1:0] : write_stage_pixels[3:2];
      if (fill_bank) begin
        bank_write_enable[b] = !bist_active;
        bank_write_addr[b] = {fill_slot[(b / 2) % 2], fill_row[(b / 2) % 2]};
        bank_write_data[b] = fill_data[64 * (2 * (b / 4) + (b % 2)) +: 64];
        bank_write_mask[b] = '1;
      end else begin
        bank_write_enable[b] = quad_bank && (|quad_pixels) && !bist_active;
        bank_write_addr[b] = {write_stage_slot, write_stage_index[3:2]};
        bank_write_data[b] = (b < 4) ? {write_stage_new[1], write_stage_new[0]} : {write_stage_new[3], write_stage_new[2]};
        bank_write_mask[b] = {{32{quad_pixels[1]}}, {32{quad_pixels[0]}}};
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    zs_bist_collar #(
      .ADDR_W (7)
    ) u_collar (
      .clk          (clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .read_enable  (bank_read_enable[b]),
      .read_addr    (bank_read_addr[b]),
      .read_data    (bank_read_data[b]),
      .write_enable (bank_write_enable[b]),
      .write_addr   (bank_write_addr[b]),
      .write_data   (bank_write_data[b]),
      .write_mask   (bank_write_mask[b]),
      .bist_clk     (bist_clk),
      .bist_active  (bist_active),
      .bist_write   (bist_write),
      .bist_read    (bist_read),
      .bist_addr    (bist_addr),
      .bist_data    (bist_data),
      .bist_clear   (bist_clear),
      .bist_fail    (bist_fail[b])
    );
  end

  // WRITE to WRITTEN, kept for forwarding
  logic written_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= write_stage_valid;
    end
  end

  zc_clock_gate u_written_gate (
    .clk         (clk),
    .enable      (write_stage_valid),
    .test_enable (scan_en),
    .gated_clk   (written_clk)
  );

  always_ff @(posedge written_clk) begin
    written_location <= write_stage_location;
    written_new <= write_stage_new;
    written_pixels <= write_stage_pixels;
  end

  // quad in WRITE
  assign write_valid = write_stage_valid;
  assign write_entry = write_stage_entry;
  assign write_group = write_stage_group;
  assign write_index = write_stage_index;
  assign write_slot = write_stage_slot;
  assign write_dirty = write_any;
  assign write_tag = write_stage_tag;
  assign write_pass = write_stage_pass;

  // SRAM enables only in cycles that use the data
  for (genvar b = 0; b < BANKS; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst)
      bank_read_enable[b] |=> (data_valid && (b % 4) == 32'(data_index[1:0])) || $past(evict_grant[(b / 2) % 2]));
    assert property (@(posedge clk) disable iff (rst)
      bank_write_enable[b] |-> (bank_write_mask[b] != '0));
  end

endmodule
