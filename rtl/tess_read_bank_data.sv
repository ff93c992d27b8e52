// Read-data register of one vertex bank, placed in the channel beside the bank.
module tess_read_bank_data (
  input  logic        clk,
  input  logic [63:0] read_data,
  output logic [63:0] bank_data
);

  // The macro holds its output between reads, so the register needs no enable.
  always_ff @(posedge clk) begin
    bank_data <= read_data;
  end

endmodule
