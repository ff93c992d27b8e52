--- a/rtl/tess_registers.sv
+++ b/rtl/tess_registers.sv
@@ -30,6 +30,7 @@
 );
 
   localparam logic [31:0] IDENTITY = {24'h7E5501, 8'(LANES)};
+  localparam logic [7:0]  REVISION = 8'd1;
 
   // WORD ADDRESSES
   localparam logic [9:0] ADDRESS_ID                  = 10'h000;
@@ -92,6 +93,7 @@
   logic clear_read_count;
   logic clear_conflict_count;
   logic clear_release_error_count;
+  logic write_status;
 
   assign write_mode                = write_enable && (word_address == ADDRESS_MODE);
   assign write_clamp               = write_enable && (word_address == ADDRESS_CLAMP);
@@ -102,6 +104,7 @@
   assign clear_read_count          = write_enable && (word_address == ADDRESS_READ_COUNT);
   assign clear_conflict_count      = write_enable && (word_address == ADDRESS_CONFLICT_COUNT);
   assign clear_release_error_count = write_enable && (word_address == ADDRESS_RELEASE_ERROR_COUNT);
+  assign write_status              = write_enable && (word_address == ADDRESS_STATUS);
 
   // SETTINGS
   always_ff @(posedge clk) begin
@@ -194,6 +197,25 @@
     end
   end
 
+  // CONFIG ERROR FLAG
+  // Set by a MODE or CLAMP write that lands while the registered IDLE level
+  // is 0, and cleared by a STATUS write with bit 2 high. Set and clear come
+  // from writes of different words, so they never meet in one cycle.
+  logic config_error;
+  logic config_error_set;
+  logic config_error_clear;
+
+  assign config_error_set   = (write_mode || write_clamp) && !idle_level;
+  assign config_error_clear = write_status && write_data[2];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      config_error <= 1'b0;
+    end else begin
+      config_error <= config_error_set || (config_error && !config_error_clear);
+    end
+  end
+
   // READ SELECT
   always_comb begin
     case (word_address)
@@ -201,7 +223,7 @@
       ADDRESS_MODE:                read_data = {30'd0, mode_partition};
       ADDRESS_CLAMP:               read_data = {17'd0, clamp_max, 1'b0, clamp_min};
       ADDRESS_WATERMARK:           read_data = {21'd0, watermark};
-      ADDRESS_STATUS:              read_data = {30'd0, release_error_flag, idle_level};
+      ADDRESS_STATUS:              read_data = {16'd0, REVISION, 5'd0, config_error, release_error_flag, idle_level};
       ADDRESS_OCCUPANCY:           read_data = {4'd0, index_level, 4'd0, vertex_level};
       ADDRESS_PATCH_COUNT:         read_data = patch_count;
       ADDRESS_VERTEX_COUNT:        read_data = vertex_count;
