// Patch port registers and the 32-entry patch queue.
module tess_patch_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        patch_valid,
  output logic        patch_ready,
  input  logic [91:0] patch_data,
  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [91:0] rec_data,
  output logic        count_patch,
  output logic        queue_empty
);

  // PORT REGISTERS
  logic        port_valid;
  logic [91:0] port_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= patch_valid & patch_ready;
    end
  end

  // The data register follows the pins whenever ready is high, so no pin drives a load enable.
  always_ff @(posedge clk) begin
    if (patch_ready) begin
      port_data <= patch_data;
    end
  end

  assign count_patch = port_valid;

  // QUEUE POINTERS
  logic [4:0]  write_address;
  logic [4:0]  read_address;
  logic [5:0]  stored;                 // words written and not yet read
  logic [5:0]  committed;
  logic        read_enable;
  logic        read_pending;           // read data valid this cycle
  logic [91:0] read_data;

  assign committed = stored + {5'd0, port_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_address <= 5'd0;
      read_address <= 5'd0;
      stored <= 6'd0;
      read_pending <= 1'b0;
    end else begin
      if (port_valid) begin
        write_address <= write_address + 5'd1;
      end
      if (read_enable) begin
        read_address <= read_address + 5'd1;
      end
      stored <= committed - {5'd0, read_enable};
      read_pending <= read_enable;
    end
  end

  // Ready is computed before the patch of this cycle is known, so it must leave room for two
  // more patches. A freed word is reused only from the next cycle, which keeps the read and
  // write addresses apart.
  always_ff @(posedge clk) begin
    if (rst) begin
      patch_ready <= 1'b0;
    end else begin
      patch_ready <= (committed <= 6'd30);
    end
  end

  // QUEUE MACROS
  tess_ram_32x46 u_queue_low (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[45:0]),
    .write_enable  (port_valid),
    .write_address (write_address),
    .write_data    (port_data[45:0]),
    .write_mask    ({46{1'b1}})
  );

  tess_ram_32x46 u_queue_high (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data[91:46]),
    .write_enable  (port_valid),
    .write_address (write_address),
    .write_data    (port_data[91:46]),
    .write_mask    ({46{1'b1}})
  );

  // OUTPUT BUFFER
  // Head and skid hold at most two records, counting the read in flight, so a read issues only
  // while one place stays free after this cycle's pop.
  logic        head_valid;
  logic [91:0] head_data;
  logic        skid_valid;
  logic [91:0] skid_data;
  logic        pop;

  assign pop = head_valid & rec_ready;
  assign read_enable = (stored != 6'd0) & (~head_valid | ~(skid_valid | read_pending) | rec_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= skid_valid | read_pending;
      skid_valid <= skid_valid & read_pending;
    end else begin
      head_valid <= head_valid | read_pending;
      skid_valid <= skid_valid | (head_valid & read_pending);
    end
  end

  always_ff @(posedge clk) begin
    if (pop & skid_valid) begin
      head_data <= skid_data;
    end else if ((pop | ~head_valid) & read_pending) begin
      head_data <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending & head_valid & (~pop | skid_valid)) begin
      skid_data <= read_data;
    end
  end

  assign rec_valid = head_valid;
  assign rec_data = head_data;
  assign queue_empty = ~port_valid & (stored == 6'd0) & ~read_pending & ~head_valid;

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(read_pending & skid_valid & !pop));
      assert (!(port_valid & (stored == 6'd32)));
    end
  end

endmodule
