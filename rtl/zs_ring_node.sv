// Slice ring node: configuration registers on ring_clk and their copy into the core clock.
// A copy runs as a four-phase request/acknowledge handshake over a holding register that
// loads only while both request and acknowledge are low, so the core always sees stable
// data. Writes during a transfer leave a pending flag that starts the next copy, and a
// ring reset alone copies nothing.
module zs_ring_node
  import zc_pkg::*;
(
  // ring side
  input  logic              ring_clk,
  input  logic              ring_rst,
  input  logic              ring_in_valid,
  input  logic [RING_W-1:0] ring_in_data,
  output logic              ring_out_valid,
  output logic [RING_W-1:0] ring_out_data,
  output logic              ring_wake,

  // core side
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  output slice_cfg_t        cfg,
  output logic              cfg_hold,
  output logic              flush_start,
  input  logic              core_idle,
  input  logic              core_tiles_valid,
  input  logic              flush_busy,
  input  logic              response_dropped
);

  localparam slice_cfg_t CFG_DEFAULT = '{
    base:         '0,
    pitch:        '0,
    swizzle:      SWIZZLE_LINEAR,
    func:         FUNC_LESS,
    write_enable: 1'b1
  };

  // ring side

  ring_packet_t packet;
  logic         act;
  logic         write_access;
  logic         read_status;

  assign packet = ring_packet_t'(ring_in_data);
  assign act = ring_in_valid && !packet.response && (packet.node == 4'd0);
  assign write_access = act && packet.write;
  assign read_status = act && !packet.write && (packet.addr == REG_STATUS);

  // register writes
  logic cfg_write;
  logic flush_write;

  assign cfg_write = write_access && (packet.addr inside {REG_SURF_BASE, REG_SURF_PITCH, REG_SURF_MODE, REG_DEPTH_CTRL});
  assign flush_write = write_access && (packet.addr == REG_COMMAND) && packet.data[0];

  slice_cfg_t ring_cfg;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_cfg <= CFG_DEFAULT;
    end else if (cfg_write) begin
      case (packet.addr)
        REG_SURF_BASE:  ring_cfg.base <= packet.data[TILE_ADDR_W-1:0];
        REG_SURF_PITCH: ring_cfg.pitch <= packet.data[9:0];
        REG_SURF_MODE:  ring_cfg.swizzle <= packet.data[1:0];
        default: begin
          ring_cfg.func <= packet.data[2:0];
          ring_cfg.write_enable <= packet.data[3];
        end
      endcase
    end
  end

  // crossings from the core
  logic ack;
  logic want;
  logic refused;
  logic flush_done;
  logic core_busy;
  logic drop_flag;
  logic ack_sync;
  logic want_sync;
  logic refused_sync;
  logic flush_done_sync;
  logic core_busy_sync;
  logic drop_flag_sync;

  zc_sync u_ack_sync (.clk(ring_clk), .d(ack), .q(ack_sync));
  zc_sync u_want_sync (.clk(ring_clk), .d(want), .q(want_sync));
  zc_sync u_refused_sync (.clk(ring_clk), .d(refused), .q(refused_sync));
  zc_sync u_flush_done_sync (.clk(ring_clk), .d(flush_done), .q(flush_done_sync));
  zc_sync u_core_busy_sync (.clk(ring_clk), .d(core_busy), .q(core_busy_sync));
  zc_sync u_drop_flag_sync (.clk(ring_clk), .d(drop_flag), .q(drop_flag_sync));

  // transfer control
  logic       req;
  logic       releasing;
  logic       cfg_pending;
  logic       flush_pending;
  logic       flush_older;
  logic       start;
  logic       start_flush;
  logic       complete;
  logic       hold_flush;
  slice_cfg_t hold_cfg;

  assign start = !req && !ack_sync && (cfg_pending || flush_pending || want_sync);
  assign start_flush = flush_pending && (!cfg_pending || flush_older);
  assign complete = releasing && !ack_sync;

  // The holding register has no reset, so a ring reset cannot change data that the
  // core may be sampling.
  always_ff @(posedge ring_clk) begin
    if (start) begin
      hold_flush <= start_flush;
      hold_cfg <= ring_cfg;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      req <= 1'b0;
      releasing <= 1'b0;
    end else begin
      if (start) begin
        req <= 1'b1;
      end else if (req && ack_sync) begin
        req <= 1'b0;
        releasing <= 1'b1;
      end else if (complete) begin
        releasing <= 1'b0;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      cfg_pending <= 1'b0;
      flush_pending <= 1'b0;
      flush_older <= 1'b0;
    end else begin
      if (cfg_write) begin
        cfg_pending <= 1'b1;
      end else if (start && !start_flush) begin
        cfg_pending <= 1'b0;
      end

      if (flush_write) begin
        flush_pending <= 1'b1;
      end else if (start && start_flush) begin
        flush_pending <= 1'b0;
      end

      if (flush_write && !cfg_pending) begin
        flush_older <= 1'b1;
      end else if (cfg_write && !flush_pending) begin
        flush_older <= 1'b0;
      end
    end
  end

  // The ring registers differ from the applied copy from a ring reset or a write until
  // a copy of them completes without refusal.
  logic differ;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      differ <= 1'b1;
    end else if (cfg_write) begin
      differ <= 1'b1;
    end else if (complete && !hold_flush && !cfg_pending) begin
      differ <= refused_sync;
    end
  end

  // Flush done reads 0 until a flush has been asked for since the ring reset. The core
  // side resets its own flag to 1, so a core reset ends a running flush as done.
  logic flush_asked;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      flush_asked <= 1'b0;
    end else if (flush_write) begin
      flush_asked <= 1'b1;
    end
  end

  // dropped response flag, acknowledged back to the core
  logic drop_ack;
  logic dropped;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      drop_ack <= 1'b0;
    end else begin
      drop_ack <= drop_flag_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      dropped <= 1'b0;
    end else if (drop_flag_sync && !drop_ack) begin
      dropped <= 1'b1;
    end else if (read_status) begin
      dropped <= 1'b0;
    end
  end

  // status
  logic        transfer_busy;
  logic [31:0] status;

  assign transfer_busy = req || ack_sync;
  assign status = {
    27'd0,
    core_busy_sync,
    dropped,
    differ,
    refused_sync && !cfg_pending && !transfer_busy,
    flush_asked && flush_done_sync && !flush_pending && !transfer_busy
  };

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (packet.addr)
      REG_SURF_BASE:  read_value = 32'(ring_cfg.base);
      REG_SURF_PITCH: read_value = 32'(ring_cfg.pitch);
      REG_SURF_MODE:  read_value = 32'(ring_cfg.swizzle);
      REG_DEPTH_CTRL: read_value = {28'd0, ring_cfg.write_enable, ring_cfg.func};
      REG_STATUS:     read_value = status;
      default:        read_value = 32'd0;
    endcase
  end

  // output hop
  ring_packet_t packet_out;

  always_comb begin
    packet_out = packet;
    if (act) begin
      packet_out.response = 1'b1;
      if (!packet.write) begin
        packet_out.data = read_value;
      end
    end else if (!packet.response) begin
      packet_out.node = packet.node - 4'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_data <= packet_out;
    end
  end

  // wake the core clock while a transfer waits for it
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_wake <= 1'b0;
    end else begin
      ring_wake <= cfg_pending || flush_pending || want_sync || req || ack_sync;
    end
  end

  // core side

  logic req_sync;
  logic drop_ack_sync;

  zc_sync u_req_sync (.clk(clk), .d(req), .q(req_sync));
  zc_sync u_drop_ack_sync (.clk(clk), .d(drop_ack), .q(drop_ack_sync));

  // Holding register data crosses unsynchronized, qualified by the synchronized request.
  logic request;
  logic surface_change;
  logic refuse;
  logic apply;

  assign request = req_sync && !ack;
  assign surface_change = (hold_cfg.base != cfg.base) || (hold_cfg.pitch != cfg.pitch)
                       || (hold_cfg.swizzle != cfg.swizzle);
  assign refuse = surface_change && core_tiles_valid;
  assign apply = request && !hold_flush && !refuse && core_idle;

  // After a core reset the slice takes no quad until it has applied a copy that the ring
  // side started after the reset ended, since an earlier copy can miss writes made during
  // the reset. want rises once the reset is over. From the second cycle after the reset
  // (want_late) the synchronized request shows samples taken after it, so once the request
  // is seen low there, the next one is fresh.
  logic stale;
  logic want_late;
  logic fresh;

  assign cfg_hold = stale || (request && !hold_flush);

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
      refused <= 1'b0;
      stale <= 1'b1;
      want <= 1'b0;
      want_late <= 1'b0;
      fresh <= 1'b0;
    end else begin
      want <= stale;
      want_late <= want;
      if (want_late && !req_sync) begin
        fresh <= 1'b1;
      end

      if (!req_sync) begin
        ack <= 1'b0;
      end else if (request && hold_flush) begin
        ack <= 1'b1;
      end else if (request && (refuse || core_idle)) begin
        ack <= 1'b1;
        refused <= refuse;
        if (apply && fresh) begin
          stale <= 1'b0;
          want <= 1'b0;
        end
      end
    end
  end

  // applied configuration, clocked only while a copy is offered
  logic cfg_clk;

  zc_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (rst || request),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    if (rst) begin
      cfg <= CFG_DEFAULT;
    end else if (apply) begin
      cfg <= hold_cfg;
    end
  end

  // Flush command. The slice raises flush_busy by the cycle after flush_start, so
  // flush_done is judged from the second cycle on.
  logic flush_wait;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_start <= 1'b0;
      flush_wait <= 1'b0;
      flush_done <= 1'b1;
    end else begin
      flush_start <= request && hold_flush;
      if (request && hold_flush) begin
        flush_wait <= 1'b1;
        flush_done <= 1'b0;
      end else if (flush_wait && !flush_start && !flush_busy) begin
        flush_wait <= 1'b0;
        flush_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      core_busy <= 1'b0;
    end else begin
      core_busy <= !core_idle || flush_busy || flush_wait || cfg_hold;
    end
  end

  // dropped responses: one handshake at a time, later drops wait in drop_more
  logic drop_more;
  logic drop_idle;

  assign drop_idle = !drop_flag && !drop_ack_sync;

  always_ff @(posedge clk) begin
    if (rst) begin
      drop_flag <= 1'b0;
      drop_more <= 1'b0;
    end else begin
      if (drop_idle && (response_dropped || drop_more)) begin
        drop_flag <= 1'b1;
        drop_more <= 1'b0;
      end else begin
        if (drop_flag && drop_ack_sync) begin
          drop_flag <= 1'b0;
        end
        if (response_dropped) begin
          drop_more <= 1'b1;
        end
      end
    end
  end

endmodule
