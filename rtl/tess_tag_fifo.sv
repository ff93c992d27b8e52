// Four-entry FIFO between the factor unit and the patch tag port.
module tess_tag_fifo (
  input  logic        clk,
  input  logic        rst,
  input  logic        tag_valid,
  output logic        tag_ready,
  input  logic [34:0] tag_data,
  output logic        patch_tag_valid,
  input  logic        patch_tag_ready,
  output logic [34:0] patch_tag_data
);

  // CONTROL
  logic [2:0]   count;
  logic [2:0]   count_left;
  logic [2:0]   count_next;
  logic         push;
  logic         pop;

  assign tag_ready = (count != 3'd4);
  assign push = tag_valid & tag_ready;
  assign pop = patch_tag_valid & patch_tag_ready;
  assign count_left = count - {2'd0, pop};
  assign count_next = count_left + {2'd0, push};

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 3'd0;
      patch_tag_valid <= 1'b0;
    end else begin
      count <= count_next;
      patch_tag_valid <= (count_next != 3'd0);
    end
  end

  // STORAGE
  // Entry 0 drives the port. Entries shift down on a pop and every empty entry holds 0, so the
  // port data reads 0 while valid is low.
  logic [139:0] entries;
  logic [139:0] shifted;
  logic [139:0] entries_next;

  assign shifted = pop ? {35'd0, entries[139:35]} : entries;

  // The new entry goes behind the ones kept. Each entry compares its own index, because Yosys
  // mistranslated the variable part-select that wrote it.
  always_comb begin
    entries_next = shifted;
    for (int entry = 0; entry < 4; entry++) begin
      if (push && (count_left == 3'(entry))) begin
        entries_next[35*entry +: 35] = tag_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entries <= 140'd0;
    end else begin
      entries <= entries_next;
    end
  end

  assign patch_tag_data = entries[34:0];

endmodule
