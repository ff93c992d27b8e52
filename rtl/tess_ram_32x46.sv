// Wrapper of one fakeregfile_32x46 macro with both macro clocks on clk.
module tess_ram_32x46 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [4:0]  read_address,
  output logic [45:0] read_data,
  input  logic        write_enable,
  input  logic [4:0]  write_address,
  input  logic [45:0] write_data,
  input  logic [45:0] write_mask
);

  fakeregfile_32x46 u_macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

  // SAME-WORD COLLISION CHECK
  // The macro returns an unknown word when one word is read and written at the same edge.
  assert property (@(posedge clk) !(read_enable && write_enable && (read_address == write_address)));

endmodule
