// Queue in front of an outgoing valid/ready link, with the output registered
module zs_queue #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  input  logic                       push_valid,
  input  logic [WIDTH-1:0]           push_data,

  output logic                       out_valid,
  output logic [WIDTH-1:0]           out_data,
  input  logic                       out_ready,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int BUFFER = DEPTH - 1;
  localparam int POINTER_W = (BUFFER > 1) ? $clog2(BUFFER) : 1;
  localparam int COUNT_W = $clog2(DEPTH + 1);

  logic [BUFFER-1:0][WIDTH-1:0] buffer;
  logic [POINTER_W-1:0]         read_pointer;
  logic [POINTER_W-1:0]         write_pointer;
  logic [COUNT_W-1:0]           buffered;
  logic                         out_free;
  logic                         out_load;
  logic                         from_buffer;
  logic                         to_buffer;

  assign out_free = !out_valid || out_ready;
  assign from_buffer = out_free && (buffered != '0);
  assign to_buffer = push_valid && !(out_free && (buffered == '0));
  assign out_load = out_free && (from_buffer || push_valid);

  // output register, clocked when it takes an entry or its entry leaves
  logic out_enable;
  logic out_clk;

  assign out_enable = rst || out_load || (out_valid && out_ready);

  zc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_enable),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_load;
    end
  end

  always_ff @(posedge out_clk) begin
    if (from_buffer) begin
      out_data <= buffer[read_pointer];
    end else if (out_load) begin
      out_data <= push_data;
    end
  end

  // buffer
  for (genvar i = 0; i < BUFFER; i++) begin : g_buffer
    logic write_here;
    logic gated_clk;

    assign write_here = to_buffer && write_pointer == POINTER_W'(i);

    zc_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    logic [WIDTH-1:0] entry_q;

    always_ff @(posedge gated_clk) begin
      entry_q <= push_data;
    end

    assign buffer[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      buffered <= '0;
    end else begin
      if (from_buffer) begin
        read_pointer <= (read_pointer == POINTER_W'(BUFFER - 1)) ? '0 : read_pointer + POINTER_W'(1);
      end
      if (to_buffer) begin
        write_pointer <= (write_pointer == POINTER_W'(BUFFER - 1)) ? '0 : write_pointer + POINTER_W'(1);
      end
      if (from_buffer || to_buffer) begin
        buffered <= buffered + COUNT_W'(to_buffer) - COUNT_W'(from_buffer);
      end
    end
  end

  assign count = buffered + COUNT_W'(out_valid);

  // the producer must keep count below DEPTH
  assert property (@(posedge clk) disable iff (rst) push_valid |-> (buffered < COUNT_W'(BUFFER)) || out_free);

endmodule
