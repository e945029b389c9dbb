// ----------------------------------------------------------------------
// fakeregfile_128x64.v  Simulation model of the register file macro
// ----------------------------------------------------------------------

module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];
  integer    parity_fault_word;

  // Fault injection for the parity test: +sram_parity_fault=W inverts bit 63
  // of every read of word W, in every instance.
  initial begin
    if (!$value$plusargs("sram_parity_fault=%d", parity_fault_word))
      parity_fault_word = -1;
  end

  // Masked write
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // A read of the word written at the same edge returns X in every bit.
  // The check assumes one clock on rclk and wclk, as in the design.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else if (raddr_in == parity_fault_word)
        rdata_out <= mem[raddr_in] ^ {1'b1, 63'd0};
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
