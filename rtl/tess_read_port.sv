// Vertex read port: request stage, bank read, read-data registers and read crossbar.
module tess_read_port (
  input  logic             clk,
  input  logic             rst,
  input  logic [7:0]       vreq_valid,
  input  logic [87:0]      vreq_slot,
  output logic             vreq_ready,
  output logic [7:0]       vrd_valid,
  output logic [511:0]     vrd_data,
  output logic [15:0]      read_enable,
  output logic [16*7-1:0]  read_address,
  input  logic [16*64-1:0] read_data,
  output logic [3:0]       count_read,
  output logic             conflict,
  input  logic [10:0]      alloc_ptr,
  input  logic [10:0]      rel_ptr
);

  logic [7:0]        lane_served;
  logic [7:0][3:0]   lane_bank;
  logic [7:0]        pick_valid;
  logic [7:0][3:0]   pick_bank;
  logic [7:0]        issue_valid;
  logic [7:0][3:0]   issue_bank;
  logic [8*16-1:0]   select_next;
  logic [8*16-1:0]   select;
  logic [7:0]        data_valid;
  logic [16*64-1:0]  bank_data;
  logic [8*64-1:0]   lane_data;
  logic [3:0]        data_count;

  // REQUEST STAGE (cycle n+1)
  tess_read_request u_request (
    .clk          (clk),
    .rst          (rst),
    .vreq_valid   (vreq_valid),
    .vreq_slot    (vreq_slot),
    .vreq_ready   (vreq_ready),
    .lane_served  (lane_served),
    .lane_bank    (lane_bank),
    .read_enable  (read_enable),
    .read_address (read_address),
    .conflict     (conflict),
    .alloc_ptr    (alloc_ptr),
    .rel_ptr      (rel_ptr)
  );

  // BANK ADDRESS REGISTER (cycle n+2)
  always_ff @(posedge clk) begin
    if (rst) begin
      pick_valid <= '0;
    end else begin
      pick_valid <= lane_served;
    end
  end

  always_ff @(posedge clk) begin
    pick_bank <= lane_bank;
  end

  // BANK READ (cycle n+3)
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= pick_valid;
    end
  end

  always_ff @(posedge clk) begin
    issue_bank <= pick_bank;
  end

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      for (int bank = 0; bank < 16; bank++) begin
        select_next[lane*16 + bank] = issue_valid[lane] && (issue_bank[lane] == 4'(bank));
      end
    end
  end

  // READ-DATA REGISTERS AND SELECT (cycle n+4)
  tess_read_bank_data u_bank_data_0 (
    .clk       (clk),
    .read_data (read_data[0 +: 64]),
    .bank_data (bank_data[0 +: 64])
  );

  tess_read_bank_data u_bank_data_1 (
    .clk       (clk),
    .read_data (read_data[64 +: 64]),
    .bank_data (bank_data[64 +: 64])
  );

  tess_read_bank_data u_bank_data_2 (
    .clk       (clk),
    .read_data (read_data[128 +: 64]),
    .bank_data (bank_data[128 +: 64])
  );

  tess_read_bank_data u_bank_data_3 (
    .clk       (clk),
    .read_data (read_data[192 +: 64]),
    .bank_data (bank_data[192 +: 64])
  );

  tess_read_bank_data u_bank_data_4 (
    .clk       (clk),
    .read_data (read_data[256 +: 64]),
    .bank_data (bank_data[256 +: 64])
  );

  tess_read_bank_data u_bank_data_5 (
    .clk       (clk),
    .read_data (read_data[320 +: 64]),
    .bank_data (bank_data[320 +: 64])
  );

  tess_read_bank_data u_bank_data_6 (
    .clk       (clk),
    .read_data (read_data[384 +: 64]),
    .bank_data (bank_data[384 +: 64])
  );

  tess_read_bank_data u_bank_data_7 (
    .clk       (clk),
    .read_data (read_data[448 +: 64]),
    .bank_data (bank_data[448 +: 64])
  );

  tess_read_bank_data u_bank_data_8 (
    .clk       (clk),
    .read_data (read_data[512 +: 64]),
    .bank_data (bank_data[512 +: 64])
  );

  tess_read_bank_data u_bank_data_9 (
    .clk       (clk),
    .read_data (read_data[576 +: 64]),
    .bank_data (bank_data[576 +: 64])
  );

  tess_read_bank_data u_bank_data_10 (
    .clk       (clk),
    .read_data (read_data[640 +: 64]),
    .bank_data (bank_data[640 +: 64])
  );

  tess_read_bank_data u_bank_data_11 (
    .clk       (clk),
    .read_data (read_data[704 +: 64]),
    .bank_data (bank_data[704 +: 64])
  );

  tess_read_bank_data u_bank_data_12 (
    .clk       (clk),
    .read_data (read_data[768 +: 64]),
    .bank_data (bank_data[768 +: 64])
  );

  tess_read_bank_data u_bank_data_13 (
    .clk       (clk),
    .read_data (read_data[832 +: 64]),
    .bank_data (bank_data[832 +: 64])
  );

  tess_read_bank_data u_bank_data_14 (
    .clk       (clk),
    .read_data (read_data[896 +: 64]),
    .bank_data (bank_data[896 +: 64])
  );

  tess_read_bank_data u_bank_data_15 (
    .clk       (clk),
    .read_data (read_data[960 +: 64]),
    .bank_data (bank_data[960 +: 64])
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      select <= '0;
      data_valid <= '0;
    end else begin
      select <= select_next;
      data_valid <= issue_valid;
    end
  end

  // READ CROSSBAR
  tess_read_xbar u_xbar (
    .bank_data (bank_data),
    .select    (select),
    .lane_data (lane_data)
  );

  // OUTPUT REGISTERS (cycle n+5)
  always_comb begin
    data_count = '0;
    for (int lane = 0; lane < 8; lane++) begin
      data_count = data_count + 4'(data_valid[lane]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_valid <= '0;
      count_read <= '0;
    end else begin
      vrd_valid <= data_valid;
      count_read <= data_count;
    end
  end

  // The output register is cleared by the reset itself rather than through the
  // crossbar select, which kept the reset off the crossbar's 16:1 paths. The lanes
  // still read 0 from the first reset cycle on, even after a single reset cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      vrd_data <= '0;
    end else begin
      vrd_data <= lane_data;
    end
  end

endmodule
