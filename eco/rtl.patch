--- a/rtl/lcm_control.v
+++ b/rtl/lcm_control.v
@@ -39,6 +39,7 @@
     localparam REGISTER_ERROR_KIND = 3'd2;
     localparam REGISTER_ERROR_TENSOR = 3'd3;
     localparam REGISTER_BIST_FAIL = 3'd4;
+    localparam REGISTER_ERROR_COUNT = 3'd5;
 
     reg        configure;
     reg        start;
@@ -48,6 +49,7 @@
     reg        error_on_read;
     reg        error_tensor_valid;
     reg [2:0]  error_tensor;
+    reg [7:0]  error_count;
     reg [7:0]  register_data;
 
     wire       register_block;
@@ -67,10 +69,13 @@
     wire       any_error;
     wire       keep;
     wire [3:0] new_kinds;
+    wire [1:0] new_errors;
+    wire [8:0] count_sum;
+    wire [7:0] count_base;
 
     // Decode the address
     assign register_block = reg_address[14:3] == 12'd0;
-    assign register_mapped = register_block & (reg_address[2:0] <= REGISTER_BIST_FAIL);
+    assign register_mapped = register_block & (reg_address[2:0] <= REGISTER_ERROR_COUNT);
     assign desc_hit = reg_address[14:7] == 8'h02;
     assign table_hit = reg_address[14:9] == 6'h08;
     assign control_hit = register_block & (reg_address[2:0] == REGISTER_CONTROL);
@@ -103,6 +108,7 @@
             REGISTER_ERROR_KIND: register_data = {error_on_read, error_on_write, 2'd0, error_kind};
             REGISTER_ERROR_TENSOR: register_data = {error_tensor_valid, 4'd0, {3{error_tensor_valid}} & error_tensor};
             REGISTER_BIST_FAIL: register_data = bist_fail_mask;
+            REGISTER_ERROR_COUNT: register_data = error_count;
             default: register_data = 8'd0;
         endcase
     end
@@ -151,6 +157,20 @@
         end
     end
 
+    // Count errors, two in a cycle with both ports, saturating at 255
+    // A clear restarts the count from the errors of its own cycle, as the other error registers do.
+    assign new_errors = {1'b0, read_error} + {1'b0, write_error};
+    assign count_base = {8{keep}} & error_count;
+    assign count_sum = {1'b0, count_base} + {7'd0, new_errors};
+
+    always @(posedge clk) begin
+        if (reset) begin
+            error_count <= 8'd0;
+        end else begin
+            error_count <= count_sum[8] ? 8'hff : count_sum[7:0];
+        end
+    end
+
     always @(posedge clk) begin
         if (any_error & ~(keep & error_tensor_valid)) begin
             error_tensor <= read_error ? read_error_tensor : write_error_tensor;
