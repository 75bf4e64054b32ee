deliberate test bug: a shifted 127 with the round bit set no longer
saturates, so the 7-bit increment wraps and such a sum gives 0 instead of 127.

--- a/rtl/cva_tile_requant.sv
+++ b/rtl/cva_tile_requant.sv
@@ -79,7 +79,7 @@
 
       // A shifted 127 that rounds up saturates, and its wrapped increment goes unused
       negative_next[v] = value[ACC_W-1];
-      saturate_next[v] = |(value[22:0] & saturate_mask) | (&shifted & round);
+      saturate_next[v] = |(value[22:0] & saturate_mask);
       low_next[v] = shifted + 7'(round);
     end
   end
