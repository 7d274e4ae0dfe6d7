diff -ruN a/rtl/collect.v b/rtl/collect.v
--- a/rtl/collect.v
+++ b/rtl/collect.v
@@ -17,6 +17,7 @@
 
     input  wire [255:0]         z,
     input  wire [31:0]          threshold,
+    input  wire                 split_rule,
 
     input  wire [63:0]          slot_tag,
     input  wire [31:0]          slot_frame,
@@ -561,7 +562,9 @@
     wire [7:0] head_axis = axis_mask[head];
     wire [7:0] head_split = split_mask[head];
     wire       few_layers = (head_axis & (head_axis - 8'd1)) == 8'd0;
-    wire       split = (head_split & (head_split - 8'd1)) != 8'd0;
+    wire       split_any = (head_split & (head_split - 8'd1)) != 8'd0;
+    wire       split_adjacent = (head_split[6:0] & head_split[7:1]) != 7'd0;
+    wire       split = split_rule ? split_adjacent : split_any;
 
     wire [127:0] word = {
         few_layers ? 96'd0 : {sum[head*7], sum[head*7 + 1], sum[head*7 + 2]},
diff -ruN a/rtl/config_regs.v b/rtl/config_regs.v
--- a/rtl/config_regs.v
+++ b/rtl/config_regs.v
@@ -9,7 +9,8 @@
 
     output wire [255:0] sigma,
     output wire [255:0] z,
-    output wire [31:0]  threshold
+    output wire [31:0]  threshold,
+    output wire         split_rule
 );
 
     // binary32 of the layer number
@@ -59,6 +60,7 @@
 
     wire       threshold_clk;
     reg [31:0] threshold_value;
+    reg        split_rule_value;
 
     clock_gate u_threshold_gate (
         .clk         (clk),
@@ -68,12 +70,16 @@
     );
 
     always @(posedge threshold_clk) begin
-        if (!rst_n)
+        if (!rst_n) begin
             threshold_value <= 32'h3F19999A;
-        else
+            split_rule_value <= 1'b0;
+        end else begin
             threshold_value <= data[31:0];
+            split_rule_value <= data[32];
+        end
     end
 
     assign threshold = threshold_value;
+    assign split_rule = split_rule_value;
 
 endmodule
diff -ruN a/rtl/emsplit.v b/rtl/emsplit.v
--- a/rtl/emsplit.v
+++ b/rtl/emsplit.v
@@ -103,6 +103,7 @@
     wire [255:0] sigma;
     wire [255:0] z;
     wire [31:0]  threshold;
+    wire         split_rule;
 
     config_regs u_config (
         .clk       (clk),
@@ -113,7 +114,8 @@
         .data      (write_data),
         .sigma     (sigma),
         .z         (z),
-        .threshold (threshold)
+        .threshold (threshold),
+        .split_rule (split_rule)
     );
 
     // layer memories
@@ -303,6 +305,7 @@
         .rb_data           (return_data),
         .z                 (z),
         .threshold         (threshold),
+        .split_rule        (split_rule),
         .slot_tag          (slot_tag),
         .slot_frame        (slot_frame),
         .slot_format_error (slot_format_error),
