deliberate test bug: the bit shifted in below the sum is 1, so at shift 0
the round bit is set and every positive sum below 127 comes out one too high.

--- a/rtl/cva_tile_requant.sv
+++ b/rtl/cva_tile_requant.sv
@@ -74,7 +74,7 @@
       shifted = 7'(value[22:0] >> shift);
 
       // Round bit is bit shift-1 of the sum, 0 at shift 0 and from shift 24 on
-      halves = {value[22:0], 1'b0} >> shift;
+      halves = {value[22:0], 1'b1} >> shift;
       round = halves[0];
 
       // A shifted 127 that rounds up saturates, and its wrapped increment goes unused
