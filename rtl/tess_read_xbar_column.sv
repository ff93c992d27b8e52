// One bit column of the banks-to-lanes read crossbar: eight one-hot 16:1 selects.
module tess_read_xbar_column (
  input  logic [15:0]     bank_bit,
  input  logic [8*16-1:0] select,
  output logic [7:0]      lane_bit
);

  for (genvar lane = 0; lane < 8; lane++) begin : lane_select
    assign lane_bit[lane] = |(select[lane*16 +: 16] & bank_bit);
  end

endmodule
