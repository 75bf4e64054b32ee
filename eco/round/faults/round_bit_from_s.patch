deliberate test bug: the round bit is taken from bit shift of the sum rather
than bit shift-1, so a sum rounds up when its next kept bit is set.

--- a/rtl/cva_tile_requant.sv
+++ b/rtl/cva_tile_requant.sv
@@ -81,7 +81,7 @@
   always_ff @(posedge clk) begin
     if (start) begin
       shift <= start_shift;
-      round_mask <= round_position[23:1];
+      round_mask <= round_position[22:0];
       saturate_mask <= 23'({64{1'b1}} << threshold);
     end
   end
