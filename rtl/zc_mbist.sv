// Memory BIST sequencer: March C- over every SRAM of every slice in parallel. The
// slices share one bist_data bit for write data and expected value, so each read and
// write element spends two cycles on an address, a read and then the write.
module zc_mbist
  import zc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  // start request from the ring root, synchronized
  input  logic                                  start_request,
  output logic                                  start_ack,
  input  logic                                  global_enable,
  input  logic                                  top_busy,

  // status
  output logic                                  running,
  output logic                                  done,
  output logic                                  refused,
  output logic [NUM_SLICES*SRAMS_PER_SLICE-1:0] fail,

  // slice test ports, shared by all slices
  output logic                                  bist_active,
  output logic                                  bist_write,
  output logic                                  bist_read,
  output logic [BIST_ADDR_W-1:0]                bist_addr,
  output logic                                  bist_data,
  output logic                                  bist_clear,
  input  logic [NUM_SLICES*SRAMS_PER_SLICE-1:0] slice_fail
);

  // Elements: 0 w0 up, 1 r0 w1 up, 2 r1 w0 up, 3 r0 w1 down, 4 r1 w0 down, 5 r0 up.
  // DRAIN covers the read's path through the slice edge registers, the SRAM, the
  // comparator and back.
  localparam int DRAIN_CYCLES = 8;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    MARCH,
    DRAIN
  } state_t;

  state_t                 state;
  logic [2:0]             element;
  logic [BIST_ADDR_W-1:0] address;
  logic                   write_phase;
  logic [3:0]             drain_count;

  logic element_reads;
  logic element_writes;
  logic element_down;
  logic read_value;
  logic last_address;

  always_comb begin
    element_reads = element != 3'd0;
    element_writes = element != 3'd5;
    element_down = (element == 3'd3) || (element == 3'd4);
    read_value = (element == 3'd2) || (element == 3'd4);
  end

  assign last_address = element_down ? (address == '0) : (address == '1);

  // start handshake
  logic request;
  logic accept;

  assign request = start_request && !start_ack;
  assign accept = request && !global_enable && !top_busy && (state == IDLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_ack <= 1'b0;
      refused <= 1'b0;
      done <= 1'b0;
    end else begin
      if (!start_request) begin
        start_ack <= 1'b0;
      end else if (request) begin
        start_ack <= 1'b1;
      end

      if (request) begin
        refused <= !accept;
      end

      if (accept) begin
        done <= 1'b0;
      end else if ((state == DRAIN) && (drain_count == '0)) begin
        done <= 1'b1;
      end
    end
  end

  // sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
      drain_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= CLEAR;
          end
        end

        CLEAR: begin
          state <= MARCH;
          element <= '0;
          address <= '0;
          write_phase <= 1'b0;
        end

        MARCH: begin
          if (element_reads && element_writes && !write_phase) begin
            write_phase <= 1'b1;
          end else begin
            write_phase <= 1'b0;
            if (last_address) begin
              if (element == 3'd5) begin
                state <= DRAIN;
                drain_count <= 4'(DRAIN_CYCLES - 1);
              end else begin
                element <= element + 3'd1;
                address <= ((element == 3'd2) || (element == 3'd3)) ? '1 : '0;
              end
            end else begin
              address <= element_down ? address - 1'b1 : address + 1'b1;
            end
          end
        end

        default: begin
          if (drain_count == '0) begin
            state <= IDLE;
          end else begin
            drain_count <= drain_count - 1'b1;
          end
        end
      endcase
    end
  end

  // test port registers
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active <= 1'b0;
      bist_write <= 1'b0;
      bist_read <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_active <= (state != IDLE) || accept;
      bist_clear <= accept;
      bist_write <= (state == MARCH) && element_writes && (!element_reads || write_phase);
      bist_read <= (state == MARCH) && element_reads && !write_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (state == MARCH) begin
      bist_addr <= address;
      bist_data <= write_phase || !element_reads ? (element_reads ? !read_value : 1'b0) : read_value;
    end
  end

  // The slices keep their sticky fail flags from the clear at the start until the next
  // start or core reset, so the sequencer passes them on without a copy of its own.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (accept) begin
      running <= 1'b1;
    end else if ((state == DRAIN) && (drain_count == '0)) begin
      running <= 1'b0;
    end
  end

  assign fail = slice_fail;

  assert property (@(posedge clk) disable iff (rst) !(bist_read && bist_write));
  assert property (@(posedge clk) disable iff (rst) accept |-> !running);

endmodule
