deliberate test bug: the round bit is taken from bit shift of the sum rather
than bit shift-1, so a sum rounds up when its next kept bit is set.

--- a/rtl/cva_tile_requant.sv
+++ b/rtl/cva_tile_requant.sv
@@ -74,7 +74,7 @@
       shifted = 7'(value[22:0] >> shift);
 
       // Round bit is bit shift-1 of the sum, 0 at shift 0 and from shift 24 on
-      halves = {value[22:0], 1'b0} >> shift;
+      halves = {1'b0, value[22:0]} >> shift;
       round = halves[0];
 
       // A shifted 127 that rounds up saturates, and its wrapped increment goes unused
