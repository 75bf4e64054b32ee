deliberate test bug: the revision change of the identifier clears bit 0 but
does not set bit 1, so ID reads 0x43564130 ("CVA0").

--- a/rtl/cva_ahb_slave.sv
+++ b/rtl/cva_ahb_slave.sv
@@ -30,7 +30,7 @@
   input  logic        core_reset_status
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4356_4132;
+  localparam logic [31:0] ID_VALUE = 32'h4356_4130;
 
   typedef enum logic [2:0] {
     FREE,
