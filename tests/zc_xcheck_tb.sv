// Four-state bench: no control output of zc_top is unknown once a reset has acted
module zc_xcheck_tb;
  import zc_pkg::*;

  // outputs may be unknown for this many edges after a reset pin falls
  localparam int RESET_SETTLE = 6;
  localparam int CORE_RESET_CYCLES = 20;
  localparam int RING_RESET_CYCLES = 18;
  localparam int MAX_REPORTS = 20;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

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

  zc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_x         (quad_x),
    .quad_y         (quad_y),
    .quad_depth     (quad_depth),
    .quad_coverage  (quad_coverage),
    .quad_tag       (quad_tag),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_tag     (result_tag),
    .result_mask    (result_mask),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   (l2_req_ready),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_req_data    (l2_req_data),
    .l2_rsp_valid   (l2_rsp_valid),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_rsp_id      (l2_rsp_id),
    .l2_rsp_data    (l2_rsp_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clocks: ring_clk at an odd phase to clk
  initial begin
    clk = 1'b0;
    forever #0.444 clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #1.371;
    forever #2.5 ring_clk = ~ring_clk;
  end

  // checks
  int unsigned     errors;
  int unsigned     checked_cycles;
  int unsigned     core_low_edges;
  int unsigned     ring_low_edges;
  bit              core_started;
  bit              ring_started;
  longint unsigned cycle;

  int unsigned     unknown_cycles[string];
  int unsigned     scan_out_unknown;

  function automatic void report(string output_name, string text);
    errors++;
    unknown_cycles[output_name]++;
    if (errors <= MAX_REPORTS) begin
      $display("XCHECK unknown at %0t ps (cycle %0d): %s", $time, cycle, text);
    end
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    core_low_edges <= rst_n ? 0 : core_low_edges + 1;
    if (!rst_n) begin
      core_started <= 1'b1;
    end
  end

  always @(posedge ring_clk) begin
    ring_low_edges <= ring_rst_n ? 0 : ring_low_edges + 1;
    if (!ring_rst_n) begin
      ring_started <= 1'b1;
    end
  end

  always @(negedge clk) begin
    if (core_started && (rst_n || core_low_edges >= RESET_SETTLE)) begin
      checked_cycles++;
      if ($isunknown(quad_ready)) report("quad_ready", $sformatf("quad_ready %b", quad_ready));
      if ($isunknown(result_valid)) report("result_valid", $sformatf("result_valid %b", result_valid));
      if ($isunknown(l2_req_valid)) report("l2_req_valid", $sformatf("l2_req_valid %b", l2_req_valid));
      if ($isunknown(l2_rsp_ready)) report("l2_rsp_ready", $sformatf("l2_rsp_ready %b", l2_rsp_ready));

      // scan_out belongs to shift mode, where the last flop of each chain drives it
      if ($isunknown(scan_out)) scan_out_unknown++;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (result_valid[s] === 1'b1 && $isunknown({result_tag[s*TAG_W +: TAG_W], result_mask[s*COV_W +: COV_W]})) begin
          report("result_tag, result_mask", $sformatf("result lane %0d tag %h mask %b", s, result_tag[s*TAG_W +: TAG_W], result_mask[s*COV_W +: COV_W]));
        end
      end
      // the data of a read request is ignored (interface specification, Top-level ports)
      for (int p = 0; p < NUM_L2_PORTS; p++) begin
        if (l2_req_valid[p] === 1'b1 && $isunknown({l2_req_write[p], l2_req_addr[p*TILE_ADDR_W +: TILE_ADDR_W],
                                                   l2_req_id[p*L2_ID_W +: L2_ID_W]})) begin
          report("l2_req_write, l2_req_addr, l2_req_id", $sformatf("L2 request port %0d write %b addr %h id %h", p, l2_req_write[p],
                           l2_req_addr[p*TILE_ADDR_W +: TILE_ADDR_W], l2_req_id[p*L2_ID_W +: L2_ID_W]));
        end
        if (l2_req_valid[p] === 1'b1 && l2_req_write[p] === 1'b1 && $isunknown(l2_req_data[p*LINE_W +: LINE_W])) begin
          report("l2_req_data", $sformatf("L2 writeback data port %0d %h", p, l2_req_data[p*LINE_W +: LINE_W]));
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_started && (ring_rst_n || ring_low_edges >= RESET_SETTLE)) begin
      if ($isunknown(ring_out_valid)) report("ring_out_valid", $sformatf("ring_out_valid %b", ring_out_valid));
      if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) report("ring_out_data", $sformatf("ring_out_data %h", ring_out_data));
    end
  end

  // quad source: a new beat once the last one is taken
  bit          traffic;
  bit          beat_held;
  logic        was_ready;
  int unsigned quads_taken;
  int unsigned results_taken;

  task automatic new_beat();
    for (int l = 0; l < NUM_SLICES; l++) begin
      quad_valid[l] = traffic && ($urandom_range(1) == 1);
      quad_x[l*COORD_W +: COORD_W] = COORD_W'($urandom_range(255));
      quad_y[l*COORD_W +: COORD_W] = COORD_W'($urandom_range(63));
      for (int i = 0; i < 4; i++) begin
        quad_depth[l*DEPTH_W + 32*i +: 32] = {2'b00, 6'($urandom_range(63)), 24'($urandom)};
      end
      quad_coverage[l*COV_W +: COV_W] = COV_W'($urandom);
      quad_tag[l*TAG_W +: TAG_W] = TAG_W'($urandom);
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n) begin
      quad_valid <= '0;
      was_ready <= 1'b0;
    end
    else begin
      // a beat presented at the last edge with quad_ready high was taken there
      if (was_ready && quad_valid != '0) begin
        quads_taken += $countones(quad_valid);
        new_beat();
      end
      else if (quad_valid == '0) begin
        new_beat();
      end
      was_ready <= quad_ready;
      for (int s = 0; s < NUM_SLICES; s++) begin
        if (result_valid[s] === 1'b1 && result_ready[s]) begin
          results_taken++;
        end
      end
      result_ready <= NUM_SLICES'($urandom) | NUM_SLICES'($urandom);
    end
  end

  // L2 ports: every read is answered in order with eight beats of known data
  logic [L2_ID_W-1:0]      owed[NUM_L2_PORTS][$];
  int unsigned             beat[NUM_L2_PORTS];
  logic [NUM_L2_PORTS-1:0] read_taken;
  logic [L2_ID_W-1:0]      read_id[NUM_L2_PORTS];
  logic [NUM_L2_PORTS-1:0] beat_taken;
  int unsigned             writeback_beats;

  // transfers at this edge, from the values that stood before it
  always @(posedge clk) begin
    for (int p = 0; p < NUM_L2_PORTS; p++) begin
      read_taken[p] <= rst_n && l2_req_valid[p] === 1'b1 && l2_req_ready[p] && l2_req_write[p] === 1'b0;
      read_id[p] <= l2_req_id[p*L2_ID_W +: L2_ID_W];
      beat_taken[p] <= rst_n && l2_rsp_valid[p] && l2_rsp_ready[p] === 1'b1;
      if (rst_n && l2_req_valid[p] === 1'b1 && l2_req_ready[p] && l2_req_write[p] === 1'b1) begin
        writeback_beats++;
      end
    end
  end

  always @(negedge clk) begin
    for (int p = 0; p < NUM_L2_PORTS; p++) begin
      if (!rst_n) begin
        owed[p].delete();
        beat[p] = 0;
        l2_rsp_valid[p] <= 1'b0;
        l2_req_ready[p] <= 1'b0;
        continue;
      end
      if (read_taken[p]) begin
        owed[p].push_back(read_id[p]);
      end
      if (beat_taken[p]) begin
        beat[p]++;
        if (beat[p] == BEATS_PER_TILE) begin
          beat[p] = 0;
          void'(owed[p].pop_front());
        end
      end
      l2_req_ready[p] <= ($urandom_range(3) != 0);
      l2_rsp_valid[p] <= owed[p].size() > 0;
      if (owed[p].size() > 0) begin
        l2_rsp_id[p*L2_ID_W +: L2_ID_W] <= owed[p][0];
        l2_rsp_data[p*LINE_W +: LINE_W] <= {8{24'h5a0000, 3'(beat[p]), owed[p][0]}};
      end
    end
  end

  // register ring: one packet per ring cycle from a queue
  logic [RING_W-1:0] packets[$];
  int unsigned       ring_answers;

  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_in_valid <= 1'b0;
      ring_in_data <= '0;
    end
    else begin
      if (ring_out_valid === 1'b1) begin
        ring_answers++;
      end
      if (packets.size() > 0) begin
        ring_in_valid <= 1'b1;
        ring_in_data <= packets.pop_front();
      end
      else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= '0;
      end
    end
  end

  function automatic void post(logic [3:0] node, bit write, logic [RING_ADDR_W-1:0] addr, logic [31:0] data);
    ring_packet_t packet;
    packet = '{node: node, response: 1'b0, write: write, addr: addr, reserved: '0, data: data};
    packets.push_back(packet);
  endfunction

  task automatic configure();
    for (int s = 0; s < NUM_SLICES; s++) begin
      post(4'(s), 1'b1, REG_SURF_BASE, 32'h0010_0000);
      post(4'(s), 1'b1, REG_SURF_PITCH, 32'd64);
      post(4'(s), 1'b1, REG_SURF_MODE, 32'(SWIZZLE_LINEAR));
      post(4'(s), 1'b1, REG_DEPTH_CTRL, {28'd0, 1'b1, FUNC_LESS});
    end
  endtask

  task automatic status_reads();
    for (int s = 0; s < NUM_SLICES; s++) begin
      post(4'(s), 1'b0, REG_STATUS, '0);
    end
    post(RING_NODE_ROOT, 1'b0, REG_GLOBAL_CTRL, '0);
    post(RING_NODE_ROOT, 1'b0, REG_VERSION, '0);
  endtask

  task automatic clocks(int unsigned count);
    repeat (count) @(negedge clk);
  endtask

  task automatic ring_clocks(int unsigned count);
    repeat (count) @(negedge ring_clk);
  endtask

  initial begin
    int unsigned seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    errors = 0;
    scan_out_unknown = 0;
    checked_cycles = 0;
    cycle = 0;
    core_low_edges = 0;
    ring_low_edges = 0;
    core_started = 1'b0;
    ring_started = 1'b0;
    traffic = 1'b0;
    quads_taken = 0;
    results_taken = 0;
    ring_answers = 0;
    writeback_beats = 0;
    quad_valid = '0;
    quad_x = '0;
    quad_y = '0;
    quad_depth = '0;
    quad_coverage = '0;
    quad_tag = '0;
    result_ready = '0;
    l2_req_ready = '0;
    l2_rsp_valid = '0;
    l2_rsp_id = '0;
    l2_rsp_data = '0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // both resets, released at times unrelated to either clock
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_clocks(RING_RESET_CYCLES);
    #0.613;
    ring_rst_n = 1'b1;
    clocks(3);
    #0.237;
    rst_n = 1'b1;

    // configuration, then quads with misses, fills and writebacks
    ring_clocks(8);
    configure();
    status_reads();
    ring_clocks(60);
    traffic = 1'b1;
    clocks(2500);

    // core reset alone in mid-traffic
    #0.291;
    rst_n = 1'b0;
    clocks(CORE_RESET_CYCLES);
    #0.377;
    rst_n = 1'b1;
    clocks(600);

    // ring reset alone in mid-traffic, then ring reads
    #0.419;
    ring_rst_n = 1'b0;
    ring_clocks(RING_RESET_CYCLES);
    #0.613;
    ring_rst_n = 1'b1;
    ring_clocks(8);
    status_reads();
    configure();
    clocks(1200);
    traffic = 1'b0;
    clocks(300);

    $display("checked %0d core cycles: %0d quads taken, %0d results, %0d writeback beats, %0d ring answers",
             checked_cycles, quads_taken, results_taken, writeback_beats, ring_answers);
    foreach (unknown_cycles[name]) begin
      $display("XCHECK unknown %s in %0d checks", name, unknown_cycles[name]);
    end
    $display("scan_out unknown in %0d of %0d core cycles (not judged)", scan_out_unknown, checked_cycles);
    if (errors != 0) begin
      $display("XCHECK FAIL: %0d unknown outputs", errors);
    end
    else if (quads_taken == 0 || results_taken == 0 || writeback_beats == 0 || ring_answers == 0) begin
      $display("XCHECK FAIL: the run moved no quads, results, writebacks or ring packets");
    end
    else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

  // watchdog
  initial begin
    #100000;
    $display("XCHECK FAIL: watchdog at %0t ps", $time);
    $finish;
  end

endmodule
