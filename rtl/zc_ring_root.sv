// Ring root: the ring's entry and exit registers and node 8 with the top's registers.
// Requests for node 0 here act, everything else passes unchanged. A BIST start crosses
// to the core clock as a four-phase request, and the BIST status comes back through
// synchronizers. The fail flags are copied into the ring domain when the synchronized
// done rises, and reads show done and the copy together once the copy is known good.
// running is shown until done is, so a read never shows a finished run as neither.
module zc_ring_root
  import zc_pkg::*;
(
  // ring side
  input  logic                                    ring_clk,
  input  logic                                    ring_rst,
  input  logic                                    test_mode,
  input  logic                                    ring_in_valid,
  input  logic [RING_W-1:0]                       ring_in_data,
  output logic                                    ring_out_valid,
  output logic [RING_W-1:0]                       ring_out_data,
  output logic                                    chain_out_valid,
  output logic [RING_W-1:0]                       chain_out_data,
  input  logic                                    chain_in_valid,
  input  logic [RING_W-1:0]                       chain_in_data,

  // core side, ungated clock
  input  logic                                    clk,
  output logic                                    global_enable,
  output logic                                    bist_request,
  output logic                                    wake,

  // core side flops
  input  logic                                    top_busy,
  input  logic                                    bist_ack,
  input  logic                                    bist_running,
  input  logic                                    bist_done,
  input  logic                                    bist_refused,
  input  logic [NUM_SLICES*SRAMS_PER_SLICE-1:0]   bist_fail
);

  // entry register: packets from the pins to slice 0
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      chain_out_valid <= 1'b0;
    end else begin
      chain_out_valid <= ring_in_valid;
    end
  end

  // the data registers clock only for a packet, since ring_clk runs when idle
  logic entry_clk;

  zc_clock_gate u_entry_gate (
    .clk         (ring_clk),
    .enable      (ring_in_valid),
    .test_enable (test_mode),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    chain_out_data <= ring_in_data;
  end

  // node 8
  ring_packet_t packet;
  logic         act;
  logic         write_access;

  assign packet = ring_packet_t'(chain_in_data);
  assign act = chain_in_valid && !packet.response && (packet.node == 4'd0);
  assign write_access = act && packet.write;

  // global enable
  logic enable;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      enable <= 1'b1;
    end else if (write_access && (packet.addr == REG_GLOBAL_CTRL)) begin
      enable <= packet.data[0];
    end
  end

  // BIST start handshake
  logic start_write;
  logic start_pending;
  logic request;
  logic ack_sync;
  logic handshake_busy;

  assign start_write = write_access && (packet.addr == REG_BIST_CTRL) && packet.data[0];
  assign handshake_busy = start_pending || request || ack_sync;

  zc_sync u_ack_sync (.clk(ring_clk), .d(bist_ack), .q(ack_sync));

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      start_pending <= 1'b0;
      request <= 1'b0;
    end else begin
      if (start_write) begin
        start_pending <= 1'b1;
      end else if (!request && !ack_sync) begin
        start_pending <= 1'b0;
      end

      if (start_pending && !request && !ack_sync) begin
        request <= 1'b1;
      end else if (ack_sync) begin
        request <= 1'b0;
      end
    end
  end

  // wake the top's clock while a start waits for it
  logic wake_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      wake_ring <= 1'b0;
    end else begin
      wake_ring <= handshake_busy;
    end
  end

  // status from the core
  logic busy_sync;
  logic running_sync;
  logic done_sync;
  logic refused_sync;

  zc_sync u_busy_sync (.clk(ring_clk), .d(top_busy), .q(busy_sync));
  zc_sync u_running_sync (.clk(ring_clk), .d(bist_running), .q(running_sync));
  zc_sync u_done_sync (.clk(ring_clk), .d(bist_done), .q(done_sync));
  zc_sync u_refused_sync (.clk(ring_clk), .d(bist_refused), .q(refused_sync));

  // BIST result copy
  //
  // The flags are final before done rises, but a core reset clears them as much as a
  // cycle before done falls, and done_sync lags done by two or three edges. So the
  // flags are copied at the first edge that sees done_sync, and shown only from two
  // edges later, when done_sync carries a sample of done taken after the copy. A copy
  // that a core reset disturbed is therefore never shown. A ring reset alone empties
  // the copy, which is taken again from the flags that the core still holds.
  logic [1:0]                            copy_age;
  logic                                  copy_take;
  logic                                  copy_good;
  logic [NUM_SLICES*SRAMS_PER_SLICE-1:0] fail_copy;

  assign copy_take = done_sync && (copy_age == 2'd0) && !ring_rst;
  assign copy_good = done_sync && (copy_age == 2'd3);

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !done_sync) begin
      copy_age <= 2'd0;
    end else if (copy_age != 2'd3) begin
      copy_age <= copy_age + 2'd1;
    end
  end

  logic copy_clk;

  zc_clock_gate u_copy_gate (
    .clk         (ring_clk),
    .enable      (copy_take),
    .test_enable (test_mode),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    fail_copy <= bist_fail;
  end

  logic                                  done_view;
  logic [NUM_SLICES*SRAMS_PER_SLICE-1:0] fail_view;

  assign done_view = copy_good && !handshake_busy;
  assign fail_view = done_view ? fail_copy : '0;

  // running as read
  //
  // running falls at the clk edge at which done rises, but done is shown only
  // with its copy, some ring_clk edges after done_sync rises, and not while a
  // start is on its way to the core. So running stays shown from its first
  // sample until done is shown. It falls without done only when two samples in
  // a row have seen neither running nor done, as after a core reset during a
  // run; a single such sample can come from the two synchronizers resolving
  // the same clk edge one ring_clk edge apart.
  logic running_held;
  logic status_quiet;
  logic running_view;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      running_held <= 1'b0;
      status_quiet <= 1'b0;
    end else begin
      status_quiet <= !running_sync && !done_sync;
      if (running_sync) begin
        running_held <= 1'b1;
      end else if (done_view || (status_quiet && !done_sync)) begin
        running_held <= 1'b0;
      end
    end
  end

  assign running_view = running_sync || (running_held && !done_view);

  logic [31:0] read_value;

  always_comb begin
    case (packet.addr)
      REG_GLOBAL_CTRL: read_value = {27'd0, busy_sync, 3'd0, enable};
      REG_BIST_STATUS: read_value = {28'd0, fail_view != '0, refused_sync && !handshake_busy, done_view, running_view};
      REG_BIST_FAIL0:  read_value = fail_view[31:0];
      REG_BIST_FAIL1:  read_value = fail_view[63:32];
      REG_BIST_FAIL2:  read_value = 32'(fail_view[87:64]);
      REG_VERSION:     read_value = ZC_VERSION;
      default:         read_value = 32'd0;
    endcase
  end

  // exit register: the node's output hop, next to the pins
  ring_packet_t packet_out;

  always_comb begin
    packet_out = packet;
    if (act) begin
      packet_out.response = 1'b1;
      if (!packet.write) begin
        packet_out.data = read_value;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= chain_in_valid;
    end
  end

  logic exit_clk;

  zc_clock_gate u_exit_gate (
    .clk         (ring_clk),
    .enable      (chain_in_valid),
    .test_enable (test_mode),
    .gated_clk   (exit_clk)
  );

  always_ff @(posedge exit_clk) begin
    ring_out_data <= packet_out;
  end

  // crossings into the core clock
  zc_sync u_enable_sync (.clk(clk), .d(enable), .q(global_enable));
  zc_sync u_request_sync (.clk(clk), .d(request), .q(bist_request));
  zc_sync u_wake_sync (.clk(clk), .d(wake_ring), .q(wake));

endmodule
