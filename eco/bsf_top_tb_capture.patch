diff -ruN a/tb/bsf_tb.sv b/tb/bsf_tb.sv
--- a/tb/bsf_tb.sv
+++ b/tb/bsf_tb.sv
@@ -13,6 +13,7 @@
   localparam logic [15:0] REG_STATUS = 16'h000C;
   localparam logic [15:0] REG_TILES = 16'h0010;
   localparam logic [15:0] REG_MALFORMED = 16'h0014;
+  localparam logic [15:0] REG_CLOCK_CTRL = 16'h0018;
   localparam logic [15:0] REG_CARRY_DROP = 16'h0020;
   localparam logic [15:0] REG_LINK_DROP = 16'h0040;
   localparam logic [15:0] CAL_BASE = 16'h8000;
@@ -165,6 +166,13 @@
   int errors = 0;
   real deadline_ns;
 
+  // CAPTURE_FREE as the testbench expects it once settled, and the idle spells,
+  // for the capture gate monitor
+  bit capture_free_start;
+  bit capture_free_expected = 1'b0;
+  bit capture_free_settled = 1'b0;
+  bit ingress_quiet = 1'b0;
+
   task automatic fail(input string message);
     $display("ERROR %0.3f ns [%s/%s] %s", $realtime, test_name, phase, message);
     errors++;
