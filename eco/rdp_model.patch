--- a/tb/rdp_model.sv
+++ b/tb/rdp_model.sv
@@ -6,7 +6,7 @@
   import rdp_pkg::PASSES;
 
   // the base revision reuses the edge cell, the ECO revision wraps to the opposite edge
-  localparam bit DOPPLER_WRAP = 1'b0;
+  localparam bit DOPPLER_WRAP = 1'b1;
 
   localparam int RANGES = 128;
   localparam int DOPPLERS = 32;
