// Vertex ring allocation and release pointers with the watermark test.
module tess_ring_ctrl #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,

  // release port
  input  logic        vrel_valid,
  input  logic [10:0] vrel_ptr,

  // configuration
  input  logic [10:0] watermark,

  // segmented scan
  input  logic        issue_valid,
  input  logic [3:0]  issue_count,
  output logic [10:0] alloc_ptr,
  output logic        vertex_room,

  // read port and status
  output logic [10:0] rel_ptr,
  output logic [11:0] vertex_occupancy,
  output logic        release_error
);

  // WATERMARK LIMIT
  // Limit on the occupancy seen before a batch, max(WATERMARK, 2*LANES) - LANES.
  logic [10:0] occupancy_limit;

  always_ff @(posedge clk) begin
    if (rst) begin
      occupancy_limit <= 11'(LANES);
    end else if (watermark < 11'(2 * LANES)) begin
      occupancy_limit <= 11'(LANES);
    end else begin
      occupancy_limit <= watermark - 11'(LANES);
    end
  end

  // OCCUPANCY TEST
  // The test is registered. Slack is taken from this cycle's release pointer, which can only
  // overstate the occupancy of the next cycle, and the batch issued in this cycle is subtracted
  // from it late, so no wide arithmetic follows the issue decision.
  logic [10:0] occupancy;
  logic [11:0] room_slack;

  assign occupancy = alloc_ptr - rel_ptr;
  assign room_slack = {1'b0, occupancy_limit} - {1'b0, occupancy};

  always_ff @(posedge clk) begin
    if (rst) begin
      vertex_room <= 1'b0;
    end else if (room_slack[11]) begin
      vertex_room <= 1'b0;
    end else if (room_slack[10:4] != '0) begin
      vertex_room <= 1'b1;
    end else if (issue_valid) begin
      vertex_room <= room_slack[3:0] >= issue_count;
    end else begin
      vertex_room <= 1'b1;
    end
  end

  // ALLOCATION
  // Carry select on the upper bits, because the batch size is known late in the cycle. The
  // incremented upper bits are a register of their own, formed from the previous cycle's
  // pointer, so that synthesis cannot fold the increment behind the late carry. It is never
  // stale when used: a batch of at most 8 slots cannot carry out of the low bits in two
  // consecutive cycles.
  logic [6:0] alloc_upper_next;
  logic [4:0] alloc_lower_sum;

  assign alloc_lower_sum = {1'b0, alloc_ptr[3:0]} + {1'b0, issue_count};

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ptr <= '0;
      alloc_upper_next <= 7'd1;
    end else begin
      alloc_upper_next <= alloc_ptr[10:4] + 7'd1;
      if (issue_valid) begin
        alloc_ptr[3:0] <= alloc_lower_sum[3:0];
        alloc_ptr[10:4] <= alloc_lower_sum[4] ? alloc_upper_next : alloc_ptr[10:4];
      end
    end
  end

  // RELEASE
  // The pin values are registered first, then checked against the live slots.
  // port_open rises with the other core ports' ready flags, so a release offered
  // in the last cycle of reset is ignored like any other transfer.
  logic        port_open;
  logic        release_valid;
  logic [10:0] release_ptr;
  logic [10:0] release_distance;
  logic        release_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      port_open <= 1'b0;
      release_valid <= 1'b0;
      release_ptr <= '0;
    end else begin
      port_open <= 1'b1;
      release_valid <= vrel_valid && port_open;
      release_ptr <= vrel_ptr;
    end
  end

  assign release_distance = release_ptr - rel_ptr;
  assign release_taken = release_distance <= occupancy;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_ptr <= '0;
      release_error <= 1'b0;
    end else begin
      if (release_valid && release_taken) begin
        rel_ptr <= release_ptr;
      end
      release_error <= release_valid && !release_taken;
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      vertex_occupancy <= '0;
    end else begin
      vertex_occupancy <= {1'b0, occupancy};
    end
  end

  // CHECKS
  always_ff @(posedge clk) begin
    if (!rst && issue_valid && alloc_lower_sum[4]) begin
      assert (alloc_upper_next == alloc_ptr[10:4] + 7'd1);
    end
    if (!rst && issue_valid) begin
      assert (12'(occupancy) + 12'(issue_count) <= 12'($past(occupancy_limit)) + 12'(LANES));
      assert (12'(occupancy) + 12'(issue_count) <= 12'd2047);
    end
  end

endmodule
