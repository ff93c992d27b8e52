// Second step of one tessellation factor, the ceiling held between the clamp limits.
module tess_factor_clamp (
  input  logic       to_lower,
  input  logic [7:0] whole_part,
  input  logic       fraction_part,
  input  logic [6:0] base,
  input  logic [6:0] upper,
  input  logic [6:0] upper_less,
  output logic [6:0] factor
);

  // COMPARES
  logic       reaches_upper;
  logic       above_base;
  logic [6:0] ceiling;

  assign reaches_upper = (whole_part >= {1'b0, upper}) | (fraction_part & (whole_part == {1'b0, upper_less}));
  assign above_base = (whole_part > {1'b0, base}) | (fraction_part & (whole_part == {1'b0, base}));
  assign ceiling = whole_part[6:0] + {6'd0, fraction_part};

  // SELECT
  always_comb begin
    if (to_lower) begin
      factor = base;
    end else if (reaches_upper) begin
      factor = upper;
    end else if (above_base) begin
      factor = ceiling;
    end else begin
      factor = base;
    end
  end

endmodule
