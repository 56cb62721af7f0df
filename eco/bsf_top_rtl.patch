diff -ruN a/rtl/bsf_clock_reset.v b/rtl/bsf_clock_reset.v
--- a/rtl/bsf_clock_reset.v
+++ b/rtl/bsf_clock_reset.v
@@ -22,6 +22,7 @@
   output       rst_core_sync_n,
   output reg   rst_core_cfg_n,
   output       rst_cfg_sync_n,
+  output       cfg_started,
   output [7:0] rst_link_sync_n,
   output [7:0] lane_gate_enable
 );
@@ -102,7 +103,23 @@
   bsf_sync u_link_sync7 (.clk (clk_core_free), .d (rst_tx_n[7]), .q (rst_link_raw_n[7]));
 
   assign rst_core_sync_n = rst_core_raw_n | scan_mode;
-  assign rst_cfg_sync_n = rst_cfg_raw_n | scan_mode;
+  // The configuration side holds no known state while its clock is stopped,
+  // its reset synchronizer included. So it is held in reset for the first two
+  // edges of clk_cfg after the divider starts, the synchronizer's depth, and
+  // its requests count from the edge after that. cfg_start changes only where
+  // clk_cfg falls, as rst_core_cfg_n does.
+  reg [1:0] cfg_start;
+
+  always @(posedge clk_core_free) begin
+    if (!rst_clk_sync_n)
+      cfg_start <= 2'b00;
+    else if (cfg_phase)
+      cfg_start <= {cfg_start[0], 1'b1};
+  end
+
+  assign cfg_started = cfg_start[1];
+
+  assign rst_cfg_sync_n = (rst_cfg_raw_n & cfg_started) | scan_mode;
   assign rst_link_sync_n = rst_link_raw_n | {8{scan_mode}};
 
   // core signals read on clk_cfg change only where clk_cfg falls, because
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
@@ -46,6 +47,17 @@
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
@@ -59,7 +71,7 @@
     end
   end
 
-  always @(posedge clk) begin
+  always @(posedge clk_capture) begin
     if (beat_load) begin
       beat_data <= skid_valid ? skid_data : in_data;
       beat_last <= skid_valid ? skid_last : in_last;
@@ -68,7 +80,7 @@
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
@@ -98,6 +98,7 @@
   wire       rst_core_sync_n;
   wire       rst_core_cfg_n;
   wire       rst_cfg_sync_n;
+  wire       cfg_started;
   wire [7:0] rst_link_sync_n;
   wire [7:0] lane_gate_enable;
   wire [7:0] lane_activity;
@@ -129,6 +130,7 @@
     .rst_core_sync_n  (rst_core_sync_n),
     .rst_core_cfg_n   (rst_core_cfg_n),
     .rst_cfg_sync_n   (rst_cfg_sync_n),
+    .cfg_started      (cfg_started),
     .rst_link_sync_n  (rst_link_sync_n),
     .lane_gate_enable (lane_gate_enable)
   );
@@ -156,6 +158,7 @@
   bsf_ingress u_ingress (
     .clk            (clk_ingress),
     .rst_n          (rst_core_sync_n),
+    .test_enable    (scan_mode),
     .in_valid       (in_valid),
     .in_ready       (in_ready),
     .in_data        (in_data),
@@ -237,6 +240,9 @@
     .cal_write_strobe  (cal_write_strobe)
   );
 
+  // the slave's request as the register block takes it: none until the configuration side has started
+  wire request_started = request & cfg_started;
+
   assign calw_activity = cal_write_valid;
 
   // registers
@@ -255,7 +261,7 @@
     .clk               (clk_core_free),
     .rst_n             (rst_core_sync_n),
     .cfg_phase         (cfg_phase),
-    .request           (request),
+    .request           (request_started),
     .request_write     (request_write),
     .request_cal       (request_cal),
     .request_address   (request_address),
