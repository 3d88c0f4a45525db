// Two-entry link stage with a registered ready, so that a link keeps one transfer a clock
module zc_link_stage #(
  parameter int WIDTH = 8,
  parameter bit PIN_COPY = 1'b0,
  // The ready counts a transfer in whenever it is high, so that in_valid stays off it.
  parameter bit READY_COUNTS_IN = 1'b0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,

  // upstream; a transfer also needs in_allow (the sender's clock edge, its reset)
  input  logic             in_valid,
  output logic             in_ready,
  input  logic             in_allow,
  input  logic [WIDTH-1:0] in_data,
  // in_ready rises only while this holds, one cycle ahead
  input  logic             ready_allow,

  // downstream
  output logic             out_valid,
  output logic             out_pin_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,

  output logic             take,
  output logic             give,
  output logic             holding
);

  logic [1:0] count;

  assign take = in_valid && in_ready && in_allow;
  assign give = out_valid && out_ready;
  assign holding = out_valid;

  zc_port_fifo #(
    .WIDTH    (WIDTH),
    .DEPTH    (2),
    .PIN_COPY (PIN_COPY)
  ) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .push      (take),
    .push_data (in_data),
    .pop       (give),
    .out_valid (out_valid),
    .pin_valid (out_pin_valid),
    .out_data  (out_data),
    .count     (count)
  );

  // Ready for the next cycle leaves room for one more transfer whatever happens
  // downstream, which is what lets the ready come from a flop. A ready high now means
  // at most one entry is taken, and a give always leaves room. Counting a transfer in
  // whenever the ready is high keeps the sender's valid, from across the die or from
  // a slice, off the ready; a stream that moves on every cycle still keeps one entry,
  // but a stall downstream then costs the sender a cycle more.
  logic room_if_hold;

  if (READY_COUNTS_IN) begin : g_counted
    assign room_if_hold = (count == 2'd0) || ((count == 2'd1) && !in_ready);
  end else begin : g_seen
    assign room_if_hold = (count == 2'd0) || ((count == 2'd1) && !take);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_allow && (give || room_if_hold);
    end
  end

endmodule
