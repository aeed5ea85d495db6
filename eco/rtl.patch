diff -ruN a/rtl/lcm_control.v b/rtl/lcm_control.v
--- a/rtl/lcm_control.v	2026-12-25 06:28:30.104381543 +0000
+++ b/rtl/lcm_control.v	2026-12-25 06:28:30.266836787 +0000
@@ -40,6 +40,7 @@
     localparam REGISTER_ERROR_TENSOR = 3'd3;
     localparam REGISTER_BIST_FAIL = 3'd4;
     localparam REGISTER_ERROR_COUNT = 3'd5;
+    localparam REGISTER_ERROR_MASK = 3'd6;
 
     reg        configure;
     reg        start;
@@ -72,10 +73,14 @@
     wire [1:0] new_errors;
     wire [8:0] count_sum;
     wire [7:0] count_base;
+    wire [3:0] read_kind_kept;
+    wire [3:0] write_kind_kept;
+    wire       mask_hit;
+    wire [3:0] mask_rdata;
 
     // Decode the address
     assign register_block = reg_address[14:3] == 12'd0;
-    assign register_mapped = register_block & (reg_address[2:0] <= REGISTER_ERROR_COUNT);
+    assign register_mapped = register_block & (reg_address[2:0] <= REGISTER_ERROR_MASK);
     assign desc_hit = reg_address[14:7] == 8'h02;
     assign table_hit = reg_address[14:9] == 6'h08;
     assign control_hit = register_block & (reg_address[2:0] == REGISTER_CONTROL);
@@ -109,6 +114,7 @@
             REGISTER_ERROR_TENSOR: register_data = {error_tensor_valid, 4'd0, {3{error_tensor_valid}} & error_tensor};
             REGISTER_BIST_FAIL: register_data = bist_fail_mask;
             REGISTER_ERROR_COUNT: register_data = error_count;
+            REGISTER_ERROR_MASK: register_data = {4'd0, mask_rdata};
             default: register_data = 8'd0;
         endcase
     end
@@ -136,11 +142,27 @@
 
     assign bist_start = start;
 
+    // Keep the masked kinds out of the error registers
+    lcm_error_mask u_error_mask (
+        .clk              (clk),
+        .reset            (reset),
+        .reg_valid        (reg_valid),
+        .reg_write        (reg_write),
+        .reg_address      (reg_address),
+        .reg_wdata        (reg_wdata[3:0]),
+        .read_error_kind  (read_error_kind),
+        .write_error_kind (write_error_kind),
+        .read_kind_kept   (read_kind_kept),
+        .write_kind_kept  (write_kind_kept),
+        .mask_hit         (mask_hit),
+        .mask_rdata       (mask_rdata)
+    );
+
     // Collect errors, with the read older than a write of the same cycle
-    assign read_error = read_error_valid & (|read_error_kind);
-    assign write_error = write_error_valid & (|write_error_kind);
+    assign read_error = read_error_valid & (|read_kind_kept);
+    assign write_error = write_error_valid & (|write_kind_kept);
     assign any_error = read_error | write_error;
-    assign new_kinds = ({4{read_error}} & read_error_kind) | ({4{write_error}} & write_error_kind);
+    assign new_kinds = ({4{read_error}} & read_kind_kept) | ({4{write_error}} & write_kind_kept);
     assign keep = ~error_clear;
 
     always @(posedge clk) begin
diff -ruN a/rtl/lcm_error_mask.v b/rtl/lcm_error_mask.v
--- a/rtl/lcm_error_mask.v	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/lcm_error_mask.v	2026-12-25 06:28:30.109758243 +0000
@@ -0,0 +1,42 @@
+// Brunig-LCM error mask
+
+module lcm_error_mask (
+    input        clk,
+    input        reset,
+    input        reg_valid,
+    input        reg_write,
+    input [14:0] reg_address,
+    input [3:0]  reg_wdata,
+    input [3:0]  read_error_kind,
+    input [3:0]  write_error_kind,
+    output [3:0] read_kind_kept,
+    output [3:0] write_kind_kept,
+    output       mask_hit,
+    output [3:0] mask_rdata
+);
+
+    localparam REGISTER_ERROR_MASK = 15'h0006;
+
+    reg  [3:0] error_mask;
+    wire       mask_write;
+
+    // Decode the address
+    // The register is never refused, so a write to it needs no state check.
+    assign mask_hit = reg_address == REGISTER_ERROR_MASK;
+    assign mask_write = reg_valid & reg_write & mask_hit;
+
+    always @(posedge clk) begin
+        if (reset) begin
+            error_mask <= 4'd0;
+        end else if (mask_write) begin
+            error_mask <= reg_wdata;
+        end
+    end
+
+    assign mask_rdata = {4{mask_hit}} & error_mask;
+
+    // Drop the masked kinds
+    assign read_kind_kept = read_error_kind & ~error_mask;
+    assign write_kind_kept = write_error_kind & ~error_mask;
+
+endmodule
