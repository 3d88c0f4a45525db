// Result port: ready with random backpressure, every transfer checked by the scoreboard
module zc_result_monitor
  import zc_pkg::*;
  import zc_scoreboard::*;
(
  input  logic                        clk,
  input  logic                        in_reset,
  input  longint unsigned             cycle,
  input  logic [NUM_SLICES-1:0]       result_valid,
  output logic [NUM_SLICES-1:0]       result_ready,
  input  logic [NUM_SLICES*TAG_W-1:0] result_tag,
  input  logic [NUM_SLICES*COV_W-1:0] result_mask
);

  // percentage of cycles with ready low, and lanes held not ready, set by the test
  int unsigned           stall_pct;
  logic [NUM_SLICES-1:0] hold;

  longint unsigned transfers;

  initial begin
    stall_pct = 0;
    hold = '0;
    transfers = 0;
    result_ready = '0;
  end

  always @(negedge clk) begin
    logic [NUM_SLICES-1:0] ready;
    for (int s = 0; s < NUM_SLICES; s++) begin
      ready[s] = $urandom_range(99) >= stall_pct && !hold[s];
    end
    result_ready <= ready;

    if (!in_reset) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (result_valid[s] === 1'b1 && ready[s]) begin
          sb.result(s, result_tag[TAG_W*s +: TAG_W], result_mask[COV_W*s +: COV_W], cycle + 1);
          transfers++;
        end
        else if (result_valid[s] !== 1'b0 && result_valid[s] !== 1'b1) begin
          sb.fail($sformatf("result_valid[%0d] is unknown", s));
        end
      end
    end
  end

endmodule
