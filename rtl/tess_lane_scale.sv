// Step count times an FP32 reciprocal, rounded to nearest even over three register stages.
module tess_lane_scale (
  input  logic        clk,
  input  logic        rst,
  input  logic        load,            // output register enable
  input  logic [6:0]  step,
  input  logic [31:0] reciprocal,
  input  logic        force_one,
  output logic [31:0] value
);

  // Carry-save 3:2 compression of three rows.
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[30:0] & b[30:0]) | (a[30:0] & c[30:0]) | (b[30:0] & c[30:0]), 1'b0};
    return {carry, sum};
  endfunction

  // NORMALIZE AND COMPRESS
  // The step is shifted so that its leading one lands in bit 6 and the shift goes to the
  // exponent. That leading one is taken as set, because a zero step is replaced by the zero
  // select at the end. The product's leading one is then in bit 30 or 29. The fixed row of
  // that leading one joins the other rows in the next stage.
  logic [2:0]  position;
  logic [5:0]  fraction_bits;
  logic [23:0] mantissa;
  logic [31:0] rows [6];
  logic [63:0] level_1a;
  logic [63:0] level_1b;
  logic [63:0] level_2;
  logic [63:0] level_3;

  always_comb begin
    position = '0;
    for (int b = 1; b <= 6; b++) begin
      if (step[b]) begin
        position = 3'(b);
      end
    end
    fraction_bits = 6'(step << (3'd6 - position));
    mantissa = {1'b1, reciprocal[22:0]};

    for (int k = 0; k < 6; k++) begin
      rows[k] = 32'({24{fraction_bits[k]}} & mantissa) << k;
    end

    level_1a = compress(rows[0], rows[1], rows[2]);
    level_1b = compress(rows[3], rows[4], rows[5]);
    level_2 = compress(level_1a[31:0], level_1a[63:32], level_1b[31:0]);
    level_3 = compress(level_2[31:0], level_2[63:32], level_1b[63:32]);
  end

  logic [31:0] partial_sum;
  logic [31:0] partial_carry;
  logic [22:0] partial_mantissa;
  logic [7:0]  partial_exponent;
  logic        partial_sign;
  logic        partial_zero;
  logic        partial_one;

  always_ff @(posedge clk) begin
    partial_sum <= level_3[31:0];
    partial_carry <= level_3[63:32];
    partial_mantissa <= reciprocal[22:0];
    partial_exponent <= reciprocal[30:23] + 8'(position);
    partial_sign <= reciprocal[31];
    partial_zero <= step == '0;
    partial_one <= force_one;
  end

  // ROUNDED SUMS
  // Rounding is done by injection. Half a unit in the last place of the low alignment (bit 5)
  // goes into the empty low bits of the fixed row, so low_rows sum to the product plus 32 and
  // high_rows to the product plus 64. The carry-propagate adds are split at bit 16, and the
  // upper halves take their carry in the next stage.
  logic [63:0] low_rows;
  logic [63:0] high_rows;
  logic [16:0] low_lower;
  logic [16:0] high_lower;
  logic [15:0] low_upper;
  logic [15:0] high_upper;

  always_comb begin
    low_rows = compress(partial_sum, partial_carry, {2'b00, 1'b1, partial_mantissa, 6'b100000});
    high_rows = compress(low_rows[31:0], low_rows[63:32], 32'd32);
    low_lower = 17'(low_rows[15:0]) + 17'(low_rows[47:32]);
    high_lower = 17'(high_rows[15:0]) + 17'(high_rows[47:32]);
    low_upper = low_rows[31:16] + low_rows[63:48];
    high_upper = high_rows[31:16] + high_rows[63:48];
  end

  logic [15:0] split_low_upper;
  logic [15:0] split_high_upper;
  logic        split_low_carry;
  logic        split_high_carry;
  logic [15:6] split_low_lower;
  logic [15:7] split_high_lower;
  logic        split_low_tie;
  logic        split_high_tie;
  logic [7:0]  split_exponent [3];
  logic        split_sign;
  logic        split_zero;
  logic        split_one;

  always_ff @(posedge clk) begin
    split_low_upper <= low_upper;
    split_high_upper <= high_upper;
    split_low_carry <= low_lower[16];
    split_high_carry <= high_lower[16];
    split_low_lower <= low_lower[15:6];
    split_high_lower <= high_lower[15:7];
    split_low_tie <= low_lower[5:0] == '0;
    split_high_tie <= high_lower[6:0] == '0;
    for (int k = 0; k < 3; k++) begin
      split_exponent[k] <= partial_exponent + 8'(k);
    end
    split_sign <= partial_sign;
    split_zero <= partial_zero;
    split_one <= partial_one;
  end

  // SELECT
  // A low sum that reaches bit 30 selects the high one, which then also covers a round-up that
  // carries out of the low alignment. A tie leaves the bits below the last place at zero, and
  // the last place is then cleared.
  logic [31:16] low_sum;
  logic [31:16] high_sum;
  logic         rounded_high;
  logic [22:0]  fraction;
  logic         tie;
  logic [7:0]   exponent;

  always_comb begin
    low_sum = split_low_upper + 16'(split_low_carry);
    high_sum = split_high_upper + 16'(split_high_carry);
    rounded_high = low_sum[31] | low_sum[30];
    fraction = rounded_high ? {high_sum[29:16], split_high_lower} : {low_sum[28:16], split_low_lower};
    tie = rounded_high ? split_high_tie : split_low_tie;
    fraction[0] = fraction[0] & !tie;
    if (!rounded_high) begin
      exponent = split_exponent[0];
    end else if (high_sum[31]) begin
      exponent = split_exponent[2];
    end else begin
      exponent = split_exponent[1];
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (split_one) begin
        value <= 32'h3F80_0000;
      end else if (split_zero) begin
        value <= '0;
      end else begin
        value <= {split_sign, exponent, fraction};
      end
    end
  end

  // CHECKS
  // Both alignments must hold a leading one, which the injected sums always have.
  always_ff @(posedge clk) begin
    if (!rst && load && !split_zero) begin
      assert (rounded_high || low_sum[29]);
      assert (!rounded_high || high_sum[31] || high_sum[30]);
    end
  end

endmodule
