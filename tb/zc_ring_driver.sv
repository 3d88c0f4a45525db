// Register ring driver: one packet per ring cycle at most, answers matched in ring order
module zc_ring_driver
  import zc_pkg::*;
  import zc_scoreboard::*;
  import zc_ring_master::*;
(
  input  logic              ring_clk,
  input  logic              ring_rst_n,
  output logic              ring_in_valid,
  output logic [RING_W-1:0] ring_in_data,
  input  logic              ring_out_valid,
  input  logic [RING_W-1:0] ring_out_data
);

  longint unsigned ring_cycle;
  int unsigned     timeout_cycles;

  // +trace prints every packet
  bit              trace;

  // nothing on ring_out is judged before the ring reset has acted
  bit              armed;

  initial begin
    armed = 1'b0;
    trace = $test$plusargs("trace");
    ring_cycle = 0;
    timeout_cycles = 40;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  end

  task automatic wait_answer(int unsigned ticket, output logic [31:0] data);
    while (!master.answered(ticket)) begin
      @(negedge ring_clk);
    end
    data = master.take(ticket);
  endtask

  task automatic write(logic [3:0] node, logic [RING_ADDR_W-1:0] addr, logic [31:0] data);
    logic [31:0] echo;
    wait_answer(master.post(node, 1'b1, addr, data), echo);
  endtask

  task automatic read(logic [3:0] node, logic [RING_ADDR_W-1:0] addr, output logic [31:0] data);
    wait_answer(master.post(node, 1'b0, addr, '0), data);
  endtask

  task automatic drain();
    while (!master.idle()) begin
      @(negedge ring_clk);
    end
  endtask

  always @(negedge ring_clk) begin
    string problem;
    ring_cycle++;
    if (!ring_rst_n) begin
      armed = 1'b1;
    end

    if (armed && ring_rst_n && ring_out_valid === 1'b1) begin
      if (trace) begin
        $display("%0.3f ns ring_out %012h", $realtime, ring_out_data);
      end
      problem = master.receive(ring_out_data, ring_cycle);
      if (problem != "") begin
        sb.fail(problem);
      end
    end
    else if (armed && ring_rst_n && ring_out_valid !== 1'b0) begin
      sb.fail("ring_out_valid is unknown");
    end

    if (master.in_flight.size() > 0 && ring_cycle - master.in_flight[0].sent > timeout_cycles) begin
      if (!master.in_flight[0].optional) begin
        sb.fail($sformatf("ring request %012h had no answer after %0d ring cycles",
                          master.in_flight[0].request, timeout_cycles));
      end
      master.mark_lost();
    end

    if (master.to_send.size() > 0 && ring_rst_n) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= master.send(ring_cycle);
      if (trace) begin
        $display("%0.3f ns ring_in %012h", $realtime, master.in_flight[master.in_flight.size() - 1].request);
      end
    end
    else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
  end

endmodule
