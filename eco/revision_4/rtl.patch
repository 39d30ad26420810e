diff -ruN a/rtl/top_control_registers.sv b/rtl/top_control_registers.sv
--- a/rtl/top_control_registers.sv
+++ b/rtl/top_control_registers.sv
@@ -20,7 +20,7 @@
   output logic [31:0] read_data
 );
 
-  localparam logic [7:0] REVISION = 8'd3;
+  localparam logic [7:0] REVISION = 8'd4;
 
   logic [7:0]  revision;
   logic [31:0] identity_word;
