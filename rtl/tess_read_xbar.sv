// Bit-sliced banks-to-lanes read crossbar, one column per data bit.
module tess_read_xbar (
  input  logic [16*64-1:0] bank_data,
  input  logic [8*16-1:0]  select,
  output logic [8*64-1:0]  lane_data
);

  for (genvar bit_index = 0; bit_index < 64; bit_index++) begin : column
    logic [15:0] bank_bit;
    logic [7:0]  lane_bit;

    for (genvar bank = 0; bank < 16; bank++) begin : gather
      assign bank_bit[bank] = bank_data[bank*64 + bit_index];
    end

    tess_read_xbar_column u_select (
      .bank_bit (bank_bit),
      .select   (select),
      .lane_bit (lane_bit)
    );

    for (genvar lane = 0; lane < 8; lane++) begin : scatter
      assign lane_data[lane*64 + bit_index] = lane_bit[lane];
    end
  end

endmodule
