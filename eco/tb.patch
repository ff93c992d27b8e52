--- a/tb/laholm_tess_tb.sv
+++ b/tb/laholm_tess_tb.sv
@@ -12,6 +12,7 @@
   localparam int FABRIC_RESET_REACH = 6;      // fabric cycles after fabric_rst_n falls before the slave is judged
   localparam int FABRIC_RESET_SETTLE = 16;    // the same when the reset cut a data phase, which the slave may keep 9 cycles
   localparam int T_FAB_OUT = 4;               // fabric cycles from fabric_rst_n high to the end of the slave's internal reset
+  localparam int FABRIC_ERROR_REACH = 8;      // fabric cycles after fabric_rst_n rises in which an address phase may still end in ERROR
   localparam int T_AHB = 9;                   // fabric cycles from the address phase of a word access to its completing cycle
   localparam int ERROR_WINDOW = 40;           // fabric cycles after a reset in which ERROR is accepted
   localparam int AHB_TIMEOUT = 400;           // fabric cycles for one access
@@ -158,6 +159,8 @@
   int vertex_lanes = 8;
   logic [31:0] id_expected = 32'h7E55_0108;
   string test_name = "";
+  string test_list [$];                       // +test names, run in order
+  string current_test = "";
   int seed = 1;
   bit verbose = 1'b0;
   bit failed = 1'b0;
@@ -167,6 +170,8 @@
   function automatic void fail(input string reason);
     if (!failed) begin
       failed = 1'b1;
+      if (test_list.size() > 1 && current_test != "")
+        reason = {current_test, ": ", reason};
       $display("BENCH FAIL: %s (core cycle %0d, fabric cycle %0d, %0t)", reason, core_cycle, fabric_cycle, $realtime);
     end
     $finish;
@@ -177,6 +182,7 @@
   logic [63:0] core_random_state = 64'h9E37_79B9_7F4A_7C15;
   logic [63:0] fabric_random_state = 64'hD1B5_4A32_D192_ED03;
   logic [63:0] sequence_random_state = 64'h94D0_49BB_1331_11EB;
+  logic [63:0] seeded_random_state [0:2];    // core, fabric and sequence states once seeded
 
   function automatic logic [63:0] xorshift_step(input logic [63:0] state);
     state = state ^ (state << 13);
@@ -274,6 +280,7 @@
   int lanes_returned = 0;
   int conflict_cycles_expected = 0;
   int release_errors_expected = 0;
+  bit release_flag_expected = 1'b0;          // STATUS.RELEASE_ERROR
   int counter_base [0:5];
   int beat_histogram [0:12];
 
@@ -394,6 +401,8 @@
   bit bad_release_pending = 1'b0;
   bit release_after_reset = 1'b0;
   bit releasing_after_reset = 1'b0;
+  bit release_through_reset = 1'b0;           // engine not reset with the core, offering reset_release_ptr from now on
+  logic [10:0] reset_release_ptr = 11'd5;
   bit manual_pending = 1'b0;
   logic [7:0] manual_valid = '0;
   logic [87:0] manual_slots = '0;
@@ -442,6 +451,7 @@
     lanes_returned = 0;
     conflict_cycles_expected = 0;
     release_errors_expected = 0;
+    release_flag_expected = 1'b0;
     for (int counter = 0; counter < 6; counter++)
       counter_base[counter] = 0;
     schedule_end = -100;
@@ -761,13 +771,17 @@
     int target;
     vrel_valid = 1'b0;
     vrel_ptr = noise ? 11'(core_random()) : '0;
-    if (releasing_after_reset) begin
+    if (releasing_after_reset || release_through_reset) begin
       vrel_valid = 1'b1;
-      vrel_ptr = 11'd5;
-      releases_after_reset++;
-      if (vreq_ready) begin
-        releasing_after_reset = 1'b0;
-        release_errors_expected++;
+      vrel_ptr = reset_release_ptr;
+      if (releasing_after_reset) begin
+        releases_after_reset++;
+        if (vreq_ready) begin
+          releasing_after_reset = 1'b0;
+          release_through_reset = 1'b0;
+          release_errors_expected++;
+          release_flag_expected = 1'b1;
+        end
       end
       return;
     end
@@ -778,6 +792,7 @@
       vrel_ptr = 11'((release_count + bad_release_offset) % SLOTS);
       bad_release_pending = 1'b0;
       release_errors_expected++;
+      release_flag_expected = 1'b1;
       return;
     end
     if (!release_enable || !core_chance(release_percent))
