// First step of one tessellation factor, from FP32 to its unclamped integer parts.
module tess_factor_decode (
  input  logic [31:0] value,
  input  logic        power_of_two,
  output logic        to_lower,
  output logic [7:0]  whole_part,      // 128 for x of 128 and above
  output logic        fraction_part
);

  // FIELDS
  logic        sign;
  logic [7:0]  exponent;
  logic [22:0] mantissa;
  logic        mantissa_zero;

  assign sign = value[31];
  assign exponent = value[30:23];
  assign mantissa = value[22:0];
  assign mantissa_zero = (mantissa == 23'd0);

  // CLASSES
  logic        to_upper;
  logic        below_one;

  assign to_lower = sign | ((exponent == 8'd0) & mantissa_zero) | ((exponent == 8'hFF) & ~mantissa_zero);
  assign to_upper = (exponent >= 8'd134);
  assign below_one = (exponent <= 8'd126);

  // INTEGER AND FRACTION
  // For 1 <= x < 128 the exponent minus 127 is the low three exponent bits plus one.
  logic [2:0]  scale;
  logic [6:0]  whole;
  logic        fraction;

  assign scale = exponent[2:0] + 3'd1;

  always_comb begin
    case (scale)
      3'd0: begin
        whole = 7'd1;
        fraction = ~mantissa_zero;
      end
      3'd1: begin
        whole = {5'd0, 1'b1, mantissa[22]};
        fraction = (mantissa[21:0] != 22'd0);
      end
      3'd2: begin
        whole = {4'd0, 1'b1, mantissa[22:21]};
        fraction = (mantissa[20:0] != 21'd0);
      end
      3'd3: begin
        whole = {3'd0, 1'b1, mantissa[22:20]};
        fraction = (mantissa[19:0] != 20'd0);
      end
      3'd4: begin
        whole = {2'd0, 1'b1, mantissa[22:19]};
        fraction = (mantissa[18:0] != 19'd0);
      end
      3'd5: begin
        whole = {1'd0, 1'b1, mantissa[22:18]};
        fraction = (mantissa[17:0] != 18'd0);
      end
      default: begin
        whole = {1'b1, mantissa[22:17]};
        fraction = (mantissa[16:0] != 17'd0);
      end
    endcase
  end

  // POWER OF TWO
  // Rounding x up to a power of two equals rounding its ceiling up, so it comes from the fields.
  logic [7:0]  power;

  assign power = (mantissa_zero ? 8'd1 : 8'd2) << scale;

  // SELECT
  // The ceiling is whole_part plus fraction_part. The increment waits for the next stage, where
  // it runs beside the limit compares.
  always_comb begin
    if (to_upper) begin
      whole_part = 8'd128;
      fraction_part = 1'b0;
    end else if (below_one) begin
      whole_part = 8'd1;
      fraction_part = 1'b0;
    end else if (power_of_two) begin
      whole_part = power;
      fraction_part = 1'b0;
    end else begin
      whole_part = {1'b0, whole};
      fraction_part = fraction;
    end
  end

endmodule
