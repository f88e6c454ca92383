--- a/rtl/pcv_bfly.sv
+++ b/rtl/pcv_bfly.sv
@@ -345,20 +345,37 @@
     end
   end
 
+  // Bit 14 of each stage-4 register carries the sticky bit of bits 13:0,
+  // which are not registered. With A = a * 2^15, x0 = A + P and x1 = A - P
+  // give x0[14] ^ x1[14] = |P[13:0], the sticky bit of both outputs. A
+  // negated multiply takes P[14] into x1, which is unused there. The x0 of a
+  // forward butterfly is (a + b) * 2^15, so its bit 14 is free to carry
+  // P[14] ^ |P[13:0], and the rounding reads it as zero.
+  logic [1:0] x0_bit14;
+  logic [1:0] x1_bit14;
+
+  for (genvar p = 0; p < 2; p++) begin : sticky_carry
+    logic low;
+
+    assign low = |product_s3[p][13:0];
+    assign x0_bit14[p] = forward_s3 ? (product_s3[p][14] ^ low) : x0[p][14];
+    assign x1_bit14[p] = negate_s3 ? product_s3[p][14] : x1[p][14];
+  end
+
   // Stage 4 registers
-  // Bits 13:0 lie below the half bit of every step, so half-up rounding
-  // never reads them and they are not registered.
   logic [1:0][XW-1:14] x0_s4;
   logic [1:0][XW-1:14] x1_s4;
+  logic                forward_s4;
   logic               x1_enable_s4;
   logic [1:0]         step_s4;
   logic [TAG_W-1:0]   tag_s4;
 
   always_ff @(posedge clk) begin
-    x0_s4[0] <= x0[0][XW-1:14];
-    x0_s4[1] <= x0[1][XW-1:14];
-    x1_s4[0] <= x1[0][XW-1:14];
-    x1_s4[1] <= x1[1][XW-1:14];
+    x0_s4[0] <= {x0[0][XW-1:15], x0_bit14[0]};
+    x0_s4[1] <= {x0[1][XW-1:15], x0_bit14[1]};
+    x1_s4[0] <= {x1[0][XW-1:15], x1_bit14[0]};
+    x1_s4[1] <= {x1[1][XW-1:15], x1_bit14[1]};
+    forward_s4 <= forward_s3;
     x1_enable_s4 <= x1_enable_s3;
     step_s4 <= step_s3;
     tag_s4 <= tag_s3;
@@ -372,6 +389,11 @@
   logic valid_s2;
   logic valid_s3;
   logic valid_s4;
+  logic [1:0] sticky;
+
+  // Sticky bits below bit 14
+  assign sticky[0] = x0_s4[0][14] ^ x1_s4[0][14];
+  assign sticky[1] = x0_s4[1][14] ^ x1_s4[1][14];
 
   pcv_round #(
     .XW (XW)
@@ -381,10 +403,10 @@
     .in_valid     (valid_s4),
     .in_step      (step_s4),
     .in_x1_enable (x1_enable_s4),
-    .in_x0_re     ({x0_s4[0], 14'd0}),
-    .in_x0_im     ({x0_s4[1], 14'd0}),
-    .in_x1_re     ({x1_s4[0], 14'd0}),
-    .in_x1_im     ({x1_s4[1], 14'd0}),
+    .in_x0_re     ({x0_s4[0][XW-1:15], x0_s4[0][14] & ~forward_s4, 13'd0, sticky[0] & ~forward_s4}),
+    .in_x0_im     ({x0_s4[1][XW-1:15], x0_s4[1][14] & ~forward_s4, 13'd0, sticky[1] & ~forward_s4}),
+    .in_x1_re     ({x1_s4[0], 13'd0, sticky[0]}),
+    .in_x1_im     ({x1_s4[1], 13'd0, sticky[1]}),
     .out_valid    (out_valid),
     .out_x0       (out_x0),
     .out_x1       (out_x1),
--- a/rtl/pcv_round.sv
+++ b/rtl/pcv_round.sv
@@ -38,7 +38,9 @@
 
   for (genvar i = 0; i < 4; i++) begin : part
     logic signed [TW-1:0] truncated;
+    logic signed [TW-1:0] sum;
     logic signed [TW-1:0] rounded;
+    logic                 sticky;
 
     // Scale by the step
     always_comb begin
@@ -50,8 +52,21 @@
       endcase
     end
 
-    // Round half up
-    assign rounded = TW'($signed(truncated[TW-1:1])) + TW'(truncated[0]);
+    // Bits below the half bit
+    always_comb begin
+      case (in_step)
+        2'd0:    sticky = |component[i][13:0];
+        2'd1:    sticky = |component[i][14:0];
+        2'd2:    sticky = |component[i][15:0];
+        default: sticky = |component[i][16:0];
+      endcase
+    end
+
+    // Round half to even. The sum rounds half up, and bit 0 is cleared on an
+    // exact tie with an even quotient, which equals an increment of
+    // half & (lsb | sticky) but keeps the sticky OR off the carry chain.
+    assign sum = TW'($signed(truncated[TW-1:1])) + TW'(truncated[0]);
+    assign rounded = {sum[TW-1:1], sum[0] & (truncated[1] | sticky)};
 
     // Saturate
     assign overflow[i] = (rounded[TW-1:15] != {(TW - 15){rounded[15]}});
