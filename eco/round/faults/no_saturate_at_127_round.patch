deliberate test bug: a shifted 127 with the round bit set no longer
saturates, so the 7-bit increment wraps and such a sum gives 0 instead of 127.

--- a/rtl/cva_tile_requant.sv
+++ b/rtl/cva_tile_requant.sv
@@ -116,7 +116,7 @@
   // wrapped increment goes unused.
   always_comb begin
     for (int v = 0; v < VALUES; v++) begin
-      if (over[v] | (&shifted[v] & round[v])) begin
+      if (over[v]) begin
         result_data[8*v +: 8] = 8'd127;
       end else begin
         result_data[8*v +: 8] = {1'b0, shifted[v] + 7'(round[v])};
