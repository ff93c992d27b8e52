// Control, status and event counter registers in the core clock domain.
module tess_registers #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        rst,

  // access from the bridge
  input  logic        write_enable,
  input  logic [9:0]  word_address,    // haddr[11:2]
  input  logic [31:0] write_data,
  output logic [31:0] read_data,

  // events and levels from the units
  input  logic        count_patch,
  input  logic [3:0]  count_vertex,
  input  logic [3:0]  count_index,
  input  logic [3:0]  count_read,
  input  logic        conflict,
  input  logic        release_error,
  input  logic        idle,
  input  logic [11:0] vertex_occupancy,
  input  logic [11:0] index_occupancy,

  // settings to the units
  output logic [1:0]  mode_partition,
  output logic [6:0]  clamp_min,
  output logic [6:0]  clamp_max,
  output logic [10:0] watermark
);

  localparam logic [31:0] IDENTITY = {24'h7E5501, 8'(LANES)};

  // WORD ADDRESSES
  localparam logic [9:0] ADDRESS_ID                  = 10'h000;
  localparam logic [9:0] ADDRESS_MODE                = 10'h001;
  localparam logic [9:0] ADDRESS_CLAMP               = 10'h002;
  localparam logic [9:0] ADDRESS_WATERMARK           = 10'h003;
  localparam logic [9:0] ADDRESS_STATUS              = 10'h004;
  localparam logic [9:0] ADDRESS_OCCUPANCY           = 10'h005;
  localparam logic [9:0] ADDRESS_PATCH_COUNT         = 10'h008;
  localparam logic [9:0] ADDRESS_VERTEX_COUNT        = 10'h009;
  localparam logic [9:0] ADDRESS_INDEX_COUNT         = 10'h00A;
  localparam logic [9:0] ADDRESS_READ_COUNT          = 10'h00B;
  localparam logic [9:0] ADDRESS_CONFLICT_COUNT      = 10'h00C;
  localparam logic [9:0] ADDRESS_RELEASE_ERROR_COUNT = 10'h00D;

  // INPUT REGISTERS
  // Events and levels come from units across the die, so they are registered
  // here before any arithmetic or read selection.
  logic        patch_event;
  logic [3:0]  vertex_event;
  logic [3:0]  index_event;
  logic [3:0]  read_event;
  logic        conflict_event;
  logic        release_error_event;
  logic        idle_level;
  logic [11:0] vertex_level;
  logic [11:0] index_level;

  always_ff @(posedge clk) begin
    if (rst) begin
      patch_event         <= 1'b0;
      vertex_event        <= 4'd0;
      index_event         <= 4'd0;
      read_event          <= 4'd0;
      conflict_event      <= 1'b0;
      release_error_event <= 1'b0;
      idle_level          <= 1'b1;
      vertex_level        <= 12'd0;
      index_level         <= 12'd0;
    end else begin
      patch_event         <= count_patch;
      vertex_event        <= count_vertex;
      index_event         <= count_index;
      read_event          <= count_read;
      conflict_event      <= conflict;
      release_error_event <= release_error;
      idle_level          <= idle;
      vertex_level        <= vertex_occupancy;
      index_level         <= index_occupancy;
    end
  end

  // WRITE DECODE
  logic write_mode;
  logic write_clamp;
  logic write_watermark;
  logic clear_patch_count;
  logic clear_vertex_count;
  logic clear_index_count;
  logic clear_read_count;
  logic clear_conflict_count;
  logic clear_release_error_count;

  assign write_mode                = write_enable && (word_address == ADDRESS_MODE);
  assign write_clamp               = write_enable && (word_address == ADDRESS_CLAMP);
  assign write_watermark           = write_enable && (word_address == ADDRESS_WATERMARK);
  assign clear_patch_count         = write_enable && (word_address == ADDRESS_PATCH_COUNT);
  assign clear_vertex_count        = write_enable && (word_address == ADDRESS_VERTEX_COUNT);
  assign clear_index_count         = write_enable && (word_address == ADDRESS_INDEX_COUNT);
  assign clear_read_count          = write_enable && (word_address == ADDRESS_READ_COUNT);
  assign clear_conflict_count      = write_enable && (word_address == ADDRESS_CONFLICT_COUNT);
  assign clear_release_error_count = write_enable && (word_address == ADDRESS_RELEASE_ERROR_COUNT);

  // SETTINGS
  always_ff @(posedge clk) begin
    if (rst) begin
      mode_partition <= 2'd0;
      clamp_min      <= 7'd1;
      clamp_max      <= 7'd64;
      watermark      <= 11'h7FF;
    end else begin
      if (write_mode) begin
        mode_partition <= write_data[1:0];
      end
      if (write_clamp) begin
        clamp_min <= write_data[6:0];
        clamp_max <= write_data[14:8];
      end
      if (write_watermark) begin
        watermark <= write_data[10:0];
      end
    end
  end

  // EVENT COUNTERS
  logic [31:0] patch_count;
  logic [31:0] vertex_count;
  logic [31:0] index_count;
  logic [31:0] read_count;
  logic [31:0] conflict_count;
  logic [31:0] release_error_count;

  tess_event_counter u_patch_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear_patch_count),
    .increment ({3'd0, patch_event}),
    .count     (patch_count)
  );

  tess_event_counter u_vertex_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear_vertex_count),
    .increment (vertex_event),
    .count     (vertex_count)
  );

  tess_event_counter u_index_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear_index_count),
    .increment (index_event),
    .count     (index_count)
  );

  tess_event_counter u_read_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear_read_count),
    .increment (read_event),
    .count     (read_count)
  );

  tess_event_counter u_conflict_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear_conflict_count),
    .increment ({3'd0, conflict_event}),
    .count     (conflict_count)
  );

  tess_event_counter u_release_error_counter (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear_release_error_count),
    .increment ({3'd0, release_error_event}),
    .count     (release_error_count)
  );

  // READ SELECT
  always_comb begin
    case (word_address)
      ADDRESS_ID:                  read_data = IDENTITY;
      ADDRESS_MODE:                read_data = {30'd0, mode_partition};
      ADDRESS_CLAMP:               read_data = {17'd0, clamp_max, 1'b0, clamp_min};
      ADDRESS_WATERMARK:           read_data = {21'd0, watermark};
      ADDRESS_STATUS:              read_data = {31'd0, idle_level};
      ADDRESS_OCCUPANCY:           read_data = {4'd0, index_level, 4'd0, vertex_level};
      ADDRESS_PATCH_COUNT:         read_data = patch_count;
      ADDRESS_VERTEX_COUNT:        read_data = vertex_count;
      ADDRESS_INDEX_COUNT:         read_data = index_count;
      ADDRESS_READ_COUNT:          read_data = read_count;
      ADDRESS_CONFLICT_COUNT:      read_data = conflict_count;
      ADDRESS_RELEASE_ERROR_COUNT: read_data = release_error_count;
      default:                     read_data = 32'd0;
    endcase
  end

endmodule
