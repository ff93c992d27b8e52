// Segmented scan that packs the lines of decoded patches into one batch of lanes per cycle.
module tess_segmented_scan #(
  parameter int LANES = 8
) (
  input  logic                clk,
  input  logic                rst,

  // decoded patches
  input  logic                dp_valid,
  output logic                dp_ready,
  input  logic [6:0]          dp_detail,
  input  logic [6:0]          dp_density,
  input  logic [31:0]         dp_rcp_detail,
  input  logic [31:0]         dp_rcp_density,

  // vertex ring control
  input  logic [10:0]         alloc_ptr,
  input  logic                vertex_room,
  output logic                issue_valid,
  output logic [3:0]          issue_count,

  // index ring reservation
  input  logic                ix_written,
  input  logic [11:0]         index_occupancy,

  // parameter lanes
  output logic [LANES-1:0]    lane_valid,
  output logic [LANES*7-1:0]  lane_i,
  output logic [LANES*7-1:0]  lane_j,
  output logic [LANES-1:0]    lane_last,
  output logic [LANES*32-1:0] lane_rcp_d,
  output logic [LANES*32-1:0] lane_rcp_n,

  // topology
  output logic                batch_valid,
  output logic [10:0]         batch_base,
  output logic [LANES-1:0]    lane_line_end,

  // write crossbar and status
  output logic                wr_valid,
  output logic [10:0]         wr_base,
  output logic [3:0]          count_vertex,
  output logic                pipeline_empty
);

  // Every batch reserves the most index entries it can produce: one per vertex and one restart per line end.
  localparam int BATCH_ENTRIES = LANES + (LANES + 1) / 2;

  // Position of a vertex after stepping a line position forward by up to 8 vertices.
  // Returns {last, line[6:0], column[6:0]}. At most four line wraps are possible (2-vertex lines).
  function automatic logic [14:0] advance(
    input logic [6:0] line,
    input logic [6:0] column,
    input logic [3:0] offset,
    input logic [6:0] length,
    input logic [7:0] length_3
  );
    logic [8:0] multiple_1;
    logic [8:0] multiple_2;
    logic [8:0] multiple_3;
    logic [8:0] multiple_4;
    logic [8:0] sum;
    logic [8:0] sum_next;
    logic [3:0] wrap;
    logic [8:0] wrap_base;
    logic [8:0] new_column;
    logic [6:0] new_line;
    logic       last;

    multiple_1 = {2'b00, length};
    multiple_2 = {1'b0, length, 1'b0};
    multiple_3 = {1'b0, length_3};
    multiple_4 = {length, 2'b00};
    sum = {2'b00, column} + {5'b00000, offset};
    sum_next = {2'b00, column} + {5'b00000, offset} + 9'd1;

    wrap[0] = sum >= multiple_1;
    wrap[1] = sum >= multiple_2;
    wrap[2] = sum >= multiple_3;
    wrap[3] = sum >= multiple_4;

    wrap_base = '0;
    if (wrap[3]) begin
      wrap_base = multiple_4;
    end else if (wrap[2]) begin
      wrap_base = multiple_3;
    end else if (wrap[1]) begin
      wrap_base = multiple_2;
    end else if (wrap[0]) begin
      wrap_base = multiple_1;
    end

    new_column = sum - wrap_base;
    new_line = line + 7'(wrap[0]) + 7'(wrap[1]) + 7'(wrap[2]) + 7'(wrap[3]);
    last = (sum_next == multiple_1) | (sum_next == multiple_2) | (sum_next == multiple_3) | (sum_next == multiple_4);
    return {last, new_line, new_column[6:0]};
  endfunction

  // WINDOW OF DECODED PATCHES
  // The head patch keeps its own remaining count. The other entries hold their vertex count
  // less LANES with precomputed upper bits and flags, so that the window's recurrence never
  // waits for a wide adder.
  logic [1:0]  head;                    // physical entry of the oldest patch
  logic [2:0]  count;                   // patches held, 0..4
  logic [3:0]  segment_valid;           // thermometer of count
  logic [1:0]  segment_entry [4];       // physical entry of each segment, head + k
  logic [3:0]  vertices_saturated [4];  // vertex count limited to 15
  logic [12:0] vertices_less [4];       // vertex count - LANES
  logic [8:0]  vertices_less_upper [4]; // bits 12:4 of vertex count - LANES, plus 1
  logic        vertices_large [4];      // vertex count - LANES of 14 or more
  logic [6:0]  line_length [4];         // detail + 1
  logic [7:0]  line_length_3 [4];
  logic [31:0] rcp_detail [4];
  logic [31:0] rcp_density [4];
  logic [12:0] head_remaining;
  logic [3:0]  head_saturated;

  logic        accept;
  logic [1:0]  tail;
  logic [6:0]  new_length;
  logic [12:0] new_vertices;
  logic [12:0] new_less;
  logic [3:0]  new_saturated;

  assign dp_ready = !rst && (count != 3'd4);
  assign accept = dp_valid && dp_ready;
  assign tail = head + count[1:0];
  assign new_length = dp_detail + 7'd1;
  assign new_vertices = dp_density * new_length;
  assign new_less = new_vertices - 13'(LANES);
  assign new_saturated = (new_vertices[12:4] != '0) ? 4'd15 : new_vertices[3:0];

  // SEGMENTS IN ISSUE ORDER
  logic [3:0] segment_vertices [4];     // remaining count saturated at 15
  logic [5:0] prefix [5];               // first lane of each segment
  logic [3:0] retire;
  logic [2:0] retired;
  logic [3:0] batch_count;
  logic       index_room;
  logic       issue;

  always_comb begin
    segment_vertices[0] = segment_valid[0] ? head_saturated : 4'd0;
    for (int s = 1; s < 4; s++) begin
      segment_vertices[s] = segment_valid[s] ? vertices_saturated[segment_entry[s]] : 4'd0;
    end

    prefix[0] = '0;
    prefix[1] = 6'(segment_vertices[0]);
    prefix[2] = 6'(segment_vertices[0]) + 6'(segment_vertices[1]);
    prefix[3] = 6'(segment_vertices[0]) + 6'(segment_vertices[1]) + 6'(segment_vertices[2]);
    prefix[4] = 6'(segment_vertices[0]) + 6'(segment_vertices[1]) + 6'(segment_vertices[2]) + 6'(segment_vertices[3]);

    for (int s = 0; s < 4; s++) begin
      retire[s] = segment_valid[s] && (prefix[s + 1] <= 6'(LANES));
    end
    retired = 3'(retire[0]) + 3'(retire[1]) + 3'(retire[2]) + 3'(retire[3]);

    if (prefix[4] > 6'(LANES)) begin
      batch_count = 4'(LANES);
    end else begin
      batch_count = prefix[4][3:0];
    end
  end

  assign issue = segment_valid[0] && vertex_room && index_room;
  assign issue_valid = issue;
  assign issue_count = batch_count;

  // NEW HEAD CANDIDATES
  // Segment k becomes the head when the k segments before it retire. Its remaining count is
  // then its vertex count less the lanes left to it, LANES - prefix[k], formed by a 4-bit add
  // with a carry select.
  logic [3:0]  new_head;                // one-hot, segment that becomes the head
  logic [12:0] candidate_remaining [4];
  logic [3:0]  candidate_saturated [4];
  logic [12:0] continued_remaining;
  logic [3:0]  continued_saturated;

  assign new_head[0] = !retire[0];
  assign new_head[1] = retire[0] && !retire[1] && segment_valid[1];
  assign new_head[2] = retire[1] && !retire[2] && segment_valid[2];
  assign new_head[3] = retire[2] && !retire[3] && segment_valid[3];

  always_comb begin
    candidate_remaining[0] = '0;
    candidate_saturated[0] = '0;
    for (int k = 1; k < 4; k++) begin
      logic [1:0]  entry;
      logic [4:0]  low;
      logic [5:0]  short_remaining;
      entry = segment_entry[k];
      low = {1'b0, vertices_less[entry][3:0]} + {1'b0, prefix[k][3:0]};
      candidate_remaining[k][3:0] = low[3:0];
      candidate_remaining[k][12:4] = low[4] ? vertices_less_upper[entry] : vertices_less[entry][12:4];
      short_remaining = vertices_less[entry][5:0] + prefix[k];
      if (vertices_large[entry] || short_remaining >= 6'd15) begin
        candidate_saturated[k] = 4'd15;
      end else begin
        candidate_saturated[k] = short_remaining[3:0];
      end
    end

    continued_remaining = head_remaining - 13'(LANES);
    continued_saturated = (continued_remaining[12:4] != '0) ? 4'd15 : continued_remaining[3:0];
  end

  // WINDOW UPDATE
  logic [2:0] kept;
  logic [2:0] count_next;

  assign kept = count - (issue ? retired : 3'd0);
  assign count_next = kept + 3'(accept);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      count <= '0;
      segment_valid <= '0;
      for (int s = 0; s < 4; s++) begin
        segment_entry[s] <= 2'(s);
      end
    end else begin
      if (issue) begin
        head <= head + retired[1:0];
        for (int s = 0; s < 4; s++) begin
          segment_entry[s] <= head + retired[1:0] + 2'(s);
        end
      end
      count <= count_next;
      for (int s = 0; s < 4; s++) begin
        segment_valid[s] <= 3'(s) < count_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue && new_head[0]) begin
      head_remaining <= continued_remaining;
      head_saturated <= continued_saturated;
    end else if (issue && new_head[1]) begin
      head_remaining <= candidate_remaining[1];
      head_saturated <= candidate_saturated[1];
    end else if (issue && new_head[2]) begin
      head_remaining <= candidate_remaining[2];
      head_saturated <= candidate_saturated[2];
    end else if (issue && new_head[3]) begin
      head_remaining <= candidate_remaining[3];
      head_saturated <= candidate_saturated[3];
    end else if (accept && kept == 3'd0) begin
      head_remaining <= new_vertices;
      head_saturated <= new_saturated;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (accept && tail == 2'(e)) begin
        vertices_saturated[e] <= new_saturated;
        vertices_less[e] <= new_less;
        vertices_less_upper[e] <= new_less[12:4] + 9'd1;
        vertices_large[e] <= new_vertices >= 13'(LANES + 14);
        line_length[e] <= new_length;
        line_length_3[e] <= 8'(new_length) + {new_length, 1'b0};
        rcp_detail[e] <= dp_rcp_detail;
        rcp_density[e] <= dp_rcp_density;
      end
    end
  end

  // INDEX RING RESERVATION
  // A batch's reservation is returned two cycles after its entries are written, so that the
  // ring's registered occupancy already counts them. The room flag is registered and keeps one
  // batch of extra margin for the batch issued in the cycle it was computed.
  logic        written_delay_1;
  logic        written_delay_2;
  logic [11:0] reserved;
  logic [12:0] index_demand;

  assign index_demand = 13'(index_occupancy) + 13'(reserved) + 13'(2 * BATCH_ENTRIES);

  always_ff @(posedge clk) begin
    if (rst) begin
      written_delay_1 <= 1'b0;
      written_delay_2 <= 1'b0;
      reserved <= '0;
      index_room <= 1'b0;
    end else begin
      written_delay_1 <= ix_written;
      written_delay_2 <= written_delay_1;
      reserved <= reserved + (issue ? 12'(BATCH_ENTRIES) : 12'd0) - (written_delay_2 ? 12'(BATCH_ENTRIES) : 12'd0);
      index_room <= index_demand <= 13'd2048;
    end
  end

  // BATCH REGISTERS
  logic             batch_issued;
  logic [3:0]       batch_size;
  logic [10:0]      batch_slot;
  logic [5:0]       batch_prefix [4];
  logic [1:0]       batch_head_entry;
  logic             batch_continue;
  logic [1:0]       batch_new_entry;
  logic [3:0]       batch_new_offset;
  logic [6:0]       segment_length [4];   // window entries as issued, by physical entry
  logic [7:0]       segment_length_3 [4];
  logic [31:0]      segment_rcp_detail [4];
  logic [31:0]      segment_rcp_density [4];

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_issued <= 1'b0;
    end else begin
      batch_issued <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      batch_size <= batch_count;
      batch_slot <= alloc_ptr;
      batch_head_entry <= head;
      batch_continue <= new_head[0];
      batch_new_entry <= head + retired[1:0];
      for (int s = 1; s < 4; s++) begin
        batch_prefix[s] <= prefix[s];
      end
      if (retired < count) begin
        batch_new_offset <= 4'(6'(LANES) - prefix[retired]);
      end else begin
        batch_new_offset <= '0;
      end
      for (int s = 0; s < 4; s++) begin
        segment_length[s] <= line_length[s];
        segment_length_3[s] <= line_length_3[s];
        segment_rcp_detail[s] <= rcp_detail[s];
        segment_rcp_density[s] <= rcp_density[s];
      end
    end
  end

  // LANE ASSIGNMENT
  // A lane belongs to the last segment that starts at or below it.
  logic [1:0] lane_entry [LANES];
  logic       lane_in_head [LANES];
  logic [3:0] lane_offset [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_entry[l] = batch_head_entry;
      lane_in_head[l] = 1'b1;
      lane_offset[l] = 4'(l);
      for (int s = 1; s < 4; s++) begin
        if (batch_prefix[s] <= 6'(l)) begin
          lane_entry[l] = batch_head_entry + 2'(s);
          lane_in_head[l] = 1'b0;
          lane_offset[l] = 4'(6'(l) - batch_prefix[s]);
        end
      end
    end
  end

  // HEAD POSITION TRACKING
  // The head patch's line and column lag the window by one cycle, so the division into lines
  // stays out of the window's recurrence. A new head with no lanes taken starts at line 0,
  // column 0 even when it has not arrived yet and its entry holds stale lengths.
  logic [6:0]  head_line;
  logic [6:0]  head_column;
  logic [14:0] head_continued;
  logic [14:0] head_started;

  assign head_continued = advance(head_line, head_column, 4'(LANES), segment_length[batch_head_entry], segment_length_3[batch_head_entry]);
  assign head_started = advance(7'd0, 7'd0, batch_new_offset, segment_length[batch_new_entry], segment_length_3[batch_new_entry]);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_line <= '0;
      head_column <= '0;
    end else if (batch_issued) begin
      if (batch_continue) begin
        head_line <= head_continued[13:7];
        head_column <= head_continued[6:0];
      end else if (batch_new_offset == '0) begin
        head_line <= '0;
        head_column <= '0;
      end else begin
        head_line <= head_started[13:7];
        head_column <= head_started[6:0];
      end
    end
  end

  // LANE POSITIONS
  logic [14:0] lane_position [LANES];

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [1:0] entry;
      entry = lane_entry[l];
      if (lane_in_head[l]) begin
        lane_position[l] = advance(head_line, head_column, lane_offset[l], segment_length[entry], segment_length_3[entry]);
      end else begin
        lane_position[l] = advance(7'd0, 7'd0, lane_offset[l], segment_length[entry], segment_length_3[entry]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= '0;
      batch_valid <= 1'b0;
      lane_line_end <= '0;
    end else begin
      batch_valid <= batch_issued;
      for (int l = 0; l < LANES; l++) begin
        lane_valid[l] <= batch_issued && (4'(l) < batch_size);
        lane_line_end[l] <= batch_issued && (4'(l) < batch_size) && lane_position[l][14];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (batch_issued) begin
      batch_base <= batch_slot;
      for (int l = 0; l < LANES; l++) begin
        lane_i[7*l +: 7] <= lane_position[l][13:7];
        lane_j[7*l +: 7] <= lane_position[l][6:0];
        lane_last[l] <= lane_position[l][14];
        lane_rcp_d[32*l +: 32] <= segment_rcp_detail[lane_entry[l]];
        lane_rcp_n[32*l +: 32] <= segment_rcp_density[lane_entry[l]];
      end
    end
  end

  // WRITE TIMING
  // Follows the two stages of the parameter lanes.
  logic        lane_stage_valid;
  logic [10:0] lane_stage_base;
  logic [3:0]  lane_stage_count;
  logic [3:0]  batch_lane_count;

  always_ff @(posedge clk) begin
    if (batch_issued) begin
      batch_lane_count <= batch_size;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_stage_valid <= 1'b0;
      wr_valid <= 1'b0;
      count_vertex <= '0;
    end else begin
      lane_stage_valid <= batch_valid;
      wr_valid <= lane_stage_valid;
      count_vertex <= lane_stage_valid ? lane_stage_count : 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (batch_valid) begin
      lane_stage_base <= batch_base;
      lane_stage_count <= batch_lane_count;
    end
    if (lane_stage_valid) begin
      wr_base <= lane_stage_base;
    end
  end

  assign pipeline_empty = !segment_valid[0] && !batch_issued && !batch_valid && !lane_stage_valid && !wr_valid && (reserved == '0);

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && issue) begin
      assert (batch_count != 4'd0);
    end
  end

endmodule
