--- a/rtl/tess_registers.sv
+++ b/rtl/tess_registers.sv
@@ -180,6 +180,20 @@
     .count     (release_error_count)
   );
 
+  // RELEASE ERROR FLAG
+  // Set by every counted drop and cleared by a write of RELEASE_ERROR_COUNT.
+  // A drop in the cycle of that write sets the flag, while the counter itself
+  // clears, so no drop goes unseen.
+  logic release_error_flag;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      release_error_flag <= 1'b0;
+    end else begin
+      release_error_flag <= release_error_event || (release_error_flag && !clear_release_error_count);
+    end
+  end
+
   // READ SELECT
   always_comb begin
     case (word_address)
@@ -187,7 +201,7 @@
       ADDRESS_MODE:                read_data = {30'd0, mode_partition};
       ADDRESS_CLAMP:               read_data = {17'd0, clamp_max, 1'b0, clamp_min};
       ADDRESS_WATERMARK:           read_data = {21'd0, watermark};
-      ADDRESS_STATUS:              read_data = {31'd0, idle_level};
+      ADDRESS_STATUS:              read_data = {30'd0, release_error_flag, idle_level};
       ADDRESS_OCCUPANCY:           read_data = {4'd0, index_level, 4'd0, vertex_level};
       ADDRESS_PATCH_COUNT:         read_data = patch_count;
       ADDRESS_VERTEX_COUNT:        read_data = vertex_count;
