--- a/tb/pcv_tb_pkg.sv
+++ b/tb/pcv_tb_pkg.sv
@@ -137,6 +137,20 @@
     return (value + (64'sd1 <<< (shift - 1))) >>> shift;
   endfunction
 
+  // ECO revision: butterfly outputs round half to even
+  function automatic longint rhe(input longint value, input int shift);
+    longint floor_value;
+    longint remainder;
+    longint half;
+    floor_value = value >>> shift;
+    remainder = value - (floor_value <<< shift);
+    half = 64'sd1 <<< (shift - 1);
+    if (remainder > half || (remainder == half && floor_value[0])) begin
+      floor_value = floor_value + 1;
+    end
+    return floor_value;
+  endfunction
+
   function automatic longint rdiv(input longint x, input longint y);
     longint quotient;
     quotient = (2 * ((x < 0) ? -x : x) + y) / (2 * y);
@@ -244,8 +258,8 @@
                                      output longint r0, output longint r1);
     longint wide0;
     longint wide1;
-    wide0 = rhu(x0, 15 + step);
-    wide1 = rhu(x1, 15 + step);
+    wide0 = rhe(x0, 15 + step);
+    wide1 = rhe(x1, 15 + step);
     r0 = sat16(wide0);
     r1 = sat16(wide1);
     if (r0 != wide0 || r1 != wide1) begin
--- a/tests/unit/bfly_tb.sv
+++ b/tests/unit/bfly_tb.sv
@@ -4,9 +4,9 @@
 
 module bfly_tb;
 
-  localparam int TAG_W     = 13;
+  localparam int TAG_W     = 14;
   localparam int VW        = 196;
-  localparam int MAX_LINES = 8192;
+  localparam int MAX_LINES = 16384;
   localparam int LATENCY   = 5;
 
   logic clk = 1'b0;
@@ -72,6 +72,7 @@
   int            saturated = 0;
   int            dropped = 0;
   int            pending[$];
+  string         mode_names [3] = '{"forward", "inverse", "multiply"};
 
   function automatic bit is_end(logic [VW-1:0] line);
     return $isunknown(line) || line[VW-1:VW-4] == 4'hf;
@@ -85,6 +86,84 @@
   endtask
 
   // ==========================================================================
+  // Rounding classes
+  // ==========================================================================
+
+  // A tie is an exact half of the step. A sticky case has the half bit and,
+  // beyond it, only bits below bit 14, which reach the rounding stage through
+  // the sticky bit alone.
+  int ties [3][4];
+  int even_ties [3][4];
+  int sticky_cases [3][4];
+
+  function automatic longint word_part(logic [15:0] bits);
+    return longint'($signed(bits));
+  endfunction
+
+  function automatic void count_classes(logic [VW-1:0] line);
+    int     mode;
+    int     step;
+    int     parts;
+    longint a_re;
+    longint a_im;
+    longint b_re;
+    longint b_im;
+    longint w_re;
+    longint w_im;
+    longint p_re;
+    longint p_im;
+    longint wide [4];
+    longint rest;
+    longint half;
+
+    mode = (line[193:192] > 2'd2) ? 2 : int'(line[193:192]);
+    step = int'(line[189:188]);
+    a_re = word_part(line[163:148]);
+    a_im = word_part(line[179:164]);
+    b_re = word_part(line[131:116]);
+    b_im = word_part(line[147:132]);
+    w_re = word_part(line[99:84]);
+    w_im = line[180] ? -word_part(line[115:100]) : word_part(line[115:100]);
+
+    // Wide values of the block arithmetic
+    parts = 4;
+    case (mode)
+      0: begin
+        wide[0] = (a_re + b_re) <<< 15;
+        wide[1] = (a_im + b_im) <<< 15;
+        wide[2] = (a_re - b_re) * w_re - (a_im - b_im) * w_im;
+        wide[3] = (a_re - b_re) * w_im + (a_im - b_im) * w_re;
+      end
+      1: begin
+        p_re = b_re * w_re - b_im * w_im;
+        p_im = b_re * w_im + b_im * w_re;
+        wide[0] = (a_re <<< 15) + p_re;
+        wide[1] = (a_im <<< 15) + p_im;
+        wide[2] = (a_re <<< 15) - p_re;
+        wide[3] = (a_im <<< 15) - p_im;
+      end
+      default: begin
+        p_re = a_re * w_re - a_im * w_im;
+        p_im = a_re * w_im + a_im * w_re;
+        wide[0] = line[184] ? -p_re : p_re;
+        wide[1] = line[184] ? -p_im : p_im;
+        parts = 2;
+      end
+    endcase
+
+    half = 64'sd1 <<< (14 + step);
+    for (int i = 0; i < parts; i++) begin
+      rest = wide[i] & ((half <<< 1) - 1);
+      if (rest == half) begin
+        ties[mode][step]++;
+        even_ties[mode][step] += int'(!wide[i][15 + step]);
+      end else if (rest > half && rest < half + 16384) begin
+        sticky_cases[mode][step]++;
+      end
+    end
+  endfunction
+
+  // ==========================================================================
   // Checker
   // ==========================================================================
 
@@ -128,6 +207,7 @@
         end
         checked++;
         saturated += int'(sat);
+        count_classes(line);
       end
     end
   end
@@ -228,6 +308,20 @@
     end
     $display("bfly_tb: %0d checked, %0d dropped by the reset, %0d saturated, %0d errors",
              checked, dropped, saturated, errors);
+
+    // Every pass and step must have met ties of both parities and sticky cases
+    for (int mode = 0; mode < 3; mode++) begin
+      for (int step = 0; step < 4; step++) begin
+        $display("bfly_tb: %-8s step %0d: %0d ties checked (%0d even), %0d sticky cases",
+                 mode_names[mode], step, ties[mode][step], even_ties[mode][step], sticky_cases[mode][step]);
+        if (even_ties[mode][step] == 0 || ties[mode][step] == even_ties[mode][step]
+            || sticky_cases[mode][step] == 0) begin
+          $display("MISMATCH no tie of each parity or no sticky case in %s step %0d", mode_names[mode], step);
+          errors++;
+        end
+      end
+    end
+
     if (errors != 0 || dropped == 0 || checked + dropped != count) begin
       $display("BENCH FAIL");
       $fatal(1, "bfly_tb failed");
