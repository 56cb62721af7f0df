diff -ruN a/rtl/bsf_ingress.v b/rtl/bsf_ingress.v
--- a/rtl/bsf_ingress.v
+++ b/rtl/bsf_ingress.v
@@ -1,6 +1,7 @@
 module bsf_ingress (
   input          clk,
   input          rst_n,
+  input          test_enable,
 
   input          in_valid,
   output reg     in_ready,
@@ -48,6 +49,17 @@
   wire beat_load = !beat_valid || take;
   wire skid_valid_next = beat_load ? 1'b0 : (skid_valid || accept);
 
+  // capture clock, stopped while no beat is offered and none is held
+  wire capture_enable = in_valid || beat_valid || skid_valid;
+  wire clk_capture;
+
+  bsf_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (capture_enable),
+    .test_enable (test_enable),
+    .gclk        (clk_capture)
+  );
+
   always @(posedge clk) begin
     if (!rst_n) begin
       beat_valid <= 1'b0;
@@ -61,7 +73,7 @@
     end
   end
 
-  always @(posedge clk) begin
+  always @(posedge clk_capture) begin
     if (beat_load) begin
       beat_data <= skid_valid ? skid_data : in_data;
       beat_last <= skid_valid ? skid_last : in_last;
@@ -71,7 +83,7 @@
     end
   end
 
-  always @(posedge clk) begin
+  always @(posedge clk_capture) begin
     if (in_ready) begin
       skid_data <= in_data;
       skid_last <= in_last;
diff -ruN a/rtl/bsf_top.v b/rtl/bsf_top.v
--- a/rtl/bsf_top.v
+++ b/rtl/bsf_top.v
@@ -155,9 +155,13 @@
   wire         tile_started;
   wire         tile_malformed;
 
+  // the capture gate passes every edge in shift and while software holds it open
+  wire capture_test_enable = scan_mode | capture_free;
+
   bsf_ingress u_ingress (
     .clk            (clk_ingress),
     .rst_n          (rst_core_sync_n),
+    .test_enable    (capture_test_enable),
     .in_valid       (in_valid),
     .in_ready       (in_ready),
     .in_data        (in_data),
