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
