// Small FIFO whose head is a register, for the top's pin-side queues
module zc_port_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2,
  localparam int COUNT_W = $clog2(DEPTH + 1)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  input  logic               pop,
  output logic               out_valid,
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

  always_ff @(posedge clk) begin
    if (from_ring) begin
      out_data <= ring[read_ptr];
    end else if (head_load && push) begin
      out_data <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (ring_push) begin
      ring[write_ptr] <= push_data;
    end
  end

  assert property (@(posedge clk) disable iff (rst) !(push && !pop && count == COUNT_W'(DEPTH)));
  assert property (@(posedge clk) disable iff (rst) pop |-> out_valid);

endmodule
