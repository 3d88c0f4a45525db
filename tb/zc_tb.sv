// Ossipee-ZC top-level testbench
module zc_tb;
  import zc_pkg::*;
  import zc_model::*;
  import zc_scoreboard::*;
  import zc_stimulus::*;
  import zc_ring_master::*;

  // register fields
  localparam int GLOBAL_ENABLE = 0;
  localparam int GLOBAL_BUSY = 4;
  localparam int BIST_RUNNING = 0;
  localparam int BIST_DONE = 1;
  localparam int BIST_REFUSED = 2;
  localparam int BIST_FAIL = 3;
  localparam int STATUS_FLUSH_DONE = 0;
  localparam int STATUS_REFUSED = 1;
  localparam int STATUS_DIFFERS = 2;
  localparam int STATUS_DROPPED = 3;
  localparam int STATUS_BUSY = 4;

  // Top stages around a slice on the hit path: quad port register, distributor queue and
  // row register before the slice's quad link, result row and pin stages after it. Row 0
  // (slices 0 and 1) has no row register of its own, its queue head stands in for it.
  localparam int TOP_STAGES = 5;
  localparam int TOP_STAGES_ROW0 = 4;
  localparam int SLICE_HIT_CYCLES = 9;

  // outputs must be idle this many edges after a reset pin falls
  localparam int RESET_SETTLE = 6;

  // resets are held for more than the 16 cycles asked of each domain
  localparam int CORE_RESET_CYCLES = 20;
  localparam int RING_RESET_CYCLES = 18;

  localparam slice_cfg_t CFG_RESET = '{base: '0, pitch: '0, swizzle: SWIZZLE_LINEAR, func: FUNC_LESS, write_enable: 1'b1};

  // clocks and resets
  real             period_ns;
  real             ring_period_ns;
  logic            clk;
  logic            ring_clk;
  logic            rst_n;
  logic            ring_rst_n;
  longint unsigned cycle;
  longint unsigned ring_cycle;
  string           test;
  int unsigned     seed;

  // port wires
  logic [NUM_SLICES-1:0]               quad_valid;
  logic                                quad_ready;
  logic [NUM_SLICES*COORD_W-1:0]       quad_x;
  logic [NUM_SLICES*COORD_W-1:0]       quad_y;
  logic [NUM_SLICES*DEPTH_W-1:0]       quad_depth;
  logic [NUM_SLICES*COV_W-1:0]         quad_coverage;
  logic [NUM_SLICES*TAG_W-1:0]         quad_tag;
  logic [NUM_SLICES-1:0]               result_valid;
  logic [NUM_SLICES-1:0]               result_ready;
  logic [NUM_SLICES*TAG_W-1:0]         result_tag;
  logic [NUM_SLICES*COV_W-1:0]         result_mask;
  logic [NUM_L2_PORTS-1:0]             l2_req_valid;
  logic [NUM_L2_PORTS-1:0]             l2_req_ready;
  logic [NUM_L2_PORTS-1:0]             l2_req_write;
  logic [NUM_L2_PORTS*TILE_ADDR_W-1:0] l2_req_addr;
  logic [NUM_L2_PORTS*L2_ID_W-1:0]     l2_req_id;
  logic [NUM_L2_PORTS*LINE_W-1:0]      l2_req_data;
  logic [NUM_L2_PORTS-1:0]             l2_rsp_valid;
  logic [NUM_L2_PORTS-1:0]             l2_rsp_ready;
  logic [NUM_L2_PORTS*L2_ID_W-1:0]     l2_rsp_id;
  logic [NUM_L2_PORTS*LINE_W-1:0]      l2_rsp_data;
  logic                                ring_in_valid;
  logic [RING_W-1:0]                   ring_in_data;
  logic                                ring_out_valid;
  logic [RING_W-1:0]                   ring_out_data;
  logic [TOP_SCAN_CHAINS-1:0]          scan_out;

  // reset windows seen from the ports
  int unsigned core_low_edges;
  int unsigned ring_low_edges;
  logic        core_quiet;
  logic        ring_quiet;
  logic        core_in_reset;

  quad_source  source;
  bit          bist_running;
  bit          tiles_valid;
  slice_cfg_t  surface;

  zc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_x        (quad_x),
    .quad_y        (quad_y),
    .quad_depth    (quad_depth),
    .quad_coverage (quad_coverage),
    .quad_tag      (quad_tag),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_tag    (result_tag),
    .result_mask   (result_mask),
    .l2_req_valid  (l2_req_valid),
    .l2_req_ready  (l2_req_ready),
    .l2_req_write  (l2_req_write),
    .l2_req_addr   (l2_req_addr),
    .l2_req_id     (l2_req_id),
    .l2_req_data   (l2_req_data),
    .l2_rsp_valid  (l2_rsp_valid),
    .l2_rsp_ready  (l2_rsp_ready),
    .l2_rsp_id     (l2_rsp_id),
    .l2_rsp_data   (l2_rsp_data),
    .ring_in_valid (ring_in_valid),
    .ring_in_data  (ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data (ring_out_data),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // The ports are judged only once the core reset has been applied, because a gate-level
  // run starts every flop and the clock at random values and can show a clock edge at
  // time zero, before the reset pin falls.
  logic core_reset_seen;

  initial core_reset_seen = 1'b0;

  always @(negedge rst_n) begin
    core_reset_seen = 1'b1;
  end

  assign core_in_reset = !rst_n || !core_reset_seen;

  // The design's own assertions judge state that a reset has set, so they are held off
  // until both resets have been low for RESET_SETTLE edges of their clocks. A gate-level
  // run of the synthesized top starts each slice's reset retiming flop at a random value,
  // and the slices' RTL assertions then see a queue that no reset has cleared.
  logic dut_assertions_on;

  initial begin
    dut_assertions_on = 1'b0;
    $assertoff(0, dut);
  end

  always @(negedge clk) begin
    if (!dut_assertions_on && core_quiet && ring_quiet) begin
      dut_assertions_on = 1'b1;
      $asserton(0, dut);
    end
  end

  zc_quad_driver u_quads (
    .clk           (clk),
    .in_reset      (core_in_reset),
    .cycle         (cycle),
    .quad_valid    (quad_valid),
    .quad_ready    (quad_ready),
    .quad_x        (quad_x),
    .quad_y        (quad_y),
    .quad_depth    (quad_depth),
    .quad_coverage (quad_coverage),
    .quad_tag      (quad_tag)
  );

  zc_result_monitor u_results (
    .clk          (clk),
    .in_reset     (core_in_reset),
    .cycle        (cycle),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_tag   (result_tag),
    .result_mask  (result_mask)
  );

  zc_l2_port #(.PORT(0)) u_l2_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_reset  (core_in_reset),
    .cycle     (cycle),
    .req_valid (l2_req_valid[0]),
    .req_ready (l2_req_ready[0]),
    .req_write (l2_req_write[0]),
    .req_addr  (l2_req_addr[0 +: TILE_ADDR_W]),
    .req_id    (l2_req_id[0 +: L2_ID_W]),
    .req_data  (l2_req_data[0 +: LINE_W]),
    .rsp_valid (l2_rsp_valid[0]),
    .rsp_ready (l2_rsp_ready[0]),
    .rsp_id    (l2_rsp_id[0 +: L2_ID_W]),
    .rsp_data  (l2_rsp_data[0 +: LINE_W])
  );

  zc_l2_port #(.PORT(1)) u_l2_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_reset  (core_in_reset),
    .cycle     (cycle),
    .req_valid (l2_req_valid[1]),
    .req_ready (l2_req_ready[1]),
    .req_write (l2_req_write[1]),
    .req_addr  (l2_req_addr[TILE_ADDR_W +: TILE_ADDR_W]),
    .req_id    (l2_req_id[L2_ID_W +: L2_ID_W]),
    .req_data  (l2_req_data[LINE_W +: LINE_W]),
    .rsp_valid (l2_rsp_valid[1]),
    .rsp_ready (l2_rsp_ready[1]),
    .rsp_id    (l2_rsp_id[L2_ID_W +: L2_ID_W]),
    .rsp_data  (l2_rsp_data[LINE_W +: LINE_W])
  );

  zc_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // clocks: ring_clk starts at an odd phase and never lines up with clk
  initial begin
    period_ns = 0.888;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_period_ns = 5.0;
    ring_clk = 1'b0;
    #1.371;
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  initial begin
    cycle = 0;
    ring_cycle = 0;
    core_low_edges = 0;
    ring_low_edges = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
  end

  always @(posedge ring_clk) begin
    ring_cycle <= ring_cycle + 1;
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
  end

  assign core_quiet = !rst_n && core_low_edges >= RESET_SETTLE;
  assign ring_quiet = !ring_rst_n && ring_low_edges >= RESET_SETTLE;

  // no port takes a transfer while its domain is in reset, nor during BIST
  always @(negedge clk) begin
    if (sb != null && core_quiet) begin
      if (quad_ready !== 1'b0) begin
        sb.fail($sformatf("quad_ready is %b while the core domain is in reset", quad_ready));
      end
      if (result_valid !== '0) begin
        sb.fail($sformatf("result_valid is %b while the core domain is in reset", result_valid));
      end
      if (l2_req_valid !== '0) begin
        sb.fail($sformatf("l2_req_valid is %b while the core domain is in reset", l2_req_valid));
      end
      if (l2_rsp_ready !== '0) begin
        sb.fail($sformatf("l2_rsp_ready is %b while the core domain is in reset", l2_rsp_ready));
      end
    end
    if (sb != null && !core_in_reset && (^{quad_ready, l2_rsp_ready}) === 1'bx) begin
      sb.fail($sformatf("quad_ready %b or l2_rsp_ready %b is unknown", quad_ready, l2_rsp_ready));
    end
    if (sb != null && bist_running) begin
      if (quad_ready !== 1'b0) begin
        sb.fail("quad_ready is high during BIST");
      end
      if (l2_req_valid !== '0) begin
        sb.fail("l2_req_valid is high during BIST");
      end
    end
  end

  // No SRAM is enabled in an idle cycle. A cycle is idle when the block holds no quad,
  // no L2 transfer is owed or open, no flush or BIST that the bench started is still
  // under way, and the core domain is out of reset. Ring traffic and configuration
  // copies may run. The models count the accesses of every SRAM, and a count that moves
  // across an edge after an idle cycle fails the run.
  logic [NUM_SLICES-1:0] flushing;
  bit                    bist_started;
  bit                    was_idle;
  longint unsigned       sram_accesses;

  function automatic longint unsigned sram_access_count();
    return fakeregfile_128x64_accesses::count + fakeregfile_64x64_accesses::count;
  endfunction

  function automatic bit block_idle();
    return !core_in_reset && sb.outstanding_total == 0 && u_quads.idle()
           && u_l2_0.fills.size() == 0 && u_l2_1.fills.size() == 0
           && u_l2_0.burst_beats == 0 && u_l2_1.burst_beats == 0
           && flushing == '0 && !bist_started;
  endfunction

  always @(negedge clk) begin
    longint unsigned accesses;
    accesses = sram_access_count();
    if (sb != null && was_idle && accesses != sram_accesses) begin
      sb.fail($sformatf("%0d SRAM accesses at the edge after an idle cycle", accesses - sram_accesses));
    end
    sram_accesses = accesses;
    was_idle = sb != null && block_idle();
  end

  // cycles in which both L2 ports offer a fill beat for one slice
  int unsigned both_ports_one_slice;

  always @(negedge clk) begin
    if (l2_rsp_valid == 2'b11 && l2_rsp_id[L2_ID_W-1:MISS_ID_W] == l2_rsp_id[2*L2_ID_W-1:L2_ID_W+MISS_ID_W]) begin
      both_ports_one_slice++;
    end
  end

  always @(negedge ring_clk) begin
    if (sb != null && ring_quiet && ring_out_valid !== 1'b0) begin
      sb.fail($sformatf("ring_out_valid is %b while the ring domain is in reset", ring_out_valid));
    end
  end

  // helpers

  task automatic step(string what);
    $display("%0.3f ns, cycle %0d: %s", $realtime, cycle, what);
  endtask

  task automatic clocks(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_clocks(int unsigned count);
    repeat (count) @(negedge ring_clk);
  endtask

  // resets move at times unrelated to either clock edge
  task automatic reset_both();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_clocks(RING_RESET_CYCLES);
    #0.613;
    ring_rst_n = 1'b1;
    clocks(3);
    #0.237;
    rst_n = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      sb.model.node[s] = new(CFG_RESET);
    end
    tiles_valid = 1'b0;
    ring_clocks(8);
  endtask

  function automatic logic [31:0] depth_ctrl_value(slice_cfg_t cfg);
    return {28'd0, cfg.write_enable, cfg.func};
  endfunction

  function automatic logic [31:0] depth_ctrl_word(logic [2:0] func, bit write_enable);
    return {28'd0, write_enable, func};
  endfunction

  // STATUS.response_dropped is set only by a stray response, and only in its slice
  logic [NUM_SLICES-1:0] stray_sent;

  task automatic read_status(int unsigned slice, output logic [31:0] status);
    u_ring.read(4'(slice), REG_STATUS, status);
    if (status[STATUS_DROPPED] !== stray_sent[slice]) begin
      sb.fail($sformatf("slice %0d status %08h, response_dropped should read %b", slice, status, stray_sent[slice]));
    end
    stray_sent[slice] = 1'b0;
  endtask

  task automatic read_root(logic [RING_ADDR_W-1:0] addr, output logic [31:0] value);
    u_ring.read(RING_NODE_ROOT, addr, value);
  endtask

  // STATUS of several slices, read in one pass over the ring
  task automatic read_status_of(logic [NUM_SLICES-1:0] slices, output logic [31:0] status[NUM_SLICES]);
    int unsigned ticket[NUM_SLICES];
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (slices[s]) begin
        ticket[s] = master.post(4'(s), 1'b0, REG_STATUS, '0);
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (slices[s]) begin
        u_ring.wait_answer(ticket[s], status[s]);
        if (status[s][STATUS_DROPPED] !== stray_sent[s]) begin
          sb.fail($sformatf("slice %0d status %08h, response_dropped should read %b", s, status[s], stray_sent[s]));
        end
        stray_sent[s] = 1'b0;
      end
    end
  endtask

  // A copy has ended when STATUS.differs is clear (applied) or copy_refused is set. The
  // model's copy follows the slice's, and a refusal must match the model's prediction.
  task automatic finish_copies(logic [NUM_SLICES-1:0] slices);
    logic [31:0]           status[NUM_SLICES];
    logic [NUM_SLICES-1:0] pending;
    bit                    refused;
    pending = slices;
    for (int polls = 0; pending != '0; polls++) begin
      if (polls > 200) begin
        sb.fail($sformatf("configuration copies still pending in slices %b", pending));
        return;
      end
      read_status_of(pending, status);
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (pending[s] && (status[s][STATUS_DIFFERS] === 1'b0 || status[s][STATUS_REFUSED] === 1'b1)) begin
          pending[s] = 1'b0;
          refused = status[s][STATUS_REFUSED] === 1'b1;
          sb.model.node[s].copy(tiles_valid);
          if (refused != sb.model.node[s].refused) begin
            sb.fail($sformatf("slice %0d copy %s, expected it %s", s, refused ? "refused" : "applied",
                              sb.model.node[s].refused ? "refused" : "applied"));
          end
        end
      end
    end
  endtask

  // write every configuration register of every slice, pipelined on the ring
  task automatic configure(slice_cfg_t cfg);
    for (int s = 0; s < NUM_SLICES; s++) begin
      void'(master.post(4'(s), 1'b1, REG_SURF_BASE, 32'(cfg.base)));
      void'(master.post(4'(s), 1'b1, REG_SURF_PITCH, 32'(cfg.pitch)));
      void'(master.post(4'(s), 1'b1, REG_SURF_MODE, 32'(cfg.swizzle)));
      void'(master.post(4'(s), 1'b1, REG_DEPTH_CTRL, depth_ctrl_value(cfg)));
      sb.model.node[s].ring = cfg;
    end
    u_ring.drain();
    finish_copies('1);
    surface = cfg;
  endtask

  task automatic set_depth_ctrl_all(logic [2:0] func, bit write_enable);
    for (int s = 0; s < NUM_SLICES; s++) begin
      sb.model.node[s].ring.func = func;
      sb.model.node[s].ring.write_enable = write_enable;
      void'(master.post(4'(s), 1'b1, REG_DEPTH_CTRL, depth_ctrl_value(sb.model.node[s].ring)));
    end
    u_ring.drain();
    finish_copies('1);
  endtask

  task automatic global_enable(bit on);
    u_ring.write(RING_NODE_ROOT, REG_GLOBAL_CTRL, 32'(on));
  endtask

  // GLOBAL_CTRL.busy falls once the slices and the top hold nothing
  task automatic wait_not_busy(int unsigned polls);
    logic [31:0] value;
    for (int i = 0; i < polls; i++) begin
      read_root(REG_GLOBAL_CTRL, value);
      if (value[GLOBAL_BUSY] === 1'b0) begin
        return;
      end
    end
    sb.fail($sformatf("GLOBAL_CTRL.busy still set after %0d reads (%08h)", polls, value));
  endtask

  task automatic bring_up(slice_cfg_t cfg);
    logic [31:0] value;
    reset_both();
    read_root(REG_GLOBAL_CTRL, value);
    if (value[GLOBAL_ENABLE] !== 1'b1) begin
      sb.fail($sformatf("GLOBAL_CTRL reads %08h after reset, enable should be 1", value));
    end
    configure(cfg);
  endtask

  task automatic wait_drained(int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (!u_quads.idle() || sb.outstanding_total != 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        sb.fail($sformatf("traffic did not drain in %0d cycles: %0d beats queued, %0d results owed",
                          limit, u_quads.beats.size(), sb.outstanding_total));
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (sb.outstanding[s] != 0) begin
            $display("  slice %0d owes %0d results", s, sb.outstanding[s]);
          end
        end
        return;
      end
    end
  endtask

  // flush every slice and wait for each one's done flag
  task automatic flush_all(bit quiet);
    logic [31:0]           status[NUM_SLICES];
    logic [NUM_SLICES-1:0] pending;
    flushing = '1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      void'(master.post(4'(s), 1'b1, REG_COMMAND, 32'h1));
    end
    u_ring.drain();
    pending = '1;
    for (int polls = 0; pending != '0; polls++) begin
      if (polls > 400) begin
        sb.fail($sformatf("flush not done in slices %b", pending));
        return;
      end
      read_status_of(pending, status);
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (status[s][STATUS_FLUSH_DONE] === 1'b1) begin
          pending[s] = 1'b0;
          flushing[s] = 1'b0;
        end
      end
    end
    if (quiet) begin
      wait_not_busy(200);
      tiles_valid = 1'b0;
    end
  endtask

  task automatic check_l2();
    if (u_l2_0.burst_beats != 0 || u_l2_1.burst_beats != 0) begin
      sb.fail("a writeback burst is still open after the flush");
    end
    sb.check_l2();
  endtask

  task automatic flush_and_check();
    wait_drained(30000);
    flush_all(1'b1);
    check_l2();
  endtask

  task automatic set_backpressure(int unsigned result_pct, int unsigned request_pct, int unsigned gap_pct);
    u_results.stall_pct = result_pct;
    u_l2_0.req_stall_pct = request_pct;
    u_l2_1.req_stall_pct = request_pct;
    u_l2_0.rsp_gap_pct = gap_pct;
    u_l2_1.rsp_gap_pct = gap_pct;
  endtask

  task automatic set_latency(int unsigned latency, int unsigned jitter);
    u_l2_0.latency = latency;
    u_l2_1.latency = latency;
    u_l2_0.jitter = jitter;
    u_l2_1.jitter = jitter;
  endtask

  function automatic slice_cfg_t surface_of(logic [1:0] swizzle, tile_addr_t base, logic [9:0] pitch);
    slice_cfg_t cfg;
    cfg = CFG_RESET;
    cfg.base = base;
    cfg.pitch = pitch;
    cfg.swizzle = swizzle;
    return cfg;
  endfunction

  task automatic push_balanced(int unsigned count, bit timed);
    beat_t beat;
    repeat (count) begin
      beat = source.balanced_beat();
      beat.timed = timed ? '1 : '0;
      u_quads.push(beat);
    end
  endtask

  task automatic push_empty(int unsigned count);
    repeat (count) u_quads.push(source.empty_beat());
  endtask

  // completions per 1000 clocks while the queue stays full
  task automatic measure_rate(string figure, int unsigned settle, int unsigned window, output int unsigned rate);
    longint unsigned first;
    clocks(settle);
    first = sb.completed;
    $display("FIGURE %s_start_ns %0d", figure, longint'($realtime));
    clocks(window);
    $display("FIGURE %s_end_ns %0d", figure, longint'($realtime));
    if (u_quads.beats.size() == 0) begin
      sb.fail($sformatf("the %s stream ran dry inside its window", figure));
    end
    rate = int'((sb.completed - first) * 1000 / window);
  endtask

  // warm every sweep tile into its slice, then drain
  task automatic warm_sweep();
    int unsigned beats;
    beats = 0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (source.sweep_tiles[s].size() * 16 > beats) begin
        beats = source.sweep_tiles[s].size() * 16;
      end
    end
    push_balanced(beats, 1'b0);
    wait_drained(20000);
    tiles_valid = 1'b1;
  endtask

  task automatic hit_latency_on();
    sb.latency_on = 1'b1;
  endtask

  // core reset alone, held across the given number of cycles
  task automatic core_reset_begin();
    #0.291;
    rst_n = 1'b0;
    sb.drop_owed();
    sb.drop_fills();
    u_quads.discard();
    sb.adopt_l2();
    tiles_valid = 1'b0;
  endtask

  // each slice applies a fresh copy of its ring registers
  task automatic core_reset_end();
    #0.377;
    rst_n = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      sb.model.node[s].applied = sb.model.node[s].ring;
      sb.model.node[s].refused = 1'b0;
    end
  endtask

  // until every queued ring request has been sent
  task automatic ring_sent();
    while (master.to_send.size() != 0) begin
      @(negedge ring_clk);
    end
  endtask

  // keeps rst_n low until the given number of cycles since it fell
  task automatic hold_core_reset(longint unsigned fell, int unsigned length);
    while (cycle - fell < length) begin
      @(negedge clk);
    end
    if (rst_n !== 1'b0) begin
      sb.fail("rst_n rose before the configuration writes of the reset were answered");
    end
  endtask

  // one beat with a quad for each slice in its first tile of the 8x8-tile block at the origin
  function automatic beat_t first_tiles_beat(int unsigned qx, int unsigned qy);
    tile_xy_t tiles[NUM_SLICES];
    for (int s = 0; s < NUM_SLICES; s++) begin
      tiles[s] = source.tile_in_block(s, 0, 0);
    end
    return beat_at(tiles, qx, qy, 4'b1111);
  endfunction

  // DEPTH_CTRL set to LEQUAL in every slice around a core reset: the writes to slices 4
  // to 7 are sent just before rst_n falls and are still on the ring, those to slices 0 to
  // 3 go 30 cycles into the reset. Every echo is back before rst_n rises. The first beat
  // after the reset, presented while quad_ready is still low, has depths equal to the
  // stored ones, so LESS and LEQUAL give opposite masks.
  task automatic depth_ctrl_around_core_reset();
    longint unsigned fell;
    int unsigned     keep;
    for (int s = 4; s < NUM_SLICES; s++) begin
      sb.model.node[s].ring.func = FUNC_LEQUAL;
      void'(master.post(4'(s), 1'b1, REG_DEPTH_CTRL, depth_ctrl_value(sb.model.node[s].ring)));
    end
    ring_sent();
    core_reset_begin();
    fell = cycle;
    clocks(30);
    for (int s = 0; s < 4; s++) begin
      sb.model.node[s].ring.func = FUNC_LEQUAL;
      void'(master.post(4'(s), 1'b1, REG_DEPTH_CTRL, depth_ctrl_value(sb.model.node[s].ring)));
    end
    u_ring.drain();
    hold_core_reset(fell, 60);
    core_reset_end();
    keep = source.equal_pct;
    source.equal_pct = 100;
    u_quads.push(first_tiles_beat(1, 2));
    source.equal_pct = keep;
    wait_drained(5000);
    tiles_valid = 1'b1;
    finish_copies('1);
  endtask

  // A new surface written in every slice 10 cycles into a core reset, every echo back
  // before rst_n rises. The first beat after the reset must be tested under the new
  // surface and fill from its addresses, and the copy must not be refused afterwards.
  task automatic surface_during_core_reset();
    slice_cfg_t      moved;
    beat_t           beat;
    tile_addr_t      expected[$];
    tile_addr_t      unexpected[$];
    int              found[$];
    longint unsigned fell;
    string           text;
    moved = surface;
    moved.base = surface.base + 28'h1_0000;
    moved.func = FUNC_LESS;
    moved.write_enable = 1'b1;
    core_reset_begin();
    fell = cycle;
    clocks(10);
    for (int s = 0; s < NUM_SLICES; s++) begin
      void'(master.post(4'(s), 1'b1, REG_SURF_BASE, 32'(moved.base)));
      void'(master.post(4'(s), 1'b1, REG_SURF_PITCH, 32'(moved.pitch)));
      void'(master.post(4'(s), 1'b1, REG_SURF_MODE, 32'(moved.swizzle)));
      void'(master.post(4'(s), 1'b1, REG_DEPTH_CTRL, depth_ctrl_value(moved)));
      sb.model.node[s].ring = moved;
    end
    u_ring.drain();
    hold_core_reset(fell, 60);
    core_reset_end();
    surface = moved;
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (sb.model.node[s].applied != moved) begin
        sb.fail($sformatf("model: slice %0d does not apply the surface written during the core reset", s));
      end
    end

    sb.fill_log.delete();
    sb.fill_log_on = 1'b1;
    beat = first_tiles_beat(2, 1);
    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      expected.push_back(tile_address(moved, beat.quad[lane].x, beat.quad[lane].y));
    end
    u_quads.push(beat);
    wait_drained(5000);
    sb.fill_log_on = 1'b0;
    foreach (sb.fill_log[i]) begin
      found = expected.find_first_index(a) with (a == sb.fill_log[i]);
      if (found.size() > 0) begin
        expected.delete(found[0]);
      end
      else begin
        unexpected.push_back(sb.fill_log[i]);
      end
    end
    if (expected.size() != 0 || unexpected.size() != 0) begin
      text = "";
      foreach (unexpected[i]) begin
        text = $sformatf("%s %07h", text, unexpected[i]);
      end
      text = $sformatf("%s; not read:", text);
      foreach (expected[i]) begin
        text = $sformatf("%s %07h", text, expected[i]);
      end
      sb.fail($sformatf("first fills after a surface change written during a core reset (base %07h) read:%s",
                        moved.base, text));
    end
    tiles_valid = 1'b1;
    finish_copies('1);
  endtask

  // tests

  // all-hit stream at eight quads per clock: the throughput figure
  task automatic test_balanced();
    int unsigned     rate;
    longint unsigned reads;
    bring_up(surface_of(SWIZZLE_LINEAR, 28'h010_0000, 10'd64));
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();

    hit_latency_on();
    reads = sb.reads;
    push_balanced(1400, 1'b1);
    measure_rate("hit", 200, 1000, rate);
    if (sb.reads != reads) begin
      sb.fail($sformatf("%0d fills in the all-hit window", sb.reads - reads));
    end
    wait_drained(5000);

    // Single hits into an idle block, each slice's clock gate closed: the gate must open
    // for the whole pipeline, as the slice's busy reaches it two cycles late.
    for (int i = 0; i < 6; i++) begin
      push_balanced(1, 1'b1);
      push_empty(24);
    end
    wait_drained(2000);
    $display("FIGURE hit_quads_per_kclk %0d", rate);
    if (rate < 7900) begin
      sb.fail($sformatf("all-hit balanced stream at %0d quads per 1000 clocks, eight per clock are sustained", rate));
    end
    $display("FIGURE max_hit_latency_cycles %0d", sb.max_latency);
    sb.latency_on = 1'b0;
    flush_and_check();
  endtask

  // three quads for one slice in each beat, then tile-ordered beats, then random lanes
  task automatic test_uneven();
    int unsigned rate;
    int unsigned pattern[3][NUM_SLICES];
    quad_t       quads[$];
    tile_xy_t    tiles[$];
    bring_up(surface_of(SWIZZLE_LINEAR, 28'h020_0000, 10'd64));
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();

    pattern[0] = '{0, 0, 0, 1, 2, 3, 4, 5};
    pattern[1] = '{6, 6, 6, 1, 2, 3, 4, 5};
    pattern[2] = '{7, 7, 7, 1, 2, 3, 4, 5};
    for (int i = 0; i < 300; i++) begin
      u_quads.push(source.mapped_beat(pattern[i % 3]));
    end
    measure_rate("uneven", 100, 600, rate);
    $display("FIGURE uneven_quads_per_kclk %0d", rate);
    wait_drained(5000);

    step("tile-ordered stream");
    for (int ty = 0; ty < 4; ty++) begin
      for (int tx = 0; tx < 8; tx++) begin
        tile_xy_t here;
        here.tx = 16'(tx);
        here.ty = 16'(ty);
        tiles.push_back(here);
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      foreach (tiles[t]) begin
        for (int half = 0; half < 2; half++) begin
          quads.delete();
          for (int q = 0; q < 8; q++) begin
            quads.push_back(source.quad_at(tiles[t].tx, tiles[t].ty, q % 4, 2 * half + q / 4, 4'b1111));
          end
          u_quads.push(source.beat_of(quads));
        end
      end
    end
    measure_rate("tile_ordered", 100, 600, rate);
    $display("FIGURE tile_ordered_quads_per_kclk %0d", rate);
    wait_drained(5000);

    set_backpressure(25, 20, 10);
    for (int i = 0; i < 300; i++) begin
      u_quads.push(source.random_sweep_beat(60));
    end
    flush_and_check();
  endtask

  // ring clock running, configuration traffic only
  task automatic test_idle();
    logic [31:0]     value;
    int unsigned     tickets[$];
    longint unsigned window_accesses;
    longint unsigned start;
    int unsigned     rate;
    bring_up(surface_of(SWIZZLE_LINEAR, 28'h030_0000, 10'd64));

    start = cycle;
    window_accesses = sram_access_count();
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    while (cycle - start < 2000) begin
      for (int s = 0; s < NUM_SLICES && cycle - start < 2000; s++) begin
        read_status(s, value);
        if (value[STATUS_DIFFERS] !== 1'b0 || value[STATUS_FLUSH_DONE] !== 1'b0 || value[STATUS_BUSY] !== 1'b0) begin
          sb.fail($sformatf("idle slice %0d status %08h", s, value));
        end
        u_ring.read(4'(s), REG_SURF_BASE, value);
        if (value !== 32'(surface.base)) begin
          sb.fail($sformatf("slice %0d SURF_BASE reads %08h, written %07h", s, value, surface.base));
        end
        read_root(REG_VERSION, value);
        if (value !== ZC_VERSION) begin
          sb.fail($sformatf("VERSION reads %08h", value));
        end
        ring_clocks(12);
      end
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    $display("FIGURE idle_sram_accesses %0d", sram_access_count() - window_accesses);
    if (sram_access_count() != window_accesses) begin
      sb.fail($sformatf("%0d SRAM accesses in the idle window", sram_access_count() - window_accesses));
    end
    if (sb.accepted != 0 || u_results.transfers != 0 || u_l2_0.req_beats + u_l2_1.req_beats != 0) begin
      sb.fail("the idle workload saw quad, result or L2 traffic");
    end

    // a configuration write in every slice, a read of a register that no node has, and a
    // request that no node takes
    step("register map corners");
    set_depth_ctrl_all(FUNC_LESS, 1'b1);

    // A write to one surface register changes that register alone. SURF_MODE 3 is the
    // linear mode again, and its low bits are not DEPTH_CTRL's.
    for (int s = 0; s < NUM_SLICES; s++) begin
      void'(master.post(4'(s), 1'b1, REG_SURF_MODE, 32'd3));
      sb.model.node[s].ring.swizzle = 2'd3;
    end
    u_ring.drain();
    finish_copies('1);

    // the reads and the two writes go round the ring in one pass
    for (int s = 0; s < NUM_SLICES; s++) begin
      tickets.push_back(master.post(4'(s), 1'b0, REG_DEPTH_CTRL, '0));
      tickets.push_back(master.post(4'(s), 1'b0, REG_SURF_PITCH, '0));
      tickets.push_back(master.post(4'(s), 1'b0, REG_SURF_MODE, '0));
    end
    tickets.push_back(master.post(4'd3, 1'b0, 8'h3c, '0));
    tickets.push_back(master.post(4'd6, 1'b1, REG_STATUS, 32'hffff_ffff));
    tickets.push_back(master.post(RING_NODE_ROOT, 1'b0, 8'h06, '0));
    tickets.push_back(master.post(4'd11, 1'b1, 8'h12, 32'h1234_5678));
    tickets.push_back(master.post(4'd2, 1'b0, REG_COMMAND, '0));
    for (int s = 0; s < NUM_SLICES; s++) begin
      u_ring.wait_answer(tickets.pop_front(), value);
      if (value !== depth_ctrl_value(sb.model.node[s].ring)) begin
        sb.fail($sformatf("slice %0d DEPTH_CTRL reads %08h after a write to SURF_MODE alone", s, value));
      end
      u_ring.wait_answer(tickets.pop_front(), value);
      if (value !== 32'(sb.model.node[s].ring.pitch)) begin
        sb.fail($sformatf("slice %0d SURF_PITCH reads %08h after a write to SURF_MODE alone", s, value));
      end
      u_ring.wait_answer(tickets.pop_front(), value);
      if (value !== 32'd3) begin
        sb.fail($sformatf("slice %0d SURF_MODE reads %08h, written 3", s, value));
      end
    end
    u_ring.wait_answer(tickets.pop_front(), value);
    if (value !== 32'd0) begin
      sb.fail($sformatf("slice 3 register 3c reads %08h", value));
    end
    u_ring.wait_answer(tickets.pop_front(), value);
    u_ring.wait_answer(tickets.pop_front(), value);
    if (value !== 32'd0) begin
      sb.fail($sformatf("root register 06 reads %08h", value));
    end
    u_ring.wait_answer(tickets.pop_front(), value);
    u_ring.wait_answer(tickets.pop_front(), value);
    if (value !== 32'd0) begin
      sb.fail($sformatf("COMMAND reads %08h", value));
    end

    step("flush from idle");
    flush_all(1'b1);

    step("cases from the protocol models");
    run_case("tests/cases/model_probe_same_way.txt");
    run_case("tests/cases/model_probe_replaced_way.txt");
    run_case("tests/cases/model_late_pick.txt");
    run_case("tests/cases/model_remiss_clean_way.txt");
    run_case("tests/cases/model_fill_beat_starved.txt");

    step("wake from idle");
    source.sweep_over(0, 0, 8, 4);
    clocks(200);
    start = cycle;
    push_balanced(1, 1'b0);
    while (sb.accepted == 0) begin
      @(negedge clk);
      if (cycle - start > 6) begin
        sb.fail($sformatf("quad_ready still low %0d cycles after a beat was presented from idle", cycle - start));
        break;
      end
    end
    wait_drained(2000);
    flush_and_check();
  endtask

  // one quad per slice every fourth clock, then the same stream at full rate
  task automatic rate_test(string name, int unsigned gap);
    int unsigned rate;
    bring_up(surface_of(SWIZZLE_BLOCK4, 28'h040_0000, 10'd64));
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();

    hit_latency_on();
    for (int i = 0; i < 1600 / (gap + 1); i++) begin
      push_balanced(1, 1'b1);
      push_empty(gap);
    end
    measure_rate(name, 200, 1200, rate);
    $display("FIGURE %s_quads_per_kclk %0d", name, rate);
    if (rate < 8000 / (gap + 1) - 25) begin
      sb.fail($sformatf("%s stream completed %0d quads per 1000 clocks, %0d offered", name, rate, 8000 / (gap + 1)));
    end
    wait_drained(5000);
    $display("FIGURE %s_max_hit_latency_cycles %0d", name, sb.max_latency);
    sb.latency_on = 1'b0;
    flush_and_check();
  endtask

  // all slices at full rate, one miss per 32 quads per slice, seven in eight victims dirty
  task automatic test_peak();
    int unsigned     rate;
    longint unsigned requests;
    longint unsigned responses;
    longint unsigned window_start;
    beat_t           beat;
    tile_xy_t        t;
    bring_up(surface_of(SWIZZLE_LINEAR, 28'h050_0000, 10'd512));
    set_latency(40, 0);
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();

    source.cold_over(0, 8, 64, 64);
    for (int i = 0; i < 4200; i++) begin
      u_quads.push(source.peak_beat());
    end

    step("peak steady state");
    clocks(1200);
    requests = u_l2_0.req_beats + u_l2_1.req_beats;
    responses = u_l2_0.rsp_beats + u_l2_1.rsp_beats;
    window_start = cycle;
    measure_rate("peak", 0, 2000, rate);
    requests = u_l2_0.req_beats + u_l2_1.req_beats - requests;
    responses = u_l2_0.rsp_beats + u_l2_1.rsp_beats - responses;
    $display("FIGURE peak_quads_per_kclk %0d", rate);
    $display("FIGURE peak_req_beats_per_clk_x1000 %0d", requests * 1000 / (cycle - window_start));
    $display("FIGURE peak_rsp_beats_per_clk_x1000 %0d", responses * 1000 / (cycle - window_start));
    u_quads.discard();
    flush_and_check();
  endtask

  // the top half of one tile per slice, outside the random pool, with special values
  task automatic push_specials(int unsigned shift);
    logic [31:0] values[12];
    quad_t       quads[$];
    quad_t       quad;
    tile_xy_t    t;
    values = '{32'h0000_0000, 32'h8000_0000, 32'h7fc0_0000, 32'hffc0_0001, 32'h7f80_0000, 32'hff80_0000,
               32'h0000_0001, 32'h007f_ffff, 32'h8000_0001, 32'h3f80_0000, 32'hbf80_0000, 32'h0080_0000};
    for (int q = 0; q < 8; q++) begin
      quads.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = source.tile_in_block(s, 4, 0);
        quad = source.quad_at(t.tx, t.ty, q % 4, q / 4, 4'b1111);
        for (int i = 0; i < 4; i++) begin
          quad.depth[32*i +: 32] = values[(4 * q + i + shift) % 12];
        end
        quads.push_back(quad);
      end
      u_quads.push(source.beat_of(quads));
    end
    wait_drained(5000);
  endtask

  // a cold tile of the slice whose address uses the given L2 port
  function automatic tile_xy_t cold_on_port(int unsigned slice, bit port);
    tile_xy_t t;
    for (int i = 0; i < 64; i++) begin
      t = source.cold_tile(slice);
      if (tile_address(sb.model.node[slice].applied, COORD_W'(4 * t.tx), COORD_W'(4 * t.ty))[0] == port) begin
        return t;
      end
    end
    sb.fail($sformatf("slice %0d has no cold tile on port %0d", slice, port));
    return t;
  endfunction

  // one beat, each slice's quad at its own tile
  function automatic beat_t beat_at(tile_xy_t tiles[NUM_SLICES], int unsigned qx, int unsigned qy, logic [3:0] coverage);
    quad_t quads[$];
    for (int s = 0; s < NUM_SLICES; s++) begin
      quads.push_back(source.quad_at(tiles[s].tx, tiles[s].ty, qx, qy, coverage));
    end
    return source.beat_of(quads);
  endfunction

  // held until the block has asked for `reads` fills and every fill owed on the given
  // ports has arrived
  task automatic wait_fills(logic [1:0] ports, longint unsigned reads, int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (sb.reads < reads || (ports[0] && u_l2_0.fills.size() != 0) || (ports[1] && u_l2_1.fills.size() != 0)) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        sb.fail($sformatf("fills still owed after %0d cycles", limit));
        return;
      end
    end
    clocks(40);
  endtask

  // A late list deep in the reorder buffer. `filler` quads to a tile on port 1, whose fill
  // is held, take the low entries. Six quads on one pixel of a cold tile on port 0 follow,
  // then with no gap a stream of hits that never uses that quad column, so the list
  // drains only in forced bubbles once the tile's fill is released. When the first of the
  // six has returned in some slice, more quads on the pixel join the stream while the
  // other five still wait. Every one must return after the older ones on the pixel. The
  // cold tiles lie in tag sets that the stream's tiles do not use, so none of those is
  // evicted.
  task automatic deep_chain(int unsigned filler);
    tile_xy_t    tiles[NUM_SLICES];
    beat_t       first;
    bit          returned;
    int unsigned added;
    source.sweep_columns = 4'b0111;
    u_l2_0.hold_responses = 1'b1;
    u_l2_1.hold_responses = 1'b1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      tiles[s] = cold_on_port(s, 1'b1);
    end
    for (int i = 0; i < filler; i++) begin
      u_quads.push(beat_at(tiles, i % 3, (i / 3) % 4, 4'b1111));
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      tiles[s] = cold_on_port(s, 1'b0);
    end
    first = beat_at(tiles, 3, 1, 4'b1000);
    u_quads.push(first);
    for (int i = 1; i < 6; i++) begin
      u_quads.push(beat_at(tiles, 3, 1, 4'b1000));
    end
    push_balanced(48, 1'b0);
    wait_taken_but(24, 2000);
    u_l2_0.hold_responses = 1'b0;
    returned = 1'b0;
    added = 0;
    for (int i = 0; i < 120; i++) begin
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        returned |= !sb.tag_busy(first.quad[lane]);
      end
      if (returned && added < 12 && i % 4 == 0) begin
        u_quads.push(beat_at(tiles, 3, 1, 4'b1000));
        added++;
      end
      else begin
        u_quads.push(source.balanced_beat());
      end
      wait_taken_but(2, 2000);
    end
    if (added == 0) begin
      sb.fail("the deep list's first quad never returned while the stream ran");
    end
    wait_taken(3000);
    u_l2_1.hold_responses = 1'b0;
    wait_drained(5000);
    source.sweep_columns = 4'b1111;
  endtask

  // until the quad port has taken every queued beat but `left`
  task automatic wait_taken_but(int unsigned left, int unsigned limit);
    longint unsigned start;
    start = cycle;
    while (left == 0 ? !u_quads.idle() : u_quads.beats.size() > left) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        sb.fail($sformatf("%0d beats still queued after %0d cycles", u_quads.beats.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_taken(int unsigned limit);
    wait_taken_but(0, limit);
  endtask

  // Counts the results of each tile in the log, after the first `skip` of a slice, and
  // fails when one tile gets two turns more than another that still waits.
  task automatic check_turns(tile_addr_t tiles[NUM_SLICES][$], int unsigned depth[NUM_SLICES][$], int unsigned skip);
    int unsigned served[$];
    int unsigned owed_here[$];
    int unsigned seen;
    int          k;
    bit          failed;
    string       order;
    for (int s = 0; s < NUM_SLICES; s++) begin
      served.delete();
      owed_here.delete();
      foreach (tiles[s][i]) begin
        served.push_back(0);
        owed_here.push_back(depth[s][i]);
      end
      seen = 0;
      failed = 1'b0;
      order = "";
      foreach (sb.log[e]) begin
        k = -1;
        foreach (tiles[s][i]) begin
          if (sb.log[e].addr == tiles[s][i]) begin
            k = i;
          end
        end
        if (k < 0) begin
          continue;
        end
        order = $sformatf("%s %0d", order, k);
        if (failed) begin
          continue;
        end
        owed_here[k]--;
        seen++;
        if (seen <= skip) begin
          continue;
        end
        served[k]++;
        foreach (tiles[s][i]) begin
          if (i != k && owed_here[i] > 0 && served[k] > served[i] + 1 && !failed) begin
            sb.fail($sformatf("slice %0d: tile %07h returned %0d late quads while tile %07h, still waiting, returned %0d",
                              s, tiles[s][k], served[k], tiles[s][i], served[i]));
            failed = 1'b1;
          end
        end
      end
      if (failed) begin
        $display("  slice %0d results by tile, in order:%s", s, order);
      end
    end
  endtask

  // Twelve cold tiles per slice in a burst open all twelve groups, the last for a tile on
  // port 1, whose fill is held. Once the other eleven have filled and closed, seven more
  // quads join that last group, and four new tiles on port 0, in four tag sets, bring
  // late lists of six. Their fills land with the results held, then the last group's,
  // and the lists drain in turns with the last group among them.
  task automatic late_turns_last_group();
    tile_xy_t        tiles[NUM_SLICES];
    tile_xy_t        last[NUM_SLICES];
    tile_xy_t        fresh[4][NUM_SLICES];
    tile_addr_t      addr[NUM_SLICES][$];
    int unsigned     depth[NUM_SLICES][$];
    longint unsigned done;
    longint unsigned start;
    longint unsigned reads;
    source.cold_over(0, 32, 32, 8);
    u_l2_1.hold_responses = 1'b1;
    for (int i = 0; i < 11; i++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        tiles[s] = cold_on_port(s, 1'b0);
      end
      u_quads.push(beat_at(tiles, 0, 0, 4'b1111));
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      last[s] = cold_on_port(s, 1'b1);
      addr[s].push_back(tile_address(sb.model.node[s].applied, COORD_W'(4 * last[s].tx), COORD_W'(4 * last[s].ty)));
      depth[s].push_back(8);
    end
    for (int i = 0; i < 8; i++) begin
      u_quads.push(beat_at(last, 2, 1, 4'b0010));
    end
    done = sb.completed;
    start = cycle;
    while (sb.completed - done < 11 * NUM_SLICES || !u_quads.idle()) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        sb.fail("the last group's quads were not taken");
        break;
      end
    end

    u_l2_0.hold_responses = 1'b1;
    reads = sb.reads;
    source.cold_over(16, 40, 16, 4);
    for (int j = 0; j < 4; j++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        fresh[j][s] = cold_on_port(s, 1'b0);
        addr[s].push_back(tile_address(sb.model.node[s].applied, COORD_W'(4 * fresh[j][s].tx), COORD_W'(4 * fresh[j][s].ty)));
        depth[s].push_back(6);
      end
    end
    for (int i = 0; i < 24; i++) begin
      u_quads.push(beat_at(fresh[i % 4], 2, 1, 4'b0010));
    end
    wait_taken(3000);
    clocks(10);
    u_results.hold = '1;
    u_l2_0.hold_responses = 1'b0;
    clocks(20);
    wait_fills(2'b01, reads + 4 * NUM_SLICES, 3000);
    u_l2_1.hold_responses = 1'b0;
    wait_fills(2'b10, 0, 3000);

    sb.log.delete();
    sb.log_on = 1'b1;
    u_results.stall_pct = 40;
    u_results.hold = '0;
    wait_drained(5000);
    sb.log_on = 1'b0;
    u_results.stall_pct = 0;
    check_turns(addr, depth, 16);
    sb.log.delete();
  endtask

  // Seven cold tiles per slice, in seven tag sets, each with a late list of six quads on
  // one pixel. The fills are held until every quad is in, the results until every fill is
  // in, so that all seven lists wait at once. The lists then drain in turns: between two
  // results of one tile, every other tile that still owes a result returns one. The first
  // results of a slice issued before all seven fills were in, on its eight credits and
  // into the top's result stages, and are not counted.
  task automatic late_turns();
    tile_xy_t        tiles[7][NUM_SLICES];
    tile_addr_t      addr[NUM_SLICES][$];
    int unsigned     depth[NUM_SLICES][$];
    longint unsigned reads;
    source.cold_over(0, 24, 16, 4);
    for (int i = 0; i < 7; i++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        tiles[i][s] = source.cold_tile(s);
        addr[s].push_back(tile_address(sb.model.node[s].applied, COORD_W'(4 * tiles[i][s].tx), COORD_W'(4 * tiles[i][s].ty)));
        depth[s].push_back(6);
      end
    end
    u_l2_0.hold_responses = 1'b1;
    u_l2_1.hold_responses = 1'b1;
    reads = sb.reads;
    for (int i = 0; i < 7 * 6; i++) begin
      u_quads.push(beat_at(tiles[i % 7], 1, 2, 4'b0100));
    end
    wait_taken(3000);
    u_results.hold = '1;
    u_l2_0.hold_responses = 1'b0;
    u_l2_1.hold_responses = 1'b0;
    wait_fills(2'b11, reads + 7 * NUM_SLICES, 4000);

    sb.log.delete();
    sb.log_on = 1'b1;
    u_results.stall_pct = 40;
    u_results.hold = '0;
    wait_drained(5000);
    sb.log_on = 1'b0;
    u_results.stall_pct = 0;
    check_turns(addr, depth, 16);
    sb.log.delete();
  endtask

  // same pixel and same word, back to back and spaced, then every compare function
  task automatic test_hazard();
    logic [3:0]  words[10];
    quad_t       quads[$];
    tile_xy_t    t;
    int unsigned qx[NUM_SLICES];
    int unsigned qy[NUM_SLICES];
    logic [2:0]  funcs[7];
    beat_t       beat;
    bring_up(surface_of(SWIZZLE_LINEAR, 28'h060_0000, 10'd64));
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();
    source.equal_pct = 15;
    source.special_pct = 10;
    for (int s = 0; s < NUM_SLICES; s++) begin
      qx[s] = $urandom_range(3);
      qy[s] = $urandom_range(3);
    end

    step("same quad back to back");
    for (int i = 0; i < 8; i++) begin
      quads.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = source.sweep_tiles[s][0];
        quads.push_back(source.quad_at(t.tx, t.ty, qx[s], qy[s], 4'b1111));
      end
      u_quads.push(source.beat_of(quads));
    end

    step("same word, no shared pixel");
    words = '{4'b0001, 4'b0010, 4'b0100, 4'b1000, 4'b0011, 4'b1100, 4'b0101, 4'b1010, 4'b1001, 4'b0110};
    for (int i = 0; i < 10; i++) begin
      quads.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = source.sweep_tiles[s][1];
        quads.push_back(source.quad_at(t.tx, t.ty, qx[s], qy[s], words[i]));
      end
      u_quads.push(source.beat_of(quads));
    end

    // An older quad writes some pixels and a younger one reads the quad 1 to 6 cycles
    // later. The younger depth lies between the two stored values, so its mask shows
    // which one it saw, pixel by pixel.
    step("forwarding distances");
    wait_drained(5000);
    for (int distance = 1; distance <= 6; distance++) begin
      for (int round = 0; round < 3; round++) begin
        logic [3:0]  older_coverage;
        logic [31:0] older_depth;
        older_coverage = 4'(1 + $urandom_range(14));
        older_depth = 32'h3000_0000 - 32'h0100_0000 * (3 * (distance - 1) + round);
        for (int i = 0; i <= distance; i++) begin
          quads.delete();
          for (int s = 0; s < NUM_SLICES; s++) begin
            t = source.sweep_tiles[s][1];
            if (i == 0) begin
              quads.push_back(source.quad_flat(t.tx, t.ty, 3, 3, older_coverage, older_depth));
            end
            else if (i == distance) begin
              quads.push_back(source.quad_flat(t.tx, t.ty, 3, 3, 4'b1111, older_depth + 32'h0080_0000));
            end
            else begin
              quads.push_back(source.quad_at(t.tx, t.ty, i % 3, 2, 4'b1111));
            end
          end
          u_quads.push(source.beat_of(quads));
        end
      end
    end
    wait_drained(5000);

    step("same quad spaced");
    for (int gap = 1; gap <= 12; gap++) begin
      for (int i = 0; i <= gap; i++) begin
        quads.delete();
        for (int s = 0; s < NUM_SLICES; s++) begin
          if (i == 0 || i == gap) begin
            t = source.sweep_tiles[s][2];
            quads.push_back(source.quad_at(t.tx, t.ty, qx[s], qy[s], 4'b1111));
          end
          else begin
            t = source.sweep_tiles[s][3];
            quads.push_back(source.quad_at(t.tx, t.ty, (qx[s] + i) % 4, (qy[s] + i / 4) % 4, 4'b1111));
          end
        end
        u_quads.push(source.beat_of(quads));
      end
    end

    step("same quad within a beat");
    for (int i = 0; i < 16; i++) begin
      int unsigned s;
      s = i % NUM_SLICES;
      t = source.sweep_tiles[s][0];
      quads.delete();
      for (int k = 0; k < 3; k++) begin
        quads.push_back(source.quad_at(t.tx, t.ty, qx[s], qy[s], source.random_coverage()));
      end
      for (int r = 1; r < 6; r++) begin
        t = source.sweep_tiles[(s + r) % NUM_SLICES][1];
        quads.push_back(source.quad_at(t.tx, t.ty, $urandom_range(3), $urandom_range(3), source.random_coverage()));
      end
      u_quads.push(source.beat_of(quads));
    end
    wait_drained(5000);

    step("random hazards");
    source.pool_over(0, 0, 4, 2);
    set_backpressure(20, 10, 5);
    for (int i = 0; i < 500; i++) begin
      u_quads.push(source.pool_beat(70));
    end
    wait_drained(10000);

    // Sixteen tiles per slice, more than it has groups, two quad positions each, random
    // coverage: hazard quads wait in every group at once, and the late lists take turns.
    step("late quads in every group");
    source.pool_over(0, 0, 16, 8);
    for (int i = 0; i < 16; i++) begin
      quads.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = source.pool[s][i];
        quads.push_back(source.quad_at(t.tx, t.ty, 0, 0, 4'b1111));
      end
      u_quads.push(source.beat_of(quads));
    end
    wait_drained(5000);
    for (int i = 0; i < 300; i++) begin
      quads.delete();
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        int unsigned s;
        s = $urandom_range(NUM_SLICES - 1);
        t = source.pool[s][$urandom_range(15)];
        quads.push_back(source.quad_at(t.tx, t.ty, $urandom_range(1), 0, source.random_coverage()));
      end
      u_quads.push(source.beat_of(quads));
    end
    wait_drained(10000);
    source.pool_over(0, 0, 4, 2);

    step("late list deep in the reorder buffer");
    set_backpressure(0, 0, 0);
    set_latency(30, 0);
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();
    source.cold_over(8, 48, 8, 8);
    deep_chain(30);

    step("late lists take turns");
    late_turns();
    late_turns_last_group();

    step("stale bitmap");
    calibrate_fill_lead();
    stale_hazard_case(0, 0);
    stale_hazard_case(50, -2);
    configure(surface_of(SWIZZLE_LINEAR, 28'h060_0000, 10'd64));
    source.pool_over(0, 0, 4, 2);

    // Every compare function, and writes off. Each phase first tests a tile of special
    // values (zeros of both signs, NaNs, infinities, denormals) against other specials.
    step("compare functions");
    funcs = '{FUNC_EQUAL, FUNC_LEQUAL, FUNC_GREATER, FUNC_NOTEQUAL, FUNC_GEQUAL, FUNC_ALWAYS, FUNC_NEVER};
    source.equal_pct = 25;
    source.special_pct = 15;
    set_depth_ctrl_all(FUNC_ALWAYS, 1'b1);
    push_specials(0);
    for (int f = 0; f < 8; f++) begin
      if (f < 7) begin
        set_depth_ctrl_all(funcs[f], 1'b1);
      end
      else begin
        set_depth_ctrl_all(FUNC_LESS, 1'b0);
      end
      push_specials(5 * f + 3);
      for (int i = 0; i < 40; i++) begin
        u_quads.push(source.pool_beat(70));
      end
      wait_drained(5000);
    end
    set_depth_ctrl_all(FUNC_LESS, 1'b1);

    // A long stream over one tile per slice: a pixel comes back every 16 quads, after its
    // older quad has passed WRITE, so no quad is a hazard and every one is timed.
    step("timed stream over one tile");
    set_backpressure(0, 0, 0);
    source.equal_pct = 3;
    source.special_pct = 3;
    source.sweep_over(0, 0, 4, 2);
    hit_latency_on();
    push_balanced(400, 1'b1);
    wait_drained(5000);
    $display("FIGURE hazard_max_hit_latency_cycles %0d", sb.max_latency);
    sb.latency_on = 1'b0;
    flush_and_check();
  endtask

  // misses, evictions, re-misses of victims, fills against quads on the same bank half,
  // both ports answering one slice
  task automatic test_miss();
    tile_xy_t    t;
    quad_t       quads[$];
    beat_t       beat;
    int unsigned order[12];
    bring_up(surface_of(SWIZZLE_LINEAR, 28'h070_0000, 10'd256));
    set_latency(30, 8);
    set_backpressure(20, 20, 10);

    step("evictions");
    source.pool_over(0, 0, 40, 8);
    for (int i = 0; i < 250; i++) begin
      u_quads.push(source.pool_beat(60));
    end
    wait_drained(30000);

    // Six tiles per slice that differ only in tx bits 5 and up share the set index
    // {ty[1], tx[3:2]}. With the first four resident, the fifth evicts the oldest, and the
    // victim is probed in the next cycle: a dirty victim (tile 0) and a clean one (tile 2,
    // whose depth fails against every stored depth).
    step("victim and replacement");
    order = '{0, 1, 2, 3, 4, 0, 4, 1, 5, 2, 5, 3};
    for (int round = 0; round < 2; round++) begin
      for (int i = 0; i < 12; i++) begin
        quads.delete();
        for (int s = 0; s < NUM_SLICES; s++) begin
          t = source.tile_in_block(s, 0, 16 + 8 * round);
          quads.push_back(source.quad_flat(t.tx + 32 * order[i], t.ty, i % 4, (i / 4) % 4, 4'b1111,
                                           order[i] == 2 ? 32'h4000_0000 : 32'h3c00_0000 + 32'(i + 16 * round)));
        end
        u_quads.push(source.beat_of(quads));
        if (i == 3) begin
          wait_drained(5000);
        end
      end
      wait_drained(10000);
    end

    // Miss buffers 0 and 1 wait for held fills of two tiles in other sets when tile E of a
    // full set evicts the dirty tile A, so the eviction takes buffer 2, and A, missed again
    // two cycles later, takes buffer 3. Its fill must wait for buffer 2's writeback.
    step("re-miss of a victim in the third miss buffer");
    set_backpressure(0, 0, 0);
    set_latency(30, 0);
    wait_drained(10000);
    flush_all(1'b1);
    for (int i = 0; i < 4; i++) begin
      quads.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = source.tile_in_block(s, 0, 40);
        quads.push_back(source.quad_flat(t.tx + 32 * i, t.ty, i, 0, 4'b1111, 32'h3c00_0000 + 32'(i)));
      end
      u_quads.push(source.beat_of(quads));
    end
    wait_drained(5000);
    u_l2_0.hold_responses = 1'b1;
    u_l2_1.hold_responses = 1'b1;
    for (int i = 0; i < 2; i++) begin
      quads.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = source.tile_in_block(s, 0, 40);
        quads.push_back(source.quad_at(t.tx + 8 + 32 * i, t.ty, 0, 0, 4'b1111));
      end
      u_quads.push(source.beat_of(quads));
    end
    push_empty(20);
    for (int i = 0; i < 4; i++) begin
      quads.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = source.tile_in_block(s, 0, 40);
        if (i == 0) begin
          quads.push_back(source.quad_flat(t.tx + 128, t.ty, 1, 1, 4'b1111, 32'h3c00_0010));
        end
        else if (i == 3) begin
          quads.push_back(source.quad_flat(t.tx, t.ty, 2, 1, 4'b1111, 32'h3c00_0011));
        end
      end
      u_quads.push(source.beat_of(quads));
    end
    clocks(80);
    u_l2_0.hold_responses = 1'b0;
    u_l2_1.hold_responses = 1'b0;
    wait_drained(3000);

    step("fills against one bank half");
    set_backpressure(0, 0, 0);
    set_latency(20, 0);
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();

    // With ALWAYS every quad writes, so a fill beat on the quads' half of the banks gets
    // its slot only from a forced bubble.
    source.cold_over(0, 32, 64, 16);
    set_depth_ctrl_all(FUNC_ALWAYS, 1'b1);
    for (int half = 0; half < 2; half++) begin
      source.sweep_columns = half == 0 ? 4'b0011 : 4'b1100;
      for (int i = 0; i < 250; i++) begin
        u_quads.push(i % 16 == 0 ? source.cold_beat(2 * half) : source.balanced_beat());
      end
    end
    wait_drained(20000);

    // One miss per slice into an invalid way, then an unbroken stream of hits that write
    // the fill's half of the banks. The fill gets its slots only by forcing bubbles, so
    // the quad that missed must return while the stream still runs.
    step("fill under an unbroken stream");
    flush_all(1'b1);
    source.sweep_columns = 4'b0011;
    warm_sweep();
    beat = source.cold_beat(0);
    u_quads.push(beat);
    push_balanced(600, 1'b0);
    clocks(400);
    if (u_quads.beats.size() == 0) begin
      sb.fail("the stream behind the fill ran dry");
    end
    for (int lane = 0; lane < NUM_SLICES; lane++) begin
      if (sb.tag_busy(beat.quad[lane])) begin
        sb.fail($sformatf("slice %0d: the quad that missed is still waiting after 400 cycles of hits on its fill's bank half",
                          slice_of(beat.quad[lane].x, beat.quad[lane].y)));
      end
    end
    source.sweep_columns = 4'b1111;
    u_quads.beats.delete();
    wait_drained(20000);
    set_depth_ctrl_all(FUNC_LESS, 1'b1);

    // Two misses of one slice whose tiles differ in address bit 0, so both ports answer
    // that slice in the same cycles. The tile pair (tx, ty), (tx ^ 1, ty ^ 2) has one owner.
    // A flush first leaves invalid ways, so no writeback goes between the two reads.
    step("both ports to one slice");
    both_ports_one_slice = 0;
    set_latency(24, 0);
    wait_drained(20000);
    flush_all(1'b1);
    for (int round = 0; round < 2; round++) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = source.cold_tile(s);
        quads.delete();
        quads.push_back(source.quad_at(t.tx, t.ty, $urandom_range(3), $urandom_range(3), 4'b1111));
        quads.push_back(source.quad_at(t.tx ^ 1, t.ty ^ 2, $urandom_range(3), $urandom_range(3), 4'b1111));
        u_quads.push(source.beat_of(quads));
        push_empty(4);
      end
      push_empty(60);
    end
    wait_drained(10000);
    $display("both L2 ports offered a fill beat to one slice in %0d cycles", both_ports_one_slice);
    if (both_ports_one_slice == 0) begin
      sb.fail("the two-port case never came up");
    end
    flush_and_check();
  endtask

  // wait for a writeback burst two to five beats in, and for fills owed or not
  task automatic wait_l2_state(bit want_burst, bit want_fills, int unsigned limit);
    longint unsigned start;
    bit              found;
    bit              burst;
    int unsigned     owed;
    start = cycle;
    found = 1'b0;
    while (!found && cycle - start < limit) begin
      @(negedge clk);
      burst = (u_l2_0.burst_beats >= 2 && u_l2_0.burst_beats <= 5) || (u_l2_1.burst_beats >= 2 && u_l2_1.burst_beats <= 5);
      owed = u_l2_0.fills.size() + u_l2_1.fills.size();
      if (want_burst) begin
        found = burst && (owed > 0) == want_fills;
      end
      else begin
        found = u_l2_0.burst_beats == 0 && u_l2_1.burst_beats == 0 && owed >= 2;
      end
    end
    if (!found) begin
      sb.fail($sformatf("no %s to interrupt within %0d cycles", want_burst ? "writeback burst" : "fill", limit));
    end
  endtask

  // rst_n alone in mid-traffic, then a beat presented in the first cycle after it ends,
  // and configuration written around it
  task automatic test_core_reset();
    logic [31:0]           value;
    logic [31:0]           status[NUM_SLICES];
    logic [NUM_SLICES-1:0] pending;
    quad_t                 quads[$];
    tile_addr_t            interrupted;
    int unsigned           offset;
    bring_up(surface_of(SWIZZLE_LINEAR, 28'h080_0000, 10'd128));
    set_latency(30, 4);
    set_backpressure(15, 10, 5);
    source.pool_over(0, 0, 40, 8);

    step("core reset during a writeback");
    for (int i = 0; i < 800; i++) begin
      u_quads.push(source.pool_beat(60));
    end
    wait_l2_state(1'b1, 1'b1, 6000);
    interrupted = u_l2_0.burst_beats != 0 ? u_l2_0.burst_addr : u_l2_1.burst_addr;
    $display("core reset during the writeback of tile %07h with %0d fills owed", interrupted,
             u_l2_0.fills.size() + u_l2_1.fills.size());
    core_reset_begin();
    clocks(CORE_RESET_CYCLES);
    offset = int'(interrupted - surface.base);
    quads.delete();
    quads.push_back(source.quad_at(offset % surface.pitch, offset / surface.pitch, 0, 0, 4'b1111));
    for (int i = 0; i < 4; i++) begin
      quads.push_back(source.quad_at(offset % surface.pitch, offset / surface.pitch, i, 3, source.random_coverage()));
    end
    u_quads.push(source.beat_of(quads));
    for (int i = 0; i < 300; i++) begin
      u_quads.push(source.pool_beat(60));
    end
    core_reset_end();

    step("core reset with fills owed");
    wait_l2_state(1'b0, 1'b1, 6000);
    core_reset_begin();
    clocks(CORE_RESET_CYCLES);
    for (int i = 0; i < 200; i++) begin
      u_quads.push(source.pool_beat(60));
    end
    core_reset_end();
    wait_drained(30000);

    step("core reset during a flush");
    for (int i = 0; i < 150; i++) begin
      u_quads.push(source.pool_beat(80));
    end
    wait_drained(30000);
    flushing = '1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      void'(master.post(4'(s), 1'b1, REG_COMMAND, 32'h1));
    end
    u_ring.drain();
    wait_l2_state(1'b1, 1'b0, 3000);
    core_reset_begin();
    clocks(CORE_RESET_CYCLES);
    core_reset_end();
    pending = '1;
    for (int polls = 0; polls < 10 && pending != '0; polls++) begin
      read_status_of(pending, status);
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (pending[s] && status[s][STATUS_FLUSH_DONE] === 1'b1) begin
          pending[s] = 1'b0;
          flushing[s] = 1'b0;
        end
      end
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (pending[s]) begin
        sb.fail($sformatf("slice %0d status %08h after a core reset during its flush", s, status[s]));
      end
    end

    // A response that no read asked for (an L2 breaking the reset rule) is dropped and
    // flagged in its own slice. The other slices' quads keep the top's clock running.
    step("stray response");
    set_backpressure(0, 0, 0);
    wait_drained(20000);
    source.sweep_over(0, 0, 8, 4);
    u_l2_1.inject({3'd3, 2'd2});
    for (int i = 0; i < 100; i++) begin
      beat_t beat;
      beat = source.balanced_beat();
      for (int lane = 0; lane < NUM_SLICES; lane++) begin
        if (slice_of(beat.quad[lane].x, beat.quad[lane].y) == 3'd3) begin
          beat.valid[lane] = 1'b0;
        end
      end
      u_quads.push(beat);
    end
    wait_drained(20000);
    if (u_l2_1.fills.size() != 0) begin
      sb.fail($sformatf("the block took %0d of the stray response's eight beats", u_l2_1.rsp_beat));
    end
    clocks(20);
    stray_sent[3] = 1'b1;
    read_status_of('1, status);
    read_status(3, value);

    step("compare function written around a core reset");
    depth_ctrl_around_core_reset();

    step("surface change written during a core reset");
    surface_during_core_reset();
    for (int i = 0; i < 150; i++) begin
      u_quads.push(source.pool_beat(60));
    end
    flush_and_check();
  endtask

  // ring_rst_n alone in mid-traffic, with a copy perhaps under way
  task automatic test_ring_reset();
    logic [31:0]     value;
    logic [31:0]     status[NUM_SLICES];
    int unsigned     tickets[$];
    int unsigned     early;
    int unsigned     late;
    longint unsigned lost_before;
    bring_up(surface_of(SWIZZLE_MORTON, 28'h090_0000, 10'd0));
    set_latency(20, 4);
    set_backpressure(15, 10, 5);
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();
    source.pool_over(0, 0, 16, 8);

    source.unique_depths = 1'b1;
    for (int i = 0; i < 700; i++) begin
      u_quads.push(i % 8 == 7 ? source.pool_beat(50) : source.balanced_beat());
    end
    clocks(300);

    step("ring reset during a copy");
    for (int s = 0; s < NUM_SLICES; s++) begin
      void'(master.post(4'(s), 1'b1, REG_DEPTH_CTRL, depth_ctrl_word(FUNC_LEQUAL, 1'b1)));
    end
    ring_clocks(12);
    #0.443;
    ring_rst_n = 1'b0;
    master.abandon();
    for (int s = 0; s < NUM_SLICES; s++) begin
      sb.model.node[s].ring = CFG_RESET;
    end
    ring_clocks(RING_RESET_CYCLES);
    #1.117;
    ring_rst_n = 1'b1;
    lost_before = master.packets_lost;

    step("ring access after the reset");
    early = master.post(4'd5, 1'b0, REG_SURF_BASE, '0, 1'b1);
    ring_clocks(7);
    late = master.post(4'd5, 1'b0, REG_STATUS, '0);
    u_ring.wait_answer(early, value);
    if (!master.was_lost(early) && value !== 32'd0) begin
      sb.fail($sformatf("slice 5 SURF_BASE reads %08h in the first cycle after a ring reset", value));
    end
    $display("ring packet in the first cycle after the ring reset %s", master.packets_lost > lost_before ? "lost" : "answered");
    u_ring.wait_answer(late, value);
    if (value[STATUS_DIFFERS] !== 1'b1) begin
      sb.fail($sformatf("slice 5 status %08h after a ring reset, differs should be set", value));
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      tickets.push_back(master.post(4'(s), 1'b0, REG_SURF_MODE, '0));
      tickets.push_back(master.post(4'(s), 1'b0, REG_DEPTH_CTRL, '0));
    end
    for (int s = 0; s < NUM_SLICES; s++) begin
      u_ring.wait_answer(tickets.pop_front(), value);
      if (value !== 32'd0) begin
        sb.fail($sformatf("slice %0d SURF_MODE reads %08h after a ring reset", s, value));
      end
      u_ring.wait_answer(tickets.pop_front(), value);
      if (value !== depth_ctrl_value(CFG_RESET)) begin
        sb.fail($sformatf("slice %0d DEPTH_CTRL reads %08h after a ring reset", s, value));
      end
    end

    step("traffic drains on the applied configuration");
    wait_drained(20000);
    source.unique_depths = 1'b0;
    configure(surface);
    read_status_of('1, status);
    for (int s = 0; s < NUM_SLICES; s++) begin
      if (status[s][STATUS_DIFFERS] !== 1'b0) begin
        sb.fail($sformatf("slice %0d status %08h after rewriting its configuration", s, status[s]));
      end
    end
    for (int i = 0; i < 300; i++) begin
      u_quads.push(i % 4 == 3 ? source.pool_beat(50) : source.balanced_beat());
    end
    flush_and_check();
  endtask

  // one quad in every tile of a rectangle, all slices in step
  task automatic touch_tiles(int unsigned tx0, int unsigned ty0, int unsigned width, int unsigned height,
                             logic [3:0] coverage);
    quad_t    quads[$];
    tile_xy_t t;
    source.pool_over(tx0, ty0, width, height);
    for (int i = 0; i < source.pool[0].size(); i++) begin
      quads.delete();
      for (int s = 0; s < NUM_SLICES; s++) begin
        t = source.pool[s][i];
        quads.push_back(source.quad_at(t.tx, t.ty, $urandom_range(3), $urandom_range(3), coverage));
      end
      u_quads.push(source.beat_of(quads));
    end
    wait_drained(20000);
  endtask

  // equal depths in every slice, to show which compare function each one applies
  task automatic push_equal_depths();
    int unsigned keep;
    keep = source.equal_pct;
    source.equal_pct = 100;
    for (int i = 0; i < 8; i++) begin
      u_quads.push(source.balanced_beat());
    end
    source.equal_pct = keep;
  endtask

  // configuration writes during traffic, a refused surface change, a flush during traffic,
  // a second write during a copy, then surface changes after a flush
  task automatic test_config();
    logic [31:0] value;
    bit          refused;
    bring_up(surface_of(SWIZZLE_LINEAR, 28'h0a0_0000, 10'd64));
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();
    set_backpressure(10, 10, 5);

    source.unique_depths = 1'b1;
    push_balanced(1000, 1'b0);
    clocks(100);
    set_depth_ctrl_all(FUNC_LEQUAL, 1'b1);

    step("second write during a copy");
    sb.model.node[2].ring.func = FUNC_LEQUAL;
    sb.model.node[5].ring.func = FUNC_LESS;
    void'(master.post(4'd2, 1'b1, REG_DEPTH_CTRL, depth_ctrl_word(FUNC_LESS, 1'b1)));
    void'(master.post(4'd2, 1'b1, REG_DEPTH_CTRL, depth_ctrl_word(FUNC_LEQUAL, 1'b1)));
    void'(master.post(4'd5, 1'b1, REG_DEPTH_CTRL, depth_ctrl_word(FUNC_LESS, 1'b1)));
    u_ring.drain();
    finish_copies(8'b0010_0100);

    // A surface change while tiles are valid is refused whole: the function change that
    // follows it stays out too, which the equal depths below show.
    step("refused surface change");
    sb.model.node[4].ring.base = surface.base + 28'h4_0000;
    sb.model.node[4].ring.func = FUNC_LESS;
    void'(master.post(4'd4, 1'b1, REG_SURF_BASE, 32'(sb.model.node[4].ring.base)));
    void'(master.post(4'd4, 1'b1, REG_DEPTH_CTRL, depth_ctrl_value(sb.model.node[4].ring)));
    finish_copies(8'b0001_0000);
    read_status(4, value);
    if (value[STATUS_REFUSED] !== 1'b1 || value[STATUS_DIFFERS] !== 1'b1) begin
      sb.fail($sformatf("slice 4 status %08h after a refused surface change", value));
    end

    step("flush during traffic");
    flush_all(1'b0);
    wait_drained(30000);
    source.unique_depths = 1'b0;
    push_equal_depths();
    wait_drained(5000);

    // A surface change and then a flush, back to back with the input stopped: the copy
    // comes first and is refused, since tiles are still valid.
    step("copy then flush");
    global_enable(1'b0);
    wait_not_busy(100);
    sb.model.node[6].ring.base = surface.base + 28'h8_0000;
    void'(master.post(4'd6, 1'b1, REG_SURF_BASE, 32'(sb.model.node[6].ring.base)));
    flushing[6] = 1'b1;
    void'(master.post(4'd6, 1'b1, REG_COMMAND, 32'h1));
    finish_copies(8'b0100_0000);
    do begin
      read_status(6, value);
    end while (value[STATUS_FLUSH_DONE] !== 1'b1);
    flushing[6] = 1'b0;
    if (value[STATUS_REFUSED] !== 1'b1) begin
      sb.fail($sformatf("slice 6 status %08h after a surface change and a flush", value));
    end
    global_enable(1'b1);

    // A flush invalidates every way of every set: 32 tiles per slice, four in each set,
    // are all fetched again afterwards. The first pass carries no coverage, so every way
    // fills but stays clean and the flush has little to write back.
    step("flush invalidates every way");
    touch_tiles(0, 0, 16, 16, 4'b0000);
    flush_all(1'b1);
    sb.first_fetch_on = 1'b1;
    sb.fetched.delete();
    sb.first_seen.delete();
    touch_tiles(0, 0, 16, 16, 4'b1111);
    sb.first_fetch_on = 1'b0;

    step("surface changes");
    for (int mode = 0; mode < 3; mode++) begin
      global_enable(1'b0);
      wait_not_busy(100);
      flush_all(1'b1);
      check_l2();
      case (mode)
        0: configure(surface_of(SWIZZLE_MORTON, 28'h0b0_0000, 10'd0));
        1: configure(surface_of(SWIZZLE_BLOCK4, 28'h0c0_0000, 10'd96));
        default: configure(surface_of(2'd3, 28'h0d0_0000, 10'd37));
      endcase
      global_enable(1'b1);
      sb.first_fetch_on = 1'b1;
      sb.fetched.delete();
      sb.first_seen.delete();
      source.sweep_over(0, 0, 8, 8);
      push_balanced(60, 1'b0);
      wait_drained(20000);
      sb.first_fetch_on = 1'b0;
    end
    flush_and_check();
  endtask

  // BIST_STATUS read in every ring cycle until a read shows done. Once a read has shown
  // running, every later read must show running or done, and once a read has shown done,
  // every later read must show done. The reads must see the run both running and done.
  task automatic wait_bist(output logic [31:0] status);
    int unsigned tickets[$];
    logic [31:0] value;
    int unsigned reads;
    bit          running_seen;
    bit          done_seen;
    bit          wrong;
    logic [31:0] shown;
    int unsigned repeats;
    string       text;
    string       seen;
    for (int i = 0; i < 2; i++) begin
      tickets.push_back(master.post(RING_NODE_ROOT, 1'b0, REG_BIST_STATUS, '0));
    end
    reads = 2;
    running_seen = 1'b0;
    done_seen = 1'b0;
    wrong = 1'b0;
    text = "";
    repeats = 0;
    status = 'x;
    while (tickets.size() > 0) begin
      @(negedge ring_clk);

      // A read is posted whenever fewer than two wait, so the driver has one to send at
      // this edge whichever of the two processes runs first.
      if (!done_seen && reads < 400 && master.to_send.size() < 2) begin
        tickets.push_back(master.post(RING_NODE_ROOT, 1'b0, REG_BIST_STATUS, '0));
        reads++;
      end

      while (tickets.size() > 0 && master.answered(tickets[0])) begin
        value = master.take(tickets.pop_front());

        // reads so far, as value x count
        if (repeats > 0 && value === shown) begin
          repeats++;
        end
        else begin
          if (repeats > 0) begin
            text = $sformatf("%s %0h x%0d", text, shown, repeats);
          end
          shown = value;
          repeats = 1;
        end
        seen = $sformatf("%s %0h x%0d", text, shown, repeats);

        if (!wrong && done_seen && value[BIST_DONE] !== 1'b1) begin
          sb.fail($sformatf("BIST_STATUS reads %08h after a read of done (reads:%s)", value, seen));
          wrong = 1'b1;
        end
        else if (!wrong && running_seen && value[BIST_RUNNING] !== 1'b1 && value[BIST_DONE] !== 1'b1) begin
          sb.fail($sformatf("BIST_STATUS reads %08h, neither running nor done, after a read of running (reads:%s)", value, seen));
          wrong = 1'b1;
        end
        running_seen |= value[BIST_RUNNING] === 1'b1 && !done_seen;
        done_seen |= value[BIST_DONE] === 1'b1;
        status = value;
      end
    end
    $display("BIST_STATUS in every ring cycle to the end of the run:%s", seen);
    if (!done_seen) begin
      sb.fail($sformatf("BIST not done after %0d reads (status %08h)", reads, status));
    end
    else if (!running_seen) begin
      sb.fail($sformatf("the reads of BIST_STATUS do not show the run running before done:%s", seen));
    end
  endtask

  task automatic expect_bist_refused(string when);
    logic [31:0] status;
    u_ring.write(RING_NODE_ROOT, REG_BIST_CTRL, 32'h1);
    for (int i = 0; i < 20; i++) begin
      read_root(REG_BIST_STATUS, status);
      if (status[BIST_REFUSED] === 1'b1) begin
        break;
      end
    end
    if (status[BIST_REFUSED] !== 1'b1 || status[BIST_RUNNING] !== 1'b0) begin
      sb.fail($sformatf("BIST start %s: status %08h, expected refused", when, status));
    end
  endtask

  // While set, every run that start_bist starts has read bit 5 of each reorder buffer
  // SRAM stuck at 0, and end_bist checks its status and flags.
  bit              bist_stuck;
  longint unsigned bist_echo;

  // While set, end_bist writes a second start 300 cycles into the run, which must be
  // refused while the run goes on.
  bit              bist_restart;

  // A run lasts a fixed number of clk cycles from the clk edge that takes its start, so
  // the clk phase of the ring edge at which the start is posted sets where the run's end
  // falls against ring_clk. A start is posted at a ring edge in fifth bist_phase of a
  // clk cycle, counted from the rising clk edge.
  int unsigned     bist_phase;
  real             clk_rise_ns;

  always @(posedge clk) begin
    clk_rise_ns = $realtime;
  end

  task automatic ring_edge_at_bist_phase();
    real part;
    do begin
      @(posedge ring_clk);
      part = ($realtime - clk_rise_ns) * 5.0 / period_ns;
    end while (part < bist_phase || part >= bist_phase + 1);
  endtask

  // status at the end of a run with the stuck bit
  function automatic logic [31:0] stuck_run_status();
    logic [31:0] status;
    status = '0;
    status[BIST_DONE] = 1'b1;
    status[BIST_REFUSED] = bist_restart;
    status[BIST_FAIL] = 1'b1;
    return status;
  endfunction

  // expected flags of such a run: SRAMs 8 to 10 of every slice
  function automatic logic [95:0] stuck_payload_flags();
    logic [95:0] flags;
    flags = '0;
    for (int s = 0; s < NUM_SLICES; s++) begin
      for (int m = 8; m < 11; m++) begin
        flags[11 * s + m] = 1'b1;
      end
    end
    return flags;
  endfunction

  function automatic void stuck_bit(bit on);
    fakeregfile_64x64_faults::stuck_at_0 = on ? 64'h20 : 64'h0;
  endfunction

  // BIST started with the block idle: the status must show it running
  task automatic start_bist();
    logic [31:0] status;
    bist_started = 1'b1;
    stuck_bit(bist_stuck);
    ring_edge_at_bist_phase();
    u_ring.write(RING_NODE_ROOT, REG_BIST_CTRL, 32'h1);
    bist_echo = cycle;
    read_root(REG_BIST_STATUS, status);
    bist_running = status[BIST_RUNNING] === 1'b1;
    if (!bist_running) begin
      sb.fail($sformatf("BIST status %08h after a start with the block idle, expected running", status));
    end
  endtask

  // The port checks of a run end 1,200 cycles after the start's echo, where the run's
  // 1,288 cycles are still going on, so that requests right after the run are judged by
  // their data and not taken for requests during it.
  task automatic end_bist(output logic [31:0] status);
    logic [31:0] flags[3];
    logic [95:0] expected;
    int unsigned tickets[3];
    if (bist_restart) begin
      while (cycle - bist_echo < 300) begin
        @(negedge clk);
      end
      step("second BIST start during the run");
      u_ring.write(RING_NODE_ROOT, REG_BIST_CTRL, 32'h1);
    end
    while (cycle - bist_echo < 1200) begin
      @(negedge clk);
    end
    bist_running = 1'b0;
    wait_bist(status);
    bist_started = 1'b0;
    stuck_bit(1'b0);
    if (status[BIST_REFUSED] !== bist_restart) begin
      sb.fail($sformatf("BIST status %08h at the end of a run %s a second start, refused should read %b",
                        status, bist_restart ? "with" : "without", bist_restart));
    end
    if (bist_stuck) begin
      expected = stuck_payload_flags();
      for (int r = 0; r < 3; r++) begin
        tickets[r] = master.post(RING_NODE_ROOT, 1'b0, 8'(REG_BIST_FAIL0 + r), '0);
      end
      for (int r = 0; r < 3; r++) begin
        u_ring.wait_answer(tickets[r], flags[r]);
      end
      if (status !== stuck_run_status() || {flags[2], flags[1], flags[0]} !== expected) begin
        sb.fail($sformatf("BIST with a stuck bit in every reorder buffer SRAM: status %08h flags %06h_%08h_%08h, expected %08h %06h_%08h_%08h",
                          status, flags[2][23:0], flags[1], flags[0], stuck_run_status(), expected[87:64], expected[63:32], expected[31:0]));
      end
    end
  endtask

  // a new pixel of each slice's first tile at -inf, which passes LESS against any stored
  // depth but -inf and NaN, so every slice holds a dirty tile
  int unsigned dirty_position;

  task automatic dirty_tile_in_every_slice();
    quad_t    quads[$];
    tile_xy_t t;
    global_enable(1'b1);
    for (int s = 0; s < NUM_SLICES; s++) begin
      t = source.tile_in_block(s, 0, 0);
      quads.push_back(source.quad_flat(t.tx, t.ty, dirty_position % 4, (dirty_position / 4) % 4, 4'b1111, 32'hff80_0000));
    end
    dirty_position++;
    u_quads.push(source.beat_of(quads));
    wait_drained(5000);
    global_enable(1'b0);
    wait_not_busy(100);
  endtask

  // until STATUS.flush_done is set in every flushing slice
  task automatic wait_flush_done(string when);
    logic [31:0] status[NUM_SLICES];
    for (int polls = 0; flushing != '0; polls++) begin
      if (polls > 100) begin
        sb.fail($sformatf("flush %s not done in slices %b", when, flushing));
        return;
      end
      read_status_of(flushing, status);
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (flushing[s] && status[s][STATUS_FLUSH_DONE] === 1'b1) begin
          flushing[s] = 1'b0;
        end
      end
    end
  endtask

  // A flush written to every slice while BIST runs, with a dirty tile in each: the flush
  // ends after the run with nothing to write back, and the L2 keeps what it held.
  task automatic flush_during_bist();
    logic [31:0]     status[NUM_SLICES];
    logic [31:0]     value;
    tile_line_t      kept[tile_addr_t];
    tile_addr_t      addr;
    tile_addr_t      first;
    int unsigned     changed;
    longint unsigned requests;
    dirty_tile_in_every_slice();
    kept = sb.l2_store;
    requests = u_l2_0.req_beats + u_l2_1.req_beats;
    start_bist();
    flushing = '1;
    for (int s = 0; s < NUM_SLICES; s++) begin
      void'(master.post(4'(s), 1'b1, REG_COMMAND, 32'h1));
    end
    u_ring.drain();
    read_status_of('1, status);
    read_root(REG_BIST_STATUS, value);
    if (value[BIST_RUNNING] === 1'b1) begin
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (status[s][STATUS_FLUSH_DONE] !== 1'b0) begin
          sb.fail($sformatf("slice %0d status %08h while BIST runs: its flush is done before the run has ended", s, status[s]));
        end
      end
    end
    else begin
      $display("BIST ended before the slices' status was read");
    end
    end_bist(value);
    wait_flush_done("written during BIST");
    wait_not_busy(100);

    changed = 0;
    if (sb.l2_store.first(addr)) begin
      do begin
        if (!kept.exists(addr) || kept[addr] !== sb.l2_store[addr]) begin
          if (changed == 0) begin
            first = addr;
          end
          changed++;
        end
      end while (sb.l2_store.next(addr));
    end
    if (u_l2_0.req_beats + u_l2_1.req_beats != requests || changed != 0) begin
      sb.fail($sformatf("%0d L2 request beats from a flush written during BIST, %0d tiles of the L2 changed%s",
                        u_l2_0.req_beats + u_l2_1.req_beats - requests, changed,
                        changed == 0 ? "" : $sformatf(", the first %07h", first)));
    end
    sb.adopt_l2();
    tiles_valid = 1'b0;
  endtask

  // A start, and right behind it a flush command for slice 7 - lead, which holds a dirty
  // tile. Requests leave one per ring cycle and the root is eight nodes past slice 0, so
  // at a ring cycle per node the flush reaches its slice lead ring cycles before the
  // start reaches the root. An accepted start may come before or after the flush's
  // writeback, but no writeback may carry the run's data, and the flush must end.
  task automatic start_beside_flush(int unsigned lead, output bit accepted);
    logic [31:0] value;
    int unsigned slice;
    dirty_tile_in_every_slice();
    slice = 7 - lead;
    flushing[slice] = 1'b1;
    bist_started = 1'b1;
    stuck_bit(bist_stuck);
    ring_edge_at_bist_phase();
    void'(master.post(RING_NODE_ROOT, 1'b1, REG_BIST_CTRL, 32'h1));
    void'(master.post(4'(slice), 1'b1, REG_COMMAND, 32'h1));
    u_ring.drain();
    bist_echo = cycle;
    read_root(REG_BIST_STATUS, value);
    accepted = value[BIST_REFUSED] !== 1'b1;
    $display("BIST start with a flush of slice %0d %0d ring cycles ahead: status %08h", slice, lead, value);
    if (accepted) begin
      bist_running = value[BIST_RUNNING] === 1'b1;
      end_bist(value);
    end
    else begin
      bist_started = 1'b0;
      stuck_bit(1'b0);
    end
    wait_flush_done("beside a BIST start");
    wait_not_busy(100);
    if (accepted) begin
      sb.adopt_l2();
      tiles_valid = 1'b0;
    end
  endtask

  // After a run with the stuck bit, rst_n falls alone while a stream of reads of
  // BIST_STATUS and the fail registers passes the root. Each read shows the run's status
  // or flags, or 0, never done without the flags, and nothing set after a read of 0.
  task automatic bist_status_across_core_reset(real phase_ns);
    logic [RING_ADDR_W-1:0] addr[16];
    int unsigned            tickets[16];
    logic [31:0]            value[16];
    logic [31:0]            run[6];
    logic [95:0]            flags;
    int unsigned            set_reads;
    int unsigned            cleared_reads;
    bit                     wrong;
    string                  text;
    string                  where;
    step($sformatf("core reset %0.2f ns into a ring cycle after a failing BIST run", phase_ns));
    flags = stuck_payload_flags();
    run[REG_BIST_STATUS] = stuck_run_status();
    run[REG_BIST_FAIL0] = flags[31:0];
    run[REG_BIST_FAIL1] = flags[63:32];
    run[REG_BIST_FAIL2] = flags[95:64];

    // The first read enters the ring at the next ring edge and reaches the root about
    // nine cycles later, so the reset falls as the sixth or seventh read reaches it.
    for (int i = 0; i < 16; i++) begin
      addr[i] = i % 2 == 0 ? REG_BIST_STATUS : 8'(REG_BIST_FAIL0 + (i / 2) % 3);
      tickets[i] = master.post(RING_NODE_ROOT, 1'b0, addr[i], '0);
    end
    ring_clocks(14);
    #(phase_ns);
    core_reset_begin();
    clocks(CORE_RESET_CYCLES);
    core_reset_end();

    text = "";
    for (int i = 0; i < 16; i++) begin
      u_ring.wait_answer(tickets[i], value[i]);
      text = $sformatf("%s %08h", text, value[i]);
    end
    set_reads = 0;
    cleared_reads = 0;
    wrong = 1'b0;
    for (int i = 0; i < 16 && !wrong; i++) begin
      if (value[i] === 32'd0) begin
        cleared_reads++;
      end
      else if (value[i] === run[addr[i]] && cleared_reads == 0) begin
        set_reads++;
      end
      else begin
        where = "";
        if (cleared_reads != 0) begin
          where = " after a read of 0";
        end
        sb.fail($sformatf("core reset %0.2f ns into a ring cycle after a failing BIST run: read %0d, of root register %0d, gives %08h%s (reads:%s)",
                          phase_ns, i, addr[i], value[i], where, text));
        wrong = 1'b1;
      end
    end
    if (!wrong && (set_reads == 0 || cleared_reads == 0)) begin
      sb.fail($sformatf("the reads do not straddle a core reset %0.2f ns into a ring cycle:%s", phase_ns, text));
    end
  endtask

  // BIST refused while busy, BIST after a flush, then traffic whose first accesses miss,
  // a flush during BIST, starts beside a flush and core resets after failing runs
  task automatic test_bist();
    longint unsigned taken;
    logic [31:0] status;
    logic [31:0] flags;
    bit          accepted;
    bring_up(surface_of(SWIZZLE_LINEAR, 28'h0e0_0000, 10'd64));
    source.sweep_over(0, 0, 8, 4);
    warm_sweep();
    set_backpressure(10, 10, 5);

    step("BIST refused with the enable on");
    expect_bist_refused("with the global enable on");
    push_balanced(200, 1'b0);
    expect_bist_refused("with the global enable on during traffic");

    step("BIST refused while busy");
    wait_drained(5000);
    set_latency(300, 0);
    source.pool_over(0, 8, 16, 8);
    for (int i = 0; i < 8; i++) begin
      u_quads.push(source.pool_beat(100));
    end
    while (sb.reads == 0 || u_l2_0.fills.size() + u_l2_1.fills.size() == 0) begin
      @(negedge clk);
    end
    global_enable(1'b0);
    expect_bist_refused("while fills are owed");
    set_latency(30, 0);
    global_enable(1'b1);
    wait_drained(5000);

    step("BIST after a flush");
    global_enable(1'b0);
    wait_not_busy(100);
    flush_all(1'b1);
    check_l2();
    push_balanced(4, 1'b0);
    taken = sb.accepted;
    bist_started = 1'b1;
    bist_phase = 0;
    ring_edge_at_bist_phase();
    u_ring.write(RING_NODE_ROOT, REG_BIST_CTRL, 32'h1);
    read_root(REG_BIST_STATUS, status);
    bist_running = status[BIST_RUNNING] === 1'b1;
    wait_bist(status);
    bist_running = 1'b0;
    bist_started = 1'b0;
    if (status[BIST_FAIL] !== 1'b0 || status[BIST_REFUSED] !== 1'b0 || status[BIST_RUNNING] !== 1'b0) begin
      sb.fail($sformatf("BIST status %08h at its end", status));
    end
    for (int r = 0; r < 3; r++) begin
      read_root(8'(REG_BIST_FAIL0 + r), flags);
      if (flags !== 32'd0) begin
        sb.fail($sformatf("BIST_FAIL%0d reads %08h", r, flags));
      end
    end
    if (sb.accepted != taken) begin
      sb.fail("quads were taken during BIST");
    end

    step("first accesses after BIST");
    sb.adopt_l2();
    tiles_valid = 1'b0;
    sb.first_fetch_on = 1'b1;
    global_enable(1'b1);
    push_balanced(300, 1'b0);
    wait_drained(20000);
    sb.first_fetch_on = 1'b0;

    step("core reset after BIST");
    flush_all(1'b1);
    check_l2();
    core_reset_begin();
    clocks(CORE_RESET_CYCLES);
    core_reset_end();
    clocks(20);
    read_root(REG_BIST_STATUS, status);
    if (status !== 32'd0) begin
      sb.fail($sformatf("BIST status %08h after a core reset", status));
    end

    // From here on every run fails the reorder buffer SRAMs, and a core reset follows it
    // while reads of the status pass the root, at four phases of the ring clock. Their
    // starts take fifths 1 to 4 of a clk cycle, and every second run gets a refused start.
    bist_stuck = 1'b1;
    step("flush written during BIST");
    bist_phase = 1;
    bist_restart = 1'b1;
    flush_during_bist();
    bist_status_across_core_reset(0.0);

    step("BIST start beside a flush");
    for (int lead = 0; lead < 3; lead++) begin
      bist_phase = lead + 2;
      bist_restart = lead == 1;
      start_beside_flush(lead, accepted);
      if (!accepted) begin
        start_bist();
        end_bist(status);
      end
      bist_status_across_core_reset(1.25 * (lead + 1));
    end
    bist_stuck = 1'b0;
    bist_restart = 1'b0;
    clocks(20);
    read_root(REG_BIST_STATUS, status);
    for (int r = 0; r < 3; r++) begin
      read_root(8'(REG_BIST_FAIL0 + r), flags);
      status |= flags;
    end
    if (status !== 32'd0) begin
      sb.fail($sformatf("BIST status or fail flags read %08h after a core reset", status));
    end
    global_enable(1'b1);
    push_balanced(100, 1'b0);
    flush_and_check();
  endtask

  // Directed cases from the protocol models
  //
  // A case file is a command sequence for slice 0 (Protocol models, section Directed
  // cases). The block is flushed first, so that the case's tiles start uncached, and
  // every quad of a case with a latency check is held to the bound when the results show
  // it on time.

  tile_xy_t        case_tiles[string];
  bit              case_fill_set;
  logic [31:0]     case_fill_depth;
  bit              case_by_rule;
  int unsigned     case_errors;
  longint unsigned case_results;
  longint unsigned case_checked;

  // quads taken when the last case's flush finished, so the next case can skip its own
  longint unsigned case_flushed_at;

  // Filler quads for two tiles of slice 0 on port 1, sent before the case's first quad
  // with their fills held until the case waits for idle, fill the low reorder buffer
  // entries and the first two groups. The skew moves the quads after a fill wait by whole
  // cycles.
  int unsigned     case_filler;
  int              case_skew;

  // cycles from the release of a held fill to the acceptance of the first quad that finds
  // its tile resident at SELECT, found by calibrate_fill_lead
  int              fill_lead;

  function automatic void split_words(string line, ref string words[$]);
    string word;
    byte   c;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      c = line.getc(i);
      if (c == "#") begin
        break;
      end
      // The carriage return is written as its code, since one simulator reads the escape
      // as the letter r.
      if (c == " " || c == "\t" || c == "\n" || c == 8'h0d) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end
      else begin
        word = $sformatf("%s%c", word, c);
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  // decimal depth to IEEE single, for the plain values that the cases use
  function automatic logic [31:0] single_of(string text);
    real         value;
    logic [63:0] bits;
    void'($sscanf(text, "%f", value));
    if (value == 0.0) begin
      return 32'd0;
    end
    bits = $realtobits(value);
    return {bits[63], 8'(int'(bits[62:52]) - 1023 + 127), bits[51:29]};
  endfunction

  function automatic int number_of(string text);
    int value;
    if ($sscanf(text, "%d", value) != 1) begin
      sb.fail($sformatf("case: %s is not a number", text));
    end
    return value;
  endfunction

  function automatic logic [3:0] coverage_of(string text);
    logic [3:0] coverage;
    coverage = '0;
    for (int i = 0; i < 4 && i < text.len(); i++) begin
      coverage[i] = text.getc(i) == "1";
    end
    return coverage;
  endfunction

  function automatic logic [2:0] func_named(string name);
    case (name)
      "NEVER":    return FUNC_NEVER;
      "LESS":     return FUNC_LESS;
      "EQUAL":    return FUNC_EQUAL;
      "LEQUAL":   return FUNC_LEQUAL;
      "GREATER":  return FUNC_GREATER;
      "NOTEQUAL": return FUNC_NOTEQUAL;
      "GEQUAL":   return FUNC_GEQUAL;
      "ALWAYS":   return FUNC_ALWAYS;
      default: begin
        sb.fail($sformatf("case: no compare function %s", name));
        return FUNC_LESS;
      end
    endcase
  endfunction

  function automatic tile_addr_t case_address(tile_xy_t t);
    logic [2:0] slice;
    slice = slice_of_tile(t.tx, t.ty);
    return tile_address(sb.model.node[slice].applied, COORD_W'(4 * t.tx), COORD_W'(4 * t.ty));
  endfunction

  function automatic tile_xy_t case_tile(string name);
    if (!case_tiles.exists(name)) begin
      sb.fail($sformatf("case: no tile named %s", name));
      return '0;
    end
    return case_tiles[name];
  endfunction

  function automatic beat_t case_beat(tile_xy_t t, int unsigned qx, int unsigned qy, logic [3:0] coverage,
                                      logic [31:0] depth);
    quad_t quads[$];
    beat_t beat;
    quads.push_back(source.quad_flat(t.tx, t.ty, qx, qy, coverage, depth));
    beat = source.beat_of(quads);
    beat.by_rule[0] = case_by_rule;
    return beat;
  endfunction

  // returns at the negedge after which a pushed beat is accepted in the given cycle
  task automatic until_accepted_in(longint target);
    while (longint'(cycle) + 2 < target) begin
      @(negedge clk);
    end
    #0.1;
  endtask

  // holds the responses of the tile's port until its fill is due, then releases them
  task automatic release_fill(tile_addr_t addr, output longint unsigned released);
    longint unsigned start;
    start = cycle;
    if (addr[0]) begin
      u_l2_1.hold_responses = 1'b1;
    end
    else begin
      u_l2_0.hold_responses = 1'b1;
    end
    while (!(addr[0] ? u_l2_1.fill_ready(addr) : u_l2_0.fill_ready(addr))) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        sb.fail($sformatf("no fill of tile %07h to hold", addr));
        break;
      end
    end
    @(negedge clk);
    #0.1;
    if (addr[0]) begin
      u_l2_1.hold_responses = 1'b0;
    end
    else begin
      u_l2_0.hold_responses = 1'b0;
    end
    released = cycle;
  endtask

  // two tiles of slice 0 on port 1, in tag sets 4 and 6, so the case's tiles take groups
  // from 2 up
  task automatic push_filler();
    tile_xy_t t;
    t.ty = 16'd2;
    u_l2_1.hold_responses = 1'b1;
    for (int i = 0; i < case_filler; i++) begin
      t.tx = i % 2 == 0 ? 16'd1 : 16'd9;
      u_quads.push(case_beat(t, (i / 2) % 4, (i / 8) % 4, 4'b1111, 32'h3f00_0000));
    end
    case_filler = 0;
  endtask

  task automatic wait_slice_idle(int unsigned slice);
    logic [31:0] value;
    int unsigned polls;
    wait_drained(20000);
    polls = 0;
    do begin
      read_status(slice, value);
      polls++;
    end while (value[STATUS_BUSY] !== 1'b0 && polls < 100);
    if (value[STATUS_BUSY] !== 1'b0) begin
      sb.fail($sformatf("slice %0d still busy (status %08h)", slice, value));
    end
  endtask

  // The second review's stale-bitmap case, with a check that it came up: some quad was
  // shown on time and returned while an older late quad of its tile still waited. The
  // second run has 50 filler quads below the stream in the reorder buffer and in the
  // first two groups, and its stream starts two cycles early, so that two of its quads
  // are late too and their positions keep the group's late list busy for the whole stream.
  task automatic stale_hazard_case(int unsigned filler, int skew);
    longint unsigned beside;
    beside = sb.rule_beside_late;
    run_case("tests/cases/model_stale_hazard.txt", filler, skew);
    $display("%0d quads shown on time returned beside an older late quad of their tile", sb.rule_beside_late - beside);
    if (sb.rule_beside_late == beside) begin
      sb.fail("the stale-bitmap case never came up: no on-time quad passed a late quad of its tile");
    end
  endtask

  // A spare tile of slice 0 misses, its fill is held and released, and a quad at a new
  // position follows in every cycle. The earliest of them that returns within the hit
  // bound reached SELECT in the tile's first resident cycle.
  task automatic calibrate_fill_lead();
    tile_xy_t        t;
    tile_addr_t      addr;
    longint unsigned released;
    longint unsigned first;
    int unsigned     keep_limit;
    t.tx = 16'd0;
    t.ty = 16'd8;
    addr = case_address(t);
    u_quads.push(case_beat(t, 0, 0, 4'b1111, 32'h3f00_0000));
    release_fill(addr, released);
    sb.log.delete();
    sb.log_on = 1'b1;
    for (int i = 1; i < 32; i++) begin
      u_quads.push(case_beat(t, i % 4, (i / 4) % 4, 4'b1111, 32'h3f00_0000));
    end
    wait_slice_idle(0);
    sb.log_on = 1'b0;
    first = 0;
    foreach (sb.log[i]) begin
      if (sb.log[i].addr == addr && sb.log[i].latency <= sb.latency_limit[0]
          && (first == 0 || sb.log[i].accepted < first)) begin
        first = sb.log[i].accepted;
      end
    end
    if (first == 0) begin
      sb.fail("fill calibration: no quad found its tile resident");
      fill_lead = 0;
    end
    else begin
      fill_lead = int'(first - released);
    end
    $display("a quad accepted %0d cycles after a held fill is released is the first to find its tile resident", fill_lead);
    flush_all(1'b1);
  endtask

  task automatic case_command(ref string words[$]);
    tile_xy_t        t;
    tile_addr_t      addr;
    slice_cfg_t      cfg;
    tile_depth_t     depth;
    logic [31:0]     value;
    longint unsigned released;
    string           key;
    string           text;
    int              equals;
    int              count;
    int unsigned     positions[$];
    case (words[0])
      "config": begin
        cfg = CFG_RESET;
        for (int i = 1; i < words.size(); i++) begin
          equals = -1;
          for (int k = 0; k < words[i].len(); k++) begin
            if (words[i].getc(k) == "=") begin
              equals = k;
            end
          end
          key = words[i].substr(0, equals - 1);
          text = words[i].substr(equals + 1, words[i].len() - 1);
          case (key)
            "func":    cfg.func = func_named(text);
            "write":   cfg.write_enable = number_of(text) != 0;
            "base":    cfg.base = tile_addr_t'(number_of(text));
            "pitch":   cfg.pitch = 10'(number_of(text));
            "swizzle": cfg.swizzle = text == "block" ? SWIZZLE_BLOCK4 : (text == "morton" ? SWIZZLE_MORTON : SWIZZLE_LINEAR);
            default:   sb.fail($sformatf("case: unknown setting %s", words[i]));
          endcase
        end
        if (cfg != surface || sb.model.node[0].differs()) begin
          configure(cfg);
        end
      end
      "l2": begin
        case_fill_set = 1'b1;
        case_fill_depth = single_of(words[2]);
      end
      "tile": begin
        t.tx = 16'(number_of(words[2]));
        t.ty = 16'(number_of(words[3]));
        case_tiles[words[1]] = t;
        if (case_fill_set) begin
          addr = case_address(t);
          depth = {64{case_fill_depth}};
          sb.l2_store[addr] = zc_layout::to_line(depth);
          sb.model.tile(addr).adopt(depth);
        end
      end
      "quad": begin
        if (case_filler != 0) begin
          push_filler();
        end
        t = case_tile(words[1]);
        u_quads.push(case_beat(t, number_of(words[2]), number_of(words[3]), coverage_of(words[4]), single_of(words[5])));
      end
      "stream": begin
        t = case_tile(words[1]);
        count = number_of(words[4]);
        text = words[5].substr(10, words[5].len() - 1);
        positions.delete();
        key = "";
        for (int k = 0; k <= text.len(); k++) begin
          if (k == text.len() || text.getc(k) == "," || text.getc(k) == ":") begin
            positions.push_back(number_of(key));
            key = "";
          end
          else begin
            key = $sformatf("%s%c", key, text.getc(k));
          end
        end
        for (int i = 0; i < count; i++) begin
          int unsigned p;
          p = 2 * (i % (positions.size() / 2));
          u_quads.push(case_beat(t, positions[p], positions[p + 1], coverage_of(words[2]), single_of(words[3])));
        end
      end
      "gap": begin
        push_empty(number_of(words[1]));
      end
      "wait": begin
        if (words[1] == "idle") begin
          u_l2_1.hold_responses = 1'b0;
          wait_slice_idle(0);
        end
        else begin
          // The offset counts from the write of the last fill beat, and a quad that enters
          // the slice three cycles before it reaches SELECT in the first resident cycle.
          addr = case_address(case_tile(words[2]));
          release_fill(addr, released);
          until_accepted_in(longint'(released) + longint'(fill_lead) + longint'(number_of(words[3])) + 3 + case_skew);
        end
      end
      "flush": begin
        wait_drained(20000);
        flush_all(1'b1);
        case_flushed_at = sb.accepted;
      end
      "check": begin
        case (words[1])
          "results": begin
            $display("case: %0d results, %0d errors", sb.completed - case_results, sb.errors - case_errors);
          end
          "l2": begin
            check_l2();
          end
          "latency": begin
            $display("case: %0d quads shown on time held to the bound", sb.rule_checked - case_checked);
            if (sb.rule_checked == case_checked) begin
              sb.fail("case: no quad could be shown on time");
            end
          end
          "result": begin
            if (sb.completed - case_results != longint'(number_of(words[3]))) begin
              sb.fail($sformatf("case: %0d results, expected %s", sb.completed - case_results, words[3]));
            end
          end
          "assertion": begin
            $display("case: the slice's assertions are on in this run");
          end
          default: sb.fail($sformatf("case: unknown check %s", words[1]));
        endcase
      end
      default: sb.fail($sformatf("case: unknown command %s", words[0]));
    endcase
  endtask

  task automatic run_case(string path, int unsigned filler = 0, int skew = 0);
    int    file;
    string line;
    string lines[$];
    string words[$];
    file = $fopen(path, "r");
    if (file == 0) begin
      sb.fail($sformatf("cannot read %s", path));
      return;
    end
    while ($fgets(line, file) != 0) begin
      lines.push_back(line);
    end
    $fclose(file);
    step($sformatf("case %s", path));

    case_by_rule = 1'b0;
    foreach (lines[i]) begin
      split_words(lines[i], words);
      if (words.size() >= 2 && words[0] == "check" && words[1] == "latency") begin
        case_by_rule = 1'b1;
      end
    end
    case_tiles.delete();
    case_fill_set = 1'b0;
    case_filler = filler;
    case_skew = skew;
    set_backpressure(0, 0, 0);
    set_latency(24, 0);
    wait_drained(20000);
    if (case_flushed_at != sb.accepted) begin
      flush_all(1'b1);
    end
    case_errors = sb.errors;
    case_results = sb.completed;
    case_checked = sb.rule_checked;
    foreach (lines[i]) begin
      split_words(lines[i], words);
      if (words.size() > 0) begin
        case_command(words);
      end
    end
    if (sb.errors != case_errors) begin
      $display("case %s: %0d errors", path, sb.errors - case_errors);
    end
  endtask

  task automatic run_test();
    case (test)
      "balanced":   test_balanced();
      "uneven":     test_uneven();
      "idle":       test_idle();
      "quarter":    rate_test("quarter", 3);
      "full":       rate_test("full", 0);
      "peak":       test_peak();
      "hazard":     test_hazard();
      "miss":       test_miss();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "config":     test_config();
      "bist":       test_bist();
      default:      sb.fail($sformatf("no test named %s", test));
    endcase
  endtask

  // model checks on the interface specification's worked example
  function automatic void check_model();
    slice_cfg_t cfg;
    cfg = surface_of(SWIZZLE_LINEAR, 28'h1000, 10'd64);
    if (slice_of(11'd37, 11'd10) != 3'd0 || tile_address(cfg, 11'd37, 11'd10) != 28'h1089) begin
      sb.fail("model: linear address of the example quad");
    end
    cfg.swizzle = SWIZZLE_BLOCK4;
    if (tile_address(cfg, 11'd37, 11'd10) != 28'h1029) begin
      sb.fail("model: block address of the example quad");
    end
    cfg.swizzle = SWIZZLE_MORTON;
    if (tile_address(cfg, 11'd37, 11'd10) != 28'h1049) begin
      sb.fail("model: Morton address of the example quad");
    end
    if (!depth_passes(FUNC_EQUAL, 32'h8000_0000, 32'h0000_0000) || depth_passes(FUNC_LESS, 32'h7fc0_0000, 32'h3f80_0000)
        || !depth_passes(FUNC_NOTEQUAL, 32'h7fc0_0000, 32'h7fc0_0000) || !depth_passes(FUNC_LESS, 32'hbf80_0000, 32'h0000_0001)
        || !depth_passes(FUNC_GREATER, 32'h0000_0002, 32'h0000_0001) || !depth_passes(FUNC_LESS, 32'hff80_0000, 32'hbf80_0000)) begin
      sb.fail("model: depth compare");
    end
    if (beat_pixel(3, 6) != 8 * 3 + 4 + 2) begin
      sb.fail("model: beat layout");
    end
  endfunction

  // watchdog: the longest run (bist) takes about 13 us
  initial begin
    longint unsigned limit_ns;
    limit_ns = 16000;
    void'($value$plusargs("watchdog_ns=%d", limit_ns));
    #(limit_ns * 1.0);
    $error("BENCH FAIL: watchdog at %0d ns in test %s", limit_ns, test);
    $finish;
  end

  // Both resets fall before the first clock edge whatever the simulator's start values,
  // so the synchronizers act before any flop is clocked.
  initial begin
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
  end

  initial begin
    bist_running = 1'b0;
    bist_started = 1'b0;
    flushing = '0;
    was_idle = 1'b0;
    sram_accesses = 0;
    tiles_valid = 1'b0;
    case_flushed_at = '1;
    stray_sent = '0;
    dirty_position = 0;
    bist_stuck = 1'b0;
    stuck_bit(1'b0);
    if (!$value$plusargs("test=%s", test)) begin
      test = "balanced";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    for (int i = 0; i < test.len(); i++) begin
      seed = seed * 31 + int'(test[i]);
    end
    void'($urandom(seed));
    sb = new(CFG_RESET);
    for (int s = 0; s < NUM_SLICES; s++) begin
      sb.top_stages[s] = s < 2 ? TOP_STAGES_ROW0 : TOP_STAGES;
      sb.latency_limit[s] = SLICE_HIT_CYCLES + sb.top_stages[s];
    end
    master = new();
    source = new(sb.model);
    $display("test %s, seed %0d, clk %0.3f ns, ring_clk %0.3f ns", test, seed, period_ns, ring_period_ns);
    check_model();
    #0.2;

    run_test();

    $display("FIGURE cycles %0d", cycle);
    $display("quads %0d taken, %0d results, %0d fills, %0d writebacks, ring packets %0d (%0d lost), ring round trip %0d cycles",
             sb.accepted, sb.completed, sb.reads, sb.writebacks, master.packets, master.packets_lost, master.round_trip);
    if (sb.outstanding_total != 0) begin
      sb.fail($sformatf("%0d results still owed at the end", sb.outstanding_total));
    end
    if (!dut_assertions_on) begin
      sb.fail("the design's assertions were never switched on: no reset of both domains was seen");
    end
    if (sb.errors != 0) begin
      $error("BENCH FAIL: %0d errors in test %s", sb.errors, test);
    end
    else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
