module fakeregfile_64x64 (
  input             wclk,
  input             wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in,
  input             rclk,
  input             ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:63];

  // either clock runs the block, and the level of the other tells whether
  // both rose on this edge (they are gated from one clock). A read that meets
  // a write of its word returns all X to expose the hazard.
  always @(posedge wclk or posedge rclk) begin
    if (wclk && wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (rclk && ren_in) begin
      if (wclk && wen_in && waddr_in == raddr_in)
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end
  end

endmodule
