diff -ruN a/tb/bsf_tb.sv b/tb/bsf_tb.sv
--- a/tb/bsf_tb.sv
+++ b/tb/bsf_tb.sv
@@ -275,6 +275,7 @@
   `include "bsf_tb_scoreboard.svh"
   `include "bsf_tb_steps.svh"
   `include "bsf_tb_gaps.svh"
+  `include "bsf_tb_randstart.svh"
   `include "bsf_tb_tests.svh"
 
   // input defaults
diff -ruN a/tb/bsf_tb_randstart.svh b/tb/bsf_tb_randstart.svh
--- a/tb/bsf_tb_randstart.svh
+++ b/tb/bsf_tb_randstart.svh
@@ -0,0 +1,145 @@
+  // start watch
+  bit start_watch;
+  longint start_edge;
+  logic [31:0] start_rdata;
+
+  initial begin
+    start_watch = 1'b0;
+    start_edge = 0;
+  end
+
+  // The configuration reset is released ahead of the first clk_core edge, so that the clk_cfg edges
+  // that a drawn start can give before the divider's reset takes hold shift no reset in. rdata has no
+  // reset, so ahead of that edge it shows whether the start was drawn.
+  initial
+    if ($test$plusargs("test=randstart")) begin
+      #0.01;
+      start_rdata = axi_rdata;
+      rst_cfg_n = 1'b1;
+    end
+
+  // no response without an access once the divider's first two edges have reset the configuration side
+  always @(negedge clk_cfg_out) begin
+    #0.2;
+    if (start_watch && cfg_cycle - start_edge >= 2 && requests_made == requests_served
+        && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)) begin
+      fail($sformatf("response with no access running, %0d clk_cfg edges after the divider's release: bvalid %b rvalid %b",
+                     cfg_cycle - start_edge, axi_bvalid, axi_rvalid));
+      start_watch = 1'b0;
+    end
+  end
+
+  // power-on with the configuration reset released first, then the resets run and a divider restart
+  task automatic test_randstart();
+    logic [7:0] lanes;
+    logic [31:0] tiles;
+    int waited;
+    int errors_before;
+
+    deadline_ns = 300000;
+    lanes = 8'h0F;
+
+    phase = "power-on";
+    $display("start: rdata %h", start_rdata);
+    if ($test$plusargs("random_start") && $isunknown(start_rdata))
+      fail("rdata unknown at the start, so no start state was drawn");
+
+    // core and links, then the divider
+    wait_core(72);
+    rst_core_n = 1'b1;
+    for (int lane = 0; lane < 8; lane++)
+      link_reset_request[lane] = 1'b0;
+    wait_core(24);
+    start_edge = cfg_cycle;
+    start_watch = 1'b1;
+    @(negedge clk_core);
+    rst_clk_n = 1'b1;
+
+    waited = 0;
+    while (in_ready !== 1'b1 || !links_up()) begin
+      wait_core(1);
+      waited++;
+      if (waited > 64) begin
+        fail($sformatf("in_ready %b after the resets ended", in_ready));
+        break;
+      end
+    end
+    for (int lane = 0; lane < 8; lane++)
+      lane_resync[lane] = 1'b0;
+    wait_core(16);
+
+    // A configuration side left out of reset answers with a stale response or none, or writes a
+    // register, so every register is read before the first write. After a failed first read the
+    // others would only time out.
+    phase = "first accesses";
+    errors_before = errors;
+    check_reg(REG_ID, ID_VALUE);
+    if (errors == errors_before) begin
+      check_reg(REG_CTRL, 0);
+      check_reg(REG_FORMAT, 0);
+      check_reg(REG_STATUS, 0);
+      check_reg(REG_TILES, 0);
+      check_reg(REG_MALFORMED, 0);
+      for (int lane = 0; lane < 8; lane++) begin
+        check_reg(REG_CARRY_DROP + 16'(4 * lane), 0);
+        check_reg(REG_LINK_DROP + 16'(4 * lane), 0);
+      end
+    end
+    wait_core(64);
+    start_watch = 1'b0;
+
+    test_resets();
+
+    // a read held across a divider reset waits out the first two clk_cfg edges, which reset the slave
+    phase = "divider restart";
+    deadline_ns = $realtime + 100000;
+    reg_read(REG_TILES, tiles);
+    @(negedge clk_core);
+    rst_clk_n = 1'b0;
+    wait_core(30);
+    axi_arvalid = 1'b1;
+    axi_araddr = REG_CTRL;
+    axi_rready = 1'b1;
+    start_edge = cfg_cycle;
+    @(negedge clk_core);
+    rst_clk_n = 1'b1;
+    if (axi_arready === 1'b1)
+      fail("read taken on clk_cfg edge 1 after the divider's release");
+    cfg_drive_point();
+    begin
+      bit ar_fire;
+      bit r_fire;
+      waited = 0;
+      forever begin
+        #0.1;
+        ar_fire = axi_arvalid && axi_arready === 1'b1;
+        r_fire = axi_rready && axi_rvalid === 1'b1;
+        if (ar_fire && cfg_cycle - start_edge < 2)
+          fail($sformatf("read taken on clk_cfg edge %0d after the divider's release", cfg_cycle - start_edge + 1));
+        if (r_fire && (axi_rresp !== OKAY || axi_rdata !== 32'(lanes)))
+          fail($sformatf("read across the divider reset: response %0d, %h", axi_rresp, axi_rdata));
+        cfg_drive_point();
+        if (ar_fire)
+          axi_arvalid = 1'b0;
+        if (r_fire) begin
+          axi_rready = 1'b0;
+          break;
+        end
+        waited++;
+        if (waited > 40) begin
+          fail("read held across the divider reset not served after it");
+          axi_idle();
+          break;
+        end
+      end
+    end
+
+    // traffic after the restart
+    phase = "after divider restart";
+    check_reg(REG_STATUS, 0);
+    play_tiles(0, 3, lanes, 0);
+    wait_beats(100000);
+    wait_idle(100000);
+    check_reg(REG_TILES, tiles + 4);
+    check_reg(REG_CTRL, 32'(lanes));
+  endtask
diff -ruN a/tb/bsf_tb_tests.svh b/tb/bsf_tb_tests.svh
--- a/tb/bsf_tb_tests.svh
+++ b/tb/bsf_tb_tests.svh
@@ -1,7 +1,8 @@
   // each test has its own process, which keeps the compiled bench small
   bit test_started = 1'b0;
-  string test_names [14] = '{"workload", "idle", "resets", "calib", "deadbeams", "saturate", "malformed",
-                             "onepass", "eightpass", "starve", "linkreset", "gates", "xcheck", "gaps"};
+  string test_names [15] = '{"workload", "idle", "resets", "calib", "deadbeams", "saturate", "malformed",
+                             "onepass", "eightpass", "starve", "linkreset", "gates", "xcheck", "gaps",
+                             "randstart"};
 
   initial begin
     bit known;
@@ -131,6 +132,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "randstart") begin
+      test_randstart();
+      finish_run();
+    end
+  end
 
   // sustained workload
   task automatic test_workload();
