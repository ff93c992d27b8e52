`timescale 1ns/1ps

module laholm_tess_tb;

  // CONSTANTS
  localparam int READ_LANES = 8;
  localparam int SLOTS = 2048;
  localparam int READ_LATENCY = 5;            // request transfer to data, no conflict
  localparam int LATENCY_BOUND = 6;           // bound that the engine's fetch pipeline is sized to
  localparam int POWER_ON_HOLD = 24;          // core cycles
  localparam int CORE_RESET_REACH = 12;       // core cycles after core_rst_n falls before the ports are judged
  localparam int FABRIC_RESET_REACH = 6;      // fabric cycles after fabric_rst_n falls before the slave is judged
  localparam int FABRIC_RESET_SETTLE = 16;    // the same when the reset cut a data phase, which the slave may keep 9 cycles
  localparam int T_FAB_OUT = 4;               // fabric cycles from fabric_rst_n high to the end of the slave's internal reset
  localparam int T_AHB = 9;                   // fabric cycles from the address phase of a word access to its completing cycle
  localparam int ERROR_WINDOW = 40;           // fabric cycles after a reset in which ERROR is accepted
  localparam int AHB_TIMEOUT = 400;           // fabric cycles for one access
  localparam int LATE_LIMIT = 8;              // core cycles a missing read is waited for before it counts as lost

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_MODE = 12'h004;
  localparam logic [11:0] ADDR_CLAMP = 12'h008;
  localparam logic [11:0] ADDR_WATERMARK = 12'h00C;
  localparam logic [11:0] ADDR_STATUS = 12'h010;
  localparam logic [11:0] ADDR_OCCUPANCY = 12'h014;
  localparam logic [11:0] ADDR_PATCH_COUNT = 12'h020;
  localparam logic [11:0] ADDR_VERTEX_COUNT = 12'h024;
  localparam logic [11:0] ADDR_INDEX_COUNT = 12'h028;
  localparam logic [11:0] ADDR_READ_COUNT = 12'h02C;
  localparam logic [11:0] ADDR_CONFLICT_COUNT = 12'h030;
  localparam logic [11:0] ADDR_RELEASE_ERROR_COUNT = 12'h034;

  localparam logic [31:0] MODE_RESET = 32'h0;
  localparam logic [31:0] CLAMP_RESET = 32'h0000_4001;
  localparam logic [31:0] WATERMARK_RESET = 32'h0000_07FF;

  localparam int RESP_OKAY = 0;
  localparam int RESP_ERROR = 1;
  localparam int RESP_ABORTED = 2;

  // ready patterns
  localparam int READY_ALWAYS = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_PATTERN = 3;

  // engine modes
  localparam int ENGINE_OFF = 0;
  localparam int ENGINE_STREAM = 1;
  localparam int ENGINE_RANDOM = 2;
  localparam int ENGINE_MANUAL = 3;

  // patch supply
  localparam int SUPPLY_QUEUE = 0;
  localparam int SUPPLY_WORKLOAD = 1;
  localparam int SUPPLY_POOL = 2;
  localparam int SUPPLY_SMALL = 3;

  // CLOCKS
  real period_ns = 0.889;
  logic core_clk = 1'b0;
  logic fabric_clk = 1'b0;

  initial begin
    real high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    forever begin
      #(high) core_clk = 1'b1;
      #(period_ns - high) core_clk = 1'b0;
    end
  end

  initial begin
    #(0.37);
    forever begin
      #(1.0) fabric_clk = 1'b1;
      #(1.0) fabric_clk = 1'b0;
    end
  end

  // DUT
  logic          core_rst_n = 1'b0;
  logic          fabric_rst_n = 1'b0;
  logic          scan_en = 1'b0;
  logic [7:0]    scan_in = '0;
  wire  [7:0]    scan_out;
  logic          patch_valid = 1'b0;
  wire           patch_ready;
  logic [91:0]   patch_data = '0;
  wire           patch_tag_valid;
  logic          patch_tag_ready = 1'b0;
  wire  [34:0]   patch_tag_data;
  wire           index_valid;
  logic          index_ready = 1'b0;
  wire  [3:0]    index_count;
  wire  [191:0]  index_data;
  logic [7:0]    vreq_valid = '0;
  logic [87:0]   vreq_slot = '0;
  wire           vreq_ready;
  logic          vrel_valid = 1'b0;
  logic [10:0]   vrel_ptr = '0;
  wire  [7:0]    vrd_valid;
  wire  [511:0]  vrd_data;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = '0;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [31:0]   ahb_hwdata = '0;
  wire           ahb_hready;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire  [31:0]   ahb_hrdata;

  // single slave on the bus, so the bus ready is its own
  assign ahb_hready = ahb_hreadyout;

  laholm_tess dut (
    .core_clk        (core_clk),
    .fabric_clk      (fabric_clk),
    .core_rst_n      (core_rst_n),
    .fabric_rst_n    (fabric_rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .patch_valid     (patch_valid),
    .patch_ready     (patch_ready),
    .patch_data      (patch_data),
    .patch_tag_valid (patch_tag_valid),
    .patch_tag_ready (patch_tag_ready),
    .patch_tag_data  (patch_tag_data),
    .index_valid     (index_valid),
    .index_ready     (index_ready),
    .index_count     (index_count),
    .index_data      (index_data),
    .vreq_valid      (vreq_valid),
    .vreq_slot       (vreq_slot),
    .vreq_ready      (vreq_ready),
    .vrel_valid      (vrel_valid),
    .vrel_ptr        (vrel_ptr),
    .vrd_valid       (vrd_valid),
    .vrd_data        (vrd_data),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata)
  );

  // RUN STATE
  // Vertex lanes come from the ID register, because LANES is settled at trial synthesis (6 to 8).
  int vertex_lanes = 8;
  logic [31:0] id_expected = 32'h7E55_0108;
  string test_name = "";
  int seed = 1;
  bit verbose = 1'b0;
  bit failed = 1'b0;
  int core_cycle = 0;
  int fabric_cycle = 0;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (core cycle %0d, fabric cycle %0d, %0t)", reason, core_cycle, fabric_cycle, $realtime);
    end
    $finish;
  endfunction

  // RANDOM NUMBERS
  // Own generators, so that a run repeats from its seed whatever the simulator seeds.
  logic [63:0] core_random_state = 64'h9E37_79B9_7F4A_7C15;
  logic [63:0] fabric_random_state = 64'hD1B5_4A32_D192_ED03;
  logic [63:0] sequence_random_state = 64'h94D0_49BB_1331_11EB;

  function automatic logic [63:0] xorshift_step(input logic [63:0] state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic logic [31:0] core_random();
    core_random_state = xorshift_step(core_random_state);
    return core_random_state[63:32];
  endfunction

  function automatic logic [31:0] fabric_random();
    fabric_random_state = xorshift_step(fabric_random_state);
    return fabric_random_state[63:32];
  endfunction

  function automatic logic [31:0] sequence_random();
    sequence_random_state = xorshift_step(sequence_random_state);
    return sequence_random_state[63:32];
  endfunction

  function automatic int core_below(input int limit);
    return int'(core_random() % 32'(limit));
  endfunction

  function automatic bit core_chance(input int percent);
    return core_below(100) < percent;
  endfunction

  function automatic int sequence_below(input int limit);
    return int'(sequence_random() % 32'(limit));
  endfunction

  function automatic int popcount8(input logic [7:0] bits);
    int total = 0;
    for (int k = 0; k < 8; k++)
      total += int'(bits[k]);
    return total;
  endfunction

  // CASE FILES
  logic [31:0]  parameter_table [0:64*65-1];
  logic [127:0] factor_cases [0:1023];
  logic [127:0] pool_cases [0:511];
  logic [127:0] short_patch_cases [0:255];
  logic [34:0]  short_tag_cases [0:255];
  logic [15:0]  short_index_cases [0:4095];
  logic [63:0]  short_vertex_cases [0:4095];
  logic [167:0] conflict_cases [0:255];

  function automatic logic [31:0] fp32_of(input int value);
    int top = 0;
    for (int bit_index = 0; bit_index < 8; bit_index++)
      if (value >= (1 << bit_index))
        top = bit_index;
    return {1'b0, 8'(127 + top), 23'((value << (23 - top)) & 32'h7F_FFFF)};
  endfunction

  // patch case: 91:0 record, 98:92 detail, 105:99 density, 107:106 MODE, 123:108 CLAMP, 127:124 group
  function automatic logic [127:0] make_case(input int detail, input int density, input logic [23:0] tag);
    logic [91:0] record;
    record = {4'b0000, fp32_of(detail), fp32_of(density), tag};
    return {4'h0, 16'h4001, 2'b00, 7'(density), 7'(detail), record};
  endfunction

  // EXPECTED STREAMS
  typedef struct packed {
    logic [10:0] first;
    logic [6:0]  detail;
    logic [6:0]  density;
  } shape_t;

  shape_t       shape_queue [$];
  logic [34:0]  tag_queue [$];
  logic [127:0] patch_queue [$];
  int           next_first_slot = 0;
  bit           expect_from_file = 1'b0;
  int           file_index_position = 0;
  int           file_vertex_position = 0;
  int           file_index_total = 0;
  bit           generator_busy = 1'b0;
  shape_t       generator_shape = '0;
  int           generator_line = 0;
  int           generator_step = 0;
  int           exact_one_lines [0:64];

  // scoreboard totals since the last core reset
  int patches_accepted = 0;
  int vertices_expected = 0;
  int entries_expected = 0;
  int entries_seen = 0;
  int tags_seen = 0;
  int lanes_returned = 0;
  int conflict_cycles_expected = 0;
  int release_errors_expected = 0;
  int counter_base [0:5];
  int beat_histogram [0:12];

  function automatic bit next_expected(output logic [15:0] entry, output logic [63:0] word);
    int slot;
    entry = '0;
    word = '0;
    if (expect_from_file) begin
      if (file_index_position >= file_index_total)
        return 1'b0;
      entry = short_index_cases[1 + file_index_position];
      file_index_position++;
      if (entry != 16'hFFFF) begin
        word = short_vertex_cases[1 + file_vertex_position];
        file_vertex_position++;
      end
      return 1'b1;
    end
    if (!generator_busy) begin
      if (shape_queue.size() == 0)
        return 1'b0;
      generator_shape = shape_queue.pop_front();
      generator_line = 0;
      generator_step = 0;
      generator_busy = 1'b1;
    end
    if (generator_step > int'(generator_shape.detail)) begin
      entry = 16'hFFFF;
      generator_step = 0;
      generator_line++;
      if (generator_line == int'(generator_shape.density))
        generator_busy = 1'b0;
      return 1'b1;
    end
    slot = (int'(generator_shape.first) + generator_line * (int'(generator_shape.detail) + 1) + generator_step) % SLOTS;
    entry = 16'(slot);
    word = {parameter_table[(int'(generator_shape.density) - 1) * 65 + generator_line],
            parameter_table[(int'(generator_shape.detail) - 1) * 65 + generator_step]};
    if (generator_step == int'(generator_shape.detail))
      exact_one_lines[generator_shape.detail]++;
    generator_step++;
    return 1'b1;
  endfunction

  // ENGINE STATE
  typedef struct packed {
    int          transfer;
    int          first;
    int          passes;
    int          next_pass;
    logic [63:0] masks;
    logic [87:0] slots;
    logic [7:0]  valid;
  } request_t;

  logic [63:0] slot_word [0:SLOTS-1];
  int          pending_reads [0:SLOTS-1];
  bit          slot_returned [0:SLOTS-1];
  bit          slot_read_clean [0:SLOTS-1];
  request_t    request_queue [$];
  int          schedule_end = -100;
  int          given_count = 0;
  int          read_cursor = 0;
  int          done_count = 0;
  int          release_count = 0;
  bit          strip_open = 1'b0;
  int          last_given = 0;
  int          max_latency = 0;
  int          clean_requests = 0;

  function automatic void service_passes(input logic [7:0] valid, input logic [87:0] slots,
                                         output int passes, output logic [63:0] masks);
    logic [7:0] pending;
    logic [7:0] served;
    int first_lane;
    pending = valid;
    passes = 0;
    masks = '0;
    while (pending != 0) begin
      served = '0;
      for (int bank = 0; bank < 16; bank++) begin
        first_lane = -1;
        for (int lane = 0; lane < 8; lane++) begin
          if (pending[lane] && (int'(slots[11*lane +: 4]) == bank)) begin
            if (first_lane < 0)
              first_lane = lane;
            if (slots[11*lane +: 11] == slots[11*first_lane +: 11])
              served[lane] = 1'b1;
          end
        end
      end
      pending = pending & ~served;
      masks[8*passes +: 8] = served;
      passes++;
    end
  endfunction

  // RUN SETTINGS
  bit core_checks = 1'b0;
  bit noise = 1'b1;
  int patch_supply = SUPPLY_QUEUE;
  bit patch_enable = 1'b0;
  int patch_gap_percent = 0;
  int index_ready_mode = READY_ALWAYS;
  int index_ready_percent = 100;
  logic [15:0] index_ready_pattern = 16'hFFFF;
  int tag_ready_mode = READY_ALWAYS;
  int tag_ready_percent = 100;
  int engine_mode = ENGINE_OFF;
  int engine_lanes = READ_LANES;
  int engine_skip_percent = 0;
  bit engine_single = 1'b0;
  int engine_extra_percent = 0;
  bit release_enable = 1'b1;
  int release_percent = 100;
  bit keep_last = 1'b0;
  int bad_release_offset = 0;
  bit bad_release_pending = 1'b0;
  bit release_after_reset = 1'b0;
  bit releasing_after_reset = 1'b0;
  bit manual_pending = 1'b0;
  logic [7:0] manual_valid = '0;
  logic [87:0] manual_slots = '0;
  bit window_active = 1'b0;
  int window_cycles = 0;
  int window_vertices = 0;
  int window_starved = 0;
  int core_reset_request = 0;
  int core_reset_hold = POWER_ON_HOLD;
  int core_pause = 0;
  int core_release_fabric_cycle = 0;
  int core_release_cycle = 0;
  int first_patch_ready = -1;
  int first_vreq_ready = -1;
  int releases_after_reset = 0;
  bit core_in_reset = 1'b1;

  // held beats, which must stay unchanged until they transfer
  bit          index_held = 1'b0;
  logic [3:0]  index_held_count = '0;
  logic [191:0] index_held_data = '0;
  bit          tag_held = 1'b0;
  logic [34:0] tag_held_data = '0;
  bit          patch_presenting = 1'b0;
  logic [127:0] patch_current = '0;
  int          stall_accepted = 0;
  bit          patch_ready_before = 1'b0;
  int          patch_rise_cycle = -1;
  int          patch_fall_cycle = -1;
  int          tag_grant = 0;                // beats taken while the tag stream is otherwise held
  int          tag_taken_cycle = -1;

  function automatic void clear_core_state();
    shape_queue.delete();
    tag_queue.delete();
    request_queue.delete();
    generator_busy = 1'b0;
    next_first_slot = 0;
    file_index_position = 0;
    file_vertex_position = 0;
    patches_accepted = 0;
    vertices_expected = 0;
    entries_expected = 0;
    entries_seen = 0;
    tags_seen = 0;
    lanes_returned = 0;
    conflict_cycles_expected = 0;
    release_errors_expected = 0;
    for (int counter = 0; counter < 6; counter++)
      counter_base[counter] = 0;
    schedule_end = -100;
    given_count = 0;
    read_cursor = 0;
    done_count = 0;
    release_count = 0;
    strip_open = 1'b0;
    last_given = 0;
    index_held = 1'b0;
    tag_held = 1'b0;
    patch_presenting = 1'b0;
    manual_pending = 1'b0;
    bad_release_pending = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      pending_reads[slot] = 0;
      slot_returned[slot] = 1'b0;
    end
  endfunction

  function automatic void accept_patch(input logic [127:0] patch_case);
    int detail;
    int density;
    shape_t shape;
    detail = int'(patch_case[98:92]);
    density = int'(patch_case[105:99]);
    if (expect_from_file) begin
      if (short_tag_cases[1 + patches_accepted] != {11'(next_first_slot), patch_case[23:0]})
        fail($sformatf("tag of short-line patch %0d: bench gives %09h, the model %09h", patches_accepted,
                       {11'(next_first_slot), patch_case[23:0]}, short_tag_cases[1 + patches_accepted]));
      tag_queue.push_back(short_tag_cases[1 + patches_accepted]);
    end else begin
      tag_queue.push_back({11'(next_first_slot), patch_case[23:0]});
    end
    shape.first = 11'(next_first_slot);
    shape.detail = 7'(detail);
    shape.density = 7'(density);
    if (!expect_from_file)
      shape_queue.push_back(shape);
    next_first_slot = (next_first_slot + density * (detail + 1)) % SLOTS;
    patches_accepted++;
    vertices_expected += density * (detail + 1);
    entries_expected += density * (detail + 2);
    if (verbose)
      $display("[%0d] patch tag %06h detail %0d density %0d first %0d", core_cycle, patch_case[23:0], detail, density, shape.first);
  endfunction

  function automatic bit next_patch(output logic [127:0] patch_case);
    int detail;
    int density;
    patch_case = '0;
    if (patch_queue.size() > 0) begin
      patch_case = patch_queue.pop_front();
      return 1'b1;
    end
    case (patch_supply)
      SUPPLY_WORKLOAD: begin
        do begin
          detail = 1 + core_below(64);
          density = 1 + core_below(16);
        end while (density * (detail + 1) < vertex_lanes);
        patch_case = make_case(detail, density, 24'(core_random()));
        return 1'b1;
      end
      SUPPLY_POOL: begin
        patch_case = pool_cases[1 + core_below(int'(pool_cases[0]))];
        return 1'b1;
      end
      SUPPLY_SMALL: begin
        patch_case = make_case(1 + core_below(8), 1 + core_below(4), 24'(core_random()));
        return 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit ready_value(input int mode, input int percent, input logic [15:0] pattern);
    case (mode)
      READY_ALWAYS: return 1'b1;
      READY_LOW: return 1'b0;
      READY_RANDOM: return core_chance(percent);
      default: return pattern[core_cycle % 16];
    endcase
  endfunction

  // VERTEX READ DATA
  function automatic void check_read_data();
    request_t head;
    int expected_cycle;
    logic [7:0] mask;
    int slot;
    int latency;
    for (int lane = 0; lane < 8; lane++)
      if (!vrd_valid[lane] && (vrd_data[64*lane +: 64] != '0))
        fail($sformatf("vrd_data lane %0d is %016h while its vrd_valid bit is low", lane, vrd_data[64*lane +: 64]));
    if (request_queue.size() == 0) begin
      if (vrd_valid != '0)
        fail($sformatf("vrd_valid %08b with no read outstanding", vrd_valid));
      return;
    end
    head = request_queue[0];
    expected_cycle = head.first + head.next_pass;
    mask = head.masks[8*head.next_pass +: 8];
    if (vrd_valid == '0) begin
      if (core_cycle > expected_cycle + LATE_LIMIT)
        fail($sformatf("read lost: request of cycle %0d, pass %0d (lanes %08b) expected in cycle %0d never returned",
                       head.transfer, head.next_pass, mask, expected_cycle));
      return;
    end
    latency = core_cycle - head.transfer;
    if (vrd_valid != mask)
      fail($sformatf("vrd_valid %08b, expected %08b for pass %0d of the request of cycle %0d (slots %h)",
                     vrd_valid, mask, head.next_pass, head.transfer, head.slots));
    if (core_cycle != expected_cycle)
      fail($sformatf("pass %0d of the request of cycle %0d returned in cycle %0d (latency %0d), expected cycle %0d (latency %0d)",
                     head.next_pass, head.transfer, core_cycle, latency, expected_cycle, expected_cycle - head.transfer));
    for (int lane = 0; lane < 8; lane++) begin
      if (mask[lane]) begin
        slot = int'(head.slots[11*lane +: 11]);
        if (vrd_data[64*lane +: 64] != slot_word[slot])
          fail($sformatf("vrd_data lane %0d slot %0d is %016h, expected %016h (request of cycle %0d)",
                         lane, slot, vrd_data[64*lane +: 64], slot_word[slot], head.transfer));
        pending_reads[slot]--;
        slot_returned[slot] = 1'b1;
        if (head.passes == 1 && head.first == head.transfer + READ_LATENCY)
          slot_read_clean[slot] = 1'b1;
      end
    end
    lanes_returned += popcount8(mask);
    if (window_active)
      window_vertices += popcount8(mask);
    if (head.passes == 1 && head.first == head.transfer + READ_LATENCY) begin
      clean_requests++;
      if (latency > max_latency)
        max_latency = latency;
    end
    head.next_pass++;
    if (head.next_pass == head.passes)
      void'(request_queue.pop_front());
    else
      request_queue[0] = head;
  endfunction

  function automatic void advance_done();
    int slot;
    while (done_count < read_cursor) begin
      slot = done_count % SLOTS;
      if (!slot_returned[slot] || pending_reads[slot] != 0)
        break;
      slot_returned[slot] = 1'b0;
      done_count++;
    end
  endfunction

  // TAG STREAM
  function automatic void receive_tags();
    logic [34:0] expected;
    patch_tag_ready = core_in_reset ? 1'b0 : ready_value(tag_ready_mode, tag_ready_percent, 16'hFFFF) || tag_grant > 0;
    if (tag_held && (!patch_tag_valid || patch_tag_data != tag_held_data))
      fail($sformatf("tag beat %09h changed to valid %0b data %09h before it transferred", tag_held_data, patch_tag_valid, patch_tag_data));
    tag_held = 1'b0;
    if (!patch_tag_valid) begin
      if (patch_tag_data != '0)
        fail($sformatf("patch_tag_data %09h while patch_tag_valid is low", patch_tag_data));
      return;
    end
    if (!patch_tag_ready) begin
      tag_held = 1'b1;
      tag_held_data = patch_tag_data;
      return;
    end
    if (tag_queue.size() == 0)
      fail($sformatf("tag beat %09h with no patch outstanding", patch_tag_data));
    expected = tag_queue.pop_front();
    if (patch_tag_data != expected)
      fail($sformatf("tag beat {first_slot %0d, tag %06h}, expected {first_slot %0d, tag %06h}",
                     patch_tag_data[34:24], patch_tag_data[23:0], expected[34:24], expected[23:0]));
    tags_seen++;
    if (tag_grant > 0) begin
      tag_grant--;
      tag_taken_cycle = core_cycle;
    end
  endfunction

  // INDEX STREAM
  function automatic void receive_indices();
    logic [15:0] entry;
    logic [15:0] expected;
    logic [63:0] word;
    int count;
    index_ready = core_in_reset ? 1'b0 : ready_value(index_ready_mode, index_ready_percent, index_ready_pattern);
    if (index_held && (!index_valid || index_count != index_held_count || index_data != index_held_data))
      fail($sformatf("index beat of %0d entries changed (valid %0b, count %0d) before it transferred",
                     index_held_count, index_valid, index_count));
    index_held = 1'b0;
    if (!index_valid) begin
      if (index_count != '0 || index_data != '0)
        fail($sformatf("index_count %0d or index_data nonzero while index_valid is low", index_count));
      return;
    end
    count = int'(index_count);
    if (count < 1 || count > 12)
      fail($sformatf("index_count %0d outside 1 to 12", count));
    for (int lane = count; lane < 12; lane++)
      if (index_data[16*lane +: 16] != '0)
        fail($sformatf("index_data entry %0d is %04h in a beat of %0d entries", lane, index_data[16*lane +: 16], count));
    if (!index_ready) begin
      index_held = 1'b1;
      index_held_count = index_count;
      index_held_data = index_data;
      return;
    end
    beat_histogram[count]++;
    for (int lane = 0; lane < count; lane++) begin
      entry = index_data[16*lane +: 16];
      if (!next_expected(expected, word))
        fail($sformatf("index entry %04h (beat lane %0d) with no entry outstanding", entry, lane));
      if (entry != expected)
        fail($sformatf("index entry %0d of the stream is %04h, expected %04h (beat lane %0d of %0d)",
                       entries_seen, entry, expected, lane, count));
      entries_seen++;
      if (entry == 16'hFFFF) begin
        strip_open = 1'b0;
      end else begin
        if (int'(entry) != given_count % SLOTS)
          fail($sformatf("slot %0d given out of order, expected %0d", entry, given_count % SLOTS));
        slot_word[entry[10:0]] = word;
        last_given = given_count;
        given_count++;
        strip_open = 1'b1;
      end
    end
  endfunction

  // READ REQUESTS
  function automatic void issue_reads();
    logic [7:0] valid;
    logic [87:0] slots;
    int position;
    int passes;
    logic [63:0] masks;
    request_t request;
    valid = '0;
    slots = '0;
    if (!core_in_reset && vreq_ready && !(engine_single && request_queue.size() != 0)) begin
      case (engine_mode)
        ENGINE_STREAM: begin
          if (!core_chance(engine_skip_percent)) begin
            for (int lane = 0; lane < engine_lanes; lane++) begin
              if (read_cursor < given_count) begin
                valid[lane] = 1'b1;
                slots[11*lane +: 11] = 11'(read_cursor % SLOTS);
                read_cursor++;
              end
            end
          end
        end
        ENGINE_RANDOM: begin
          if (!core_chance(engine_skip_percent)) begin
            for (int lane = 0; lane < 8; lane++) begin
              if (core_chance(60)) begin
                if (read_cursor < given_count && !core_chance(engine_extra_percent)) begin
                  valid[lane] = 1'b1;
                  slots[11*lane +: 11] = 11'(read_cursor % SLOTS);
                  read_cursor++;
                end else if (given_count > done_count && core_chance(engine_extra_percent)) begin
                  position = done_count + core_below(given_count - done_count);
                  valid[lane] = 1'b1;
                  slots[11*lane +: 11] = 11'(position % SLOTS);
                end
              end
            end
          end
        end
        ENGINE_MANUAL: begin
          if (manual_pending) begin
            valid = manual_valid;
            slots = manual_slots;
            manual_pending = 1'b0;
          end
        end
        default: ;
      endcase
    end
    if (valid != '0) begin
      service_passes(valid, slots, passes, masks);
      request.transfer = core_cycle;
      request.first = (core_cycle + READ_LATENCY > schedule_end + 1) ? core_cycle + READ_LATENCY : schedule_end + 1;
      request.passes = passes;
      request.next_pass = 0;
      request.masks = masks;
      request.slots = slots;
      request.valid = valid;
      schedule_end = request.first + passes - 1;
      request_queue.push_back(request);
      if (verbose)
        $display("[%0d] read lanes %08b slots %h, %0d passes from cycle %0d (given %0d, done %0d, released %0d)",
                 core_cycle, valid, slots, passes, request.first, given_count, done_count, release_count);
      conflict_cycles_expected += passes - 1;
      for (int lane = 0; lane < 8; lane++)
        if (valid[lane])
          pending_reads[slots[11*lane +: 11]]++;
      vreq_valid = valid;
      vreq_slot = slots;
    end else if (noise && !vreq_ready) begin
      // ignored while ready is low, slots need not be live
      vreq_valid = 8'(core_random());
      vreq_slot = 88'({core_random(), core_random(), core_random()});
    end else begin
      vreq_valid = '0;
      vreq_slot = noise ? 88'({core_random(), core_random(), core_random()}) : '0;
    end
  endfunction

  // RELEASES
  function automatic void drive_release();
    int target;
    vrel_valid = 1'b0;
    vrel_ptr = noise ? 11'(core_random()) : '0;
    if (releasing_after_reset) begin
      vrel_valid = 1'b1;
      vrel_ptr = 11'd5;
      releases_after_reset++;
      if (vreq_ready) begin
        releasing_after_reset = 1'b0;
        release_errors_expected++;
      end
      return;
    end
    if (core_in_reset)
      return;
    if (bad_release_pending) begin
      vrel_valid = 1'b1;
      vrel_ptr = 11'((release_count + bad_release_offset) % SLOTS);
      bad_release_pending = 1'b0;
      release_errors_expected++;
      return;
    end
    if (!release_enable || !core_chance(release_percent))
      return;
    target = done_count;
    if (keep_last && strip_open && last_given < target)
      target = last_given;
    if (target < release_count)
      target = release_count;
    vrel_valid = 1'b1;
    vrel_ptr = 11'(target % SLOTS);
    release_count = target;
  endfunction

  // PATCHES
  function automatic void drive_patches();
    if (!patch_presenting && patch_enable && !core_in_reset && !core_chance(patch_gap_percent))
      patch_presenting = next_patch(patch_current);
    patch_valid = patch_presenting;
    patch_data = patch_presenting ? patch_current[91:0] :
                 (noise ? 92'({core_random(), core_random(), core_random()}) : '0);
    if (window_active && !patch_presenting)
      window_starved++;
    if (patch_ready && !patch_ready_before)
      patch_rise_cycle = core_cycle;
    if (!patch_ready && patch_ready_before)
      patch_fall_cycle = core_cycle;
    patch_ready_before = patch_ready;
    if (patch_presenting && patch_ready) begin
      accept_patch(patch_current);
      stall_accepted++;
      patch_presenting = 1'b0;
    end
  endfunction

  // CORE SIDE, ONE PLACE PER CYCLE
  // Every core input is driven and every core output judged at the falling edge, so a
  // transfer is decided by the values seen here and the rising edge that follows.
  always @(negedge core_clk) begin
    core_cycle++;

    if (core_reset_request > 0) begin
      core_reset_hold = core_reset_request;
      core_reset_request = 0;
      core_pause = CORE_RESET_REACH;
      clear_core_state();
    end
    if (core_reset_hold > 0) begin
      core_rst_n = 1'b0;
      core_reset_hold--;
      core_in_reset = 1'b1;
    end else begin
      if (!core_rst_n) begin
        core_release_fabric_cycle = fabric_cycle;
        core_release_cycle = core_cycle;
        first_patch_ready = -1;
        first_vreq_ready = -1;
      end
      if (!core_rst_n && release_after_reset) begin
        releasing_after_reset = 1'b1;
        release_after_reset = 1'b0;
      end
      core_rst_n = 1'b1;
      core_in_reset = core_pause > 0;
    end

    if (core_rst_n && first_patch_ready < 0 && patch_ready)
      first_patch_ready = core_cycle - core_release_cycle;
    if (core_rst_n && first_vreq_ready < 0 && vreq_ready)
      first_vreq_ready = core_cycle - core_release_cycle;

    if (scan_out != '0)
      fail($sformatf("scan_out %02h while scan_en is low", scan_out));

    if (core_pause > 0) begin
      core_pause--;
      patch_valid = 1'b0;
      vreq_valid = '0;
      index_ready = 1'b0;
      patch_tag_ready = 1'b0;
      drive_release();
    end else if (core_checks) begin
      if (!core_rst_n && (patch_ready || vreq_ready || index_valid || vrd_valid != '0 || patch_tag_valid))
        fail($sformatf("core port active in reset: patch_ready %0b vreq_ready %0b index_valid %0b vrd_valid %08b patch_tag_valid %0b",
                       patch_ready, vreq_ready, index_valid, vrd_valid, patch_tag_valid));
      check_read_data();
      advance_done();
      receive_tags();
      issue_reads();
      receive_indices();
      drive_release();
      drive_patches();
      if (window_active)
        window_cycles++;
    end
  end

  // AHB MASTER
  typedef struct packed {
    int          id;
    bit          write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
  } ahb_command_t;

  ahb_command_t ahb_queue [$];
  int           ahb_issued = 0;
  int           ahb_completed = 0;
  int           ahb_accepted = 0;
  int           ahb_result_response [int];
  logic [31:0]  ahb_result_data [int];
  int           ahb_accept_cycle [int];
  int           ahb_complete_cycle [int];
  int           ahb_gap_percent = 0;
  bit           ahb_noise = 1'b0;
  bit           ahb_checks = 1'b0;
  int           fabric_reset_request = 0;
  int           fabric_reset_hold = POWER_ON_HOLD / 2;
  int           fabric_pause = 0;
  int           fabric_reset_cycles = 0;
  int           fabric_reset_settle = FABRIC_RESET_REACH;
  int           fabric_release_cycle = 0;     // fabric cycle that drove fabric_rst_n high, one before the edge that samples it
  int           fabric_reset_length = 0;
  bit           fabric_reset_cut = 1'b0;
  bit           cut_ends_in_reset = 1'b1;
  int           idle_judged = 0;              // cycles without a data phase judged after the slave's internal reset
  bit           address_driving = 1'b0;
  ahb_command_t address_command = '0;
  bit           data_next = 1'b0;
  ahb_command_t data_next_command = '0;
  bit           data_active = 1'b0;
  ahb_command_t data_command = '0;
  int           data_cycles = 0;
  bit           ghost = 1'b0;
  bit           error_first = 1'b0;
  int           okay_count = 0;
  int           error_count = 0;
  int           abort_count = 0;

  function automatic void ahb_complete(input ahb_command_t command, input int response, input logic [31:0] data);
    ahb_result_response[command.id] = response;
    ahb_result_data[command.id] = data;
    ahb_complete_cycle[command.id] = fabric_cycle;
    ahb_completed++;
    case (response)
      RESP_OKAY: okay_count++;
      RESP_ERROR: error_count++;
      default: abort_count++;
    endcase
    if (verbose)
      $display("[f%0d] ahb %s %03h -> %0d %08h", fabric_cycle, command.write ? "write" : "read", command.address, response, data);
    if (ahb_checks && response == RESP_OKAY && ahb_accept_cycle[command.id] - fabric_release_cycle < T_FAB_OUT)
      fail($sformatf("access (write %0b) to %03h sampled %0d fabric cycles after fabric_rst_n rose, inside the slave's internal reset, answered OKAY, expected ERROR",
                     command.write, command.address, ahb_accept_cycle[command.id] - fabric_release_cycle));
  endfunction

  function automatic void ahb_idle_drive();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr = '0;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    if (ahb_noise) begin
      ahb_hsel = fabric_random() % 2 == 0;
      ahb_htrans = {1'b0, 1'(fabric_random())};
      ahb_haddr = 12'(fabric_random());
      ahb_hwrite = 1'(fabric_random());
      ahb_hsize = 3'(fabric_random());
      // a transfer to another slave, which this one must ignore
      if (fabric_random() % 8 == 0) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b10;
      end
    end
  endfunction

  always @(negedge fabric_clk) begin
    bit write_phase;
    fabric_cycle++;

    if (fabric_reset_request > 0) begin
      fabric_reset_hold = fabric_reset_request;
      fabric_reset_request = 0;
      fabric_pause = FABRIC_RESET_REACH;
      fabric_reset_cycles = 0;
      fabric_reset_settle = (data_active || data_next) ? FABRIC_RESET_SETTLE : FABRIC_RESET_REACH;
      fabric_reset_length = fabric_reset_hold;
      fabric_reset_cut = data_active || data_next;
      if (data_next && data_next_command.write)
        ahb_hwdata = data_next_command.data;
      if (data_active) begin
        ahb_complete(data_command, RESP_ABORTED, '0);
        ghost = 1'b1;
      end
      if (data_next) begin
        ahb_complete(data_next_command, RESP_ABORTED, '0);
        ghost = 1'b1;
      end
      if (address_driving)
        ahb_complete(address_command, RESP_ABORTED, '0);
      data_active = 1'b0;
      data_next = 1'b0;
      address_driving = 1'b0;
    end

    if (fabric_reset_hold > 0) begin
      fabric_rst_n = 1'b0;
      fabric_reset_hold--;
      // hwdata keeps its value, as a master's data register without reset would
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      fabric_reset_cycles++;
      if (fabric_pause > 0)
        fabric_pause--;
      // once the slave has let go of a cut transfer in reset, no ERROR may follow the reset
      if (ahb_checks && fabric_reset_cycles > fabric_reset_settle) begin
        if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != '0)
          fail($sformatf("AHB outputs hreadyout %0b hresp %0b hrdata %08h after %0d fabric cycles with fabric_rst_n low",
                         ahb_hreadyout, ahb_hresp, ahb_hrdata, fabric_reset_cycles));
        ghost = 1'b0;
      end
      error_first = 1'b0;
    end else begin
      if (!fabric_rst_n)
        fabric_release_cycle = fabric_cycle;
      fabric_rst_n = 1'b1;

      // A transfer cut by the reset may show only until the slave's internal reset ends. After
      // that every cycle without a data phase must be a zero-wait OKAY, as AHB-Lite requires.
      // Runs other than bridge_resets still let it finish later (design review, row R18).
      if (cut_ends_in_reset && fabric_cycle - fabric_release_cycle > T_FAB_OUT)
        ghost = 1'b0;

      if (data_next) begin
        data_active = 1'b1;
        data_command = data_next_command;
        data_next = 1'b0;
        data_cycles = 0;
      end

      if (fabric_pause > 0) begin
        fabric_pause--;
      end else if (ahb_checks) begin
        if (ahb_hrdata != '0 && !(ahb_hreadyout && !ahb_hresp && ((data_active && !data_command.write) || ghost)))
          fail($sformatf("ahb_hrdata %08h outside the completing cycle of a read", ahb_hrdata));
        if (!data_active && !ghost && (!ahb_hreadyout || ahb_hresp))
          fail($sformatf("no transfer in its data phase but hreadyout %0b hresp %0b, expected a zero-wait OKAY %0d fabric cycles after fabric_rst_n rose from a %0d-cycle reset%s",
                         ahb_hreadyout, ahb_hresp, fabric_cycle - fabric_release_cycle, fabric_reset_length,
                         fabric_reset_cut ? " that cut a data phase" : ""));
        if (!data_active && fabric_cycle - fabric_release_cycle > T_FAB_OUT)
          idle_judged++;
        if (error_first && !(ahb_hresp && ahb_hreadyout))
          fail("first ERROR cycle not followed by hresp and hreadyout high");
        if (ahb_hresp && ahb_hreadyout && !error_first)
          fail("ERROR response completed without its first cycle");
      end
      error_first = ahb_hresp && !ahb_hreadyout;

      if (ghost && ahb_hreadyout)
        ghost = 1'b0;
      write_phase = data_active && data_command.write;
      if (data_active) begin
        data_cycles++;
        if (ahb_hreadyout) begin
          ahb_complete(data_command, ahb_hresp ? RESP_ERROR : RESP_OKAY, ahb_hresp ? 32'h0 : ahb_hrdata);
          data_active = 1'b0;
        end else if (data_cycles > AHB_TIMEOUT) begin
          fail($sformatf("AHB access to %03h still waiting after %0d fabric cycles", data_command.address, AHB_TIMEOUT));
        end
      end
      ahb_hwdata = write_phase ? data_command.data : (ahb_noise ? fabric_random() : 32'h0);

      if (!address_driving && ahb_queue.size() > 0 && (fabric_random() % 100) >= 32'(ahb_gap_percent)) begin
        address_command = ahb_queue.pop_front();
        address_driving = 1'b1;
      end
      if (address_driving) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = address_command.address;
        ahb_hwrite = address_command.write;
        ahb_hsize = address_command.size;
        if (ahb_hreadyout) begin
          data_next = 1'b1;
          data_next_command = address_command;
          address_driving = 1'b0;
          ahb_accept_cycle[address_command.id] = fabric_cycle;
          ahb_accepted++;
        end
      end else begin
        ahb_idle_drive();
      end
    end
  end

  // WATCHDOG
  int watchdog_limit = 100000;

  always @(posedge core_clk)
    if (core_cycle > watchdog_limit)
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));

  // SEQUENCE HELPERS
  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic fabric_cycles(input int count);
    repeat (count) @(posedge fabric_clk);
  endtask

  task automatic ahb_start(input bit write, input logic [11:0] address, input logic [31:0] data,
                           input logic [2:0] size, output int id);
    ahb_command_t command;
    id = ahb_issued;
    ahb_issued++;
    command.id = id;
    command.write = write;
    command.address = address;
    command.size = size;
    command.data = data;
    ahb_queue.push_back(command);
  endtask

  task automatic ahb_wait(input int id, output int response, output logic [31:0] data);
    wait (ahb_completed > id);
    response = ahb_result_response[id];
    data = ahb_result_data[id];
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            input logic [2:0] size, output int response, output logic [31:0] read_data);
    int id;
    ahb_start(write, address, data, size, id);
    ahb_wait(id, response, read_data);
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int response;
    ahb_access(1'b0, address, '0, 3'b010, response, data);
    if (response != RESP_OKAY)
      fail($sformatf("read of %03h answered %0d, expected OKAY", address, response));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int response;
    logic [31:0] unused;
    ahb_access(1'b1, address, data, 3'b010, response, unused);
    if (response != RESP_OKAY)
      fail($sformatf("write of %08h to %03h answered %0d, expected OKAY", data, address, response));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
    logic [31:0] data;
    reg_read(address, data);
    if (data != expected)
      fail($sformatf("%s (%03h) reads %08h, expected %08h", name, address, data, expected));
  endtask

  // After a core reset the AHB side answers ERROR for a while.
  task automatic wait_registers(input int from_fabric_cycle);
    int response;
    logic [31:0] data;
    int id;
    forever begin
      ahb_start(1'b0, ADDR_ID, '0, 3'b010, id);
      ahb_wait(id, response, data);
      if (response == RESP_OKAY) begin
        if (data != id_expected)
          fail($sformatf("ID reads %08h, expected %08h", data, id_expected));
        return;
      end
      if (ahb_accept_cycle[id] - from_fabric_cycle > ERROR_WINDOW)
        fail($sformatf("access %0d fabric cycles after a reset still answered ERROR", ahb_accept_cycle[id] - from_fabric_cycle));
    end
  endtask

  function automatic bit traffic_settled();
    if (patch_queue.size() != 0 || patch_presenting)
      return 1'b0;
    if (tag_queue.size() != 0 || entries_seen != entries_expected)
      return 1'b0;
    if (request_queue.size() != 0 || read_cursor != given_count || done_count != given_count)
      return 1'b0;
    if (given_count != vertices_expected)
      return 1'b0;
    if (release_enable && release_count != done_count)
      return 1'b0;
    return 1'b1;
  endfunction

  localparam logic [11:0] COUNTER_ADDRESS [0:5] = '{ADDR_PATCH_COUNT, ADDR_VERTEX_COUNT, ADDR_INDEX_COUNT,
                                                      ADDR_READ_COUNT, ADDR_CONFLICT_COUNT, ADDR_RELEASE_ERROR_COUNT};
  localparam string COUNTER_NAME [0:5] = '{"PATCH_COUNT", "VERTEX_COUNT", "INDEX_COUNT", "READ_COUNT",
                                           "CONFLICT_COUNT", "RELEASE_ERROR_COUNT"};

  function automatic int counter_total(input int counter);
    case (counter)
      0: return patches_accepted;
      1: return vertices_expected;
      2: return entries_seen;
      3: return lanes_returned;
      4: return conflict_cycles_expected;
      default: return release_errors_expected;
    endcase
  endfunction

  task automatic report_state();
    logic [31:0] value;
    int response;
    foreach (COUNTER_ADDRESS[counter]) begin
      ahb_access(1'b0, COUNTER_ADDRESS[counter], '0, 3'b010, response, value);
      $display("%s reads %08h (%0d), bench expects %0d", COUNTER_NAME[counter], value, value, counter_total(counter) - counter_base[counter]);
    end
    ahb_access(1'b0, ADDR_OCCUPANCY, '0, 3'b010, response, value);
    $display("OCCUPANCY reads %08h: %0d vertices, %0d index entries; bench has %0d slots given and %0d released",
             value, value[11:0], value[27:16], given_count, release_count);
    ahb_access(1'b0, ADDR_STATUS, '0, 3'b010, response, value);
    $display("STATUS reads %08h", value);
    ahb_access(1'b0, ADDR_WATERMARK, '0, 3'b010, response, value);
    $display("WATERMARK reads %08h", value);
  endtask

  task automatic drain(input string what, input int limit);
    int start;
    patch_supply = SUPPLY_QUEUE;
    engine_extra_percent = 0;
    start = core_cycle;
    while (!traffic_settled()) begin
      if (core_cycle - start > limit && request_queue.size() != 0)
        $display("oldest open read: transfer cycle %0d, first pass expected in cycle %0d, pass %0d of %0d, lanes %08b, slots %h",
                 request_queue[0].transfer, request_queue[0].first, request_queue[0].next_pass, request_queue[0].passes,
                 request_queue[0].valid, request_queue[0].slots);
      if (core_cycle - start > limit)
        report_state();
      if (core_cycle - start > limit)
        fail($sformatf("%s: traffic did not settle in %0d cycles: %0d of %0d entries, %0d of %0d tags, %0d of %0d vertices given, %0d read, %0d returned, %0d released, %0d requests open, %0d patches queued",
                       what, limit, entries_seen, entries_expected, tags_seen, patches_accepted, given_count,
                       vertices_expected, read_cursor, done_count, release_count, request_queue.size(), patch_queue.size()));
      cycles(1);
    end
    cycles(16);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] occupancy;
    for (int counter = 0; counter < 6; counter++)
      reg_expect(COUNTER_ADDRESS[counter], 32'(counter_total(counter) - counter_base[counter]), COUNTER_NAME[counter]);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    reg_read(ADDR_OCCUPANCY, occupancy);
    if (occupancy != 32'((given_count - release_count) % SLOTS))
      fail($sformatf("OCCUPANCY reads %08h, expected vertex occupancy %0d and no index entries", occupancy, given_count - release_count));
    $display("%s: %0d patches, %0d vertices, %0d index entries, %0d lanes read, %0d conflict cycles, %0d release errors; counters agree",
             what, patches_accepted, vertices_expected, entries_seen, lanes_returned, conflict_cycles_expected, release_errors_expected);
  endtask

  task automatic core_reset(input int hold);
    core_reset_request = hold;
    wait (core_reset_request == 0);
    wait (core_reset_hold == 0 && core_pause == 0 && core_rst_n);
    cycles(1);
  endtask

  task automatic wait_given(input int count, input int limit);
    int start;
    start = core_cycle;
    while (given_count < count) begin
      if (core_cycle - start > limit)
        fail($sformatf("only %0d of %0d slots given on the index port after %0d cycles", given_count, count, limit));
      cycles(1);
    end
  endtask

  task automatic manual_read(input logic [7:0] valid, input logic [87:0] slots);
    manual_valid = valid;
    manual_slots = slots;
    manual_pending = 1'b1;
    wait (manual_pending == 1'b0);
  endtask

  task automatic wait_reads();
    int start;
    start = core_cycle;
    while (request_queue.size() != 0) begin
      if (core_cycle - start > 200)
        fail("reads outstanding for 200 cycles");
      cycles(1);
    end
  endtask

  task automatic default_traffic();
    patch_supply = SUPPLY_QUEUE;
    patch_enable = 1'b1;
    patch_gap_percent = 0;
    index_ready_mode = READY_ALWAYS;
    tag_ready_mode = READY_ALWAYS;
    engine_mode = ENGINE_STREAM;
    engine_lanes = READ_LANES;
    engine_skip_percent = 0;
    engine_single = 1'b0;
    engine_extra_percent = 0;
    release_enable = 1'b1;
    release_percent = 100;
    keep_last = 1'b0;
  endtask

  // RUNS
  localparam int WORKLOAD_WARMUP = 1200;
  localparam int WORKLOAD_WINDOW = 6000;

  task automatic run_workload();
    logic [31:0] count_start;
    logic [31:0] count_end;
    real figure;
    default_traffic();
    patch_supply = SUPPLY_WORKLOAD;
    cycles(WORKLOAD_WARMUP);
    window_vertices = 0;
    window_cycles = 0;
    window_starved = 0;
    window_active = 1'b1;
    reg_read(ADDR_VERTEX_COUNT, count_start);
    cycles(WORKLOAD_WINDOW);
    reg_read(ADDR_VERTEX_COUNT, count_end);
    window_active = 1'b0;
    if (window_starved != 0)
      fail($sformatf("patch intake starved in %0d cycles of the measuring window", window_starved));
    drain("workload", 20000);
    check_counters("workload");
    figure = real'(window_vertices) / real'(vertex_lanes * window_cycles);
    $display("workload: %0d vertices returned in a window of %0d cycles, intake never starved, engine reading 8 lanes a cycle; VERTEX_COUNT rose by %0d over about the same window",
             window_vertices, window_cycles, count_end - count_start);
    $display("FIGURE vertices_per_lane_cycle %0.4f", figure);
  endtask

  task automatic run_banks();
    int words_read;
    int bank_words [0:15];
    default_traffic();
    for (int patch = 0; patch < 5; patch++)
      patch_queue.push_back(make_case(63, 8, 24'(32'hB0000 + patch)));
    drain("banks, eight-lane reads", 20000);

    // single-lane reads, each from an idle read port
    engine_lanes = 1;
    engine_single = 1'b1;
    patch_queue.push_back(make_case(63, 8, 24'hB1000));
    drain("banks, single-lane reads", 20000);

    for (int bank = 0; bank < 16; bank++) begin
      bank_words[bank] = 0;
      for (int word = 0; word < 128; word++)
        if (slot_read_clean[word * 16 + bank])
          bank_words[bank]++;
      if (bank_words[bank] != 128)
        fail($sformatf("bank %0d: only %0d of 128 words read by conflict-free requests", bank, bank_words[bank]));
    end
    check_counters("banks");
    $display("banks: all 128 words of each of the 16 banks read without conflict, bank 15 included; %0d conflict-free requests, largest latency %0d cycles",
             clean_requests, max_latency);
    if (max_latency > LATENCY_BOUND)
      fail($sformatf("read latency %0d cycles exceeds the bound of %0d", max_latency, LATENCY_BOUND));
    $display("FIGURE read_latency_cycles %0d", max_latency);
  endtask

  task automatic run_factors();
    int total;
    int position;
    int groups;
    logic [3:0] group;
    logic [31:0] mode_value;
    logic [31:0] clamp_value;
    default_traffic();
    index_ready_mode = READY_RANDOM;
    index_ready_percent = 85;
    tag_ready_mode = READY_RANDOM;
    tag_ready_percent = 80;
    total = int'(factor_cases[0]);
    position = 1;
    groups = 0;
    while (position <= total) begin
      group = factor_cases[position][127:124];
      mode_value = 32'(factor_cases[position][107:106]);
      clamp_value = 32'(factor_cases[position][123:108]);
      drain("factors", 20000);
      reg_expect(ADDR_STATUS, 32'h1, "STATUS");
      reg_write(ADDR_MODE, mode_value);
      reg_write(ADDR_CLAMP, clamp_value);
      reg_expect(ADDR_MODE, mode_value & 32'h3, "MODE");
      reg_expect(ADDR_CLAMP, clamp_value & 32'h7F7F, "CLAMP");
      while (position <= total && factor_cases[position][127:124] == group) begin
        patch_queue.push_back(factor_cases[position]);
        position++;
      end
      groups++;
    end
    drain("factors", 20000);
    foreach (exact_one_lines[detail])
      if ((detail == 41 || detail == 47 || detail == 55 || detail == 61) && exact_one_lines[detail] == 0)
        fail($sformatf("no line of detail %0d was checked", detail));
    $display("factors: %0d patches in %0d MODE and CLAMP settings, %0d vertices bit-exact; u = 1.0 at j = d checked on %0d, %0d, %0d and %0d lines of detail 41, 47, 55 and 61",
             total, groups, vertices_expected, exact_one_lines[41], exact_one_lines[47], exact_one_lines[55], exact_one_lines[61]);
    check_counters("factors");
  endtask

  task automatic run_index_backpressure();
    int start;
    logic [31:0] first_look;
    logic [31:0] second_look;
    default_traffic();
    reg_write(ADDR_WATERMARK, 32'h7FF);
    reg_expect(ADDR_WATERMARK, 32'h7FF, "WATERMARK");
    index_ready_mode = READY_LOW;
    for (int patch = 0; patch < 40; patch++)
      patch_queue.push_back(patch % 2 == 0 ? make_case(1, 64, 24'(patch)) : make_case(64, 2, 24'(patch)));
    // at 6 lanes the ring fills in about 300 cycles, so the two looks come late in the stall
    start = core_cycle;
    cycles(330);
    reg_read(ADDR_OCCUPANCY, first_look);
    while (core_cycle - start < 370)
      cycles(1);
    reg_read(ADDR_OCCUPANCY, second_look);
    while (core_cycle - start < 400)
      cycles(1);
    if (first_look[27:16] > 12'd2048 || first_look[11:0] > 12'd2047)
      fail($sformatf("OCCUPANCY %08h beyond the ring sizes", first_look));
    if (first_look != second_look)
      fail($sformatf("block still issuing with index_ready low: OCCUPANCY %08h then %08h", first_look, second_look));
    if (first_look[27:16] <= 12'd1024)
      fail($sformatf("index ring holds only %0d entries after 330 cycles, the run does not reach a full ring", first_look[27:16]));
    $display("index_backpressure: index_ready low for 400 cycles, block stopped with %0d index entries and %0d vertices held",
             first_look[27:16], first_look[11:0]);
    index_ready_mode = READY_ALWAYS;
    drain("index_backpressure", 20000);
    check_counters("index_backpressure, stall released");

    index_ready_mode = READY_RANDOM;
    index_ready_percent = 40;
    for (int patch = 0; patch < 20; patch++)
      patch_queue.push_back(patch % 3 == 0 ? make_case(64, 3, 24'(patch)) : make_case(1, 40, 24'(patch)));
    drain("index_backpressure, random ready", 20000);
    check_counters("index_backpressure, random ready");
  endtask

  task automatic run_short_lines();
    int total;
    int burst_end;
    default_traffic();
    expect_from_file = 1'b1;
    file_index_total = int'(short_index_cases[0]);
    total = int'(short_patch_cases[0]);
    for (int burst = 0; burst < 2; burst++) begin
      index_ready_mode = burst == 0 ? READY_ALWAYS : READY_PATTERN;
      index_ready_pattern = 16'b1101_1011_0111_1110;
      for (int position = 1; position <= total; position++)
        if (int'(short_patch_cases[position][127:124]) == burst)
          patch_queue.push_back(short_patch_cases[position]);
      drain("short_lines", 20000);
      if (file_index_position != entries_expected)
        fail($sformatf("short_lines: %0d entries expected from the patches, %0d taken from the case file", entries_expected, file_index_position));
      $display("short_lines: burst %0d delivered, stream stops after %0d entries (%0d in its last index-ring word)",
               burst, entries_seen, entries_seen % 4);
    end
    if (file_index_position != file_index_total || file_vertex_position != int'(short_vertex_cases[0]))
      fail("short_lines: case file entries left over");
    expect_from_file = 1'b0;
    $display("short_lines: beats of 8 to 12 entries seen %0d, %0d, %0d, %0d, %0d times",
             beat_histogram[8], beat_histogram[9], beat_histogram[10], beat_histogram[11], beat_histogram[12]);
    check_counters("short_lines");
  endtask

  task automatic saturate(input logic [31:0] value);
    int effective;
    logic [31:0] occupancy;
    reg_write(ADDR_WATERMARK, value);
    reg_expect(ADDR_WATERMARK, value & 32'h7FF, "WATERMARK");
    effective = int'(value & 32'h7FF) < 2 * vertex_lanes ? 2 * vertex_lanes : int'(value & 32'h7FF);
    release_enable = 1'b0;
    cycles(effective > 200 ? 700 : 150);
    reg_read(ADDR_OCCUPANCY, occupancy);
    release_enable = 1'b1;
    if (int'(occupancy[11:0]) > effective || int'(occupancy[11:0]) <= effective - vertex_lanes)
      fail($sformatf("WATERMARK %08h: vertex occupancy %0d with releases held, expected %0d to %0d",
                     value, occupancy[11:0], effective - vertex_lanes + 1, effective));
    $display("watermark: WATERMARK %08h held the ring at %0d slots", value, occupancy[11:0]);
    cycles(100);
  endtask

  task automatic bad_release(input int offset);
    bad_release_offset = offset;
    bad_release_pending = 1'b1;
    wait (bad_release_pending == 1'b0);
    cycles(8);
  endtask

  task automatic run_watermark();
    int given_before;
    int given_interval;
    logic [31:0] values [0:5];
    values = '{32'h0, 32'h4, 32'h10, 32'h7FF, 32'h800, 32'hFFFF_FFFF};
    default_traffic();
    keep_last = 1'b1;
    reg_write(ADDR_WATERMARK, 32'h0);
    reg_expect(ADDR_WATERMARK, 32'h0, "WATERMARK");
    patch_supply = SUPPLY_WORKLOAD;
    given_before = given_count;
    for (int interval = 0; interval < 15; interval++) begin
      given_interval = given_count;
      cycles(100);
      if (given_count == given_interval)
        fail($sformatf("no vertex given for 100 cycles at the lowest WATERMARK, %0d slots in use by the engine",
                       given_count - release_count));
    end
    $display("watermark: %0d vertices in 1500 cycles at WATERMARK 0 with the engine keeping the last vertex of each open strip",
             given_count - given_before);
    foreach (values[index])
      saturate(values[index]);

    // the queued backlog drains at the full watermark, the slow loop at 16 slots would take too long
    patch_supply = SUPPLY_QUEUE;
    reg_write(ADDR_WATERMARK, 32'h7FF);
    drain("watermark", 20000);

    reg_write(ADDR_WATERMARK, 32'h0);
    for (int patch = 0; patch < 12; patch++)
      patch_queue.push_back(make_case(patch % 2 == 0 ? 64 : 5, 2, 24'(32'hD000 + patch)));
    cycles(50);
    bad_release(1000);
    bad_release(SLOTS - 1);
    bad_release(1024);
    drain("watermark", 20000);
    check_counters("watermark, three releases past the live slots");

    // bad release from the first cycle after a core reset until the ports accept
    release_after_reset = 1'b1;
    releases_after_reset = 0;
    core_reset(POWER_ON_HOLD);
    wait (releasing_after_reset == 1'b0);
    $display("watermark: release of slot 5 offered in %0d cycles from the first cycle after core_rst_n rose; patch_ready rose after %0d cycles, vreq_ready after %0d",
             releases_after_reset, first_patch_ready, first_vreq_ready);
    wait_registers(core_release_fabric_cycle);
    reg_expect(ADDR_WATERMARK, WATERMARK_RESET, "WATERMARK");
    release_enable = 1'b0;
    patch_queue.push_back(make_case(4, 4, 24'hA0A0A0));
    wait_given(20, 2000);
    cycles(20);
    reg_expect(ADDR_OCCUPANCY, 32'd20, "OCCUPANCY");
    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'd1, "RELEASE_ERROR_COUNT");
    bad_release(100);
    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'd2, "RELEASE_ERROR_COUNT");
    release_enable = 1'b1;
    drain("watermark after core reset", 20000);
    check_counters("watermark, release in the first cycle after a core reset");
  endtask

  // BRIDGE RESET SCENARIOS
  logic [31:0] mode_value = MODE_RESET;
  logic [31:0] clamp_value = CLAMP_RESET;
  logic [31:0] watermark_value = WATERMARK_RESET;

  task automatic set_distinct_registers();
    mode_value = 32'h2;
    clamp_value = 32'h2005;
    watermark_value = 32'h123;
    reg_write(ADDR_MODE, mode_value);
    reg_write(ADDR_CLAMP, clamp_value);
    reg_write(ADDR_WATERMARK, watermark_value);
  endtask

  task automatic bridge_scenario(input bit core_kind, input bit write, input int offset, input int hold);
    localparam logic [11:0] BURST [0:4] = '{ADDR_ID, ADDR_MODE, ADDR_CLAMP, ADDR_WATERMARK, ADDR_STATUS};
    int id;
    int burst_id [0:4];
    int response;
    int reset_cycle;
    int tries;
    bit all_okay;
    bit seen_reset;
    logic [31:0] data;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] expected;
    bit write_landed_allowed;

    old_value = watermark_value;
    new_value = 32'h100 + 32'((offset * 37 + int'(write) * 5) % 600);
    if (new_value == old_value)
      new_value = new_value + 1;
    ahb_start(write, write ? ADDR_WATERMARK : ADDR_CLAMP, new_value, 3'b010, id);
    wait (ahb_accepted > id);
    if (core_kind) begin
      cycles(offset);
      core_reset_request = hold;
    end else begin
      fabric_cycles(offset);
      fabric_reset_request = hold;
    end
    reset_cycle = fabric_cycle;
    for (int index = 0; index < 5; index++)
      ahb_start(1'b0, BURST[index], '0, 3'b010, burst_id[index]);

    // the access caught by the reset
    ahb_wait(id, response, data);
    if (ahb_complete_cycle[id] < reset_cycle && response != RESP_OKAY)
      fail($sformatf("access completed before the reset answered %0d", response));
    if (core_kind && response == RESP_ABORTED)
      fail("bench aborted an access on a core reset");
    if (response == RESP_OKAY && !write && !(data == clamp_value || (core_kind && data == CLAMP_RESET)))
      fail($sformatf("read of CLAMP around a reset returned %08h with OKAY", data));
    write_landed_allowed = write;
    if (write && response == RESP_OKAY && !core_kind)
      old_value = new_value;

    // reads from the first cycle after the reset until all answer OKAY
    tries = 0;
    seen_reset = 1'b0;
    forever begin
      all_okay = 1'b1;
      for (int index = 0; index < 5; index++) begin
        ahb_wait(burst_id[index], response, data);
        if (response == RESP_ABORTED)
          fail("read after a reset aborted");
        if (response == RESP_ERROR) begin
          all_okay = 1'b0;
          if (ahb_accept_cycle[burst_id[index]] - reset_cycle > ERROR_WINDOW)
            fail($sformatf("read of %03h %0d fabric cycles after a %s reset answered ERROR",
                           BURST[index], ahb_accept_cycle[burst_id[index]] - reset_cycle, core_kind ? "core" : "fabric"));
          if (core_kind)
            seen_reset = 1'b1;
          continue;
        end
        case (index)
          0: expected = id_expected;
          1: expected = core_kind && (seen_reset || data != mode_value) ? MODE_RESET : mode_value;
          2: expected = core_kind && (seen_reset || data != clamp_value) ? CLAMP_RESET : clamp_value;
          3: begin
            if (core_kind && (seen_reset || (data != old_value && !(write && data == new_value))))
              expected = WATERMARK_RESET;
            else if (write && write_landed_allowed && data == new_value)
              expected = new_value;
            else
              expected = old_value;
          end
          default: expected = 32'h1;
        endcase
        if (data != expected)
          fail($sformatf("after a %s reset at offset %0d (%s), read of %03h returned %08h with OKAY, expected %08h",
                         core_kind ? "core" : "fabric", offset, write ? "write" : "read", BURST[index], data, expected));
        if (core_kind && index >= 1 && index <= 3 && expected != (index == 1 ? mode_value : index == 2 ? clamp_value : old_value) &&
            !(index == 3 && expected == new_value))
          seen_reset = 1'b1;
        if (index == 3 && !core_kind)
          old_value = data;
      end
      if (all_okay)
        break;
      tries++;
      if (tries > 30)
        fail("reads after a reset never all answered OKAY");
      for (int index = 0; index < 5; index++)
        ahb_start(1'b0, BURST[index], '0, 3'b010, burst_id[index]);
    end

    // settled values
    if (core_kind) begin
      reg_expect(ADDR_MODE, MODE_RESET, "MODE after a core reset");
      reg_expect(ADDR_CLAMP, CLAMP_RESET, "CLAMP after a core reset");
      reg_expect(ADDR_WATERMARK, WATERMARK_RESET, "WATERMARK after a core reset");
      set_distinct_registers();
    end else begin
      reg_expect(ADDR_MODE, mode_value, "MODE after a fabric reset");
      reg_expect(ADDR_CLAMP, clamp_value, "CLAMP after a fabric reset");
      reg_expect(ADDR_WATERMARK, old_value, "WATERMARK after a fabric reset");
      watermark_value = old_value;
    end
    reg_expect(ADDR_ID, id_expected, "ID");
  endtask

  // The read is sampled 0 to 2 fabric cycles after the second reset pin rises, well inside the
  // ERROR window of at least 4 cycles.
  task automatic double_core_reset(input int gap, input int lead, inout int probes);
    int id;
    int response;
    int distance;
    logic [31:0] data;
    core_reset_request = 1;
    wait (core_reset_request == 0);
    wait (core_rst_n);
    cycles(gap);
    core_reset_request = 1;
    wait (core_reset_request == 0);
    wait (core_rst_n);
    fabric_cycles(lead);
    ahb_start(1'b0, ADDR_ID, '0, 3'b010, id);
    ahb_wait(id, response, data);
    distance = ahb_accept_cycle[id] - core_release_fabric_cycle;
    if (distance <= 2) begin
      probes++;
      if (response != RESP_ERROR)
        fail($sformatf("read sampled %0d fabric cycles after the second of two core resets %0d cycles apart answered %0d, expected ERROR",
                       distance, gap, response));
    end
    wait_registers(core_release_fabric_cycle);
    reg_expect(ADDR_MODE, MODE_RESET, "MODE after two core resets");
    reg_expect(ADDR_CLAMP, CLAMP_RESET, "CLAMP after two core resets");
    reg_expect(ADDR_WATERMARK, WATERMARK_RESET, "WATERMARK after two core resets");
    set_distinct_registers();
  endtask

  // A fabric reset cuts the data phase of a CLAMP read or a WATERMARK write, and the bus then stays
  // idle. With lead 0 or more, a read of ID is sampled lead cycles after fabric_rst_n rises.
  localparam int IDLE_WATCH = 28;             // fabric cycles after fabric_rst_n rises, well past the 8 that may still give ERROR

  task automatic fabric_reset_idle(input bit write, input int offset, input int hold, input int lead, inout int probes);
    int id;
    int probe_id;
    int response;
    int idle_start;
    int distance;
    logic [31:0] data;
    logic [31:0] new_value;

    // cut access
    new_value = 32'h200 + 32'((hold * 29 + offset * 7 + lead * 3) % 500);
    if (new_value == watermark_value)
      new_value = new_value + 1;
    ahb_start(write, write ? ADDR_WATERMARK : ADDR_CLAMP, new_value, 3'b010, id);
    wait (ahb_accepted > id);
    fabric_cycles(offset);
    fabric_reset_request = hold;
    if (lead == 0)
      ahb_start(1'b0, ADDR_ID, '0, 3'b010, probe_id);
    wait (fabric_reset_request == 0);
    wait (fabric_rst_n);
    idle_start = idle_judged;
    ahb_wait(id, response, data);
    if (response != RESP_ABORTED)
      fail($sformatf("fabric reset of %0d cycles at offset %0d missed the data phase (write %0b, answered %0d)",
                     hold, offset, write, response));

    // probe inside the internal reset
    if (lead > 0) begin
      wait (fabric_cycle >= fabric_release_cycle + lead - 1);
      ahb_start(1'b0, ADDR_ID, '0, 3'b010, probe_id);
    end
    if (lead >= 0) begin
      ahb_wait(probe_id, response, data);
      distance = ahb_accept_cycle[probe_id] - fabric_release_cycle;
      if (distance < T_FAB_OUT) begin
        probes++;
        if (response != RESP_ERROR)
          fail($sformatf("read sampled %0d fabric cycles after a %0d-cycle fabric reset answered %0d, expected ERROR",
                         distance, hold, response));
      end
    end

    // idle bus until well after the internal reset
    wait (fabric_cycle >= fabric_release_cycle + IDLE_WATCH);
    if (idle_judged - idle_start < IDLE_WATCH - T_FAB_OUT - T_AHB - 4)
      fail($sformatf("only %0d idle fabric cycles judged after a %0d-cycle fabric reset", idle_judged - idle_start, hold));

    // next access
    ahb_start(1'b0, write ? ADDR_WATERMARK : ADDR_CLAMP, '0, 3'b010, id);
    ahb_wait(id, response, data);
    if (response != RESP_OKAY || ahb_complete_cycle[id] - ahb_accept_cycle[id] > T_AHB)
      fail($sformatf("first read %0d fabric cycles after a %0d-cycle fabric reset answered %0d in %0d cycles, expected OKAY in at most %0d",
                     ahb_accept_cycle[id] - fabric_release_cycle, hold, response,
                     ahb_complete_cycle[id] - ahb_accept_cycle[id], T_AHB));
    if (write && data != watermark_value && data != new_value)
      fail($sformatf("WATERMARK reads %08h after a fabric reset cut its write of %08h, expected that or %08h",
                     data, new_value, watermark_value));
    if (!write && data != clamp_value)
      fail($sformatf("CLAMP reads %08h after a fabric reset cut its read, expected %08h", data, clamp_value));
    if (write)
      watermark_value = data;
  endtask

  task automatic run_bridge_resets();
    localparam int FABRIC_HOLDS [0:9] = '{2, 3, 4, 5, 6, 8, 9, 10, 12, 24};
    localparam int CUT_HOLDS [0:14] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 16, 24};
    int probes;
    int id;
    int response;
    logic [31:0] data;
    int access_cycles;
    int scenarios;
    int idle_before;
    set_distinct_registers();
    ahb_start(1'b0, ADDR_CLAMP, '0, 3'b010, id);
    ahb_wait(id, response, data);
    access_cycles = ahb_complete_cycle[id] - ahb_accept_cycle[id];
    $display("bridge_resets: a register read takes %0d fabric cycles from its address phase", access_cycles);
    cut_ends_in_reset = 1'b1;

    // fabric resets that cut a data phase early, midway and late, then an idle bus
    probes = 0;
    scenarios = 0;
    idle_before = idle_judged;
    foreach (CUT_HOLDS[index])
      for (int write = 0; write < 2; write++)
        for (int cut = 0; cut < 3; cut++)
          for (int lead = -1; lead < T_FAB_OUT; lead++) begin
            fabric_reset_idle(write == 1, cut * (access_cycles - 2) / 2, CUT_HOLDS[index], lead, probes);
            scenarios++;
          end
    if (probes < scenarios * 2 / 5)
      fail($sformatf("only %0d of %0d probe reads were sampled inside the slave's internal reset", probes, scenarios * 4 / 5));
    $display("bridge_resets: %0d fabric resets of 1 to 24 cycles cut a read or write data phase; %0d reads inside the internal reset answered ERROR, %0d idle cycles after it were zero-wait OKAY",
             scenarios, probes, idle_judged - idle_before);

    // one-cycle resets in every phase of the handshake
    scenarios = 0;
    for (int core_kind = 0; core_kind < 2; core_kind++)
      for (int write = 0; write < 2; write++)
        for (int offset = 0; offset < (core_kind == 1 ? access_cycles * 9 / 4 + 8 : access_cycles + 4); offset++) begin
          bridge_scenario(core_kind == 1, write == 1, offset, 1);
          scenarios++;
        end
    $display("bridge_resets: %0d one-cycle resets across the handshake (%0d OKAY, %0d ERROR, %0d aborted accesses in all)",
             scenarios, okay_count, error_count, abort_count);

    // longer fabric resets that cut a data phase
    foreach (FABRIC_HOLDS[index])
      for (int offset = 0; offset < 3; offset++)
        bridge_scenario(1'b0, offset == 1, offset, FABRIC_HOLDS[index]);
    $display("bridge_resets: fabric resets of 2 to 24 cycles across a data phase, slave idle within %0d cycles of a long one",
             FABRIC_RESET_SETTLE);

    // a second core reset during the exchange of the first
    probes = 0;
    for (int gap = 2; gap <= 20; gap++)
      for (int lead = 0; lead < 2; lead++)
        double_core_reset(gap, lead, probes);
    if (probes < 10)
      fail($sformatf("only %0d reads were placed within 2 fabric cycles of the second core reset", probes));
    $display("bridge_resets: two one-cycle core resets 2 to 20 cycles apart, %0d reads right after the second answered ERROR", probes);
  endtask

  task automatic run_core_reset();
    int id;
    int response;
    logic [31:0] data;
    logic [31:0] occupancy;
    int ids [0:3];
    default_traffic();
    index_ready_mode = READY_LOW;
    for (int patch = 0; patch < 6; patch++)
      patch_queue.push_back(make_case(3, 10, 24'(32'hC000 + patch)));
    cycles(200);
    reg_expect(ADDR_OCCUPANCY, {4'h0, 12'd300, 4'h0, 12'd240}, "OCCUPANCY with 300 entries held");
    reg_expect(ADDR_PATCH_COUNT, 32'd6, "PATCH_COUNT");
    reg_expect(ADDR_VERTEX_COUNT, 32'd240, "VERTEX_COUNT");
    reg_expect(ADDR_INDEX_COUNT, 32'd0, "INDEX_COUNT");

    // long reset, ERROR while it is held, a patch waiting from the first cycle after it
    core_reset_request = 100;
    patch_queue.push_back(make_case(2, 3, 24'hC0FFEE));
    index_ready_mode = READY_ALWAYS;
    cycles(40);
    ahb_access(1'b0, ADDR_ID, '0, 3'b010, response, data);
    if (response != RESP_ERROR)
      fail($sformatf("read of ID during a core reset answered %0d, expected ERROR", response));
    wait (core_reset_hold == 0 && core_pause == 0 && core_rst_n);
    drain("core reset with 300 entries held", 5000);
    wait_registers(core_release_fabric_cycle);
    check_counters("core_reset with index_ready low and 300 entries held, patch from the first cycle after");

    // resets in traffic
    for (int round = 0; round < 2; round++) begin
      index_ready_mode = READY_RANDOM;
      index_ready_percent = 70;
      tag_ready_mode = READY_RANDOM;
      tag_ready_percent = 70;
      engine_skip_percent = 20;
      release_percent = 60;
      patch_supply = SUPPLY_WORKLOAD;
      cycles(700);
      core_reset(round == 0 ? 1 : 30);
      cycles(600);
      drain("core reset in traffic", 20000);
      wait_registers(core_release_fabric_cycle);
      check_counters(round == 0 ? "core_reset, one-cycle reset in traffic" : "core_reset, 30-cycle reset in traffic");
    end

    // fabric resets in traffic
    for (int round = 0; round < 2; round++) begin
      patch_supply = SUPPLY_WORKLOAD;
      cycles(300);
      for (int index = 0; index < 4; index++)
        ahb_start(1'b0, ADDR_OCCUPANCY, '0, 3'b010, ids[index]);
      fabric_cycles(3 + round * 4);
      fabric_reset_request = round == 0 ? 1 : 5;
      for (int index = 0; index < 4; index++) begin
        ahb_wait(ids[index], response, occupancy);
        if (response == RESP_OKAY && (occupancy[11:0] > 12'd2047 || occupancy[27:16] > 12'd2048 || occupancy[31:28] != 0 || occupancy[15:12] != 0))
          fail($sformatf("OCCUPANCY %08h around a fabric reset", occupancy));
      end
      wait_registers(fabric_cycle);
      cycles(300);
    end
    drain("fabric resets in traffic", 20000);
    check_counters("core_reset, fabric resets alone in traffic");
  endtask

  task automatic run_conflicts();
    int total;
    int passes;
    logic [63:0] masks;
    logic [167:0] request;
    int base;
    int conflicted;
    default_traffic();
    engine_mode = ENGINE_MANUAL;
    patch_queue.push_back(make_case(63, 8, 24'hC0C0));
    wait_given(512, 3000);
    total = int'(conflict_cases[0]);
    conflicted = 0;
    for (int position = 1; position <= total; position++) begin
      request = conflict_cases[position];
      service_passes(request[95:88], request[87:0], passes, masks);
      if (passes != int'(request[163:160]) || masks != request[159:96])
        fail($sformatf("conflict case %0d: bench gives %0d passes %h, the model %0d passes %h",
                       position, passes, masks, request[163:160], request[159:96]));
      if (passes > 1)
        conflicted++;
      if (!request[164]) begin
        wait_reads();
        cycles(2);
      end
      manual_read(request[95:88], request[87:0]);
    end
    wait_reads();
    $display("conflicts: %0d requests from the model, %0d with bank conflicts, %0d conflict cycles, served order and pass timing checked",
             total, conflicted, conflict_cycles_expected);
    engine_mode = ENGINE_STREAM;
    drain("conflicts", 5000);
    check_counters("conflicts, model cases");

    engine_mode = ENGINE_RANDOM;
    engine_extra_percent = 50;
    release_percent = 30;
    patch_supply = SUPPLY_WORKLOAD;
    cycles(2500);
    drain("conflicts in traffic", 20000);
    check_counters("conflicts, random requests in traffic");
  endtask

  task automatic run_registers();
    localparam logic [11:0] UNMAPPED [0:7] = '{12'h018, 12'h01C, 12'h038, 12'h03C, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
    int response;
    logic [31:0] data;
    int given_before;

    reg_expect(ADDR_ID, id_expected, "ID");
    reg_expect(ADDR_MODE, MODE_RESET, "MODE");
    reg_expect(ADDR_CLAMP, CLAMP_RESET, "CLAMP");
    reg_expect(ADDR_WATERMARK, WATERMARK_RESET, "WATERMARK");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
    reg_expect(ADDR_OCCUPANCY, 32'h0, "OCCUPANCY");
    for (int counter = 0; counter < 6; counter++)
      reg_expect(COUNTER_ADDRESS[counter], 32'h0, COUNTER_NAME[counter]);

    ahb_noise = 1'b1;
    ahb_gap_percent = 30;

    // fields
    reg_write(ADDR_MODE, 32'hFFFF_FFFF);
    reg_expect(ADDR_MODE, 32'h3, "MODE");
    reg_write(ADDR_MODE, 32'h6);
    reg_expect(ADDR_MODE, 32'h2, "MODE");
    reg_write(ADDR_MODE, 32'h0);
    reg_expect(ADDR_MODE, 32'h0, "MODE");
    reg_write(ADDR_CLAMP, 32'hFFFF_FFFF);
    reg_expect(ADDR_CLAMP, 32'h7F7F, "CLAMP");
    reg_write(ADDR_CLAMP, 32'h1234_5678);
    reg_expect(ADDR_CLAMP, 32'h5678, "CLAMP");
    reg_write(ADDR_CLAMP, 32'hABCD_8080);
    reg_expect(ADDR_CLAMP, 32'h0, "CLAMP");
    reg_write(ADDR_CLAMP, CLAMP_RESET);
    reg_write(ADDR_WATERMARK, 32'hFFFF_F800);
    reg_expect(ADDR_WATERMARK, 32'h0, "WATERMARK");
    reg_write(ADDR_WATERMARK, 32'h0001_2345);
    reg_expect(ADDR_WATERMARK, 32'h345, "WATERMARK");
    reg_write(ADDR_WATERMARK, WATERMARK_RESET);

    // read-only registers ignore writes
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'h0);
    reg_write(ADDR_OCCUPANCY, 32'hFFFF_FFFF);
    reg_expect(ADDR_ID, id_expected, "ID after a write");
    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
    reg_expect(ADDR_OCCUPANCY, 32'h0, "OCCUPANCY after a write");

    // byte address bits are ignored
    reg_expect(12'h009, CLAMP_RESET, "CLAMP at 0x009");
    reg_expect(12'h00B, CLAMP_RESET, "CLAMP at 0x00B");
    reg_write(12'h00E, 32'h0000_0456);
    reg_expect(ADDR_WATERMARK, 32'h456, "WATERMARK written at 0x00E");
    reg_write(ADDR_WATERMARK, WATERMARK_RESET);

    // unmapped offsets
    foreach (UNMAPPED[index]) begin
      reg_write(UNMAPPED[index], 32'h0000_0003 << index);
      reg_expect(UNMAPPED[index], 32'h0, "unmapped offset");
    end

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b0, ADDR_ID, '0, 3'(size), response, data);
      if (response != RESP_ERROR)
        fail($sformatf("read with hsize %0d answered %0d, expected ERROR", size, response));
      ahb_access(1'b1, ADDR_MODE, 32'h2, 3'(size), response, data);
      if (response != RESP_ERROR)
        fail($sformatf("write with hsize %0d answered %0d, expected ERROR", size, response));
    end
    reg_expect(ADDR_ID, id_expected, "ID");
    reg_expect(ADDR_MODE, MODE_RESET, "MODE after ERROR writes and unmapped writes");
    reg_expect(ADDR_CLAMP, CLAMP_RESET, "CLAMP after unmapped writes");
    reg_expect(ADDR_WATERMARK, WATERMARK_RESET, "WATERMARK after unmapped writes");
    for (int counter = 0; counter < 6; counter++)
      reg_expect(COUNTER_ADDRESS[counter], 32'h0, COUNTER_NAME[counter]);
    $display("registers: fields, read-only, byte offsets, %0d unmapped offsets and seven non-word sizes checked", $size(UNMAPPED));

    // STATUS and OCCUPANCY with traffic held
    default_traffic();
    tag_ready_mode = READY_LOW;
    index_ready_mode = READY_LOW;
    for (int patch = 0; patch < 10; patch++)
      patch_queue.push_back(make_case(4, 3, 24'(32'hE000 + patch)));
    cycles(200);
    reg_expect(ADDR_STATUS, 32'h0, "STATUS with the tag stream held");
    tag_ready_mode = READY_ALWAYS;
    cycles(200);
    reg_expect(ADDR_STATUS, 32'h1, "STATUS with indices held");
    reg_expect(ADDR_OCCUPANCY, {4'h0, 12'd180, 4'h0, 12'd150}, "OCCUPANCY with indices held");
    reg_expect(ADDR_PATCH_COUNT, 32'd10, "PATCH_COUNT");
    reg_expect(ADDR_VERTEX_COUNT, 32'd150, "VERTEX_COUNT");
    reg_expect(ADDR_INDEX_COUNT, 32'd0, "INDEX_COUNT");
    index_ready_mode = READY_ALWAYS;
    drain("registers", 5000);
    check_counters("registers, traffic");

    // conflict and release error counters
    engine_mode = ENGINE_MANUAL;
    given_before = given_count;
    patch_queue.push_back(make_case(15, 4, 24'hE100));
    wait_given(given_before + 64, 2000);
    manual_read(8'hFF, {11'(given_before + 51), 11'(given_before + 3), 11'(given_before + 35), 11'(given_before + 19),
                        11'(given_before + 3), 11'(given_before + 51), 11'(given_before + 19), 11'(given_before + 3)});
    wait_reads();
    engine_mode = ENGINE_STREAM;
    drain("registers, conflicts", 5000);
    bad_release(700);
    check_counters("registers, conflict and release error");

    // each counter cleared by a write, the others kept
    for (int counter = 0; counter < 6; counter++) begin
      reg_write(COUNTER_ADDRESS[counter], 32'h1234_5678 + 32'(counter));
      counter_base[counter] = counter_total(counter);
      for (int other = 0; other < 6; other++)
        reg_expect(COUNTER_ADDRESS[other], 32'(counter_total(other) - counter_base[other]), COUNTER_NAME[other]);
    end
    for (int patch = 0; patch < 5; patch++)
      patch_queue.push_back(make_case(7, 2, 24'(32'hE200 + patch)));
    drain("registers, after clearing", 5000);
    check_counters("registers, counting again after write-to-clear");
    ahb_noise = 1'b0;
  endtask

  // 34 patches in the intake, 3 in the factor unit and 4 in the tag FIFO
  localparam int TAG_STALL_PATCHES = 41;

  task automatic run_tags();
    int accepted_early;
    int accepted_late;
    int start;
    int taken;

    // intake depth with the tag stream held, from an idle block
    for (int round = 0; round < 2; round++) begin
      default_traffic();
      tag_ready_mode = READY_LOW;
      start = core_cycle;
      stall_accepted = 0;

      // The second round leaves one patch alone at the intake's head before the rest arrive,
      // so the depth is also checked when the skid register must fill from a standing queue.
      if (round == 1) begin
        for (int patch = 0; patch < 8; patch++)
          patch_queue.push_back(make_case(2, 1, 24'(32'hF100 + patch)));
        cycles(30);
        if (stall_accepted != 8 || patch_fall_cycle > start)
          fail($sformatf("%0d of 8 patches transferred with patch_tag_ready low, patch_ready %0b", stall_accepted, patch_ready));
      end
      for (int patch = stall_accepted; patch < TAG_STALL_PATCHES + 6; patch++)
        patch_queue.push_back(make_case(2, 1, 24'(32'hF000 + 256 * round + patch)));
      cycles(TAG_STALL_PATCHES + 40);
      if (patch_fall_cycle <= start || patch_rise_cycle > start || stall_accepted != TAG_STALL_PATCHES)
        fail($sformatf("round %0d with patch_tag_ready low: %0d patches transferred before patch_ready fell, expected %0d",
                       round, stall_accepted, TAG_STALL_PATCHES));

      // one beat leaves 33 patches in the intake and keeps ready low, the second leaves 32
      tag_grant = 1;
      wait (tag_grant == 0);
      cycles(30);
      if (patch_rise_cycle > start || stall_accepted != TAG_STALL_PATCHES)
        fail($sformatf("patch_ready rose after one tag beat from a full stall (%0d patches transferred)", stall_accepted));
      tag_grant = 1;
      wait (tag_grant == 0);
      taken = tag_taken_cycle;
      cycles(30);
      if (patch_rise_cycle != taken + 3 || patch_fall_cycle != taken + 5 || stall_accepted != TAG_STALL_PATCHES + 2)
        fail($sformatf("second tag beat in cycle %0d: patch_ready rose in cycle %0d and fell in %0d after %0d more patches, expected %0d, %0d and 2",
                       taken, patch_rise_cycle, patch_fall_cycle, stall_accepted - TAG_STALL_PATCHES, taken + 3, taken + 5));
      $display("tags: round %0d, patch_ready fell after %0d patches, rose 3 cycles after the second tag beat and took 2 more",
               round, TAG_STALL_PATCHES);
      tag_ready_mode = READY_ALWAYS;
      drain("tags, intake depth", 5000);
    end
    check_counters("tags, intake depth");

    patch_supply = SUPPLY_SMALL;
    cycles(1500);
    tag_ready_mode = READY_LOW;
    stall_accepted = 0;
    cycles(150);
    accepted_early = stall_accepted;
    cycles(150);
    accepted_late = stall_accepted;
    if (accepted_late != accepted_early)
      fail($sformatf("patches still accepted 150 cycles into a tag stall (%0d then %0d)", accepted_early, accepted_late));
    $display("tags: with patch_tag_ready low, patch_ready fell after %0d patches", accepted_early);
    tag_ready_mode = READY_RANDOM;
    tag_ready_percent = 30;
    cycles(1000);
    drain("tags", 20000);
    $display("tags: %0d tag beats in order with first_slot, %0d vertices, ring wrapped %0d times",
             tags_seen, vertices_expected, vertices_expected / SLOTS);
    check_counters("tags");
  endtask

  task automatic run_random();
    logic [31:0] value;
    logic [31:0] occupancy;
    logic [31:0] status;
    default_traffic();
    patch_supply = SUPPLY_POOL;
    patch_gap_percent = 20;
    engine_mode = ENGINE_RANDOM;
    ahb_noise = 1'b1;
    ahb_gap_percent = 20;
    for (int segment = 0; segment < 14; segment++) begin
      index_ready_mode = READY_RANDOM;
      index_ready_percent = sequence_below(4) == 0 ? 0 : 30 + sequence_below(70);
      tag_ready_mode = READY_RANDOM;
      tag_ready_percent = sequence_below(5) == 0 ? 0 : 20 + sequence_below(80);
      engine_skip_percent = sequence_below(60);
      engine_extra_percent = sequence_below(60);
      release_percent = 10 + sequence_below(90);
      keep_last = sequence_below(2) == 1;
      patch_gap_percent = sequence_below(50);
      case (sequence_below(6))
        0: value = 32'hFFFF_FFFF;
        1: value = 32'h800;
        2: value = 32'(sequence_below(2 * vertex_lanes + 1));
        default: value = 32'(sequence_below(2048));
      endcase
      reg_write(ADDR_WATERMARK, value);
      reg_expect(ADDR_WATERMARK, value & 32'h7FF, "WATERMARK");
      cycles(300 + sequence_below(600));
      reg_read(ADDR_OCCUPANCY, occupancy);
      if (occupancy[11:0] > 12'd2047 || occupancy[27:16] > 12'd2048 || occupancy[31:28] != 0 || occupancy[15:12] != 0)
        fail($sformatf("OCCUPANCY %08h beyond the ring sizes", occupancy));
      reg_read(ADDR_STATUS, status);
      if (status[31:1] != 0)
        fail($sformatf("STATUS %08h has bits above IDLE", status));
    end
    index_ready_mode = READY_RANDOM;
    index_ready_percent = 80;
    tag_ready_mode = READY_RANDOM;
    tag_ready_percent = 80;
    drain("random", 30000);
    check_counters($sformatf("random seed %0d", seed));
  endtask


  // MAIN
  initial begin
    logic [31:0] id_value;
    int response;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    verbose = $test$plusargs("verbose");
    for (int round = 0; round < 4 + (seed & 15); round++) begin
      core_random_state = xorshift_step(core_random_state ^ (64'(seed) << (round * 7)));
      sequence_random_state = xorshift_step(sequence_random_state ^ (64'(seed) << (round * 5)));
    end
    for (int count = 0; count <= 64; count++)
      exact_one_lines[count] = 0;
    for (int count = 0; count <= 12; count++)
      beat_histogram[count] = 0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      slot_word[slot] = '0;
      pending_reads[slot] = 0;
      slot_returned[slot] = 1'b0;
      slot_read_clean[slot] = 1'b0;
    end

    $readmemh("tests/cases/vertex_parameters.hex", parameter_table);
    $readmemh("tests/cases/factor_patches.hex", factor_cases);
    $readmemh("tests/cases/pool_patches.hex", pool_cases);
    $readmemh("tests/cases/short_lines_patches.hex", short_patch_cases);
    $readmemh("tests/cases/short_lines_tags.hex", short_tag_cases);
    $readmemh("tests/cases/short_lines_indices.hex", short_index_cases);
    $readmemh("tests/cases/short_lines_vertices.hex", short_vertex_cases);
    $readmemh("tests/cases/conflict_requests.hex", conflict_cases);
    if (parameter_table[64*65 - 1] != 32'h3F80_0000 || parameter_table[41*65 - 25] != 32'h3F79_C18F)
      fail("tests/cases/vertex_parameters.hex is missing or differs from the reference model");
    if (factor_cases[0] == 0 || factor_cases[0] > 1023 || pool_cases[0] == 0 || pool_cases[0] > 511 ||
        short_patch_cases[0] == 0 || short_patch_cases[0] > 255 || short_tag_cases[0] != 35'(short_patch_cases[0]) || short_index_cases[0] == 0 ||
        short_vertex_cases[0] == 0 || conflict_cases[0] == 0 || conflict_cases[0] > 255)
      fail("a case file in tests/cases is missing or malformed");

    // power-on reset of both domains, checks from its end
    wait (core_reset_hold == 0 && fabric_reset_hold == 0);
    core_in_reset = 1'b0;
    core_checks = 1'b1;
    ahb_checks = 1'b1;
    cycles(2);

    ahb_access(1'b0, ADDR_ID, '0, 3'b010, response, id_value);
    while (response != RESP_OKAY) begin
      if (fabric_cycle > ERROR_WINDOW + POWER_ON_HOLD)
        fail("ID read after the power-on reset still answered ERROR");
      ahb_access(1'b0, ADDR_ID, '0, 3'b010, response, id_value);
    end
    if (id_value[31:8] != 24'h7E5501 || id_value[7:0] < 8'd6 || id_value[7:0] > 8'd8)
      fail($sformatf("ID reads %08h, expected 7E5501 and LANES of 6 to 8", id_value));
    vertex_lanes = int'(id_value[7:0]);
    id_expected = id_value;
    $display("ID %08h, %0d vertex lanes", id_value, vertex_lanes);

    case (test_name)
      "workload": run_workload();
      "banks": run_banks();
      "factors": run_factors();
      "index_backpressure": run_index_backpressure();
      "short_lines": run_short_lines();
      "watermark": run_watermark();
      "bridge_resets": run_bridge_resets();
      "core_reset": run_core_reset();
      "conflicts": run_conflicts();
      "registers": run_registers();
      "tags": run_tags();
      "random": run_random();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase

    if (!failed) begin
      $display("run %s: %0d core cycles, %0d AHB accesses (%0d OKAY, %0d ERROR, %0d aborted)",
               test_name, core_cycle, ahb_completed, okay_count, error_count, abort_count);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
