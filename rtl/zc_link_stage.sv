// Two-entry link stage with a registered ready, so that a link keeps one transfer a clock
module zc_link_stage #(
  parameter int WIDTH = 8,
  parameter bit PIN_COPY = 1'b0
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
  logic [1:0] count_next;

  assign take = in_valid && in_ready && in_allow;
  assign give = out_valid && out_ready;
  assign count_next = count + 2'(take) - 2'(give);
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
  // downstream, which is what lets the ready come from a flop.
  always_ff @(posedge clk) begin
    if (rst) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= ready_allow && (count_next != 2'd2);
    end
  end

endmodule
