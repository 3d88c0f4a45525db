// Result path: a three-entry queue per lane between the slice link and the pins
module zc_results
  import zc_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        test_mode,
  input  logic                        top_enable_next,

  // slice links
  input  logic [NUM_SLICES-1:0]       slice_valid,
  output logic [NUM_SLICES-1:0]       slice_ready,
  input  logic [NUM_SLICES*TAG_W-1:0] slice_tag,
  input  logic [NUM_SLICES*COV_W-1:0] slice_mask,
  input  logic [NUM_SLICES-1:0]       slice_on,
  input  logic [NUM_SLICES-1:0]       slice_in_reset,

  // result pins
  output logic [NUM_SLICES-1:0]       result_valid,
  input  logic [NUM_SLICES-1:0]       result_ready,
  output logic [NUM_SLICES*TAG_W-1:0] result_tag,
  output logic [NUM_SLICES*COV_W-1:0] result_mask,

  // status
  output logic [NUM_SLICES-1:0]       slice_take,
  output logic                        holding
);

  localparam int WIDTH = TAG_W + COV_W;
  localparam int DEPTH = 3;

  logic [NUM_SLICES-1:0] lane_busy;

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_lane
    logic       take;
    logic       head_valid;
    logic [1:0] count;

    assign take = slice_valid[s] && slice_ready[s] && slice_on[s] && !slice_in_reset[s];

    // The ready promises room at the next edge without looking at result_ready, so
    // the pin only reaches the queue's head beside it. Three entries keep one result
    // a clock flowing.
    always_ff @(posedge clk) begin
      if (rst) begin
        slice_ready[s] <= 1'b0;
      end else begin
        slice_ready[s] <= top_enable_next && (count + 2'(take) < 2'(DEPTH));
      end
    end

    zc_port_fifo #(
      .WIDTH    (WIDTH),
      .DEPTH    (DEPTH),
      .PIN_COPY (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .push      (take),
      .push_data ({slice_tag[s*TAG_W +: TAG_W], slice_mask[s*COV_W +: COV_W]}),
      .pop       (head_valid && result_ready[s]),
      .out_valid (head_valid),
      .pin_valid (result_valid[s]),
      .out_data  ({result_tag[s*TAG_W +: TAG_W], result_mask[s*COV_W +: COV_W]}),
      .count     (count)
    );

    assign slice_take[s] = take;
    assign lane_busy[s] = count != '0;
  end

  assign holding = lane_busy != '0;

endmodule
