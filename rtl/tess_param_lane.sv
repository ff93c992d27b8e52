// One parameter lane: u and v of a vertex as FP32 step count times reciprocal.
module tess_param_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // vertex from the segmented scan
  input  logic        in_valid,
  input  logic [6:0]  in_i,
  input  logic [6:0]  in_j,
  input  logic        in_last,
  input  logic [31:0] in_rcp_d,
  input  logic [31:0] in_rcp_n,

  // vertex word {v, u}
  output logic        out_valid,
  output logic [63:0] out_data
);

  // Step count shifted so that its leading one is in bit 6, with the shift as exponent offset.
  // The product's leading one is then in bit 30 or 29, so rounding needs only a 2:1 alignment.
  function automatic logic [9:0] normalize_step(input logic [6:0] step);
    logic [2:0] position;
    position = 3'd0;
    for (int b = 1; b <= 6; b++) begin
      if (step[b]) begin
        position = 3'(b);
      end
    end
    return {position, 7'(step << (3'd6 - position))};
  endfunction

  // Round a normalized product to nearest even and form the FP32 word.
  function automatic logic [31:0] round_product(input logic [30:0] product, input logic [7:0] exponent);
    logic [23:0] mantissa;
    logic        guard;
    logic        sticky;
    logic        round_up;
    logic [23:0] mantissa_next;
    logic        overflow;
    logic [22:0] fraction;
    logic [7:0]  result_exponent;

    if (product[30]) begin
      mantissa = product[30:7];
      guard = product[6];
      sticky = product[5:0] != '0;
    end else begin
      mantissa = product[29:6];
      guard = product[5];
      sticky = product[4:0] != '0;
    end
    round_up = guard && (sticky || mantissa[0]);
    mantissa_next = mantissa + 24'd1;
    overflow = round_up && (mantissa == '1);
    fraction = round_up ? mantissa_next[22:0] : mantissa[22:0];

    case ({product[30], overflow})
      2'b00:   result_exponent = exponent;
      2'b11:   result_exponent = exponent + 8'd2;
      default: result_exponent = exponent + 8'd1;
    endcase
    return {1'b0, result_exponent, fraction};
  endfunction

  // CLOCK GATE
  logic product_valid;
  logic gated_clk;

  tess_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | product_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  // PRODUCTS
  logic [30:0] u_product;
  logic [30:0] v_product;
  logic [7:0]  u_exponent;
  logic [7:0]  v_exponent;
  logic        u_zero;
  logic        v_zero;
  logic        u_one;

  logic [9:0] u_step;
  logic [9:0] v_step;

  assign u_step = normalize_step(in_j);
  assign v_step = normalize_step(in_i);

  always_ff @(posedge gated_clk) begin
    u_product <= 31'(u_step[6:0]) * 31'({1'b1, in_rcp_d[22:0]});
    v_product <= 31'(v_step[6:0]) * 31'({1'b1, in_rcp_n[22:0]});
    u_exponent <= in_rcp_d[30:23] + 8'(u_step[9:7]);
    v_exponent <= in_rcp_n[30:23] + 8'(v_step[9:7]);
    u_zero <= in_j == '0;
    v_zero <= in_i == '0;
    u_one <= in_last;
  end

  // ROUNDING
  logic [31:0] u_value;
  logic [31:0] v_value;

  always_comb begin
    if (u_one) begin
      u_value = 32'h3F80_0000;
    end else if (u_zero) begin
      u_value = '0;
    end else begin
      u_value = round_product(u_product, u_exponent);
    end

    if (v_zero) begin
      v_value = '0;
    end else begin
      v_value = round_product(v_product, v_exponent);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (product_valid) begin
      out_data <= {v_value, u_value};
    end
  end

endmodule
