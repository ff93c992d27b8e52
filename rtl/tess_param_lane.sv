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

  // CLOCK GATE
  logic partial_valid;
  logic aligned_valid;
  logic gated_clk;

  tess_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (in_valid | partial_valid | aligned_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      aligned_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      partial_valid <= in_valid;
      aligned_valid <= partial_valid;
      out_valid <= aligned_valid;
    end
  end

  // U AND V
  tess_lane_scale u_scale_u (
    .clk        (gated_clk),
    .rst        (rst),
    .load       (aligned_valid),
    .step       (in_j),
    .reciprocal (in_rcp_d),
    .force_one  (in_last),
    .value      (out_data[31:0])
  );

  tess_lane_scale u_scale_v (
    .clk        (gated_clk),
    .rst        (rst),
    .load       (aligned_valid),
    .step       (in_i),
    .reciprocal (in_rcp_n),
    .force_one  (1'b0),
    .value      (out_data[63:32])
  );

endmodule
