// Root clock gates of the top's logic and of each slice, with their enable flops
module zc_clock_ctrl
  import zc_pkg::*;
(
  input  logic                  clk,
  input  logic                  test_mode,
  input  logic                  top_enable_next,
  input  logic [NUM_SLICES-1:0] slice_enable_next,
  output logic                  top_clk,
  output logic [NUM_SLICES-1:0] slice_clk,
  output logic [NUM_SLICES-1:0] slice_on,
  output logic [NUM_SLICES-1:0] slice_was_on
);

  // Each gate's enable is one flop on the ungated clock beside the gate, with no logic
  // after it, because the gate sits at almost no insertion delay. A copy of each slice
  // flop tells the top's logic which edges the slice will see, and a delayed copy
  // whether the slice saw the last one.
  logic                  top_enable;
  logic [NUM_SLICES-1:0] slice_enable;

  always_ff @(posedge clk) begin
    top_enable <= top_enable_next;
    slice_enable <= slice_enable_next;
    slice_on <= slice_enable_next;
    slice_was_on <= slice_on;
  end

  zc_clock_gate u_top_gate (
    .clk         (clk),
    .enable      (top_enable),
    .test_enable (test_mode),
    .gated_clk   (top_clk)
  );

  for (genvar s = 0; s < NUM_SLICES; s++) begin : g_slice
    zc_clock_gate u_gate (
      .clk         (clk),
      .enable      (slice_enable[s]),
      .test_enable (test_mode),
      .gated_clk   (slice_clk[s])
    );
  end

endmodule
