// Scan shift and capture through every chain of a netlist, against the chain order read from it
//
// The script that runs this bench writes two includes from the netlist:
// scan_chains.svh with the chain count, lengths and end-to-end inversion, and
// scan_dut.svh with the instance, every functional input held at 0, and
// chain_state(), which reads each chain flop in shift-out order with the
// inversion between it and its scan output.
module zc_scan_tb;

  localparam real PERIOD_NS = 10.0;
  localparam int EXTRA_SHIFTS = 32;
  localparam int MAX_REPORTS = 8;

  logic shift_clock;
  logic scan_en;

  `include "scan_chains.svh"

  localparam int SHIFTS = MAX_LENGTH + EXTRA_SHIFTS;

  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  logic              pattern[CHAINS][SHIFTS];
  logic              loaded[CHAINS][MAX_LENGTH];
  logic              captured[CHAINS][MAX_LENGTH];
  int unsigned       flush_errors[CHAINS];
  int unsigned       capture_errors[CHAINS];
  int unsigned       unknown[CHAINS];
  int unsigned       changed[CHAINS];
  int unsigned       reports;

  initial begin
    shift_clock = 1'b0;
    forever #(PERIOD_NS / 2.0) shift_clock = ~shift_clock;
  end

  function automatic void mismatch(string phase, int chain, int shift, logic seen, logic wanted);
    reports++;
    if (reports <= MAX_REPORTS) begin
      $display("SCAN mismatch in %s: chain %0d shift %0d gave %b, %b expected", phase, chain, shift, seen, wanted);
    end
  endfunction

  // Shifts SHIFTS new bits into every chain. The first LENGTH[c] bits out of
  // chain c are its state at the start (first[c]), then come the new bits.
  task automatic shift_through(string phase, logic first[CHAINS][MAX_LENGTH], bit check_first, ref int unsigned errors[CHAINS]);
    for (int c = 0; c < CHAINS; c++) begin
      for (int n = 0; n < SHIFTS; n++) begin
        pattern[c][n] = 1'($urandom);
      end
    end
    for (int n = 0; n < SHIFTS; n++) begin
      for (int c = 0; c < CHAINS; c++) begin
        logic wanted;
        if (n >= LENGTH[c]) begin
          wanted = pattern[c][n - LENGTH[c]] ^ INVERTS[c];
        end
        else begin
          wanted = first[c][n];
        end
        if ((n >= LENGTH[c] || check_first) && scan_out[c] !== wanted) begin
          errors[c]++;
          mismatch(phase, c, n, scan_out[c], wanted);
        end
        scan_in[c] = pattern[c][n];
      end
      @(posedge shift_clock);
      @(negedge shift_clock);
    end
  endtask

  initial begin
    logic unused[CHAINS][MAX_LENGTH];
    int unsigned seed;
    bit          failed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reports = 0;
    scan_en = 1'b1;
    scan_in = '0;
    for (int c = 0; c < CHAINS; c++) begin
      flush_errors[c] = 0;
      capture_errors[c] = 0;
      unknown[c] = 0;
      changed[c] = 0;
    end
    @(negedge shift_clock);

    // flush: every chain fills from unknown, then shows its pattern LENGTH shifts later
    shift_through("flush", unused, 1'b0, flush_errors);

    // capture: one functional clock with scan_en low, the state read flop by flop
    chain_state(loaded);
    scan_en = 1'b0;
    @(posedge shift_clock);
    @(negedge shift_clock);
    chain_state(captured);
    scan_en = 1'b1;
    for (int c = 0; c < CHAINS; c++) begin
      for (int i = 0; i < LENGTH[c]; i++) begin
        if ($isunknown(captured[c][i])) begin
          unknown[c]++;
        end
        else if (captured[c][i] !== loaded[c][i]) begin
          changed[c]++;
        end
      end
    end

    // shift out: the captured state in chain order, then the new pattern
    shift_through("capture", captured, 1'b1, capture_errors);

    failed = 1'b0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("SCAN chain %0d length %0d inverts %0d: flush %0d errors, capture %0d errors, %0d flops changed and %0d unknown at capture",
               c, LENGTH[c], INVERTS[c], flush_errors[c], capture_errors[c], changed[c], unknown[c]);
      failed |= flush_errors[c] != 0 || capture_errors[c] != 0;
    end
    if (failed) begin
      $display("SCAN FAIL");
    end
    else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
