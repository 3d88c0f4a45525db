// Two-port register file model, written from the macro's Liberty pins

// Accesses of every instance. The testbench reads the count to show that no SRAM is
// enabled in an idle cycle; an enable that is unknown at a clock edge counts too.
package fakeregfile_64x64_accesses;
  longint unsigned count = 0;
endpackage

// Read data bits held at 0 in every instance, for the testbench's BIST run with a
// faulty SRAM. The bench keeps the mask at 0 outside that run.
package fakeregfile_64x64_faults;
  logic [63:0] stuck_at_0 = '0;
endpackage

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:63];

  // a read in the cycle of a write to the same word returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] & ~fakeregfile_64x64_faults::stuck_at_0;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always @(posedge rclk) begin
    if (ren_in !== 1'b0) begin
      fakeregfile_64x64_accesses::count++;
    end
  end

  always @(posedge wclk) begin
    if (wen_in !== 1'b0) begin
      fakeregfile_64x64_accesses::count++;
    end
  end

endmodule
