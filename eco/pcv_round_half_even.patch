--- a/rtl/pcv_bfly.sv
+++ b/rtl/pcv_bfly.sv
@@ -378,8 +378,26 @@
     end
   end
 
+  // Half to even. The step of the butterfly is known here, so the bit that
+  // the rounding stage reads as the half bit, 14 + step, is replaced by the
+  // half-to-even increment half & (lsb | sticky) before it is registered.
+  // The rounding stage adds that bit as it adds the half bit in the base
+  // revision, and so rounds half to even. The sticky bit reads bits 13:0,
+  // which are not registered.
+  function automatic logic [3:0] half_even(input logic [XW-1:0] x, input logic [1:0] step);
+    logic [3:0] bits;
+    bits = x[17:14];
+    case (step)
+      2'd0:    bits[0] = x[14] & (x[15] | (|x[13:0]));
+      2'd1:    bits[1] = x[15] & (x[16] | (|x[14:0]));
+      2'd2:    bits[2] = x[16] & (x[17] | (|x[15:0]));
+      default: bits[3] = x[17] & (x[18] | (|x[16:0]));
+    endcase
+    return bits;
+  endfunction
+
   // Stage 4 registers
-  // Bits 13:0 lie below the half bit of every step, so half-up rounding
+  // Bits 13:0 lie below the half bit of every step, so the rounding stage
   // never reads them and they are not registered.
   logic [1:0][XW-1:14] x0_s4;
   logic [1:0][XW-1:14] x1_s4;
@@ -396,10 +414,10 @@
   );
 
   always_ff @(posedge stage4_clk) begin
-    x0_s4[0] <= x0[0][XW-1:14];
-    x0_s4[1] <= x0[1][XW-1:14];
-    x1_s4[0] <= x1[0][XW-1:14];
-    x1_s4[1] <= x1[1][XW-1:14];
+    x0_s4[0] <= {x0[0][XW-1:18], half_even(x0[0], step_s3)};
+    x0_s4[1] <= {x0[1][XW-1:18], half_even(x0[1], step_s3)};
+    x1_s4[0] <= {x1[0][XW-1:18], half_even(x1[0], step_s3)};
+    x1_s4[1] <= {x1[1][XW-1:18], half_even(x1[1], step_s3)};
     x1_enable_s4 <= x1_enable_s3;
     step_s4 <= step_s3;
     tag_s4 <= tag_s3;
