--- a/rtl/config_sync.sv
+++ b/rtl/config_sync.sv
@@ -59,6 +59,7 @@ module config_sync
   logic      copy;
   logic      pending_clock;
   settings_t pending;
+  logic      copied;
 
   assign copy = req_sync & !ack & ring_running;
 
@@ -67,11 +68,13 @@ module config_sync
       ack <= 1'b0;
       wants_load <= 1'b1;
       loaded <= 1'b0;
+      copied <= 1'b0;
     end else begin
       if (copy) begin
         ack <= 1'b1;
         wants_load <= 1'b0;
         loaded <= 1'b1;
+        copied <= !copied;
       end else if (!req_sync) begin
         ack <= 1'b0;
       end
@@ -141,7 +144,7 @@ module config_sync
 
   assign frame_count = frames[1:0];
 
-  assign status_live = {loaded, dropped, overflow, errors, frames};
+  assign status_live = {copied, loaded, dropped, overflow, errors, frames};
 
   // status snapshot handshake
   logic hold_clock;
--- a/rtl/rdp.sv
+++ b/rtl/rdp.sv
@@ -79,6 +79,7 @@ module rdp
     .clk         (clk_ring),
     .rst_n       (rst_ring),
     .scan_en     (scan_en),
+    .scan_mode   (scan_mode),
     .ring_in     (ring_in),
     .ring_out    (ring_out),
     .ring_shift  (ring_shift),
--- a/rtl/rdp_pkg.sv
+++ b/rtl/rdp_pkg.sv
@@ -73,6 +73,7 @@ package rdp_pkg;
 
   // status snapshot, core to ring
   typedef struct packed {
+    logic        copied;
     logic        loaded;
     logic        dropped;
     logic        overflow;
--- a/rtl/ring_segment.sv
+++ b/rtl/ring_segment.sv
@@ -4,6 +4,7 @@ module ring_segment
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        scan_mode,
 
   input  logic        ring_in,
   output logic        ring_out,
@@ -91,7 +92,8 @@ module ring_segment
   assign do_shift = shift_q & !capture_q;
   assign do_update = update_q & !shift_q & !capture_q;
   assign accept = do_update & core_running & !busy;
-  assign status = {2'b00, !core_running, busy, refused, status_copy};
+  assign status = {1'b0, status_copy.copied, !core_running, busy, refused, status_copy.loaded, status_copy.dropped,
+                   status_copy.overflow, status_copy.errors, status_copy.frames};
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -115,7 +117,20 @@ module ring_segment
   assign ring_out = shifter[0];
 
   // staging registers
+  // The staged settings keep their value for two to three edges after the ring's reset
+  // asserts, while req falls at once. A copy that the core still makes reads the whole word.
   logic staged_clock;
+  logic delayed_rst_n;
+  logic staged_rst_n;
+
+  sync_2ff u_staged_reset (
+    .clk  (clk),
+    .rst_n(1'b1),
+    .d    (rst_n),
+    .q    (delayed_rst_n)
+  );
+
+  assign staged_rst_n = rst_n | (delayed_rst_n & !scan_mode);
 
   clock_gate u_staged_gate (
     .clk      (clk),
@@ -124,8 +139,8 @@ module ring_segment
     .gated_clk(staged_clock)
   );
 
-  always_ff @(posedge staged_clock or negedge rst_n) begin
-    if (!rst_n) begin
+  always_ff @(posedge staged_clock or negedge staged_rst_n) begin
+    if (!staged_rst_n) begin
       staged <= SETTINGS_RESET;
     end else begin
       staged <= shifter[63:0];