@@ -275,6 +283,7 @@
   `include "bsf_tb_scoreboard.svh"
   `include "bsf_tb_steps.svh"
   `include "bsf_tb_gaps.svh"
+  `include "bsf_tb_capture.svh"
   `include "bsf_tb_tests.svh"
 
   // input defaults
@@ -300,6 +309,8 @@
       test_name = "workload";
     if (!$value$plusargs("cases=%s", case_root))
       case_root = "tests/cases";
+    if (!$value$plusargs("capture_free=%d", capture_free_start))
+      capture_free_start = 1'b0;
     #1;
     test_started = 1'b1;
   end
diff -ruN a/tb/bsf_tb_capture.svh b/tb/bsf_tb_capture.svh
--- a/tb/bsf_tb_capture.svh
+++ b/tb/bsf_tb_capture.svh
@@ -0,0 +1,158 @@
+  task automatic check_clock_ctrl();
+    check_reg(REG_CLOCK_CTRL, 32'(capture_free_expected));
+  endtask
+
+  // idle with nothing offered and nothing held, so the capture gate's enable is low throughout
+  task automatic capture_idle(input int cycles);
+    int stuck;
+    check_reg(REG_STATUS, 0);
+    ingress_quiet = 1'b1;
+    stuck = 0;
+    repeat (cycles) begin
+      @(negedge clk_core);
+      if (in_ready !== 1'b1 || in_valid !== 1'b0)
+        stuck++;
+    end
+    ingress_quiet = 1'b0;
+    if (stuck != 0)
+      fail($sformatf("in_ready low or a beat offered in %0d idle cycles", stuck));
+  endtask
+
+  // an idle spell, tiles 0 to 3 paced by the gaps pattern, the whole case back to back, and idle again
+  task automatic capture_traffic(input logic [7:0] lanes);
+    string mode;
+    int first;
+    int last;
+
+    mode = capture_free_expected ? "free" : "gated";
+    phase = {mode, " idle"};
+    capture_idle(400);
+
+    phase = {mode, " gaps"};
+    ingress_random = 1'b1;
+    ingress_gap_percent = 100;
+    gap_ready_fall = in_ready;
+    gap_ready_last = in_ready;
+    gap_watch = 1'b1;
+    play_paced(0, 1, lanes, '{1, 0, 0, 0}, '{1, 0, 0, 0, 0, 0, 0, 0});
+    play_paced(2, 3, lanes, '{1, 2, 3, 0}, '{1, 2, 3, 1, 2, 3, 6, 25});
+    wait_idle(20000);
+    gap_watch = 1'b0;
+    ingress_random = 1'b0;
+    ingress_gap_percent = 0;
+    check_case_counters(lanes, 4, 0, 1'b0);
+    clear_counters();
+
+    phase = {mode, " workload"};
+    for (int tile = 0; tile < case_tiles; tile++)
+      push_tile(tile, lanes);
+    start_tiles(0, case_tiles - 1);
+    wait_beats(100000);
+    wait_idle(100000);
+    first = tile_first_beat[1];
+    last = tile_last_beat[case_tiles - 1];
+    if (beat_cycle[last] - beat_cycle[first] != last - first)
+      fail($sformatf("tiles 1 to %0d: %0d beats in %0d cycles", case_tiles - 1, last - first + 1,
+                     beat_cycle[last] - beat_cycle[first] + 1));
+    check_case_counters(lanes, case_tiles, case_malformed, 1'b1);
+    clear_counters();
+
+    phase = {mode, " after traffic"};
+    capture_idle(200);
+    check_clock_ctrl();
+  endtask
+
+  // CLOCK_CTRL and its neighbours, and traffic with the capture gate closed and held open
+  task automatic test_capture();
+    logic [7:0] lanes;
+    logic [31:0] format;
+    logic [31:0] data;
+    logic [1:0] response;
+    logic [31:0] write_data [8];
+    logic [3:0] write_strobe [8];
+
+    deadline_ns = $realtime + 200000;
+    load_case("workload");
+    lanes = 8'hFF;
+    power_up();
+
+    phase = "CLOCK_CTRL reset";
+    check_reg(REG_CLOCK_CTRL, 0);
+
+    phase = "CLOCK_CTRL decode";
+    expect_write(16'h001C, 32'hFFFF_FFFF, 4'hF, DECERR);
+    expect_read(16'h001C, DECERR, data);
+    check_reg(REG_CLOCK_CTRL, 0);
+
+    // bit 0 is written only with strobe 0, and the other 31 bits are not stored
+    phase = "CLOCK_CTRL strobes";
+    write_data = '{32'h0000_0001, 32'hFFFF_FFFF, 32'h0000_0001, 32'h0000_0000,
+                   32'hFFFF_FFFE, 32'hFFFF_FFFE, 32'hFFFF_FFFF, 32'h0000_0000};
+    write_strobe = '{4'b1110, 4'b1110, 4'b0001, 4'b0000, 4'b1110, 4'b0001, 4'hF, 4'hF};
+    foreach (write_data[k]) begin
+      write_clock_ctrl(write_data[k], write_strobe[k]);
+      check_clock_ctrl();
+      if (k == 2)
+        check_reg(16'h001B, 32'h1);
+    end
+    check_reg(REG_CTRL, 0);
+    check_reg(REG_FORMAT, 0);
+    check_reg(REG_STATUS, 0);
+    reg_write(REG_TILES, 32'hFFFF_FFFF);
+    reg_write(REG_MALFORMED, 32'hFFFF_FFFF);
+    reg_write(REG_STATUS, 32'hFFFF_FFFF);
+    check_clock_ctrl();
+
+    // ones in every unused bit of FORMAT and CTRL, kept through the first traffic
+    phase = "unused bits";
+    load_calibration(lanes);
+    format = 32'(case_shift) << 8 | 32'(case_passes);
+    reg_write(REG_FORMAT, format | ~32'h0000_0F07);
+    check_reg(REG_FORMAT, format);
+    reg_write(REG_CTRL, 32'(lanes) | 32'hFFFF_FF00);
+    check_reg(REG_CTRL, 32'(lanes));
+    check_clock_ctrl();
+
+    capture_traffic(lanes);
+
+    // the configuration reset leaves the bit alone
+    phase = "capture free";
+    write_clock_ctrl(32'h0000_0001, 4'b0001);
+    check_clock_ctrl();
+    cfg_reset_begin();
+    repeat (20) cfg_drive_point();
+    cfg_reset_end();
+    check_clock_ctrl();
+    check_reg(REG_CTRL, 32'(lanes));
+    check_reg(REG_FORMAT, format);
+
+    capture_traffic(lanes);
+
+    // a core reset in mid-traffic clears the bit, and an access in its first cycle after release sees it clear
+    phase = "core reset";
+    play_tiles(0, 3, lanes, 0);
+    wait_beat(tile_first_beat[1] + 100);
+    core_reset_begin();
+    wait_core(6);
+    abort_beats();
+    expect_write(REG_CLOCK_CTRL, 32'h0000_0001, 4'hF, SLVERR);
+    expect_read(REG_CLOCK_CTRL, SLVERR, data);
+    wait_core(20);
+    core_reset_end();
+    axi_read(REG_CLOCK_CTRL, data, response);
+    if (!(response === SLVERR || (response === OKAY && data === 32'h0)))
+      fail($sformatf("CLOCK_CTRL read in the first cycle after the core reset: response %0d, %h", response, data));
+    wait_core(40);
+    check_clock_ctrl();
+    check_reg(REG_CTRL, 0);
+    check_reg(REG_FORMAT, 0);
+    restart_links();
+    configure(lanes);
+
+    phase = "after core reset";
+    play_tiles(0, 3, lanes, 100000);
+    wait_idle(100000);
+    check_case_counters(lanes, 4, 0, 1'b0);
+    capture_idle(400);
+    check_clock_ctrl();
+  endtask
diff -ruN a/tb/bsf_tb_steps.svh b/tb/bsf_tb_steps.svh
--- a/tb/bsf_tb_steps.svh
+++ b/tb/bsf_tb_steps.svh
@@ -2,6 +2,7 @@
   task automatic power_up();
     int waited;
     phase = "power-up";
+    capture_free_settled = 1'b0;
     rst_clk_n = 1'b0;
     rst_core_n = 1'b0;
     rst_cfg_n = 1'b0;
@@ -26,6 +27,26 @@
     end
     for (int lane = 0; lane < 8; lane++)
       lane_resync[lane] = 1'b0;
+    start_capture_free();
+  endtask
+
+  // CLOCK_CTRL, whose bit 0 takes data bit 0 where strobe 0 is set
+  task automatic write_clock_ctrl(input logic [31:0] data, input logic [3:0] strobe);
+    capture_free_settled = 1'b0;
+    expect_write(REG_CLOCK_CTRL, data, strobe, OKAY);
+    if (strobe[0])
+      capture_free_expected = data[0];
+    wait_core(2);
+    capture_free_settled = 1'b1;
+  endtask
+
+  // The core reset has cleared CAPTURE_FREE, and +capture_free=1 sets it again. A later core
+  // reset in the same run clears it for good.
+  task automatic start_capture_free();
+    capture_free_expected = 1'b0;
+    capture_free_settled = 1'b1;
+    if (capture_free_start)
+      write_clock_ctrl(32'h0000_0001, 4'hF);
   endtask
 
   function automatic bit links_up();
@@ -122,6 +143,7 @@
   task automatic core_reset_begin();
     @(negedge clk_core);
     rst_core_n = 1'b0;
+    capture_free_settled = 1'b0;
     fork
       begin
         #20;
@@ -134,6 +156,8 @@
   task automatic core_reset_end();
     @(negedge clk_core);
     rst_core_n = 1'b1;
+    capture_free_expected = 1'b0;
+    capture_free_settled = 1'b1;
   endtask
 
   task automatic core_reset(input int cycles);
diff -ruN a/tb/bsf_tb_tests.svh b/tb/bsf_tb_tests.svh
--- a/tb/bsf_tb_tests.svh
+++ b/tb/bsf_tb_tests.svh
@@ -1,7 +1,7 @@
   // each test has its own process, which keeps the compiled bench small
   bit test_started = 1'b0;
-  string test_names [14] = '{"workload", "idle", "resets", "calib", "deadbeams", "saturate", "malformed",
-                             "onepass", "eightpass", "starve", "linkreset", "gates", "xcheck", "gaps"};
+  string test_names [15] = '{"workload", "idle", "resets", "calib", "deadbeams", "saturate", "malformed",
+                             "onepass", "eightpass", "starve", "linkreset", "gates", "xcheck", "gaps", "capture"};
 
   initial begin
     bit known;
@@ -132,6 +132,20 @@
     end
   end
 
+  // sign-off takes twelve runs at most, so the capture run starts with the calib test
+  initial begin
+    wait (test_started);
+    if (test_name == "capture") begin
+      if (capture_free_start) begin
+        fail("the capture run sets CLOCK_CTRL itself and takes no +capture_free");
+      end else begin
+        test_calib();
+        test_capture();
+      end
+      finish_run();
+    end
+  end
+
   // sustained workload
   task automatic test_workload();
     logic [7:0] lanes;
@@ -198,11 +212,13 @@
     phase = "idle";
     start_ns = $realtime;
     stuck = 0;
+    ingress_quiet = 1'b1;
     repeat (3200) begin
       @(negedge clk_core);
       if (in_ready !== 1'b1)
         stuck++;
     end
+    ingress_quiet = 1'b0;
     if (stuck != 0)
       fail($sformatf("in_ready low for %0d idle cycles", stuck));
     $display("FIGURE idle_start_ns %0.1f", start_ns);
@@ -401,7 +417,7 @@
     reg_write(REG_STATUS, 32'hFFFF_FFFF);
     check_reg(REG_ID, ID_VALUE);
     check_reg(REG_STATUS, 0);
-    unmapped = '{16'h0018, 16'h001C, 16'h0060, 16'h0080, 16'h0100, 16'h4000, 16'h7FFC, 16'hC000, 16'hE002, 16'hFFFC};
+    unmapped = '{16'h007C, 16'h001C, 16'h0060, 16'h0080, 16'h0100, 16'h4000, 16'h7FFC, 16'hC000, 16'hE002, 16'hFFFC};
     foreach (unmapped[k]) begin
       expect_read(unmapped[k], DECERR, data);
       expect_write(unmapped[k], 32'h1234_5678, 4'hF, DECERR);
@@ -890,6 +906,7 @@
     wait_core(40);
     for (int lane = 0; lane < 8; lane++)
       lane_resync[lane] = 1'b0;
+    start_capture_free();
 
     phase = "after reset";
     fork
