--- a/tb/laholm_tess_tb.sv
+++ b/tb/laholm_tess_tb.sv
@@ -10,9 +10,10 @@
   localparam int POWER_ON_HOLD = 24;          // core cycles
   localparam int CORE_RESET_REACH = 12;       // core cycles after core_rst_n falls before the ports are judged
   localparam int FABRIC_RESET_REACH = 6;      // fabric cycles after fabric_rst_n falls before the slave is judged
-  localparam int FABRIC_RESET_SETTLE = 16;    // the same when the reset cut a data phase, which the slave may keep 9 cycles
   localparam int T_FAB_OUT = 4;               // fabric cycles from fabric_rst_n high to the end of the slave's internal reset
   localparam int FABRIC_ERROR_REACH = 8;      // fabric cycles after fabric_rst_n rises in which an address phase may still end in ERROR
+  localparam int T_CORE_OUT = 5;              // core cycles from core_rst_n high to the first cycle in which the core ports may accept
+  localparam int T_ERR_OUT = 8;               // fabric cycles from core_rst_n high to the end of the ERROR window
   localparam int T_AHB = 9;                   // fabric cycles from the address phase of a word access to its completing cycle
   localparam int ERROR_WINDOW = 40;           // fabric cycles after a reset in which ERROR is accepted
   localparam int AHB_TIMEOUT = 400;           // fabric cycles for one access
@@ -34,6 +35,7 @@
   localparam logic [31:0] MODE_RESET = 32'h0;
   localparam logic [31:0] CLAMP_RESET = 32'h0000_4001;
   localparam logic [31:0] WATERMARK_RESET = 32'h0000_07FF;
+  localparam logic [7:0]  REVISION = 8'd1;
 
   localparam int RESP_OKAY = 0;
   localparam int RESP_ERROR = 1;
@@ -281,9 +283,18 @@
   int conflict_cycles_expected = 0;
   int release_errors_expected = 0;
   bit release_flag_expected = 1'b0;          // STATUS.RELEASE_ERROR
+  bit config_flag_expected = 1'b0;           // STATUS.CONFIG_ERROR
   int counter_base [0:5];
   int beat_histogram [0:12];
 
+  function automatic logic [31:0] status_of(input bit config_flag, input bit release_flag, input bit idle);
+    return {16'd0, REVISION, 5'd0, config_flag, release_flag, idle};
+  endfunction
+
+  function automatic logic [31:0] status_expected(input bit idle);
+    return status_of(config_flag_expected, release_flag_expected, idle);
+  endfunction
+
   function automatic bit next_expected(output logic [15:0] entry, output logic [63:0] word);
     int slot;
     entry = '0;
@@ -452,6 +463,7 @@
     conflict_cycles_expected = 0;
     release_errors_expected = 0;
     release_flag_expected = 1'b0;
+    config_flag_expected = 1'b0;
     for (int counter = 0; counter < 6; counter++)
       counter_base[counter] = 0;
     schedule_end = -100;
@@ -914,7 +926,6 @@
   int           fabric_reset_hold = POWER_ON_HOLD / 2;
   int           fabric_pause = 0;
   int           fabric_reset_cycles = 0;
-  int           fabric_reset_settle = FABRIC_RESET_REACH;
   int           fabric_release_cycle = 0;     // fabric cycle that drove fabric_rst_n high, one before the edge that samples it
   int           fabric_reset_length = 0;
   bit           fabric_reset_cut = 1'b0;
@@ -979,7 +990,6 @@
       fabric_reset_request = 0;
       fabric_pause = FABRIC_RESET_REACH;
       fabric_reset_cycles = 0;
-      fabric_reset_settle = (data_active || data_next) ? FABRIC_RESET_SETTLE : FABRIC_RESET_REACH;
       fabric_reset_length = fabric_reset_hold;
       fabric_reset_cut = data_active || data_next;
       if (data_next && data_next_command.write)
@@ -1008,8 +1018,8 @@
       fabric_reset_cycles++;
       if (fabric_pause > 0)
         fabric_pause--;
-      // once the slave has let go of a cut transfer in reset, no ERROR may follow the reset
-      if (ahb_checks && fabric_reset_cycles > fabric_reset_settle) begin
+      // idle outputs from t_fab_in on, a cut data phase included
+      if (ahb_checks && fabric_reset_cycles > FABRIC_RESET_REACH) begin
         if (!ahb_hreadyout || ahb_hresp || ahb_hrdata != '0)
           fail($sformatf("AHB outputs hreadyout %0b hresp %0b hrdata %08h after %0d fabric cycles with fabric_rst_n low",
                          ahb_hreadyout, ahb_hresp, ahb_hrdata, fabric_reset_cycles));
@@ -1154,6 +1164,8 @@
       fail($sformatf("write of %08h to %03h answered %0d, expected OKAY", data, address, response));
     if (address[11:2] == ADDR_RELEASE_ERROR_COUNT[11:2])
       release_flag_expected = 1'b0;
+    if (address[11:2] == ADDR_STATUS[11:2] && data[2])
+      config_flag_expected = 1'b0;
   endtask
 
   task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string name);
