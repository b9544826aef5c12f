--- a/rtl/bank_address.sv
+++ b/rtl/bank_address.sv
@@ -50,6 +50,17 @@
   logic   stage_clock;
   place_t place_a;
   place_t place_b;
+  place_t incoming_a;
+  place_t incoming_b;
+  logic   seam_a;
+  logic   seam_b;
+  logic   seam_crossing;
+
+  // neighbour beyond bin 0 or 31, either map
+  assign incoming_a = list_a[PLACE_W-1:0];
+  assign incoming_b = list_b[PLACE_W-1:0];
+  assign seam_a = incoming_a.doppler_bin == {5{!incoming_a.doppler_offset[4]}};
+  assign seam_b = incoming_b.doppler_bin == {5{!incoming_b.doppler_offset[4]}};
 
   clock_gate u_gate (
     .clk      (clk),
@@ -63,19 +74,24 @@
       pass <= '0;
       place_a <= '0;
       place_b <= '0;
+      seam_crossing <= 1'b0;
     end else begin
       pass <= list_pass;
       place_a <= list_a[PLACE_W-1:0];
       place_b <= list_b[PLACE_W-1:0];
+      seam_crossing <= seam_a | seam_b;
     end
   end
 
   // cell and neighbour locations
-  // A neighbour beyond bin 0 or 31 is replaced by the edge cell itself.
+  // The neighbour wraps to the opposite Doppler edge. The registered seam flag lifts the
+  // edge clamp of the base revision, so the change stays a small addition on the SRAM inputs
+  // of the two edge banks.
   for (genvar m = 0; m < 2; m++) begin : g_map
     place_t                      peak;
     logic [4:0]                  bin;
     logic [4:0]                  neighbour;
+    logic                        wrap;
     logic                        upward;
     logic [4:0]                  offset;
     logic [3:0]                  read;
@@ -89,18 +105,24 @@
 
     always_comb begin
       if (upward) begin
-        neighbour = (bin == 5'd31) ? bin : bin + 5'd1;
+        neighbour = (bin == 5'd31 && !seam_crossing) ? bin : bin + 5'd1;
       end else begin
-        neighbour = (bin == 5'd0) ? bin : bin - 5'd1;
+        neighbour = (bin == 5'd0 && !seam_crossing) ? bin : bin - 5'd1;
       end
     end
+    assign wrap = seam_crossing && bin == {5{upward}};
 
     for (genvar b = 0; b < 4; b++) begin : g_bank
       logic cell_here;
+      logic neighbour_here;
 
       assign cell_here = bin[2:1] == 2'(b);
-      assign read[b] = valid & !stall & (cell_here | (neighbour[2:1] == 2'(b)));
-      assign addr[b] = cell_here ? {peak.range_bin, bin[4:3]} : {peak.range_bin, neighbour[4:3]};
+      assign neighbour_here = neighbour[2:1] == 2'(b);
+      assign read[b] = valid & !stall & (cell_here | neighbour_here);
+      // A bank outside a wrapped read keeps the word of the clamped neighbour, the cell's own,
+      // as in the base revision.
+      assign addr[b] = (cell_here || (wrap && !neighbour_here)) ? {peak.range_bin, bin[4:3]}
+                                                                : {peak.range_bin, neighbour[4:3]};
     end
 
     assign select.cell_bank = bin[2:1];
