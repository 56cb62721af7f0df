diff -ruN a/tb/bsf_tb.sv b/tb/bsf_tb.sv
--- a/tb/bsf_tb.sv
+++ b/tb/bsf_tb.sv
@@ -284,6 +284,7 @@
   `include "bsf_tb_steps.svh"
   `include "bsf_tb_gaps.svh"
   `include "bsf_tb_capture.svh"
+  `include "bsf_tb_enable.svh"
   `include "bsf_tb_tests.svh"
 
   // input defaults
diff -ruN a/tb/bsf_tb_enable.svh b/tb/bsf_tb_enable.svh
--- a/tb/bsf_tb_enable.svh
+++ b/tb/bsf_tb_enable.svh
@@ -0,0 +1,191 @@
+  // every observed lane has sent all it was given ahead of the held beats
+  task automatic wait_drained(input logic [7:0] lanes, input int words_held, input int timeout_cycles);
+    int waited;
+    bit drained;
+    waited = 0;
+    forever begin
+      drained = 1'b1;
+      for (int lane = 0; lane < 8; lane++)
+        if (lanes[lane] && pending_words(lane) > words_held)
+          drained = 1'b0;
+      if (drained)
+        break;
+      wait_core(1);
+      waited++;
+      if (waited > timeout_cycles) begin
+        fail($sformatf("lanes %b still sending the tiles ahead of the held beats", lanes));
+        return;
+      end
+    end
+    wait_core(64);
+  endtask
+
+  task automatic check_held(input int beats_taken, input logic ready);
+    if (play_next != beats_taken || in_ready !== ready)
+      fail($sformatf("ingress took beats up to %0d with in_ready %b, expected up to %0d with in_ready %b",
+                     play_next - 1, in_ready, beats_taken - 1, ready));
+  endtask
+
+  // The lane must read as pending while more than 64 of its words are still to come, and as busy or
+  // pending while more than 4 are. The margins cover the last columns of a readout still inside the
+  // lane and the latency of the read itself.
+  task automatic watch_pending(input int lane, input int timeout_cycles);
+    logic [31:0] status;
+    int left;
+    longint start;
+    start = core_cycle;
+    while (pending_words(lane) > 4) begin
+      reg_read(REG_STATUS, status);
+      left = pending_words(lane);
+      if ((left > 64 && !status[8 + lane]) || (left > 4 && !status[8 + lane] && !status[lane])) begin
+        fail($sformatf("STATUS %h with %0d words of lane %0d still to come", status, left, lane));
+        return;
+      end
+      if (core_cycle - start > timeout_cycles) begin
+        fail($sformatf("lane %0d sent no more words, %0d still to come", lane, left));
+        return;
+      end
+    end
+  endtask
+
+  task automatic end_step(input logic [7:0] lanes);
+    wait_beats(20000);
+    wait_idle(20000);
+    check_case_counters(lanes, case_tiles, case_malformed, 1'b1);
+    for (int lane = 0; lane < 8; lane++)
+      flush_expected(lane);
+  endtask
+
+  // Lane 0 keeps only the 16 credits of its link reset while it is held, so its two tile buffers fill
+  // and the first beat of the next tile waits in the ingress. Every lane is checked against the words
+  // of the model's case, which are those of the same stream with no CTRL writes, because the enables at
+  // each first beat's transfer give every lane the tiles of its case.
+  task automatic test_enable();
+    int base;
+    int waited;
+
+    deadline_ns = 300000;
+    load_case("onepass");
+    link_hold[0] = 1'b1;
+    power_up();
+    phase = "setup";
+    check_reg(REG_ID, ID_VALUE);
+    load_calibration(8'hFF);
+    configure(8'h03);
+
+    // lane 1 disabled with the first beat of tile 2 held
+    phase = "held first beat";
+    play_tiles(0, 2, 8'h03, 0);
+    wait_beat(tile_first_beat[2]);
+    wait_drained(8'h02, WORDS_PER_TILE, 20000);
+    check_held(tile_first_beat[2] + 2, 1'b0);
+    check_reg(REG_STATUS, 32'h0001_0301);
+    reg_write(REG_CTRL, 32'h01);
+    check_reg(REG_STATUS, 32'h0001_0301);
+    link_hold[0] = 1'b0;
+    watch_pending(1, 20000);
+    end_step(8'h03);
+
+    // every lane enabled, lane 1 disabled right after the first beat of tile 2 is taken
+    phase = "every lane";
+    clear_counters();
+    link_hold[0] = 1'b1;
+    reg_write(REG_CTRL, 32'hFF);
+    play_tiles(0, 2, 8'hFF, 0);
+    wait_beat(tile_first_beat[2]);
+    reg_write(REG_CTRL, 32'hFD);
+    wait_drained(8'hFE, WORDS_PER_TILE, 20000);
+    check_held(tile_first_beat[2] + 2, 1'b0);
+    check_reg(REG_STATUS, 32'h0001_FF01);
+    link_hold[0] = 1'b0;
+    watch_pending(1, 20000);
+    end_step(8'hFF);
+
+    // Every lane but lane 1 is held with both tile buffers full and then disabled before the next tile is
+    // offered. That tile goes to lane 1 at once, since a disabled lane never holds the ingress.
+    phase = "disabled while held";
+    reg_write(REG_CTRL, 32'hFF);
+    clear_counters();
+    for (int lane = 0; lane < 8; lane++)
+      link_hold[lane] = lane != 1;
+    play_tiles(0, 1, 8'hFF, 20000);
+    wait_drained(8'h02, 0, 20000);
+    reg_write(REG_CTRL, 32'h02);
+    play_tiles(2, 2, 8'h02, 2000);
+    wait_drained(8'h02, 0, 20000);
+    for (int lane = 0; lane < 8; lane++)
+      link_hold[lane] = 1'b0;
+    wait_idle(20000);
+    check_reg(REG_TILES, case_tiles);
+    check_reg(REG_CARRY_DROP + 16'(4), case_drops[1]);
+    for (int lane = 0; lane < 8; lane++)
+      flush_expected(lane);
+    reg_write(REG_CTRL, 32'hFF);
+
+    // The one-beat tile 4 is held for lane 0 alone and the first beat of tile 5 waits behind it in the
+    // skid register. Lane 1 misses tile 4, and the model gives it the same words for tile 5 either way,
+    // because tile 4 starts a stripe and queues nothing in lane 1.
+    phase = "skid";
+    reg_write(REG_CTRL, 32'h0);
+    wait_idle(20000);
+    load_case("malformed");
+    load_calibration(8'h03);
+    configure(8'h03);
+    clear_counters();
+    base = phy_received[0];
+    play_tiles(0, 3, 8'h03, 0);
+    waited = 0;
+    while (phy_received[0] - base < 2 * WORDS_PER_TILE + 8) begin
+      @(negedge clk_tx[0]);
+      waited++;
+      if (waited > 20000) begin
+        fail($sformatf("link 0 sent %0d words of tiles 0 to 2", phy_received[0] - base));
+        break;
+      end
+    end
+    link_hold[0] = 1'b1;
+    wait_beats(20000);
+    reg_write(REG_CTRL, 32'h01);
+    play_tiles(4, 4, 8'h01, 20000);
+    wait_drained(8'h02, 0, 20000);
+    check_held(tile_first_beat[4] + 1, 1'b1);
+    check_reg(REG_STATUS, 32'h0001_0101);
+    reg_write(REG_CTRL, 32'h03);
+    play_tiles(5, 5, 8'h03, 0);
+    wait_beat(tile_first_beat[5]);
+    reg_write(REG_CTRL, 32'h01);
+    check_held(tile_first_beat[5] + 1, 1'b0);
+    check_reg(REG_STATUS, 32'h0001_0301);
+    link_hold[0] = 1'b0;
+    watch_pending(1, 20000);
+    end_step(8'h03);
+
+    // lane 1 disabled and enabled again with the first beat of the pass 2 tile held
+    phase = "disable and enable";
+    reg_write(REG_CTRL, 32'h0);
+    wait_idle(20000);
+    load_case("deadbeams");
+    load_calibration(8'h03);
+    configure(8'h03);
+    clear_counters();
+    link_hold[0] = 1'b1;
+    play_tiles(0, 2, 8'h03, 0);
+    wait_beat(tile_first_beat[2]);
+    wait_drained(8'h02, WORDS_PER_TILE, 20000);
+    check_held(tile_first_beat[2] + 2, 1'b0);
+    check_reg(REG_STATUS, 32'h0001_0301);
+    reg_write(REG_CTRL, 32'h01);
+    check_reg(REG_STATUS, 32'h0001_0301);
+    reg_write(REG_CTRL, 32'h03);
+    check_reg(REG_STATUS, 32'h0001_0301);
+    link_hold[0] = 1'b0;
+    watch_pending(1, 20000);
+    wait_beats(20000);
+    play_tiles(3, case_tiles - 1, 8'h03, 0);
+    end_step(8'h03);
+  endtask
+
+  // each failed check of this test is raised as an error too, so that the simulator's exit status shows it
+  always @(errors)
+    if (test_name == "enable" && errors > 0)
+      $error("%0d checks failed, the last in %s", errors, phase);
diff -ruN a/tb/bsf_tb_tests.svh b/tb/bsf_tb_tests.svh
--- a/tb/bsf_tb_tests.svh
+++ b/tb/bsf_tb_tests.svh
@@ -1,7 +1,8 @@
   // each test has its own process, which keeps the compiled bench small
   bit test_started = 1'b0;
-  string test_names [15] = '{"workload", "idle", "resets", "calib", "deadbeams", "saturate", "malformed",
-                             "onepass", "eightpass", "starve", "linkreset", "gates", "xcheck", "gaps", "capture"};
+  string test_names [16] = '{"workload", "idle", "resets", "calib", "deadbeams", "saturate", "malformed",
+                             "onepass", "eightpass", "starve", "linkreset", "gates", "xcheck", "gaps", "capture",
+                             "enable"};
 
   initial begin
     bit known;
@@ -93,6 +94,9 @@
     wait (test_started);
     if (test_name == "starve") begin
       test_starve();
+      // sign-off takes twelve runs at most, so the starve run goes on with the enable test
+      phase = "enable";
+      test_enable();
       finish_run();
     end
   end
@@ -145,6 +149,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "enable") begin
+      test_enable();
+      finish_run();
+    end
+  end
 
   // sustained workload
   task automatic test_workload();
