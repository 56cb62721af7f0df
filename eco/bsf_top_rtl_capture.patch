diff -ruN a/rtl/bsf_axi_slave.v b/rtl/bsf_axi_slave.v
--- a/rtl/bsf_axi_slave.v
+++ b/rtl/bsf_axi_slave.v
@@ -55,7 +55,7 @@
 
   // address decode
   wire [4:0] register = request_address[6:2];
-  wire       register_hit = request_address[15:7] == 9'd0 && (register <= 5'd5 || (register >= 5'd8 && register <= 5'd23));
+  wire       register_hit = request_address[15:7] == 9'd0 && (register <= 5'd6 || (register >= 5'd8 && register <= 5'd23));
   wire       cal_hit = request_address[15:14] == 2'b10;
   wire [2:0] lane = request_address[13:11];
 
diff -ruN a/rtl/bsf_regs.v b/rtl/bsf_regs.v
--- a/rtl/bsf_regs.v
+++ b/rtl/bsf_regs.v
@@ -19,6 +19,7 @@
   output reg [7:0]  lane_cfg_enable,
   output reg [7:0]  lane_cfg_change,
   output reg [7:0]  lane_idle,
+  output reg        capture_free,
 
   input      [7:0]  lane_busy,
   input      [7:0]  tile_pending,
@@ -102,6 +103,14 @@
   reg        tile_started_q;
   reg        tile_malformed_q;
 
+  // CLOCK_CTRL holds the ingress capture gate open
+  always @(posedge clk) begin
+    if (!rst_n)
+      capture_free <= 1'b0;
+    else if (register_write && register == 5'd6 && request_strobe[0])
+      capture_free <= request_data[0];
+  end
+
   // lane status is counted one cycle late, and only where the lane's gate
   // fired on the edge that produced it, so a held output is never counted twice.
   always @(posedge clk) begin
@@ -167,6 +176,7 @@
       5'd3:    register_value = {15'd0, ingress_holds, tile_pending, lane_busy};
       5'd4:    register_value = tiles;
       5'd5:    register_value = malformed;
+      5'd6:    register_value = {31'd0, capture_free};
       default: register_value = 32'd0;
     endcase
     if (register[4:3] == 2'b01)
diff -ruN a/rtl/bsf_top.v b/rtl/bsf_top.v
--- a/rtl/bsf_top.v
+++ b/rtl/bsf_top.v
@@ -155,10 +155,14 @@
   wire         tile_started;
   wire         tile_malformed;
 
+  // the capture gate passes every edge in shift and while software holds it open
+  wire capture_free;
+  wire capture_test_enable = scan_mode | capture_free;
+
   bsf_ingress u_ingress (
     .clk            (clk_ingress),
     .rst_n          (rst_core_sync_n),
-    .test_enable    (scan_mode),
+    .test_enable    (capture_test_enable),
     .in_valid       (in_valid),
     .in_ready       (in_ready),
     .in_data        (in_data),
@@ -282,6 +286,7 @@
     .tile_started      (tile_started),
     .tile_malformed    (tile_malformed),
     .lane_gate_enable  (lane_gate_enable),
+    .capture_free      (capture_free),
     .stat_carry_drop   (stat_carry_drop),
     .stat_link_drop    (stat_link_drop),
     .readback_request  (readback_request),
