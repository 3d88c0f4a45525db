// L2 port model: requests handled in order, fills answered after a latency from the port's store
module zc_l2_port
  import zc_pkg::*;
  import zc_model::*;
  import zc_scoreboard::*;
#(
  parameter int PORT = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_reset,
  input  longint unsigned        cycle,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic                   req_write,
  input  logic [TILE_ADDR_W-1:0] req_addr,
  input  logic [L2_ID_W-1:0]     req_id,
  input  logic [LINE_W-1:0]      req_data,
  output logic                   rsp_valid,
  input  logic                   rsp_ready,
  output logic [L2_ID_W-1:0]     rsp_id,
  output logic [LINE_W-1:0]      rsp_data
);

  typedef struct {
    longint unsigned due;
    tile_addr_t addr;
    logic [L2_ID_W-1:0] id;
    tile_line_t line;
    bit spurious;
  } fill_t;

  // set by the test
  int unsigned latency;
  int unsigned jitter;
  int unsigned req_stall_pct;
  int unsigned rsp_gap_pct;

  // while set, no response beat starts (one already shown stays until taken)
  bit          hold_responses;

  fill_t           fills[$];
  longint unsigned last_due;
  int unsigned     rsp_beat;
  bit              rsp_taken;
  bit              rsp_shown;

  int unsigned        burst_beats;
  tile_addr_t         burst_addr;
  logic [L2_ID_W-1:0] burst_id;
  tile_line_t         burst_line;
  int unsigned        burst_min_ordinal;

  longint unsigned req_beats;
  longint unsigned rsp_beats;
  longint unsigned fills_done;
  longint unsigned last_fill_done;
  longint unsigned fills_dropped;
  longint unsigned bursts_dropped;
  int unsigned     max_owed;

  // +trace prints every transfer on the port
  bit trace;

  initial begin
    trace = $test$plusargs("trace");
    latency = 24;
    jitter = 0;
    req_stall_pct = 0;
    rsp_gap_pct = 0;
    hold_responses = 1'b0;
    last_due = 0;
    rsp_beat = 0;
    rsp_taken = 1'b0;
    rsp_shown = 1'b0;
    burst_beats = 0;
    req_beats = 0;
    rsp_beats = 0;
    fills_done = 0;
    last_fill_done = 0;
    fills_dropped = 0;
    bursts_dropped = 0;
    max_owed = 0;
    req_ready = 1'b0;
    rsp_valid = 1'b0;
    rsp_id = '0;
    rsp_data = '0;
  end

  // a response that no read asked for, which the block must drop and flag
  function automatic void inject(logic [L2_ID_W-1:0] id);
    fill_t fill;
    fill.id = id;
    fill.addr = '0;
    fill.spurious = 1'b1;
    fill.line = '0;
    fill.due = cycle;
    if (fill.due < last_due) begin
      fill.due = last_due;
    end
    last_due = fill.due;
    fills.push_back(fill);
  endfunction

  // the next response to go out is the fill of this tile, and it is due
  function automatic bit fill_ready(tile_addr_t addr);
    return fills.size() > 0 && fills[0].addr == addr && !fills[0].spurious && fills[0].due <= cycle;
  endfunction

  // The L2 belongs to the core reset domain: a partial burst and every fill still owed are
  // abandoned when rst_n falls.
  always @(negedge rst_n) begin
    fills_dropped += fills.size();
    if (burst_beats != 0) begin
      bursts_dropped++;
    end
    fills.delete();
    burst_beats = 0;
    rsp_beat = 0;
    rsp_taken = 1'b0;
    rsp_shown = 1'b0;
    rsp_valid <= 1'b0;
  end

  always @(negedge clk) begin
    logic ready;

    // response beats
    if (rsp_taken) begin
      if (trace) begin
        $display("%0.3f ns L2 port %0d response beat %0d id %0d taken", $realtime, PORT, rsp_beat, fills[0].id);
      end
      rsp_taken = 1'b0;
      rsp_shown = 1'b0;
      rsp_beats++;
      rsp_beat++;
      if (rsp_beat == BEATS_PER_TILE) begin
        rsp_beat = 0;
        if (!fills[0].spurious) begin
          sb.fill_delivered(fills[0].id);
          fills_done++;
          last_fill_done = cycle;
        end
        void'(fills.pop_front());
      end
    end
    // a beat once shown stays until it is taken
    if (rst_n && fills.size() > 0 && fills[0].due <= cycle
        && (rsp_shown || (!hold_responses && $urandom_range(99) >= rsp_gap_pct))) begin
      rsp_shown = 1'b1;
      rsp_valid <= 1'b1;
      rsp_id <= fills[0].id;
      rsp_data <= fills[0].line[LINE_W*rsp_beat +: LINE_W];
      rsp_taken = rsp_ready === 1'b1;
    end
    else begin
      rsp_shown = 1'b0;
      rsp_valid <= 1'b0;
      rsp_id <= '0;
      rsp_data <= '0;
    end

    // requests
    ready = $urandom_range(99) >= req_stall_pct;
    req_ready <= ready;
    if (trace && rsp_valid && !rsp_ready) begin
      $display("%0.3f ns L2 port %0d response beat %0d id %0d waits for l2_rsp_ready", $realtime, PORT, rsp_beat, rsp_id);
    end
    if (req_valid === 1'b1 && ready && !in_reset) begin
      req_beats++;
      if (trace) begin
        $display("%0.3f ns L2 port %0d %s tile %07h id %0d", $realtime, PORT, req_write ? "write" : "read", req_addr, req_id);
      end
      if (req_addr[0] != 1'(PORT)) begin
        sb.fail($sformatf("L2 port %0d got a request for tile %07h, whose address bit 0 selects the other port", PORT, req_addr));
      end
      if (req_write) begin
        if (burst_beats == 0) begin
          burst_addr = req_addr;
          burst_id = req_id;
          burst_min_ordinal = sb.writeback_start(PORT, req_addr, req_id);
        end
        else if (req_addr != burst_addr || req_id != burst_id) begin
          sb.fail($sformatf("L2 port %0d: write beat %0d for tile %07h id %0d inside the burst of tile %07h id %0d",
                            PORT, burst_beats, req_addr, req_id, burst_addr, burst_id));
        end
        burst_line[LINE_W*burst_beats +: LINE_W] = req_data;
        burst_beats++;
        if (burst_beats == BEATS_PER_TILE) begin
          burst_beats = 0;
          sb.l2_store[burst_addr] = burst_line;
          sb.writeback(PORT, burst_addr, burst_id, burst_line, burst_min_ordinal);
        end
      end
      else begin
        fill_t fill;
        if (burst_beats != 0) begin
          sb.fail($sformatf("L2 port %0d: fill request for tile %07h after %0d beats of the burst of tile %07h",
                            PORT, req_addr, burst_beats, burst_addr));
        end
        sb.fill_request(PORT, req_addr, req_id);
        fill.id = req_id;
        fill.addr = req_addr;
        fill.spurious = 1'b0;
        fill.line = sb.l2_read(req_addr);
        fill.due = cycle + 1 + latency + $urandom_range(jitter);
        if (fill.due < last_due) begin
          fill.due = last_due;
        end
        last_due = fill.due;
        fills.push_back(fill);
        if (fills.size() > max_owed) begin
          max_owed = fills.size();
        end
      end
    end
    else if (req_valid !== 1'b0 && req_valid !== 1'b1 && !in_reset && rst_n) begin
      sb.fail($sformatf("l2_req_valid[%0d] is unknown", PORT));
    end
  end

endmodule
