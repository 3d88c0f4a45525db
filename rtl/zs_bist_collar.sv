// SRAM with its BIST collar: test access mux, read comparator and sticky fail flag
module zs_bist_collar
  import zc_pkg::*;
#(
  parameter int ADDR_W = 7
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // functional port
  input  logic                   read_enable,
  input  logic [ADDR_W-1:0]      read_addr,
  output logic [63:0]            read_data,
  input  logic                   write_enable,
  input  logic [ADDR_W-1:0]      write_addr,
  input  logic [63:0]            write_data,
  input  logic [63:0]            write_mask,

  // test port
  input  logic                   bist_clk,
  input  logic                   bist_active,
  input  logic                   bist_write,
  input  logic                   bist_read,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic                   bist_fail
);

  // A 64-word SRAM sees the upper half of the BIST address space as no access.
  logic in_range;

  if (ADDR_W < BIST_ADDR_W) begin : g_short
    assign in_range = bist_addr[BIST_ADDR_W-1:ADDR_W] == '0;
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // access mux
  logic              sram_read_enable;
  logic [ADDR_W-1:0] sram_read_addr;
  logic              sram_write_enable;
  logic [ADDR_W-1:0] sram_write_addr;
  logic [63:0]       sram_write_data;
  logic [63:0]       sram_write_mask;

  always_comb begin
    if (bist_active) begin
      sram_read_enable = bist_read && in_range;
      sram_read_addr = bist_addr[ADDR_W-1:0];
      sram_write_enable = bist_write && in_range;
      sram_write_addr = bist_addr[ADDR_W-1:0];
      sram_write_data = {64{bist_data}};
      sram_write_mask = {64{1'b1}};
    end else begin
      sram_read_enable = read_enable;
      sram_read_addr = read_addr;
      sram_write_enable = write_enable;
      sram_write_addr = write_addr;
      sram_write_data = write_data;
      sram_write_mask = write_mask;
    end
  end

  // The macro's clock pins are the largest loads of the clock tree, so the
  // macro is clocked only in cycles that read or write it. Read data holds
  // between reads either way.
  logic sram_clk;

  zc_clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_read_enable || sram_write_enable),
    .test_enable (scan_en),
    .gated_clk   (sram_clk)
  );

  if (ADDR_W == 7) begin : g_depth_bank
    zc_sram_128x64 u_sram (
      .clk          (sram_clk),
      .read_enable  (sram_read_enable),
      .read_addr    (sram_read_addr),
      .read_data    (read_data),
      .write_enable (sram_write_enable),
      .write_addr   (sram_write_addr),
      .write_data   (sram_write_data),
      .write_mask   (sram_write_mask)
    );
  end else begin : g_rob_payload
    zc_sram_64x64 u_sram (
      .clk          (sram_clk),
      .read_enable  (sram_read_enable),
      .read_addr    (sram_read_addr),
      .read_data    (read_data),
      .write_enable (sram_write_enable),
      .write_addr   (sram_write_addr),
      .write_data   (sram_write_data),
      .write_mask   (sram_write_mask)
    );
  end

  // compare one cycle after the read
  logic check;
  logic expected;

  always_ff @(posedge bist_clk) begin
    if (rst) begin
      check <= 1'b0;
    end else begin
      check <= bist_active && bist_read && in_range;
    end
  end

  always_ff @(posedge bist_clk) begin
    if (bist_read) begin
      expected <= bist_data;
    end
  end

  always_ff @(posedge bist_clk) begin
    if (rst || bist_clear) begin
      bist_fail <= 1'b0;
    end else if (check && (read_data != {64{expected}})) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
