// Vertex count of a patch, density times detail plus one, modulo 2048 in carry-save form.
module tess_span_multiplier (
  input  logic [6:0]  density,
  input  logic [6:0]  detail,
  output logic [10:0] sum,
  output logic [10:0] carry
);

  // PARTIAL PRODUCTS
  // A density of 64 has no other bit set, so its term shares a row with bit 0.
  logic [6:0]  points;
  logic [10:0] row0;
  logic [10:0] row1;
  logic [10:0] row2;
  logic [10:0] row3;
  logic [10:0] row4;
  logic [10:0] row5;

  assign points = detail + 7'd1;
  assign row0 = (density[0] ? {4'd0, points} : 11'd0) | (density[6] ? {points[4:0], 6'd0} : 11'd0);
  assign row1 = density[1] ? {3'd0, points, 1'b0} : 11'd0;
  assign row2 = density[2] ? {2'd0, points, 2'd0} : 11'd0;
  assign row3 = density[3] ? {1'd0, points, 3'd0} : 11'd0;
  assign row4 = density[4] ? {points, 4'd0} : 11'd0;
  assign row5 = density[5] ? {points[5:0], 5'd0} : 11'd0;

  // CARRY-SAVE TREE
  logic [10:0] level1_sum_a;
  logic [10:0] level1_carry_a;
  logic [10:0] level1_sum_b;
  logic [10:0] level1_carry_b;
  logic [10:0] level2_sum;
  logic [10:0] level2_carry;

  assign level1_sum_a = row0 ^ row1 ^ row2;
  assign level1_carry_a = {(row0[9:0] & row1[9:0]) | (row0[9:0] & row2[9:0]) | (row1[9:0] & row2[9:0]), 1'b0};
  assign level1_sum_b = row3 ^ row4 ^ row5;
  assign level1_carry_b = {(row3[9:0] & row4[9:0]) | (row3[9:0] & row5[9:0]) | (row4[9:0] & row5[9:0]), 1'b0};

  assign level2_sum = level1_sum_a ^ level1_carry_a ^ level1_sum_b;
  assign level2_carry = {(level1_sum_a[9:0] & level1_carry_a[9:0]) | (level1_sum_a[9:0] & level1_sum_b[9:0]) | (level1_carry_a[9:0] & level1_sum_b[9:0]), 1'b0};

  assign sum = level2_sum ^ level2_carry ^ level1_carry_b;
  assign carry = {(level2_sum[9:0] & level2_carry[9:0]) | (level2_sum[9:0] & level1_carry_b[9:0]) | (level2_carry[9:0] & level1_carry_b[9:0]), 1'b0};

endmodule
