// Reset synchronizer: asynchronous assertion, release on the second clock edge
module zc_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // scan test drives the reset from the pin
  assign rst = test_mode ? !rst_n : !stage[1];

endmodule
