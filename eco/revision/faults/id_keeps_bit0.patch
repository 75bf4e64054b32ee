deliberate test bug: the revision change of the identifier sets bit 1 but
keeps bit 0, so ID reads 0x43564133 ("CVA3").

--- a/rtl/cva_ahb_slave.sv
+++ b/rtl/cva_ahb_slave.sv
@@ -30,7 +30,7 @@
   input  logic        core_reset_status
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4356_4132;
+  localparam logic [31:0] ID_VALUE = 32'h4356_4133;
 
   typedef enum logic [2:0] {
     FREE,