@@ -1252,20 +1264,23 @@
     logic [31:0] occupancy;
     for (int counter = 0; counter < 6; counter++)
       reg_expect(COUNTER_ADDRESS[counter], 32'(counter_total(counter) - counter_base[counter]), COUNTER_NAME[counter]);
-    reg_expect(ADDR_STATUS, {30'd0, release_flag_expected, 1'b1}, "STATUS");
+    reg_expect(ADDR_STATUS, status_expected(1'b1), "STATUS");
     reg_read(ADDR_OCCUPANCY, occupancy);
     if (occupancy != 32'((given_count - release_count) % SLOTS))
       fail($sformatf("OCCUPANCY reads %08h, expected vertex occupancy %0d and no index entries", occupancy, given_count - release_count));
-    $display("%s: %0d patches, %0d vertices, %0d index entries, %0d lanes read, %0d conflict cycles, %0d release errors, RELEASE_ERROR %0b; counters agree",
+    $display("%s: %0d patches, %0d vertices, %0d index entries, %0d lanes read, %0d conflict cycles, %0d release errors, RELEASE_ERROR %0b, CONFIG_ERROR %0b; counters agree",
              what, patches_accepted, vertices_expected, entries_seen, lanes_returned, conflict_cycles_expected, release_errors_expected,
-             release_flag_expected);
+             release_flag_expected, config_flag_expected);
   endtask
 
   task automatic flag_expect(input bit expected, input string what);
     logic [31:0] status;
+    logic [31:0] others;
     reg_read(ADDR_STATUS, status);
-    if (status[1] != expected || status[31:2] != 0)
-      fail($sformatf("%s: STATUS reads %08h, expected RELEASE_ERROR %0b and no bits above it", what, status, expected));
+    others = status_of(config_flag_expected, expected, 1'b0);
+    if (status[31:1] != others[31:1])
+      fail($sformatf("%s: STATUS reads %08h, expected RELEASE_ERROR %0b, CONFIG_ERROR %0b and REVISION %0d", what, status, expected,
+                     config_flag_expected, REVISION));
   endtask
 
   task automatic core_reset(input int hold);
@@ -1397,7 +1412,7 @@
       mode_value = 32'(factor_cases[position][107:106]);
       clamp_value = 32'(factor_cases[position][123:108]);
       drain("factors", 20000);
-      reg_expect(ADDR_STATUS, 32'h1, "STATUS");
+      reg_expect(ADDR_STATUS, status_expected(1'b1), "STATUS");
       reg_write(ADDR_MODE, mode_value);
       reg_write(ADDR_CLAMP, clamp_value);
       reg_expect(ADDR_MODE, mode_value & 32'h3, "MODE");
@@ -1658,7 +1673,7 @@
             else
               expected = old_value;
           end
-          default: expected = 32'h1;
+          default: expected = status_expected(1'b1);
         endcase
         if (data != expected)
           fail($sformatf("after a %s reset at offset %0d (%s), read of %03h returned %08h with OKAY, expected %08h",
@@ -1884,8 +1899,8 @@
     foreach (FABRIC_HOLDS[index])
       for (int offset = 0; offset < 3; offset++)
         bridge_scenario(1'b0, offset == 1, offset, FABRIC_HOLDS[index]);
-    $display("bridge_resets: fabric resets of 2 to 24 cycles across a data phase, slave idle within %0d cycles of a long one",
-             FABRIC_RESET_SETTLE);
+    $display("bridge_resets: fabric resets of 2 to 24 cycles across a data phase, slave idle from cycle %0d of a long one",
+             FABRIC_RESET_REACH + 1);
 
     // a second core reset during the exchange of the first
     probes = 0;
@@ -2016,7 +2031,7 @@
     reg_expect(ADDR_MODE, MODE_RESET, "MODE");
     reg_expect(ADDR_CLAMP, CLAMP_RESET, "CLAMP");
     reg_expect(ADDR_WATERMARK, WATERMARK_RESET, "WATERMARK");
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b1), "STATUS");
     reg_expect(ADDR_OCCUPANCY, 32'h0, "OCCUPANCY");
     for (int counter = 0; counter < 6; counter++)
       reg_expect(COUNTER_ADDRESS[counter], 32'h0, COUNTER_NAME[counter]);
@@ -2049,7 +2064,7 @@
     reg_write(ADDR_STATUS, 32'h0);
     reg_write(ADDR_OCCUPANCY, 32'hFFFF_FFFF);
     reg_expect(ADDR_ID, id_expected, "ID after a write");
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b1), "STATUS after a write");
     reg_expect(ADDR_OCCUPANCY, 32'h0, "OCCUPANCY after a write");
 
     // byte address bits are ignored
@@ -2091,10 +2106,10 @@
     for (int patch = 0; patch < 10; patch++)
       patch_queue.push_back(make_case(4, 3, 24'(32'hE000 + patch)));
     cycles(200);
-    reg_expect(ADDR_STATUS, 32'h0, "STATUS with the tag stream held");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b0), "STATUS with the tag stream held");
     tag_ready_mode = READY_ALWAYS;
     cycles(200);
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS with indices held");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b1), "STATUS with indices held");
     reg_expect(ADDR_OCCUPANCY, {4'h0, 12'd180, 4'h0, 12'd150}, "OCCUPANCY with indices held");
     reg_expect(ADDR_PATCH_COUNT, 32'd10, "PATCH_COUNT");
     reg_expect(ADDR_VERTEX_COUNT, 32'd150, "VERTEX_COUNT");
@@ -2206,6 +2221,7 @@
     logic [31:0] value;
     logic [31:0] occupancy;
     logic [31:0] status;
+    logic [31:0] expected;
     int effective;
     int bound;
     int drops = 0;
@@ -2239,8 +2255,10 @@
       if (occupancy[11:0] > 12'd2047 || occupancy[27:16] > 12'd2048 || occupancy[31:28] != 0 || occupancy[15:12] != 0)
         fail($sformatf("OCCUPANCY %08h beyond the ring sizes", occupancy));
       reg_read(ADDR_STATUS, status);
-      if (status[31:2] != 0 || status[1] != release_flag_expected)
-        fail($sformatf("STATUS %08h, expected RELEASE_ERROR %0b and no bits above it", status, release_flag_expected));
+      expected = status_expected(1'b0);
+      if (status[31:1] != expected[31:1])
+        fail($sformatf("STATUS %08h, expected RELEASE_ERROR %0b, CONFIG_ERROR %0b and REVISION %0d", status, release_flag_expected,
+                       config_flag_expected, REVISION));
 
       // dropped release and count clear
       // Occupancy rises only while it is below the watermark, so from the OCCUPANCY read on it stays
@@ -2301,7 +2319,7 @@
     int id;
     core_reset(2);
     wait_registers(core_release_fabric_cycle);
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a core reset");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b1), "STATUS after a core reset");
     reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "RELEASE_ERROR_COUNT after a core reset");
     while (core_cycle % lock != 0)
       cycles(1);
@@ -2347,7 +2365,7 @@
     watchdog_limit = 400000;
 
     // clear after reset, set by one drop, kept through traffic
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS after reset");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b1), "STATUS after reset");
     reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "RELEASE_ERROR_COUNT after reset");
     default_traffic();
     for (int patch = 0; patch < 6; patch++)
@@ -2355,7 +2373,7 @@
     drain("release_flag, valid releases", 5000);
     check_counters("release_flag, valid releases only");
     bad_release(1000);
-    reg_expect(ADDR_STATUS, 32'h3, "STATUS after one dropped release");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b1, 1'b1), "STATUS after one dropped release");
     reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h1, "RELEASE_ERROR_COUNT after one dropped release");
     patch_supply = SUPPLY_WORKLOAD;
     for (int look = 0; look < 6; look++) begin
@@ -2364,8 +2382,8 @@
       reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h1, "RELEASE_ERROR_COUNT in traffic after the drop");
     end
     drain("release_flag, traffic after the drop", 20000);
-    reg_expect(ADDR_STATUS, 32'h3, "STATUS after traffic");
-    reg_expect(ADDR_STATUS, 32'h3, "STATUS read again");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b1, 1'b1), "STATUS after traffic");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b1, 1'b1), "STATUS read again");
     check_counters("release_flag, flag kept through traffic and register reads");
 
     // only a write of RELEASE_ERROR_COUNT clears it
@@ -2374,10 +2392,10 @@
     counter_base[4] = counter_total(4);
     reg_write(ADDR_PATCH_COUNT, 32'h0);
     counter_base[0] = counter_total(0);
-    reg_expect(ADDR_STATUS, 32'h3, "STATUS after writes of STATUS, CONFLICT_COUNT and PATCH_COUNT");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b1, 1'b1), "STATUS after writes of STATUS, CONFLICT_COUNT and PATCH_COUNT");
     reg_write(ADDR_RELEASE_ERROR_COUNT, 32'h0000_0001);
     counter_base[5] = counter_total(5);
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a write of RELEASE_ERROR_COUNT");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b1), "STATUS after a write of RELEASE_ERROR_COUNT");
     reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "RELEASE_ERROR_COUNT after its write");
     for (int patch = 0; patch < 6; patch++)
       patch_queue.push_back(make_case(12, 3, 24'(32'hF180 + patch)));
@@ -2396,7 +2414,7 @@
     outcomes = "";
     for (int position = 0; position <= span; position++) begin
       clear_race(position, lock, status, count, write_done);
-      if (status[0] != 1'b1 || status[31:2] != 0)
+      if (status[0] != 1'b1 || status[31:2] != {16'd0, REVISION, 6'd0})
         fail($sformatf("E4: STATUS reads %08h after the write with the block idle", status));
       if (!status[1] && count == 0)
         rank = 0;
@@ -2431,12 +2449,12 @@
              SWEEP_LEAD, latest_done, last_cleared, same_cycle, first_counted);
 
     // core reset clears flag and count
-    reg_expect(ADDR_STATUS, 32'h3, "STATUS after the sweep");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b1, 1'b1), "STATUS after the sweep");
     bad_release(SLOTS - 1);
     reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h2, "RELEASE_ERROR_COUNT before a core reset");
     core_reset(POWER_ON_HOLD);
     wait_registers(core_release_fabric_cycle);
-    reg_expect(ADDR_STATUS, 32'h1, "STATUS after a core reset");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b1), "STATUS after a core reset");
     reg_expect(ADDR_RELEASE_ERROR_COUNT, 32'h0, "RELEASE_ERROR_COUNT after a core reset");
     check_counters("release_flag, core reset");
 
@@ -2480,7 +2498,7 @@
     // fabric reset alone keeps flag and count
     bad_release(1000);
     bad_release(1500);
-    reg_expect(ADDR_STATUS, 32'h3, "STATUS before a fabric reset");
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b1, 1'b1), "STATUS before a fabric reset");
     patch_supply = SUPPLY_WORKLOAD;
     cycles(200);
     ahb_start(1'b0, ADDR_STATUS, '0, 3'b010, ids[0]);
@@ -2490,7 +2508,7 @@
     fabric_reset_request = 5;
     for (int index = 0; index < 3; index++) begin
       ahb_wait(ids[index], response, status);
-      if (response == RESP_OKAY && (index == 1 ? status != 32'h2 : (status[1] != 1'b1 || status[31:2] != 0)))
+      if (response == RESP_OKAY && (index == 1 ? status != 32'h2 : (status[1] != 1'b1 || status[31:2] != {16'd0, REVISION, 6'd0})))
         fail($sformatf("read of %s around a fabric reset returned %08h", index == 1 ? "RELEASE_ERROR_COUNT" : "STATUS", status));
     end
     wait (fabric_reset_request == 0 && fabric_rst_n);
@@ -2507,9 +2525,406 @@
   endtask
 
 
+  // CONFIG ERROR FLAG
+  localparam logic [31:0] ID_HARDENED = 32'h7E55_0106;
+  localparam logic [11:0] SPARE_OFFSETS [0:3] = '{12'h018, 12'h01C, 12'h03C, 12'h800};
+
+  // Held patches use factors that are powers of two from 2 to 32, so every MODE gives the same
+  // result, and none of these CLAMP values binds (MIN at most 2, MAX at least 32).
+  localparam logic [31:0] HELD_CLAMPS [0:5] = '{32'h2000, 32'h7F02, 32'h4002, 32'h2101, 32'h6000, 32'h3F01};
+  // The workload's patches take factors of 1 to 64 with integer partitioning, which these keep.
+  localparam logic [31:0] TRAFFIC_MODES [0:1] = '{32'h1, 32'h3};
+  localparam logic [31:0] TRAFFIC_CLAMPS [0:3] = '{32'h7F01, 32'h4000, 32'h4100, 32'h7F00};
+
+  logic [31:0] config_mode = MODE_RESET;
+  logic [31:0] config_clamp = CLAMP_RESET;
+  int config_step = 0;
+  int held_tag = 0;
+
+  function automatic logic [31:0] next_held(input bit clamp);
+    logic [31:0] value;
+    config_step++;
+    if (clamp) begin
+      value = HELD_CLAMPS[config_step % 6];
+      if (value == config_clamp)
+        value = HELD_CLAMPS[(config_step + 1) % 6];
+    end else begin
+      value = (config_mode + 32'(1 + config_step % 3)) % 4;
+    end
+    return value;
+  endfunction
+
+  function automatic logic [31:0] next_traffic(input bit clamp);
+    logic [31:0] value;
+    config_step++;
+    if (clamp) begin
+      value = TRAFFIC_CLAMPS[config_step % 4];
+      if (value == config_clamp)
+        value = TRAFFIC_CLAMPS[(config_step + 1) % 4];
+    end else begin
+      value = config_mode == TRAFFIC_MODES[0] ? TRAFFIC_MODES[1] : TRAFFIC_MODES[0];
+    end
+    return value;
+  endfunction
+
+  // With the tag stream held the factor unit stalls and the intake keeps patches, so IDLE stays 0.
+  // The patches that left before the stall are written out first, so the counters then stand still.
+  task automatic hold_busy();
+    logic [31:0] earlier;
+    logic [31:0] later;
+    default_traffic();
+    tag_ready_mode = READY_LOW;
+    for (int patch = 0; patch < 12; patch++) begin
+      patch_queue.push_back(make_case(patch % 3 == 0 ? 32 : 16, patch % 2 == 0 ? 4 : 2, 24'(32'hCF000 + held_tag)));
+      held_tag++;
+    end
+    cycles(300);
+    reg_read(ADDR_VERTEX_COUNT, later);
+    for (int look = 0; look == 0 || later != earlier; look++) begin
+      if (look > 20)
+        fail("VERTEX_COUNT still rising long into a tag stall");
+      earlier = later;
+      cycles(50);
+      reg_read(ADDR_VERTEX_COUNT, later);
+    end
+    reg_expect(ADDR_STATUS, status_expected(1'b0), "STATUS with the tag stream held");
+  endtask
+
+  // A MODE or CLAMP write made while IDLE is known to be 0 for the whole access.
+  task automatic busy_write(input bit clamp, input logic [31:0] value, input string what);
+    reg_write(clamp ? ADDR_CLAMP : ADDR_MODE, value);
+    config_flag_expected = 1'b1;
+    if (clamp)
+      config_clamp = value;
+    else
+      config_mode = value;
+    reg_expect(clamp ? ADDR_CLAMP : ADDR_MODE, value, clamp ? "CLAMP written while busy" : "MODE written while busy");
+    reg_expect(ADDR_STATUS, status_expected(1'b0), what);
+  endtask
+
+  // Accesses sampled up to FABRIC_ERROR_REACH cycles after fabric_rst_n rises may still be refused,
+  // also after one of them was served.
+  task automatic fabric_settle();
+    wait_registers(fabric_cycle);
+    wait (fabric_cycle >= fabric_release_cycle + FABRIC_ERROR_REACH);
+  endtask
+
+  // Judges a MODE or CLAMP write that a fabric reset touched, from the register and the flag.
+  task automatic judge_touched_write(input bit clamp, input logic [31:0] old_value, input logic [31:0] new_value,
+                                     input int response, input string what, inout int landed, inout int lost);
+    logic [31:0] data;
+    logic [31:0] status;
+    fabric_settle();
+    reg_read(clamp ? ADDR_CLAMP : ADDR_MODE, data);
+    if (data != new_value && data != old_value)
+      fail($sformatf("%s: %s reads %08h, expected the old %08h or the written %08h", what, clamp ? "CLAMP" : "MODE",
+                     data, old_value, new_value));
+    if (response == RESP_OKAY && data != new_value)
+      fail($sformatf("%s: write of %08h answered OKAY but %s still reads %08h", what, new_value, clamp ? "CLAMP" : "MODE", data));
+    if (response == RESP_ERROR && data != old_value)
+      fail($sformatf("%s: write of %08h answered ERROR but %s reads it", what, new_value, clamp ? "CLAMP" : "MODE"));
+    if (data == new_value) begin
+      landed++;
+      config_flag_expected = 1'b1;
+    end else begin
+      lost++;
+    end
+    if (clamp)
+      config_clamp = data;
+    else
+      config_mode = data;
+    reg_read(ADDR_STATUS, status);
+    if (status != status_expected(1'b0))
+      fail($sformatf("%s: STATUS reads %08h with %s %s, expected %08h", what, status, clamp ? "CLAMP" : "MODE",
+                     data == new_value ? "written" : "unchanged", status_expected(1'b0)));
+    if (config_flag_expected) begin
+      reg_write(ADDR_STATUS, 32'h0000_0004);
+      reg_expect(ADDR_STATUS, status_expected(1'b0), "STATUS after write-one-to-clear");
+    end
+  endtask
+
+  // The fabric reset falls offset cycles into the data phase of the write.
+  task automatic cut_config_write(input bit clamp, input int offset, input int hold, inout int landed, inout int lost);
+    int id;
+    int accepted;
+    int response;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    old_value = clamp ? config_clamp : config_mode;
+    new_value = next_held(clamp);
+    // An earlier reset may have aborted an access before its address phase, so acceptances are
+    // counted from here rather than by id.
+    wait (ahb_completed == ahb_issued);
+    accepted = ahb_accepted;
+    ahb_start(1'b1, clamp ? ADDR_CLAMP : ADDR_MODE, new_value, 3'b010, id);
+    wait (ahb_accepted > accepted);
+    fabric_cycles(offset);
+    fabric_reset_request = hold;
+    wait (fabric_reset_request == 0);
+    wait (fabric_rst_n);
+    ahb_wait(id, response, data);
+    judge_touched_write(clamp, old_value, new_value, response,
+                        $sformatf("%0d-cycle fabric reset %0d cycles into a %s write", hold, offset, clamp ? "CLAMP" : "MODE"),
+                        landed, lost);
+  endtask
+
+  // The write's address phase is sampled lead cycles after fabric_rst_n rises.
+  task automatic late_config_write(input bit clamp, input int lead, input int hold, inout int landed, inout int lost);
+    int id;
+    int response;
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    old_value = clamp ? config_clamp : config_mode;
+    new_value = next_held(clamp);
+    fabric_reset_request = hold;
+    wait (fabric_reset_request == 0);
+    wait (fabric_rst_n);
+    wait (fabric_cycle >= fabric_release_cycle + lead - 1);
+    ahb_start(1'b1, clamp ? ADDR_CLAMP : ADDR_MODE, new_value, 3'b010, id);
+    ahb_wait(id, response, data);
+    if (ahb_accept_cycle[id] - fabric_release_cycle != lead)
+      fail($sformatf("write meant for %0d fabric cycles after a fabric reset was sampled after %0d", lead,
+                     ahb_accept_cycle[id] - fabric_release_cycle));
+    if (response == RESP_ABORTED || (response == RESP_ERROR && lead > FABRIC_ERROR_REACH))
+      fail($sformatf("write of %s sampled %0d fabric cycles after a fabric reset answered %0d", clamp ? "CLAMP" : "MODE", lead, response));
+    judge_touched_write(clamp, old_value, new_value, response,
+                        $sformatf("%s write sampled %0d cycles after a %0d-cycle fabric reset", clamp ? "CLAMP" : "MODE", lead, hold),
+                        landed, lost);
+  endtask
+
+  // One reset alone in traffic, then a read whose address phase is sampled lead fabric cycles after
+  // the reset pin rises.
+  task automatic reset_then_read(input bit core_kind, input int hold, input int lead, input logic [11:0] address,
+                                 output int response, output logic [31:0] data);
+    int id;
+    int release_cycle;
+    wait (ahb_completed == ahb_issued);
+    if (core_kind) begin
+      core_reset_request = hold;
+      wait (core_reset_request == 0);
+      wait (core_rst_n);
+      release_cycle = core_release_fabric_cycle;
+    end else begin
+      fabric_reset_request = hold;
+      wait (fabric_reset_request == 0);
+      wait (fabric_rst_n);
+      release_cycle = fabric_release_cycle;
+    end
+    wait (fabric_cycle >= release_cycle + lead - 1);
+    ahb_start(1'b0, address, '0, 3'b010, id);
+    ahb_wait(id, response, data);
+    if (ahb_accept_cycle[id] - release_cycle != lead)
+      fail($sformatf("read of %03h meant for %0d fabric cycles after a %s reset was sampled after %0d", address, lead,
+                     core_kind ? "core" : "fabric", ahb_accept_cycle[id] - release_cycle));
+  endtask
+
+  task automatic settings_expect(input bit idle, input logic [31:0] status_mask, input string what);
+    logic [31:0] status;
+    reg_expect(ADDR_MODE, config_mode, {"MODE ", what});
+    reg_expect(ADDR_CLAMP, config_clamp, {"CLAMP ", what});
+    reg_read(ADDR_STATUS, status);
+    if ((status & status_mask) != (status_expected(idle) & status_mask))
+      fail($sformatf("STATUS %s reads %08h, expected %08h in the bits of %08h", what, status, status_expected(idle), status_mask));
+  endtask
+
+  task automatic run_config_error();
+    localparam logic [11:0] REGISTERS [0:2] = '{ADDR_MODE, ADDR_CLAMP, ADDR_STATUS};
+    localparam string REGISTER_NAMES [0:2] = '{"MODE", "CLAMP", "STATUS"};
+    logic [11:0] quiet_writes [0:16];
+    logic [31:0] quiet_data [0:16];
+    int access_cycles;
+    int landed;
+    int lost;
+    int late_landed;
+    int late_lost;
+    int response;
+    int id;
+    int errors;
+    int written;
+    logic [31:0] data;
+    logic [31:0] expected;
+
+    config_mode = MODE_RESET;
+    config_clamp = CLAMP_RESET;
+
+    // reset values
+    reg_expect(ADDR_STATUS, 32'h0000_0101, "STATUS after reset");
+    reg_expect(ADDR_ID, ID_HARDENED, "ID");
+    reg_expect(ADDR_MODE, MODE_RESET, "MODE after reset");
+    reg_expect(ADDR_CLAMP, CLAMP_RESET, "CLAMP after reset");
+
+    // idle writes of MODE and CLAMP set nothing
+    for (int round = 0; round < 2; round++) begin
+      config_mode = next_held(1'b0);
+      reg_write(ADDR_MODE, config_mode);
+      config_clamp = next_held(1'b1);
+      reg_write(ADDR_CLAMP, config_clamp);
+      settings_expect(1'b1, 32'hFFFF_FFFF, "written with the block idle");
+    end
+    reg_expect(ADDR_STATUS, 32'h0000_0101, "STATUS after MODE and CLAMP writes with the block idle");
+
+    // busy writes of every other offset set nothing
+    hold_busy();
+    quiet_writes = '{ADDR_WATERMARK, ADDR_WATERMARK, ADDR_PATCH_COUNT, ADDR_VERTEX_COUNT, ADDR_INDEX_COUNT, ADDR_READ_COUNT,
+                     ADDR_CONFLICT_COUNT, ADDR_RELEASE_ERROR_COUNT, ADDR_ID, ADDR_OCCUPANCY, ADDR_STATUS, ADDR_STATUS, 12'h00F,
+                     SPARE_OFFSETS[0], SPARE_OFFSETS[1], SPARE_OFFSETS[2], SPARE_OFFSETS[3]};
+    quiet_data = '{32'h0000_0155, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
+                   32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFB, 32'hFFFF_FFFF, 32'h0000_0600,
+                   32'hFFFF_FFFF, 32'h0000_0006, 32'hFFFF_FFFF, 32'h0000_0002};
+    // The bench counts a patch's vertices when it transfers, so VERTEX_COUNT's base is taken from
+    // the register while the stall holds it still.
+    reg_read(ADDR_VERTEX_COUNT, data);
+    written = int'(data);
+    foreach (quiet_writes[index]) begin
+      reg_write(quiet_writes[index], quiet_data[index]);
+      for (int counter = 0; counter < 6; counter++)
+        if (quiet_writes[index] == COUNTER_ADDRESS[counter])
+          counter_base[counter] = counter == 1 ? counter_base[1] + written : counter_total(counter);
+      reg_expect(ADDR_STATUS, status_expected(1'b0), $sformatf("STATUS after a write of %08h to %03h with the block busy",
+                                                              quiet_data[index], quiet_writes[index]));
+    end
+    reg_expect(ADDR_WATERMARK, 32'h600, "WATERMARK after its writes with the block busy");
+    for (int counter = 0; counter < 6; counter++)
+      reg_expect(COUNTER_ADDRESS[counter], counter == 1 ? 32'h0 : 32'(counter_total(counter) - counter_base[counter]),
+                 {COUNTER_NAME[counter], " cleared with the block busy"});
+    $display("config_error: %0d writes of WATERMARK, the six counters, ID, OCCUPANCY, STATUS and %0d unmapped offsets with the block busy left CONFIG_ERROR 0",
+             $size(quiet_writes), $size(SPARE_OFFSETS));
+
+    // busy MODE write sets it, STATUS write with bit 2 low keeps it, bit 2 high clears it
+    busy_write(1'b0, next_held(1'b0), "STATUS after a MODE write with the block busy");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
+    reg_expect(ADDR_STATUS, status_expected(1'b0), "STATUS after a STATUS write of FFFFFFFB");
+    reg_write(ADDR_STATUS, 32'h0000_0000);
+    reg_expect(ADDR_STATUS, status_expected(1'b0), "STATUS after a STATUS write of 0");
+    reg_write(ADDR_WATERMARK, 32'h0000_0700);
+    reg_write(ADDR_PATCH_COUNT, 32'h0000_0004);
+    counter_base[0] = counter_total(0);
+    reg_expect(ADDR_STATUS, status_expected(1'b0), "STATUS after writes of WATERMARK and PATCH_COUNT with bit 2 set");
+    reg_write(ADDR_STATUS, 32'h0000_0004);
+    reg_expect(ADDR_STATUS, status_of(1'b0, release_flag_expected, 1'b0), "STATUS after a STATUS write of 4");
+
+    // busy CLAMP write, with RELEASE_ERROR set beside it
+    busy_write(1'b1, next_held(1'b1), "STATUS after a CLAMP write with the block busy");
+    bad_release(1000);
+    reg_expect(ADDR_STATUS, status_of(1'b1, 1'b1, 1'b0), "STATUS with both flags set");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFB);
+    reg_expect(ADDR_STATUS, status_of(1'b1, 1'b1, 1'b0), "STATUS after a STATUS write of FFFFFFFB with both flags set");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b1, 1'b0), "STATUS after a STATUS write of FFFFFFFF with both flags set");
+    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b1, 1'b0), "STATUS after a second STATUS write of FFFFFFFF");
+    busy_write(1'b0, next_held(1'b0), "STATUS after a second MODE write with the block busy");
+    reg_write(ADDR_RELEASE_ERROR_COUNT, 32'h0);
+    counter_base[5] = counter_total(5);
+    reg_expect(ADDR_STATUS, status_of(1'b1, 1'b0, 1'b0), "STATUS after a write of RELEASE_ERROR_COUNT");
+    reg_write(ADDR_STATUS, 32'h0000_0004);
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b0), "STATUS after both flags were cleared");
+    $display("config_error: busy MODE and CLAMP writes set CONFIG_ERROR, STATUS writes with bit 2 low kept it, bit 2 high cleared it, bits 1:0 and REVISION unchanged");
+
+    // fabric reset cuts a busy MODE or CLAMP write
+    ahb_start(1'b0, ADDR_MODE, '0, 3'b010, id);
+    ahb_wait(id, response, data);
+    access_cycles = ahb_complete_cycle[id] - ahb_accept_cycle[id];
+    landed = 0;
+    lost = 0;
+    for (int offset = 0; offset <= access_cycles + 1; offset++)
+      for (int clamp = 0; clamp < 2; clamp++)
+        cut_config_write(clamp == 1, offset, 1 + (offset + clamp) % 4, landed, lost);
+    late_landed = 0;
+    late_lost = 0;
+    for (int lead = 1; lead <= FABRIC_ERROR_REACH + 2; lead++)
+      for (int clamp = 0; clamp < 2; clamp++)
+        late_config_write(clamp == 1, lead, 1 + (lead + clamp) % 5, late_landed, late_lost);
+    if (late_landed == 0 || late_lost == 0)
+      fail($sformatf("writes sampled just after a fabric reset: %0d landed and %0d had no effect, expected some of each", late_landed, late_lost));
+    $display("config_error: fabric resets cut %0d busy MODE and CLAMP writes (%0d landed, %0d lost) and met %0d more just after the rise (%0d landed, %0d refused); CONFIG_ERROR followed the register each time",
+             landed + lost, landed, lost, late_landed + late_lost, late_landed, late_lost);
+
+    tag_ready_mode = READY_ALWAYS;
+    drain("config_error, held patches", 5000);
+    check_counters("config_error, busy writes");
+
+    // settings for the workload's patches, written idle
+    config_mode = MODE_RESET;
+    reg_write(ADDR_MODE, config_mode);
+    config_clamp = CLAMP_RESET;
+    reg_write(ADDR_CLAMP, config_clamp);
+    settings_expect(1'b1, 32'hFFFF_FFFF, "written idle after the flag was cleared");
+    reg_expect(ADDR_STATUS, 32'h0000_0101, "STATUS after idle writes once the flag was cleared");
+
+    // fabric resets alone in traffic keep the flag and the settings
+    default_traffic();
+    reg_write(ADDR_WATERMARK, 32'd200);
+    patch_supply = SUPPLY_WORKLOAD;
+    cycles(300);
+    busy_write(1'b0, next_traffic(1'b0), "STATUS after a MODE write in traffic");
+    busy_write(1'b1, next_traffic(1'b1), "STATUS after a CLAMP write in traffic");
+    bad_release(1500);
+    errors = 0;
+    for (int lead = T_FAB_OUT; lead <= FABRIC_ERROR_REACH + 1; lead++)
+      foreach (REGISTERS[index]) begin
+        reset_then_read(1'b0, 1 + (lead * 3 + index) % 6, lead, REGISTERS[index], response, data);
+        if (response == RESP_ERROR && lead <= FABRIC_ERROR_REACH) begin
+          errors++;
+        end else begin
+          expected = index == 0 ? config_mode : index == 1 ? config_clamp : status_expected(1'b0);
+          if (response != RESP_OKAY || data != expected)
+            fail($sformatf("%s read %0d fabric cycles after a fabric reset in traffic answered %0d with %08h, expected OKAY with %08h",
+                           REGISTER_NAMES[index], lead, response, data, expected));
+        end
+        fabric_settle();
+        settings_expect(1'b0, 32'hFFFF_FFFF, "after a fabric reset in traffic");
+      end
+    $display("config_error: %0d fabric resets in traffic kept MODE, CLAMP, CONFIG_ERROR and RELEASE_ERROR; reads sampled %0d to %0d cycles after the rise, %0d of them refused, the last always served",
+             3 * (FABRIC_ERROR_REACH + 2 - T_FAB_OUT), T_FAB_OUT, FABRIC_ERROR_REACH + 1, errors);
+
+    // core resets alone in traffic clear the flag and the settings
+    foreach (REGISTERS[index]) begin
+      if (!config_flag_expected) begin
+        reg_write(ADDR_WATERMARK, 32'd200);
+        patch_supply = SUPPLY_WORKLOAD;
+        cycles(300);
+        busy_write(index == 1, next_traffic(index == 1), "STATUS after a settings write in traffic");
+      end
+      cycles(200);
+      // no new patch after the STATUS run's reset, so that IDLE is known at its read
+      if (index == 2)
+        patch_supply = SUPPLY_QUEUE;
+      config_mode = MODE_RESET;
+      config_clamp = CLAMP_RESET;
+      reset_then_read(1'b1, index == 0 ? 1 : index == 1 ? 8 : 24, T_ERR_OUT, REGISTERS[index], response, data);
+      // t_err_out is stated for core_clk at 889 ps, so at another period a refused read is
+      // repeated once the window has closed.
+      if (response == RESP_ERROR && (period_ns < 0.884 || period_ns > 0.894)) begin
+        wait_registers(core_release_fabric_cycle);
+        ahb_access(1'b0, REGISTERS[index], '0, 3'b010, response, data);
+      end
+      expected = index == 0 ? MODE_RESET : index == 1 ? CLAMP_RESET : 32'h0000_0101;
+      if (response != RESP_OKAY || data != expected)
+        fail($sformatf("%s read %0d fabric cycles after a core reset in traffic answered %0d with %08h, expected OKAY with %08h",
+                       REGISTER_NAMES[index], T_ERR_OUT, response, data, expected));
+      settings_expect(1'b0, 32'hFFFF_FFFE, "after a core reset in traffic");
+      if (first_patch_ready < 0 || first_patch_ready > T_CORE_OUT || first_vreq_ready < 0 || first_vreq_ready > T_CORE_OUT)
+        fail($sformatf("ports accepted %0d (patch) and %0d (read) cycles after core_rst_n rose, expected within %0d",
+                       first_patch_ready, first_vreq_ready, T_CORE_OUT));
+    end
+    $display("config_error: three core resets in traffic cleared CONFIG_ERROR and the settings; MODE, CLAMP and STATUS each read in the first cycle after the ERROR window, ports open within %0d cycles",
+             T_CORE_OUT);
+
+    drain("config_error, resets in traffic", 20000);
+    check_counters("config_error, resets in traffic");
+    reg_write(ADDR_MODE, 32'h2);
+    reg_write(ADDR_CLAMP, 32'h7F02);
+    reg_expect(ADDR_STATUS, status_of(1'b0, 1'b0, 1'b1), "STATUS after idle writes at the end");
+  endtask
+
+
   // TEST SEQUENCE
-  localparam string TEST_NAMES [0:12] = '{"workload", "banks", "factors", "index_backpressure", "short_lines", "watermark",
-                                          "bridge_resets", "core_reset", "conflicts", "registers", "tags", "random", "release_flag"};
+  localparam string TEST_NAMES [0:13] = '{"workload", "banks", "factors", "index_backpressure", "short_lines", "watermark",
+                                          "bridge_resets", "core_reset", "conflicts", "registers", "tags", "random", "release_flag",
+                                          "config_error"};
 
   function automatic void split_tests(input string names);
     int start = 0;
@@ -2641,6 +3056,7 @@
       "tags": run_tags();
       "random": run_random();
       "release_flag": run_release_flag();
+      "config_error": run_config_error();
       default: fail($sformatf("unknown run '%s'", name));
     endcase
   endtask
