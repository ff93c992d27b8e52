// 32-bit wrapping event counter, cleared by a register write.
module tess_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [3:0]  increment,
  output logic [31:0] count
);

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      count <= 32'd0;
    end else begin
      count <= count + 32'(increment);
    end
  end

endmodule
