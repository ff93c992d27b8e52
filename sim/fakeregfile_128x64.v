// Behavioural model of the fakeregfile_128x64 register-file macro, for simulation only.
module fakeregfile_128x64 (
  rdata_out,
  wdata_in,
  wmask_in,
  raddr_in,
  waddr_in,
  wen_in,
  ren_in,
  wclk,
  rclk
);

  output reg [63:0] rdata_out;
  input      [63:0] wdata_in;
  input      [63:0] wmask_in;
  input      [6:0]  raddr_in;
  input      [6:0]  waddr_in;
  input             wen_in;
  input             ren_in;
  input             wclk;
  input             rclk;

  reg [63:0] mem [0:127];

  // READ
  // A word read and written at the same edge is unknown, as in the macro.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && (waddr_in == raddr_in))
        rdata_out <= {64{1'bx}};
      else
        rdata_out <= mem[raddr_in];
    end
  end

  // WRITE
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
