--- a/rtl/brunig_lcm.v
+++ b/rtl/brunig_lcm.v
@@ -115,6 +115,7 @@
     wire [14:0] reg_address;
     wire [7:0] reg_wdata;
     wire [7:0] reg_rdata;
+    wire [3:0] reg_rdata_mask;
     wire reg_refused;
 
     lcm_register_bridge u_register_bridge (
@@ -135,6 +136,7 @@
         .reg_address         (reg_address),
         .reg_wdata           (reg_wdata),
         .reg_rdata           (reg_rdata),
+        .reg_rdata_mask      (reg_rdata_mask),
         .reg_refused         (reg_refused)
     );
 
@@ -171,6 +173,7 @@
         .reg_address        (reg_address),
         .reg_wdata          (reg_wdata),
         .reg_rdata          (reg_rdata),
+        .reg_rdata_mask     (reg_rdata_mask),
         .reg_refused        (reg_refused),
         .desc_write         (desc_write),
         .desc_tensor        (desc_tensor),
--- a/rtl/lcm_control.v
+++ b/rtl/lcm_control.v
@@ -8,6 +8,7 @@
     input  [14:0] reg_address,
     input  [7:0]  reg_wdata,
     output [7:0]  reg_rdata,
+    output [3:0]  reg_rdata_mask,
     output        reg_refused,
     output        desc_write,
     output [2:0]  desc_tensor,
@@ -40,6 +41,7 @@
     localparam REGISTER_ERROR_TENSOR = 3'd3;
     localparam REGISTER_BIST_FAIL = 3'd4;
     localparam REGISTER_ERROR_COUNT = 3'd5;
+    localparam REGISTER_ERROR_MASK = 3'd6;
 
     reg        configure;
     reg        start;
@@ -72,10 +74,13 @@
     wire [1:0] new_errors;
     wire [8:0] count_sum;
     wire [7:0] count_base;
+    wire [3:0] read_kind_kept;
+    wire [3:0] write_kind_kept;
+    wire       mask_hit;
 
     // Decode the address
     assign register_block = reg_address[14:3] == 12'd0;
-    assign register_mapped = register_block & (reg_address[2:0] <= REGISTER_ERROR_COUNT);
+    assign register_mapped = register_block & (reg_address[2:0] <= REGISTER_ERROR_MASK);
     assign desc_hit = reg_address[14:7] == 8'h02;
     assign table_hit = reg_address[14:9] == 6'h08;
     assign control_hit = register_block & (reg_address[2:0] == REGISTER_CONTROL);
@@ -136,11 +141,28 @@
 
     assign bist_start = start;
 
+    // Keep the masked kinds out of the error registers
+    // ERROR_MASK reads 0 through register_data, and its own read-back goes to the bridge apart.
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
+        .mask_rdata       (reg_rdata_mask)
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
--- a/rtl/lcm_error_mask.v
+++ b/rtl/lcm_error_mask.v
@@ -0,0 +1,46 @@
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
+    // Return the read-back to the bridge's ring side
+    // The bridge's read data path has no slack for another term, so the bridge ORs the mask's
+    // read-back into the answer where its ring side takes it. The address and the mask hold still
+    // while an access is answered.
+    assign mask_rdata = {4{mask_hit}} & error_mask;
+
+    // Drop the masked kinds
+    assign read_kind_kept = read_error_kind & ~error_mask;
+    assign write_kind_kept = write_error_kind & ~error_mask;
+
+endmodule
--- a/rtl/lcm_register_bridge.v
+++ b/rtl/lcm_register_bridge.v
@@ -18,6 +18,7 @@
     output [14:0] reg_address,
     output [7:0]  reg_wdata,
     input  [7:0]  reg_rdata,
+    input  [3:0]  reg_rdata_mask,
     input         reg_refused
 );
 
@@ -96,7 +97,7 @@
             ring_refused <= 1'b1;
         end else if (finish) begin
             ring_refused <= core_refused;
-            ring_rdata <= core_rdata;
+            ring_rdata <= core_rdata | {4'd0, reg_rdata_mask};
         end
     end
 
