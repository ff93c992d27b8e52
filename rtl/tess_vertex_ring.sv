// Vertex ring of 2,048 slots in 16 banks of 128 words.
module tess_vertex_ring (
  input  logic             clk,
  input  logic [15:0]      bank_write_enable,
  input  logic [16*7-1:0]  bank_write_address,
  input  logic [16*64-1:0] bank_write_data,
  input  logic [15:0]      read_enable,
  input  logic [16*7-1:0]  read_address,
  output logic [16*64-1:0] read_data
);

  // BANKS
  // Slot s is bank s[3:0], word s[10:4]. Every write is a whole word.
  tess_ram_128x64 u_bank_0 (
    .clk           (clk),
    .read_enable   (read_enable[0]),
    .read_address  (read_address[0 +: 7]),
    .read_data     (read_data[0 +: 64]),
    .write_enable  (bank_write_enable[0]),
    .write_address (bank_write_address[0 +: 7]),
    .write_data    (bank_write_data[0 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_1 (
    .clk           (clk),
    .read_enable   (read_enable[1]),
    .read_address  (read_address[7 +: 7]),
    .read_data     (read_data[64 +: 64]),
    .write_enable  (bank_write_enable[1]),
    .write_address (bank_write_address[7 +: 7]),
    .write_data    (bank_write_data[64 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_2 (
    .clk           (clk),
    .read_enable   (read_enable[2]),
    .read_address  (read_address[14 +: 7]),
    .read_data     (read_data[128 +: 64]),
    .write_enable  (bank_write_enable[2]),
    .write_address (bank_write_address[14 +: 7]),
    .write_data    (bank_write_data[128 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_3 (
    .clk           (clk),
    .read_enable   (read_enable[3]),
    .read_address  (read_address[21 +: 7]),
    .read_data     (read_data[192 +: 64]),
    .write_enable  (bank_write_enable[3]),
    .write_address (bank_write_address[21 +: 7]),
    .write_data    (bank_write_data[192 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_4 (
    .clk           (clk),
    .read_enable   (read_enable[4]),
    .read_address  (read_address[28 +: 7]),
    .read_data     (read_data[256 +: 64]),
    .write_enable  (bank_write_enable[4]),
    .write_address (bank_write_address[28 +: 7]),
    .write_data    (bank_write_data[256 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_5 (
    .clk           (clk),
    .read_enable   (read_enable[5]),
    .read_address  (read_address[35 +: 7]),
    .read_data     (read_data[320 +: 64]),
    .write_enable  (bank_write_enable[5]),
    .write_address (bank_write_address[35 +: 7]),
    .write_data    (bank_write_data[320 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_6 (
    .clk           (clk),
    .read_enable   (read_enable[6]),
    .read_address  (read_address[42 +: 7]),
    .read_data     (read_data[384 +: 64]),
    .write_enable  (bank_write_enable[6]),
    .write_address (bank_write_address[42 +: 7]),
    .write_data    (bank_write_data[384 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_7 (
    .clk           (clk),
    .read_enable   (read_enable[7]),
    .read_address  (read_address[49 +: 7]),
    .read_data     (read_data[448 +: 64]),
    .write_enable  (bank_write_enable[7]),
    .write_address (bank_write_address[49 +: 7]),
    .write_data    (bank_write_data[448 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_8 (
    .clk           (clk),
    .read_enable   (read_enable[8]),
    .read_address  (read_address[56 +: 7]),
    .read_data     (read_data[512 +: 64]),
    .write_enable  (bank_write_enable[8]),
    .write_address (bank_write_address[56 +: 7]),
    .write_data    (bank_write_data[512 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_9 (
    .clk           (clk),
    .read_enable   (read_enable[9]),
    .read_address  (read_address[63 +: 7]),
    .read_data     (read_data[576 +: 64]),
    .write_enable  (bank_write_enable[9]),
    .write_address (bank_write_address[63 +: 7]),
    .write_data    (bank_write_data[576 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_10 (
    .clk           (clk),
    .read_enable   (read_enable[10]),
    .read_address  (read_address[70 +: 7]),
    .read_data     (read_data[640 +: 64]),
    .write_enable  (bank_write_enable[10]),
    .write_address (bank_write_address[70 +: 7]),
    .write_data    (bank_write_data[640 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_11 (
    .clk           (clk),
    .read_enable   (read_enable[11]),
    .read_address  (read_address[77 +: 7]),
    .read_data     (read_data[704 +: 64]),
    .write_enable  (bank_write_enable[11]),
    .write_address (bank_write_address[77 +: 7]),
    .write_data    (bank_write_data[704 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_12 (
    .clk           (clk),
    .read_enable   (read_enable[12]),
    .read_address  (read_address[84 +: 7]),
    .read_data     (read_data[768 +: 64]),
    .write_enable  (bank_write_enable[12]),
    .write_address (bank_write_address[84 +: 7]),
    .write_data    (bank_write_data[768 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_13 (
    .clk           (clk),
    .read_enable   (read_enable[13]),
    .read_address  (read_address[91 +: 7]),
    .read_data     (read_data[832 +: 64]),
    .write_enable  (bank_write_enable[13]),
    .write_address (bank_write_address[91 +: 7]),
    .write_data    (bank_write_data[832 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_14 (
    .clk           (clk),
    .read_enable   (read_enable[14]),
    .read_address  (read_address[98 +: 7]),
    .read_data     (read_data[896 +: 64]),
    .write_enable  (bank_write_enable[14]),
    .write_address (bank_write_address[98 +: 7]),
    .write_data    (bank_write_data[896 +: 64]),
    .write_mask    ({64{1'b1}})
  );

  tess_ram_128x64 u_bank_15 (
    .clk           (clk),
    .read_enable   (read_enable[15]),
    .read_address  (read_address[105 +: 7]),
    .read_data     (read_data[960 +: 64]),
    .write_enable  (bank_write_enable[15]),
    .write_address (bank_write_address[105 +: 7]),
    .write_data    (bank_write_data[960 +: 64]),
    .write_mask    ({64{1'b1}})
  );

endmodule
