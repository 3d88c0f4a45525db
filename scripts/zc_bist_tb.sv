// Memory BIST of zc_top started and read over the register ring, as software does it
//
// bist_fault.svh, which scripts/bist_sim.py writes, holds inject_fault() and
// release_fault(): a force on one data bit of one SRAM model of one slice.
module zc_bist_tb;
  import zc_pkg::*;

  localparam int STATUS_RUNNING = 0;
  localparam int STATUS_DONE = 1;
  localparam int STATUS_REFUSED = 2;
  localparam int STATUS_FAIL = 3;
  localparam int GLOBAL_BUSY = 4;

  // at least 16 cycles of each clock
  localparam int RESET_RING_CYCLES = 20;

  // a packet passes ten registers each way round the ring
  localparam int ANSWER_RING_CYCLES = 64;

  // a run takes at most 4,096 clk cycles, about 3.6 us, and a poll about 0.1 us
  localparam int BUSY_POLLS = 50;
  localparam int STATUS_POLLS = 200;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;

  logic [NUM_SLICES-1:0]               quad_valid;
  logic                                quad_ready;
  logic [NUM_SLICES-1:0]               result_valid;
  logic [NUM_SLICES*TAG_W-1:0]         result_tag;
  logic [NUM_SLICES*COV_W-1:0]         result_mask;
  logic [NUM_L2_PORTS-1:0]             l2_req_valid;
  logic [NUM_L2_PORTS-1:0]             l2_req_write;
  logic [NUM_L2_PORTS*TILE_ADDR_W-1:0] l2_req_addr;
  logic [NUM_L2_PORTS*L2_ID_W-1:0]     l2_req_id;
  logic [NUM_L2_PORTS*LINE_W-1:0]      l2_req_data;
  logic [NUM_L2_PORTS-1:0]             l2_rsp_ready;
  logic                                ring_in_valid;
  logic [RING_W-1:0]                   ring_in_data;
  logic                                ring_out_valid;
  logic [RING_W-1:0]                   ring_out_data;
  logic [TOP_SCAN_CHAINS-1:0]          scan_out;

  assign quad_valid = '0;

  zc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_x         ('0),
    .quad_y         ('0),
    .quad_depth     ('0),
    .quad_coverage  ('0),
    .quad_tag       ('0),
    .result_valid   (result_valid),
    .result_ready   ('1),
    .result_tag     (result_tag),
    .result_mask    (result_mask),
    .l2_req_valid   (l2_req_valid),
    .l2_req_ready   ('1),
    .l2_req_write   (l2_req_write),
    .l2_req_addr    (l2_req_addr),
    .l2_req_id      (l2_req_id),
    .l2_req_data    (l2_req_data),
    .l2_rsp_valid   ('0),
    .l2_rsp_ready   (l2_rsp_ready),
    .l2_rsp_id      ('0),
    .l2_rsp_data    ('0),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  `include "bist_fault.svh"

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

  // no quad is sent, so no result or L2 request may leave once the resets are over
  bit          watching;
  int unsigned stray_cycles;

  always @(negedge clk) begin
    if (watching && (l2_req_valid !== '0 || result_valid !== '0)) begin
      stray_cycles++;
    end
  end

  // one ring transfer at a time: a request, then its answer from ring_out
  task automatic transfer(logic [3:0] node, bit write, logic [RING_ADDR_W-1:0] addr, logic [31:0] data,
                          output logic [31:0] answer);
    ring_packet_t packet;
    ring_packet_t seen;
    packet = '{node: node, response: 1'b0, write: write, addr: addr, reserved: '0, data: write ? data : '0};
    @(negedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_data <= packet;
    @(negedge ring_clk);
    ring_in_valid <= 1'b0;
    ring_in_data <= '0;
    for (int cycle = 0; cycle < ANSWER_RING_CYCLES; cycle++) begin
      if (ring_out_valid === 1'b1) begin
        seen = ring_packet_t'(ring_out_data);
        if (seen.response !== 1'b1 || seen.addr !== addr || seen.write !== write) begin
          $display("BIST ERROR ring_out carried %012h for request %012h", ring_out_data, packet);
          $finish;
        end
        answer = seen.data;
        return;
      end
      if (ring_out_valid !== 1'b0) begin
        $display("BIST ERROR ring_out_valid is %b", ring_out_valid);
        $finish;
      end
      @(negedge ring_clk);
    end
    $display("BIST ERROR no answer to request %012h within %0d ring cycles", packet, ANSWER_RING_CYCLES);
    $finish;
  endtask

  task automatic read_root(logic [RING_ADDR_W-1:0] addr, output logic [31:0] value);
    transfer(RING_NODE_ROOT, 1'b0, addr, '0, value);
  endtask

  task automatic write_root(logic [RING_ADDR_W-1:0] addr, logic [31:0] value);
    logic [31:0] echo;
    transfer(RING_NODE_ROOT, 1'b1, addr, value, echo);
  endtask

  // a run as software makes it: enable off, wait for idle, start, poll for done, read the flags
  task automatic run_bist(string name);
    logic [31:0] status;
    logic [31:0] value;
    logic [NUM_SLICES*SRAMS_PER_SLICE-1:0] flags;
    int unsigned polls;
    longint unsigned started;

    write_root(REG_GLOBAL_CTRL, 32'd0);
    polls = 0;
    do begin
      read_root(REG_GLOBAL_CTRL, value);
      polls++;
    end while (value[GLOBAL_BUSY] !== 1'b0 && polls < BUSY_POLLS);
    $display("BIST %s busy %b after %0d polls", name, value[GLOBAL_BUSY], polls);

    started = $time;
    write_root(REG_BIST_CTRL, 32'd1);
    polls = 0;
    do begin
      read_root(REG_BIST_STATUS, status);
      polls++;
    end while (status[STATUS_DONE] !== 1'b1 && status[STATUS_REFUSED] !== 1'b1 && polls < STATUS_POLLS);
    $display("BIST %s took %0d status polls, %0d ns", name, polls, $time - started);

    read_root(REG_BIST_FAIL0, value);
    flags[31:0] = value;
    read_root(REG_BIST_FAIL1, value);
    flags[63:32] = value;
    read_root(REG_BIST_FAIL2, value);
    flags[87:64] = value[23:0];
    $display("BIST %s status %08h flags %022h", name, status, flags);
  endtask

  initial begin
    logic [31:0] version;
    watching = 1'b0;
    stray_cycles = 0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;

    // both resets, released at times unrelated to either clock
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    #0.613;
    ring_rst_n = 1'b1;
    repeat (3) @(negedge clk);
    #0.237;
    rst_n = 1'b1;
    repeat (8) @(negedge ring_clk);
    watching = 1'b1;

    read_root(REG_VERSION, version);
    $display("BIST version %08h", version);

    run_bist("clean");
    if ($test$plusargs("stuck")) begin
      inject_fault();
      run_bist("stuck");
      release_fault();
    end
    $display("BIST stray %0d", stray_cycles);
    $display("BIST END");
    $finish;
  end

  // watchdog
  initial begin
    #200000;
    $display("BIST ERROR watchdog at %0t ps", $time);
    $finish;
  end

endmodule
