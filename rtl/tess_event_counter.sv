// 32-bit wrapping event counter, cleared by a register write.
module tess_event_counter (
  input  logic        clk,
  input  logic        rst,
  input  logic        clear,
  input  logic [3:0]  increment,
  output logic [31:0] count
);

  // The low byte adds the increment and registers its carry, so the upper 24 bits only
  // increment one cycle later and no adder spans the whole word. The pending carry is
  // folded into count, which therefore always equals every increment taken so far.
  logic [7:0]  low;
  logic [23:0] upper;
  logic        carry;           // carry out of low, not yet in upper
  logic [8:0]  low_sum;
  logic [23:0] upper_carry_in;  // carry into each upper bit
  logic [23:0] upper_resolved;

  assign low_sum = {1'b0, low} + {5'd0, increment};

  // UPPER INCREMENT
  // Each bit's carry is a plain AND of the lower bits, so the depth grows with the log of the width.
  always_comb begin
    for (int k = 0; k < 24; k++) begin
      upper_carry_in[k] = carry & ((upper | ~((24'd1 << k) - 24'd1)) == 24'hFFFFFF);
    end
  end

  assign upper_resolved = upper ^ upper_carry_in;
  assign count = {upper_resolved, low};

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      low <= 8'd0;
      carry <= 1'b0;
      upper <= 24'd0;
    end else begin
      low <= low_sum[7:0];
      carry <= low_sum[8];
      upper <= upper_resolved;
    end
  end

endmodule
