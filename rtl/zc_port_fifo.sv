// Small FIFO whose head is a register, for the top's queues; every entry has its own clock gate
module zc_port_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  parameter bit PIN_COPY = 1'b0,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               out_valid,
  output logic               pin_valid,
  output logic [WIDTH-1:0]   out_data,
  output logic [COUNT_W-1:0] count
);

  // Entries behind the head form a ring. A push into an empty FIFO, or into one
  // whose head leaves with nothing behind it, goes straight to the head.
  localparam int RING = DEPTH - 1;
  localparam int PTR_W = (RING > 1) ? $clog2(RING) : 1;

  logic [RING-1:0][WIDTH-1:0] ring;
  logic [PTR_W-1:0]           read_ptr;
  logic [PTR_W-1:0]           write_ptr;
  logic [COUNT_W-1:0]         ring_count;
  logic                       head_load;
  logic                       from_ring;
  logic                       ring_push;

  assign ring_count = count - COUNT_W'(out_valid);
  assign head_load = !out_valid || pop;
  assign from_ring = head_load && (ring_count != '0);
  assign ring_push = push && !(head_load && (ring_count == '0));

  function automatic logic [PTR_W-1:0] next_ptr(input logic [PTR_W-1:0] ptr);
    if (RING == 1 || int'(ptr) == RING - 1) begin
      return '0;
    end
    return ptr + PTR_W'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      count <= '0;
      read_ptr <= '0;
      write_ptr <= '0;
    end else begin
      if (head_load) begin
        out_valid <= from_ring || push;
      end
      count <= count + COUNT_W'(push) - COUNT_W'(pop);
      if (from_ring) begin
        read_ptr <= next_ptr(read_ptr);
      end
      if (ring_push) begin
        write_ptr <= next_ptr(write_ptr);
      end
    end
  end

  // A queue that drives pins gets a copy of the head's valid with no other load.
  if (PIN_COPY) begin : g_pin_copy
    always_ff @(posedge clk) begin
      if (rst) begin
        pin_valid <= 1'b0;
      end else if (head_load) begin
        pin_valid <= from_ring || push;
      end
    end
  end else begin : g_no_copy
    assign pin_valid = out_valid;
  end

  // head
  logic head_clk;

  zc_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (from_ring || (head_load && push)),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  // The data choice looks only at the ring, so a pop that comes from a pin reaches
  // the head's clock gate alone and not every data bit.
  always_ff @(posedge head_clk) begin
    out_data <= (ring_count != '0) ? ring[read_ptr] : push_data;
  end

  // ring entries
  for (genvar i = 0; i < RING; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry;

    zc_clock_gate u_gate (
      .clk         (clk),
      .enable      (ring_push && (int'(write_ptr) == i)),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= push_data;
    end

    assign ring[i] = entry;
  end

  assert property (@(posedge clk) disable iff (rst) !(push && !pop && count == COUNT_W'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst) pop |-> out_valid);

endmodule
