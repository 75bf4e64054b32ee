deliberate test bug: the round bit is dropped at shift 21, the highest shift
at which a sum can reach a half, so there the requantizer truncates.

--- a/rtl/cva_tile_requant.sv
+++ b/rtl/cva_tile_requant.sv
@@ -75,7 +75,7 @@
 
       // Round bit is bit shift-1 of the sum, 0 at shift 0 and from shift 24 on
       halves = {value[22:0], 1'b0} >> shift;
-      round = halves[0];
+      round = halves[0] & (shift != 5'd21);
 
       // A shifted 127 that rounds up saturates, and its wrapped increment goes unused
       negative_next[v] = value[ACC_W-1];
