deliberate test bug: the round bit is set at shift 0, so every positive
sum below 127 comes out one too high.

--- a/rtl/cva_tile_requant.sv
+++ b/rtl/cva_tile_requant.sv
@@ -97,7 +97,7 @@
       value = accumulators[ACC_W*v +: ACC_W];
       positive = ~value[ACC_W-1];
       shifted_next[v] = positive ? 7'(value[22:0] >> shift[v/CHANNELS]) : 7'd0;
-      round_next[v] = positive & |(value[22:0] & round_mask);
+      round_next[v] = positive & (|(value[22:0] & round_mask) | (shift[v/CHANNELS] == '0));
       over_next[v] = positive & |(value[22:0] & saturate_mask);
     end
   end