@@ -1075,11 +1090,19 @@
   end
 
   // WATCHDOG
-  int watchdog_limit = 100000;
+  // Each test of a sequence gets its own limit from its reset, so a run is bounded by their sum.
+  localparam int WATCHDOG_CYCLES = 100000;
+
+  int watchdog_limit = WATCHDOG_CYCLES;
+  int watchdog_start = 0;
 
   always @(posedge core_clk)
-    if (core_cycle > watchdog_limit)
-      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));
+    if (core_cycle - watchdog_start > watchdog_limit) begin
+      if (test_list.size() > 1)
+        fail($sformatf("watchdog: test still going after %0d core cycles", watchdog_limit));
+      else
+        fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_limit));
+    end
 
   // SEQUENCE HELPERS
   task automatic cycles(input int count);
@@ -1129,6 +1152,8 @@
     ahb_access(1'b1, address, data, 3'b010, response, unused);
     if (response != RESP_OKAY)
       fail($sformatf("write of %08h to %03h answered %0d, expected OKAY", data, address, response));
+    if (address[11:2] == ADDR_RELEASE_ERROR_COUNT[11:2])
+      release_flag_expected = 1'b0;
   endtask
 
   task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
@@ -1227,12 +1252,20 @@
     logic [31:0] occupancy;
     for (int counter = 0; counter < 6; counter++)
       reg_expect(COUNTER_ADDRESS[counter], 32'(counter_total(counter) - counter_base[counter]), COUNTER_NAME[counter]);
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
+    reg_expect(ADDR_STATUS, {30'd0, release_flag_expected, 1'b1}, "STATUS");
     reg_read(ADDR_OCCUPANCY, occupancy);
     if (occupancy != 32'((given_count - release_count) % SLOTS))
       fail($sformatf("OCCUPANCY reads %08h, expected vertex occupancy %0d and no index entries", occupancy, given_count - release_count));
-    $display("%s: %0d patches, %0d vertices, %0d index entries, %0d lanes read, %0d conflict cycles, %0d release errors; counters agree",
-             what, patches_accepted, vertices_expected, entries_seen, lanes_returned, conflict_cycles_expected, release_errors_expected);
+    $display("%s: %0d patches, %0d vertices, %0d index entries, %0d lanes read, %0d conflict cycles, %0d release errors, RELEASE_ERROR %0b; counters agree",
+             what, patches_accepted, vertices_expected, entries_seen, lanes_returned, conflict_cycles_expected, release_errors_expected,
+             release_flag_expected);
+  endtask
+
+  task automatic flag_expect(input bit expected, input string what);
+    logic [31:0] status;
+    reg_read(ADDR_STATUS, status);
+    if (status[1] != expected || status[31:2] != 0)
+      fail($sformatf("%s: STATUS reads %08h, expected RELEASE_ERROR %0b and no bits above it", what, status, expected));
   endtask
 
   task automatic core_reset(input int hold);
@@ -1606,6 +1639,9 @@
           if (ahb_accept_cycle[burst_id[index]] - reset_cycle > ERROR_WINDOW)
             fail($sformatf("read of %03h %0d fabric cycles after a %s reset answered ERROR",
                            BURST[index], ahb_accept_cycle[burst_id[index]] - reset_cycle, core_kind ? "core" : "fabric"));
+          if (!core_kind && ahb_accept_cycle[burst_id[index]] - fabric_release_cycle > FABRIC_ERROR_REACH)
+            fail($sformatf("read of %03h sampled %0d fabric cycles after a %0d-cycle fabric reset ended answered ERROR, expected OKAY after %0d",
+                           BURST[index], ahb_accept_cycle[burst_id[index]] - fabric_release_cycle, hold, FABRIC_ERROR_REACH));
           if (core_kind)
             seen_reset = 1'b1;
           continue;
@@ -1756,6 +1792,40 @@
       watermark_value = data;
   endtask
 
+  // A fabric reset on an idle bus, then one access sampled lead cycles after fabric_rst_n rises.
+  // Past FABRIC_ERROR_REACH it must be served, also after a reset long enough for the core side to
+  // echo the notice while the slave is still in reset.
+  task automatic fabric_reset_quiet(input bit write, input int hold, input int lead);
+    int id;
+    int response;
+    int distance;
+    logic [31:0] data;
+    logic [31:0] new_value;
+
+    new_value = 32'h300 + 32'((hold * 13 + lead * 5) % 400);
+    if (new_value == watermark_value)
+      new_value = new_value + 1;
+    fabric_reset_request = hold;
+    wait (fabric_reset_request == 0);
+    wait (fabric_rst_n);
+    wait (fabric_cycle >= fabric_release_cycle + lead - 1);
+    ahb_start(write, write ? ADDR_WATERMARK : ADDR_CLAMP, new_value, 3'b010, id);
+    ahb_wait(id, response, data);
+    distance = ahb_accept_cycle[id] - fabric_release_cycle;
+    if (distance != lead)
+      fail($sformatf("access meant for %0d fabric cycles after a fabric reset was sampled after %0d", lead, distance));
+    if (response != RESP_OKAY)
+      fail($sformatf("%s sampled %0d fabric cycles after a %0d-cycle fabric reset on an idle bus answered %0d, expected OKAY",
+                     write ? "write of WATERMARK" : "read of CLAMP", distance, hold, response));
+    if (write) begin
+      watermark_value = new_value;
+      reg_expect(ADDR_WATERMARK, watermark_value, "WATERMARK written just after a fabric reset");
+    end else if (data != clamp_value) begin
+      fail($sformatf("CLAMP read %0d fabric cycles after a %0d-cycle fabric reset returned %08h, expected %08h",
+                     distance, hold, data, clamp_value));
+    end
+  endtask
+
   task automatic run_bridge_resets();
     localparam int FABRIC_HOLDS [0:9] = '{2, 3, 4, 5, 6, 8, 9, 10, 12, 24};
     localparam int CUT_HOLDS [0:14] = '{1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 16, 24};
@@ -1789,6 +1859,16 @@
     $display("bridge_resets: %0d fabric resets of 1 to 24 cycles cut a read or write data phase; %0d reads inside the internal reset answered ERROR, %0d idle cycles after it were zero-wait OKAY",
              scenarios, probes, idle_judged - idle_before);
 
+    // idle fabric resets of every length, first access just past the ERROR reach
+    scenarios = 0;
+    for (int hold = 1; hold <= 24; hold++)
+      for (int lead = FABRIC_ERROR_REACH + 1; lead <= FABRIC_ERROR_REACH + 2; lead++) begin
+        fabric_reset_quiet(lead % 2 == 0, hold, lead);
+        scenarios++;
+      end
+    $display("bridge_resets: %0d fabric resets of 1 to 24 cycles on an idle bus, each first access %0d or %0d cycles after the rise answered OKAY",
+             scenarios, FABRIC_ERROR_REACH + 1, FABRIC_ERROR_REACH + 2);
+
     // one-cycle resets in every phase of the handshake
     scenarios = 0;
     for (int core_kind = 0; core_kind < 2; core_kind++)
@@ -2126,6 +2206,10 @@
     logic [31:0] value;
     logic [31:0] occupancy;
     logic [31:0] status;
+    int effective;
+    int bound;
+    int drops = 0;
+    int clears = 0;
     default_traffic();
     patch_supply = SUPPLY_POOL;
     patch_gap_percent = 20;
@@ -2155,29 +2239,326 @@
       if (occupancy[11:0] > 12'd2047 || occupancy[27:16] > 12'd2048 || occupancy[31:28] != 0 || occupancy[15:12] != 0)
         fail($sformatf("OCCUPANCY %08h beyond the ring sizes", occupancy));
       reg_read(ADDR_STATUS, status);
-      if (status[31:1] != 0)
-        fail($sformatf("STATUS %08h has bits above IDLE", status));
+      if (status[31:2] != 0 || status[1] != release_flag_expected)
+        fail($sformatf("STATUS %08h, expected RELEASE_ERROR %0b and no bits above it", status, release_flag_expected));
+
+      // dropped release and count clear
+      // Occupancy rises only while it is below the watermark, so from the OCCUPANCY read on it stays
+      // at or below the larger of the two, and a release further ahead is always dropped.
+      effective = int'(value & 32'h7FF) < 2 * vertex_lanes ? 2 * vertex_lanes : int'(value & 32'h7FF);
+      bound = int'(occupancy[11:0]) > effective ? int'(occupancy[11:0]) : effective;
+      if (bound < SLOTS - 1 && sequence_below(3) == 0) begin
+        bad_release(bound + 1 + sequence_below(SLOTS - 1 - bound));
+        drops++;
+      end
+      if (sequence_below(4) == 0) begin
+        reg_write(ADDR_RELEASE_ERROR_COUNT, sequence_random());
+        counter_base[5] = counter_total(5);
+        clears++;
+      end
+      flag_expect(release_flag_expected, "random");
+      reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'(counter_total(5) - counter_base[5]), "RELEASE_ERROR_COUNT");
     end
     index_ready_mode = READY_RANDOM;
     index_ready_percent = 80;
     tag_ready_mode = READY_RANDOM;
     tag_ready_percent = 80;
     drain("random", 30000);
+
+    // once the ring has drained, any release but rel_ptr is dropped
+    if (drops == 0) begin
+      bad_release(1 + sequence_below(SLOTS - 1));
+      drops++;
+    end
+    $display("random: %0d releases dropped past the live slots, RELEASE_ERROR_COUNT cleared %0d times", drops, clears);
     check_counters($sformatf("random seed %0d", seed));
   endtask
 
 
-  // MAIN
-  initial begin
-    logic [31:0] id_value;
+  // RELEASE ERROR FLAG
+  localparam int SWEEP_LEAD = 8;              // core cycles from the first release position to the queued write
+  localparam int STALE_RELEASE = 108;         // slot the engine still releases after a core reset it did not see
+
+  // core cycles after which core_clk and fabric_clk are back in the same phase
+  function automatic int phase_repeat();
+    int high_ps;
+    int period_ps;
+    int count;
+    high_ps = int'($floor(period_ns * 500.0 + 0.5));
+    period_ps = high_ps + int'(period_ns * 1000.0 - real'(high_ps));
+    count = 1;
+    while ((count * period_ps) % 2000 != 0)
+      count++;
+    return count;
+  endfunction
+
+  // One dropped release against one write of RELEASE_ERROR_COUNT. Each call starts from a core reset
+  // and queues the write at the same phase of both clocks, so that the write reaches the register
+  // bank in the same cycle after base every time and only the release moves.
+  task automatic clear_race(input int position, input int lock, output logic [31:0] status,
+                            output logic [31:0] count, output int write_done);
+    int base;
+    int id;
+    core_reset(2);
+    wait_registers(core_release_fabric_cycle);
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a core reset");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "RELEASE_ERROR_COUNT after a core reset");
+    while (core_cycle % lock != 0)
+      cycles(1);
+    base = core_cycle;
+    id = -1;
+    write_done = -1;
+    while (core_cycle < base + position + 16 || write_done < 0) begin
+      if (core_cycle == base + SWEEP_LEAD)
+        ahb_start(1'b1, ADDR_RELEASE_ERROR_COUNT, 32'hFFFF_FFFF, 3'b010, id);
+      if (core_cycle == base + position) begin
+        bad_release_offset = 1000;
+        bad_release_pending = 1'b1;
+      end
+      if (id >= 0 && write_done < 0 && ahb_completed > id)
+        write_done = core_cycle - base;
+      if (core_cycle > base + 400)
+        fail("E4: write of RELEASE_ERROR_COUNT did not complete");
+      cycles(1);
+    end
+    if (ahb_result_response[id] != RESP_OKAY)
+      fail($sformatf("E4: write of RELEASE_ERROR_COUNT answered %0d, expected OKAY", ahb_result_response[id]));
+    reg_read(ADDR_STATUS, status);
+    reg_read(ADDR_RELEASE_ERROR_COUNT, count);
+  endtask
+
+  task automatic run_release_flag();
+    int lock;
+    int span;
+    int rank;
+    int previous;
+    int same_cycle;
+    int last_cleared;
+    int first_counted;
+    int write_done;
+    int latest_done;
+    int ids [0:2];
     int response;
-    void'($value$plusargs("test=%s", test_name));
-    void'($value$plusargs("seed=%d", seed));
-    verbose = $test$plusargs("verbose");
-    for (int round = 0; round < 4 + (seed & 15); round++) begin
-      core_random_state = xorshift_step(core_random_state ^ (64'(seed) << (round * 7)));
-      sequence_random_state = xorshift_step(sequence_random_state ^ (64'(seed) << (round * 5)));
+    logic [31:0] status;
+    logic [31:0] count;
+    string outcomes;
+
+    // The sweep waits for the clock phase to repeat, up to 2,000 core cycles per position.
+    watchdog_limit = 400000;
+
+    // clear after reset, set by one drop, kept through traffic
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after reset");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "RELEASE_ERROR_COUNT after reset");
+    default_traffic();
+    for (int patch = 0; patch < 6; patch++)
+      patch_queue.push_back(make_case(9, 5, 24'(32'hF100 + patch)));
+    drain("release_flag, valid releases", 5000);
+    check_counters("release_flag, valid releases only");
+    bad_release(1000);
+    reg_expect(ADDR_STATUS, 32'h3, "STATUS after one dropped release");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h1, "RELEASE_ERROR_COUNT after one dropped release");
+    patch_supply = SUPPLY_WORKLOAD;
+    for (int look = 0; look < 6; look++) begin
+      cycles(150);
+      flag_expect(1'b1, "release_flag, traffic after the drop");
+      reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h1, "RELEASE_ERROR_COUNT in traffic after the drop");
+    end
+    drain("release_flag, traffic after the drop", 20000);
+    reg_expect(ADDR_STATUS, 32'h3, "STATUS after traffic");
+    reg_expect(ADDR_STATUS, 32'h3, "STATUS read again");
+    check_counters("release_flag, flag kept through traffic and register reads");
+
+    // only a write of RELEASE_ERROR_COUNT clears it
+    reg_write(ADDR_STATUS, 32'h0);
+    reg_write(ADDR_CONFLICT_COUNT, 32'h0);
+    counter_base[4] = counter_total(4);
+    reg_write(ADDR_PATCH_COUNT, 32'h0);
+    counter_base[0] = counter_total(0);
+    reg_expect(ADDR_STATUS, 32'h3, "STATUS after writes of STATUS, CONFLICT_COUNT and PATCH_COUNT");
+    reg_write(ADDR_RELEASE_ERROR_COUNT, 32'h0000_0001);
+    counter_base[5] = counter_total(5);
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write of RELEASE_ERROR_COUNT");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "RELEASE_ERROR_COUNT after its write");
+    for (int patch = 0; patch < 6; patch++)
+      patch_queue.push_back(make_case(12, 3, 24'(32'hF180 + patch)));
+    drain("release_flag, after the clear", 5000);
+    check_counters("release_flag, cleared by a write of RELEASE_ERROR_COUNT");
+    $display("release_flag: flag 0 from reset, set with RELEASE_ERROR_COUNT 1 by one drop, kept through traffic and reads, cleared only by a write of RELEASE_ERROR_COUNT");
+
+    // E4: a drop and the clearing write in the same cycle, one release moved a cycle at a time
+    lock = phase_repeat();
+    span = 2 * SWEEP_LEAD + int'($ceil(real'(2 * (T_AHB + 1)) / period_ns));
+    previous = 0;
+    same_cycle = 0;
+    last_cleared = -1;
+    first_counted = -1;
+    latest_done = 0;
+    outcomes = "";
+    for (int position = 0; position <= span; position++) begin
+      clear_race(position, lock, status, count, write_done);
+      if (status[0] != 1'b1 || status[31:2] != 0)
+        fail($sformatf("E4: STATUS reads %08h after the write with the block idle", status));
+      if (!status[1] && count == 0)
+        rank = 0;
+      else if (status[1] && count == 0)
+        rank = 1;
+      else if (status[1] && count == 1)
+        rank = 2;
+      else
+        fail($sformatf("E4: release %0d cycles into the sweep gives RELEASE_ERROR %0b and RELEASE_ERROR_COUNT %0d, allowed are (0, 0), (1, 0) and (1, 1)",
+                       position, status[1], count));
+      if (rank < previous)
+        fail($sformatf("E4: release %0d cycles into the sweep gives (%0b, %0d) after a later outcome at the position before",
+                       position, status[1], count));
+      if (rank == 0)
+        last_cleared = position;
+      if (rank == 1)
+        same_cycle++;
+      if (rank == 2 && first_counted < 0)
+        first_counted = position;
+      if (write_done > latest_done)
+        latest_done = write_done;
+      previous = rank;
+      outcomes = {outcomes, rank == 0 ? "0" : rank == 1 ? "s" : "1"};
+    end
+    $display("E4: outcomes over %0d release positions (0 cleared, s same cycle, 1 counted after): %s", span + 1, outcomes);
+    if (last_cleared < 0 || first_counted < 0 || latest_done >= span)
+      fail($sformatf("E4: sweep of %0d positions does not reach from before the write to after it (write completed at %0d)",
+                     span + 1, latest_done));
+    if (same_cycle == 0)
+      fail("E4: no release met the write in its cycle, expected RELEASE_ERROR 1 with RELEASE_ERROR_COUNT 0 once");
+    $display("E4: write queued at position %0d and completed at %0d; drops up to %0d cleared, %0d position(s) leave RELEASE_ERROR set with the count at 0, from %0d counted",
+             SWEEP_LEAD, latest_done, last_cleared, same_cycle, first_counted);
+
+    // core reset clears flag and count
+    reg_expect(ADDR_STATUS, 32'h3, "STATUS after the sweep");
+    bad_release(SLOTS - 1);
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h2, "RELEASE_ERROR_COUNT before a core reset");
+    core_reset(POWER_ON_HOLD);
+    wait_registers(core_release_fabric_cycle);
+    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a core reset");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "RELEASE_ERROR_COUNT after a core reset");
+    check_counters("release_flag, core reset");
+
+    // E2: core reset alone in traffic, the engine keeps the slots it held
+    default_traffic();
+    release_enable = 1'b0;
+    for (int patch = 0; patch < 8; patch++)
+      patch_queue.push_back(make_case(63, 4, 24'(32'hF200 + patch)));
+    for (int wait_cycles = 0; done_count <= STALE_RELEASE + 12; wait_cycles++) begin
+      if (wait_cycles > 2000)
+        fail($sformatf("E2: only %0d slots read back in 2000 cycles", done_count));
+      cycles(1);
     end
+    reset_release_ptr = 11'(STALE_RELEASE);
+    release_through_reset = 1'b1;
+    cycles(20);
+    flag_expect(1'b0, "E2, engine releasing its own slots before the core reset");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "RELEASE_ERROR_COUNT before the core reset");
+    if (given_count >= vertices_expected)
+      fail("E2: traffic ended before the core reset");
+    release_after_reset = 1'b1;
+    releases_after_reset = 0;
+    release_enable = 1'b1;
+    core_reset(8);
+    for (int patch = 0; patch < 4; patch++)
+      patch_queue.push_back(make_case(20, 6, 24'(32'hF280 + patch)));
+    wait (release_through_reset == 1'b0);
+    wait_registers(core_release_fabric_cycle);
+    flag_expect(1'b1, "E2, after the core reset");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h1, "E2 RELEASE_ERROR_COUNT after the core reset");
+    $display("E2: engine kept releasing slot %0d through a core reset in traffic; of %0d releases from core_rst_n high, the one in the first accepting cycle (%0d cycles after) was dropped, counted once and set RELEASE_ERROR",
+             STALE_RELEASE, releases_after_reset, first_vreq_ready);
+    reg_write(ADDR_RELEASE_ERROR_COUNT, 32'h0);
+    counter_base[5] = counter_total(5);
+    flag_expect(1'b0, "E2, after software cleared the count");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "E2 RELEASE_ERROR_COUNT after its write");
+    reset_release_ptr = 11'd5;
+    drain("release_flag, E2", 20000);
+    check_counters("release_flag, E2 core reset with the engine running on");
+
+    // fabric reset alone keeps flag and count
+    bad_release(1000);
+    bad_release(1500);
+    reg_expect(ADDR_STATUS, 32'h3, "STATUS before a fabric reset");
+    patch_supply = SUPPLY_WORKLOAD;
+    cycles(200);
+    ahb_start(1'b0, ADDR_STATUS, '0, 3'b010, ids[0]);
+    ahb_start(1'b0, ADDR_RELEASE_ERROR_COUNT, '0, 3'b010, ids[1]);
+    ahb_start(1'b0, ADDR_STATUS, '0, 3'b010, ids[2]);
+    fabric_cycles(4);
+    fabric_reset_request = 5;
+    for (int index = 0; index < 3; index++) begin
+      ahb_wait(ids[index], response, status);
+      if (response == RESP_OKAY && (index == 1 ? status != 32'h2 : (status[1] != 1'b1 || status[31:2] != 0)))
+        fail($sformatf("read of %s around a fabric reset returned %08h", index == 1 ? "RELEASE_ERROR_COUNT" : "STATUS", status));
+    end
+    wait (fabric_reset_request == 0 && fabric_rst_n);
+    wait_registers(fabric_cycle);
+    flag_expect(1'b1, "after a fabric reset in traffic");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h2, "RELEASE_ERROR_COUNT after a fabric reset in traffic");
+    fabric_reset_request = 24;
+    wait (fabric_reset_request == 0 && fabric_rst_n);
+    wait_registers(fabric_cycle);
+    flag_expect(1'b1, "after a 24-cycle fabric reset");
+    reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h2, "RELEASE_ERROR_COUNT after a 24-cycle fabric reset");
+    drain("release_flag, fabric resets", 20000);
+    check_counters("release_flag, fabric resets alone keep RELEASE_ERROR and its count");
+  endtask
+
+
+  // TEST SEQUENCE
+  localparam string TEST_NAMES [0:12] = '{"workload", "banks", "factors", "index_backpressure", "short_lines", "watermark",
+                                          "bridge_resets", "core_reset", "conflicts", "registers", "tags", "random", "release_flag"};
+
+  function automatic void split_tests(input string names);
+    int start = 0;
+    for (int position = 0; position <= names.len(); position++)
+      if (position == names.len() || names.getc(position) == ",") begin
+        test_list.push_back(names.substr(start, position - 1));
+        start = position + 1;
+      end
+  endfunction
+
+  function automatic void restore_settings();
+    noise = 1'b1;
+    patch_supply = SUPPLY_QUEUE;
+    patch_enable = 1'b0;
+    patch_gap_percent = 0;
+    index_ready_mode = READY_ALWAYS;
+    index_ready_percent = 100;
+    index_ready_pattern = 16'hFFFF;
+    tag_ready_mode = READY_ALWAYS;
+    tag_ready_percent = 100;
+    engine_mode = ENGINE_OFF;
+    engine_lanes = READ_LANES;
+    engine_skip_percent = 0;
+    engine_single = 1'b0;
+    engine_extra_percent = 0;
+    release_enable = 1'b1;
+    release_percent = 100;
+    keep_last = 1'b0;
+    bad_release_offset = 0;
+    bad_release_pending = 1'b0;
+    release_after_reset = 1'b0;
+    releasing_after_reset = 1'b0;
+    release_through_reset = 1'b0;
+    reset_release_ptr = 11'd5;
+    manual_pending = 1'b0;
+    manual_valid = '0;
+    manual_slots = '0;
+    window_active = 1'b0;
+    ahb_noise = 1'b0;
+    ahb_gap_percent = 0;
+    cut_ends_in_reset = 1'b1;
+    mode_value = MODE_RESET;
+    clamp_value = CLAMP_RESET;
+    watermark_value = WATERMARK_RESET;
+  endfunction
+
+  // records outside the core scoreboard, which a core reset leaves alone
+  function automatic void clear_records();
+    patch_queue.delete();
     for (int count = 0; count <= 64; count++)
       exact_one_lines[count] = 0;
     for (int count = 0; count <= 12; count++)
@@ -2188,6 +2569,102 @@
       slot_returned[slot] = 1'b0;
       slot_read_clean[slot] = 1'b0;
     end
+    clean_requests = 0;
+    max_latency = 0;
+    expect_from_file = 1'b0;
+    file_index_total = 0;
+    window_cycles = 0;
+    window_vertices = 0;
+    window_starved = 0;
+    releases_after_reset = 0;
+    stall_accepted = 0;
+    patch_ready_before = 1'b0;
+    patch_rise_cycle = -1;
+    patch_fall_cycle = -1;
+    tag_grant = 0;
+    tag_taken_cycle = -1;
+    idle_judged = 0;
+  endfunction
+
+  task automatic read_id(input int from_fabric_cycle, input string what, output logic [31:0] id_value);
+    int response;
+    ahb_access(1'b0, ADDR_ID, '0, 3'b010, response, id_value);
+    while (response != RESP_OKAY) begin
+      if (fabric_cycle - from_fabric_cycle > ERROR_WINDOW + POWER_ON_HOLD)
+        fail($sformatf("ID read after %s still answered ERROR", what));
+      ahb_access(1'b0, ADDR_ID, '0, 3'b010, response, id_value);
+    end
+    if (id_value[31:8] != 24'h7E5501 || id_value[7:0] < 8'd6 || id_value[7:0] > 8'd8)
+      fail($sformatf("ID reads %08h, expected 7E5501 and LANES of 6 to 8", id_value));
+  endtask
+
+  // Both domains are reset together and held as at power-on, so that every test of a sequence
+  // meets the block and the bench as the first one does. Accesses still open would be aborted by
+  // the fabric reset, so they are waited for.
+  task automatic restart();
+    int reset_fabric_cycle;
+    logic [31:0] id_value;
+    watchdog_start = core_cycle;
+    watchdog_limit = WATCHDOG_CYCLES;
+    wait (ahb_completed == ahb_issued);
+
+    restore_settings();
+    clear_records();
+    core_random_state = seeded_random_state[0];
+    fabric_random_state = seeded_random_state[1];
+    sequence_random_state = seeded_random_state[2];
+    reset_fabric_cycle = fabric_cycle;
+    core_reset_request = POWER_ON_HOLD;
+    fabric_reset_request = POWER_ON_HOLD / 2;
+    wait (core_reset_request == 0 && fabric_reset_request == 0);
+    wait (core_reset_hold == 0 && core_pause == 0 && core_rst_n && fabric_reset_hold == 0 && fabric_rst_n);
+    cycles(2);
+
+    read_id(reset_fabric_cycle, "the reset before it", id_value);
+    if (id_value != id_expected)
+      fail($sformatf("ID reads %08h after the reset, %08h after power-on", id_value, id_expected));
+    $display("ID %08h after a reset of both domains", id_value);
+  endtask
+
+  task automatic run_test(input string name);
+    case (name)
+      "workload": run_workload();
+      "banks": run_banks();
+      "factors": run_factors();
+      "index_backpressure": run_index_backpressure();
+      "short_lines": run_short_lines();
+      "watermark": run_watermark();
+      "bridge_resets": run_bridge_resets();
+      "core_reset": run_core_reset();
+      "conflicts": run_conflicts();
+      "registers": run_registers();
+      "tags": run_tags();
+      "random": run_random();
+      "release_flag": run_release_flag();
+      default: fail($sformatf("unknown run '%s'", name));
+    endcase
+  endtask
+
+
+  // MAIN
+  initial begin
+    logic [31:0] id_value;
+    int response;
+    bit known;
+    int start_cycle;
+    int start_completed;
+    int start_okay;
+    int start_error;
+    int start_abort;
+    void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("seed=%d", seed));
+    verbose = $test$plusargs("verbose");
+    for (int round = 0; round < 4 + (seed & 15); round++) begin
+      core_random_state = xorshift_step(core_random_state ^ (64'(seed) << (round * 7)));
+      sequence_random_state = xorshift_step(sequence_random_state ^ (64'(seed) << (round * 5)));
+    end
+    seeded_random_state = '{core_random_state, fabric_random_state, sequence_random_state};
+    clear_records();
 
     $readmemh("tests/cases/vertex_parameters.hex", parameter_table);
     $readmemh("tests/cases/factor_patches.hex", factor_cases);
@@ -2211,33 +2688,37 @@
     ahb_checks = 1'b1;
     cycles(2);
 
-    ahb_access(1'b0, ADDR_ID, '0, 3'b010, response, id_value);
-    while (response != RESP_OKAY) begin
-      if (fabric_cycle > ERROR_WINDOW + POWER_ON_HOLD)
-        fail("ID read after the power-on reset still answered ERROR");
-      ahb_access(1'b0, ADDR_ID, '0, 3'b010, response, id_value);
-    end
-    if (id_value[31:8] != 24'h7E5501 || id_value[7:0] < 8'd6 || id_value[7:0] > 8'd8)
-      fail($sformatf("ID reads %08h, expected 7E5501 and LANES of 6 to 8", id_value));
+    read_id(0, "the power-on reset", id_value);
     vertex_lanes = int'(id_value[7:0]);
     id_expected = id_value;
     $display("ID %08h, %0d vertex lanes", id_value, vertex_lanes);
 
-    case (test_name)
-      "workload": run_workload();
-      "banks": run_banks();
-      "factors": run_factors();
-      "index_backpressure": run_index_backpressure();
-      "short_lines": run_short_lines();
-      "watermark": run_watermark();
-      "bridge_resets": run_bridge_resets();
-      "core_reset": run_core_reset();
-      "conflicts": run_conflicts();
-      "registers": run_registers();
-      "tags": run_tags();
-      "random": run_random();
-      default: fail($sformatf("unknown run '%s'", test_name));
-    endcase
+    // every name is checked before the first test starts
+    split_tests(test_name);
+    foreach (test_list[index]) begin
+      known = 1'b0;
+      foreach (TEST_NAMES[name])
+        if (test_list[index] == TEST_NAMES[name])
+          known = 1'b1;
+      if (!known)
+        fail($sformatf("unknown run '%s'", test_list[index]));
+    end
+
+    foreach (test_list[index]) begin
+      current_test = test_list[index];
+      start_cycle = core_cycle;
+      start_completed = ahb_completed;
+      start_okay = okay_count;
+      start_error = error_count;
+      start_abort = abort_count;
+      if (index > 0)
+        restart();
+      run_test(test_list[index]);
+      if (test_list.size() > 1)
+        $display("run %s: %0d core cycles, %0d AHB accesses (%0d OKAY, %0d ERROR, %0d aborted)",
+                 test_list[index], core_cycle - start_cycle, ahb_completed - start_completed,
+                 okay_count - start_okay, error_count - start_error, abort_count - start_abort);
+    end
 
     if (!failed) begin
       $display("run %s: %0d core cycles, %0d AHB accesses (%0d OKAY, %0d ERROR, %0d aborted)",
