// Behavioural model of the fakeregfile_128x64 two-port macro, from its LEF pins and Liberty timing.
module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [6:0]  raddr_in,
  input             ren_in,
  input             rclk,
  input      [6:0]  waddr_in,
  input             wen_in,
  input             wclk,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // A read of the address written at the same edge is unknown, since the
  // ports are not ordered inside the macro.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
