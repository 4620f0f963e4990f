--- a/rtl/engine/dmt_quantizer.sv
+++ b/rtl/engine/dmt_quantizer.sv
@@ -1,4 +1,4 @@
-// Output quantizer that truncates a filter sum to ten bits and saturates.
+// Output quantizer that rounds a filter sum to the nearest ten-bit sample and saturates symmetrically.
 module dmt_quantizer
   import dmt_pkg::*;
 #(
@@ -9,23 +9,27 @@
 );
 
   localparam int SHIFT = 13;
-  localparam int KEPT = WIDTH - SHIFT;
+  localparam int KEPT = WIDTH - SHIFT + 1;   // one bit more, for the rounding carry
   localparam logic signed [KEPT-1:0] HIGHEST = (1 <<< (OUTPUT_WIDTH - 1)) - 1;
-  localparam logic signed [KEPT-1:0] LOWEST = -(1 <<< (OUTPUT_WIDTH - 1));
+  localparam logic signed [KEPT-1:0] LOWEST = -HIGHEST;
 
-  logic signed [KEPT-1:0] shifted;
+  logic signed [KEPT-1:0] truncated;
+  logic signed [KEPT-1:0] rounded;
 
-  // TRUNCATION
-  assign shifted = value[WIDTH-1:SHIFT];
+  // ROUNDING
+  // Adding half a step ahead of the shift is the same as adding the first
+  // bit shifted out, so a tie rounds up.
+  assign truncated = {value[WIDTH-1], value[WIDTH-1:SHIFT]};
+  assign rounded = truncated + $signed({1'b0, value[SHIFT-1]});
 
   // SATURATION
   always_comb begin
-    if (shifted > HIGHEST) begin
+    if (rounded > HIGHEST) begin
       sample = HIGHEST[OUTPUT_WIDTH-1:0];
-    end else if (shifted < LOWEST) begin
+    end else if (rounded < LOWEST) begin
       sample = LOWEST[OUTPUT_WIDTH-1:0];
     end else begin
-      sample = shifted[OUTPUT_WIDTH-1:0];
+      sample = rounded[OUTPUT_WIDTH-1:0];
     end
   end
 
