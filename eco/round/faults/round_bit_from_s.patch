deliberate test bug: the round bit is taken from bit shift of the sum rather
than bit shift-1, so a sum rounds up when its next kept bit is set.

--- a/rtl/cva_tile_requant.sv
+++ b/rtl/cva_tile_requant.sv
@@ -83,7 +83,7 @@
       for (int l = 0; l < LANES; l++) begin
         shift[l] <= start_shift;
       end
-      round_mask <= round_position[23:1];
+      round_mask <= round_position[22:0];
       saturate_mask <= 23'({64{1'b1}} << threshold);
     end
   end
