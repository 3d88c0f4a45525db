// Quad port driver: presents queued beats on the eight lanes and reports each transfer
module zc_quad_driver
  import zc_pkg::*;
  import zc_stimulus::*;
  import zc_scoreboard::*;
(
  input  logic                          clk,
  input  logic                          in_reset,
  input  longint unsigned               cycle,
  output logic [NUM_SLICES-1:0]         quad_valid,
  input  logic                          quad_ready,
  output logic [NUM_SLICES*COORD_W-1:0] quad_x,
  output logic [NUM_SLICES*COORD_W-1:0] quad_y,
  output logic [NUM_SLICES*DEPTH_W-1:0] quad_depth,
  output logic [NUM_SLICES*COV_W-1:0]   quad_coverage,
  output logic [NUM_SLICES*TAG_W-1:0]   quad_tag
);

  beat_t beats[$];
  beat_t current;
  bit    presenting;
  bit    taken;

  longint unsigned beats_taken;
  longint unsigned quads_taken;
  longint unsigned stalled_cycles;

  initial begin
    presenting = 1'b0;
    taken = 1'b0;
    beats_taken = 0;
    quads_taken = 0;
    stalled_cycles = 0;
    quad_valid = '0;
    quad_x = '0;
    quad_y = '0;
    quad_depth = '0;
    quad_coverage = '0;
    quad_tag = '0;
  end

  task automatic push(beat_t beat);
    beats.push_back(beat);
  endtask

  function automatic bit idle();
    return beats.size() == 0 && !presenting;
  endfunction

  function automatic void discard();
    beats.delete();
    presenting = 1'b0;
    taken = 1'b0;
  endfunction

  function automatic bit tags_free(beat_t beat);
    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      if (beat.valid[lane] && sb.tag_busy(beat.quad[lane])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Inputs change on the falling edge. A transfer decided here happens at the next
  // rising edge, where the block samples the same quad_valid and quad_ready.
  always @(negedge clk) begin
    if (taken) begin
      presenting = 1'b0;
      taken = 1'b0;
    end
    if (presenting && current.valid == '0) begin
      presenting = 1'b0;
    end
    if (!presenting && beats.size() > 0) begin
      if (beats[0].valid == '0 || tags_free(beats[0])) begin
        current = beats.pop_front();
        presenting = 1'b1;
      end
    end

    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      quad_valid[lane] <= presenting && current.valid[lane];
      quad_x[COORD_W*lane +: COORD_W] <= current.quad[lane].x;
      quad_y[COORD_W*lane +: COORD_W] <= current.quad[lane].y;
      quad_depth[DEPTH_W*lane +: DEPTH_W] <= current.quad[lane].depth;
      quad_coverage[COV_W*lane +: COV_W] <= current.quad[lane].coverage;
      quad_tag[TAG_W*lane +: TAG_W] <= current.quad[lane].tag;
    end

    if (presenting && current.valid != '0) begin
      if (quad_ready === 1'b1 && !in_reset) begin
        taken = 1'b1;
        beats_taken++;
        for (int lane = 0; lane < NUM_SLICES; lane++) begin
          if (current.valid[lane]) begin
            sb.accept(current.quad[lane], cycle + 1, current.timed[lane], current.by_rule[lane]);
            quads_taken++;
          end
        end
      end
      else begin
        stalled_cycles++;
      end
    end
  end

endmodule
