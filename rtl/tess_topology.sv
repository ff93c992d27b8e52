// Line-strip index generation, slot numbers with a restart after each line.
module tess_topology #(
  parameter int LANES = 8
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,

  // batch from the segmented scan
  input  logic               batch_valid,
  input  logic [10:0]        batch_base,
  input  logic [LANES-1:0]   lane_valid,
  input  logic [LANES-1:0]   lane_line_end,

  // index ring
  output logic               ix_valid,
  output logic [3:0]         ix_count,
  output logic [191:0]       ix_data
);

  // CLOCK GATE
  logic delay_1_valid;
  logic delay_2_valid;
  logic delay_3_valid;
  logic entry_valid;
  logic gated_clk;

  tess_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (batch_valid | delay_1_valid | delay_2_valid | delay_3_valid | entry_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // VALID BITS
  always_ff @(posedge clk) begin
    if (rst) begin
      delay_1_valid <= 1'b0;
      delay_2_valid <= 1'b0;
      delay_3_valid <= 1'b0;
      entry_valid <= 1'b0;
      ix_valid <= 1'b0;
    end else begin
      delay_1_valid <= batch_valid;
      delay_2_valid <= delay_1_valid;
      delay_3_valid <= delay_2_valid;
      entry_valid <= delay_3_valid;
      ix_valid <= entry_valid;
    end
  end

  // WAIT FOR THE VERTEX WRITE
  // Three stages keep every entry at least two cycles behind its vertex on the write crossbar.
  logic [10:0]      delay_1_base;
  logic [LANES-1:0] delay_1_lanes;
  logic [LANES-1:0] delay_1_ends;
  logic [10:0]      delay_2_base;
  logic [LANES-1:0] delay_2_lanes;
  logic [LANES-1:0] delay_2_ends;
  logic [10:0]      delay_3_base;
  logic [LANES-1:0] delay_3_lanes;
  logic [LANES-1:0] delay_3_ends;

  always_ff @(posedge gated_clk) begin
    if (batch_valid) begin
      delay_1_base <= batch_base;
      delay_1_lanes <= lane_valid;
      delay_1_ends <= lane_line_end;
    end
    if (delay_1_valid) begin
      delay_2_base <= delay_1_base;
      delay_2_lanes <= delay_1_lanes;
      delay_2_ends <= delay_1_ends;
    end
    if (delay_2_valid) begin
      delay_3_base <= delay_2_base;
      delay_3_lanes <= delay_2_lanes;
      delay_3_ends <= delay_2_ends;
    end
  end

  // SLOTS AND ENTRY POSITIONS
  logic [10:0]      entry_slot [LANES];
  logic [3:0]       entry_position [LANES];
  logic [LANES-1:0] entry_lanes;
  logic [LANES-1:0] entry_ends;
  logic [3:0]       entry_count;

  always_ff @(posedge gated_clk) begin
    if (delay_3_valid) begin
      logic [3:0] position;
      logic [3:0] total;
      position = '0;
      total = '0;
      for (int l = 0; l < LANES; l++) begin
        entry_slot[l] <= delay_3_base + 11'(l);
        entry_position[l] <= position;
        position = position + 4'd1 + 4'(delay_3_ends[l]);
        if (delay_3_lanes[l]) begin
          total = total + 4'd1 + 4'(delay_3_ends[l]);
        end
      end
      entry_lanes <= delay_3_lanes;
      entry_ends <= delay_3_ends;
      entry_count <= total;
    end
  end

  // COMPACTION
  logic [191:0] packed_entries;

  always_comb begin
    packed_entries = '0;
    for (int p = 0; p < 12; p++) begin
      for (int l = 0; l < LANES; l++) begin
        if (entry_lanes[l] && entry_position[l] == 4'(p)) begin
          packed_entries[16*p +: 16] = packed_entries[16*p +: 16] | {5'd0, entry_slot[l]};
        end
        if (entry_lanes[l] && entry_ends[l] && entry_position[l] + 4'd1 == 4'(p)) begin
          packed_entries[16*p +: 16] = packed_entries[16*p +: 16] | 16'hFFFF;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (entry_valid) begin
      ix_count <= entry_count;
      ix_data <= packed_entries;
    end
  end

endmodule
