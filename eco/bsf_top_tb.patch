diff -ruN a/tb/bsf_tb.sv b/tb/bsf_tb.sv
--- a/tb/bsf_tb.sv
+++ b/tb/bsf_tb.sv
@@ -274,6 +274,7 @@
   `include "bsf_tb_axi.svh"
   `include "bsf_tb_scoreboard.svh"
   `include "bsf_tb_steps.svh"
+  `include "bsf_tb_gaps.svh"
   `include "bsf_tb_tests.svh"
 
   // input defaults
diff -ruN a/tb/bsf_tb_gaps.svh b/tb/bsf_tb_gaps.svh
--- a/tb/bsf_tb_gaps.svh
+++ b/tb/bsf_tb_gaps.svh
@@ -0,0 +1,287 @@
+  // ingress watch
+  bit gap_watch;
+  bit gap_held;
+  logic gap_ready_last;
+  logic gap_ready_before;
+  logic gap_valid_last;
+  bit gap_fire_last;
+  bit gap_fire_before;
+  logic gap_reset_seen [3];
+  int gap_idle;
+  int gap_release_age;
+  int gap_taken;
+  int gap_spells [6];
+  int gap_events [4];
+
+  initial begin
+    gap_watch = 1'b0;
+    gap_held = 1'b0;
+    gap_ready_last = 1'bx;
+    gap_ready_before = 1'bx;
+    gap_valid_last = 1'b0;
+    gap_fire_last = 1'b0;
+    gap_fire_before = 1'b0;
+    gap_reset_seen = '{default: 1'b1};
+    gap_idle = 0;
+    gap_release_age = 0;
+    gap_taken = 0;
+    gap_spells = '{default: 0};
+    gap_events = '{default: 0};
+  end
+
+  // every value as it stands at the rising edge, before the edge's own updates
+  logic gap_ready_fall;
+
+  always @(negedge clk_core)
+    if (gap_watch)
+      gap_ready_fall = in_ready;
+
+  always @(posedge clk_core)
+    if (gap_watch)
+      watch_ingress();
+
+  task automatic watch_ingress();
+    bit fire;
+    bit rise;
+
+    if ($isunknown(in_ready))
+      fail($sformatf("in_ready is %b", in_ready));
+    else if (in_ready !== gap_ready_fall)
+      fail($sformatf("in_ready went from %b to %b after the falling edge", gap_ready_fall, in_ready));
+
+    // the core reset reaches in_ready through two synchronizer stages and the in_ready register
+    if (gap_reset_seen[2] !== 1'b1) begin
+      if (in_ready !== 1'b0)
+        fail($sformatf("in_ready %b with the core reset seen three edges back", in_ready));
+    end else if (!gap_held) begin
+      if (in_ready !== 1'b1)
+        fail($sformatf("in_ready %b with nothing held back", in_ready));
+    end else if (gap_ready_last === 1'b1 && in_ready === 1'b0 && !gap_fire_last) begin
+      fail("in_ready fell at an edge that took no beat");
+    end
+
+    // transfers and the idle spells before them
+    fire = in_valid === 1'b1 && in_ready === 1'b1;
+    rise = in_valid === 1'b1 && gap_valid_last !== 1'b1;
+    if (fire) begin
+      gap_taken++;
+      gap_spells[gap_idle < 4 ? gap_idle : (gap_idle < 100 ? 4 : 5)]++;
+    end
+    if (rise && gap_release_age == 1)
+      gap_events[0]++;
+    if (rise && in_ready === 1'b1 && gap_ready_last === 1'b0 && !gap_held)
+      gap_events[1]++;
+    if (rise && !gap_held && gap_idle == 1 && gap_fire_before)
+      gap_events[2]++;
+    if (rise && gap_held && gap_idle >= 1 && gap_ready_last === 1'b1 && gap_ready_before === 1'b0)
+      gap_events[3]++;
+
+    gap_idle = in_valid === 1'b1 ? 0 : gap_idle + 1;
+    gap_release_age = rst_core_n === 1'b1 ? gap_release_age + 1 : 0;
+    gap_reset_seen[2] = gap_reset_seen[1];
+    gap_reset_seen[1] = gap_reset_seen[0];
+    gap_reset_seen[0] = rst_core_n;
+    gap_ready_before = gap_ready_last;
+    gap_ready_last = in_ready;
+    gap_valid_last = in_valid;
+    gap_fire_before = gap_fire_last;
+    gap_fire_last = fire;
+  endtask
+
+  // The driver offers a new beat at a falling edge when its gap percentage is 0 and never when it
+  // is 100, so the percentage is set at each rising edge, clear of the driver's own edge.
+  task automatic pace_cycle(input bit offer);
+    @(posedge clk_core);
+    ingress_gap_percent = offer ? 0 : 100;
+  endtask
+
+  // in_ready as it leaves the rising edge
+  task automatic wait_past_edge();
+    @(posedge clk_core);
+    #(core_period / 4.0);
+  endtask
+
+  // bursts and idle spells taken in turn from the two lists, a zero ending a list early
+  task automatic offer_paced(input int bursts [4], input int spells [8], input int timeout_cycles);
+    int burst_count;
+    int spell_count;
+    int waited;
+    int turn;
+
+    burst_count = 0;
+    while (burst_count < 4 && bursts[burst_count] > 0)
+      burst_count++;
+    spell_count = 0;
+    while (spell_count < 8 && spells[spell_count] > 0)
+      spell_count++;
+
+    waited = 0;
+    turn = 0;
+    while (play_next <= play_last) begin
+      repeat (bursts[turn % burst_count])
+        pace_cycle(1'b1);
+      repeat (spells[turn % spell_count])
+        pace_cycle(1'b0);
+      waited += bursts[turn % burst_count] + spells[turn % spell_count];
+      turn++;
+      if (waited > timeout_cycles) begin
+        fail($sformatf("ingress stuck at beat %0d of %0d", play_next, play_last));
+        break;
+      end
+    end
+    ingress_gap_percent = 100;
+  endtask
+
+  task automatic play_paced(input int first, input int last, input logic [7:0] lanes,
+                            input int bursts [4], input int spells [8]);
+    play_tiles(first, last, lanes, 0);
+    offer_paced(bursts, spells, 40000);
+    wait_beats(100);
+  endtask
+
+  task automatic wait_ready(input int timeout_cycles);
+    int waited;
+    waited = 0;
+    do begin
+      wait_past_edge();
+      waited++;
+    end while (in_ready !== 1'b1 && waited < timeout_cycles);
+    if (in_ready !== 1'b1)
+      fail($sformatf("in_ready still low %0d cycles on", waited));
+  endtask
+
+  function automatic int tile_beats(input int first, input int last);
+    return tile_last_beat[last] - tile_first_beat[first] + 1;
+  endfunction
+
+  task automatic clear_counters();
+    reg_write(REG_TILES, 32'h0);
+    reg_write(REG_MALFORMED, 32'h0);
+    for (int lane = 0; lane < 8; lane++)
+      reg_write(REG_CARRY_DROP + 16'(4 * lane), 32'h0);
+  endtask
+
+  // beats after idle spells of every length, after held beats drained and around the core reset
+  task automatic test_gaps();
+    logic [7:0] lanes;
+    int played;
+    int stall_beat;
+    string spell_names [6];
+    string event_names [4];
+
+    deadline_ns = $realtime + 200000;
+    setup_case("workload", 8'hFF);
+    lanes = case_mask;
+    ingress_random = 1'b1;
+    ingress_gap_percent = 100;
+    played = 0;
+    gap_ready_fall = in_ready;
+    gap_ready_last = in_ready;
+    gap_watch = 1'b1;
+
+    // every other cycle
+    phase = "alternate";
+    wait_core(400);
+    play_paced(0, 1, lanes, '{1, 0, 0, 0}, '{1, 0, 0, 0, 0, 0, 0, 0});
+    played += tile_beats(0, 1);
+
+    // bursts of 1 to 3 beats
+    phase = "short bursts";
+    play_paced(2, 3, lanes, '{1, 2, 3, 0}, '{1, 2, 3, 1, 2, 3, 6, 13});
+    played += tile_beats(2, 3);
+    wait_idle(20000);
+
+    // idle with no tile pending, then longer spells
+    phase = "long spells";
+    wait_core(400);
+    play_paced(4, case_tiles - 1, lanes, '{4, 1, 2, 3}, '{1, 2, 1, 3, 1, 2, 1, 25});
+    played += tile_beats(4, case_tiles - 1);
+    wait_idle(20000);
+    check_case_counters(lanes, case_tiles, case_malformed, 1'b1);
+    check_reg(REG_STATUS, 0);
+    clear_counters();
+
+    // held links fill both banks, so the first beat of tile 2 waits in the ingress and the next
+    // beat is held back behind it
+    phase = "held back";
+    gap_held = 1'b1;
+    for (int lane = 0; lane < 8; lane++)
+      link_hold[lane] = 1'b1;
+    for (int tile = 0; tile < case_tiles; tile++)
+      push_tile(tile, lanes);
+    stall_beat = tile_first_beat[2];
+    start_beats(tile_first_beat[0], stall_beat + 1);
+    offer_paced('{4, 0, 0, 0}, '{1, 0, 0, 0, 0, 0, 0, 0}, 4000);
+    start_beats(stall_beat + 2, tile_last_beat[case_tiles - 1]);
+    wait_core(300);
+    if (in_ready !== 1'b0)
+      fail("in_ready high with every link held and tile 2 waiting");
+
+    phase = "drain";
+    for (int lane = 0; lane < 8; lane++)
+      link_hold[lane] = 1'b0;
+    wait_ready(4000);
+    offer_paced('{1, 2, 3, 0}, '{1, 3, 2, 1, 1, 2, 0, 0}, 40000);
+    wait_beats(100);
+    played += tile_beats(0, case_tiles - 1);
+    wait_idle(40000);
+    gap_held = 1'b0;
+    check_case_counters(lanes, case_tiles, case_malformed, 1'b1);
+    check_reg(REG_STATUS, 0);
+
+    // in_valid rises in the first cycle after the release, while in_ready is still low. The reset
+    // disables every lane, so the first tile is counted and discarded.
+    phase = "offer at release";
+    core_reset_begin();
+    wait_core(20);
+    start_tiles(0, 0);
+    core_reset_end();
+    restart_links();
+    offer_paced('{1, 2, 0, 0}, '{1, 2, 3, 0, 0, 0, 0, 0}, 4000);
+    wait_beats(100);
+    played += tile_beats(0, 0);
+    configure(lanes);
+    play_paced(0, 3, lanes, '{2, 1, 3, 0}, '{1, 1, 2, 3, 9, 0, 0, 0});
+    played += tile_beats(0, 3);
+    wait_idle(20000);
+    check_case_counters(lanes, 5, 0, 1'b0);
+    check_reg(REG_STATUS, 0);
+
+    // in_valid held low until in_ready rises, then raised in that cycle
+    phase = "offer at ready";
+    core_reset_begin();
+    wait_core(20);
+    start_tiles(4, 4);
+    core_reset_end();
+    restart_links();
+    wait_ready(20);
+    ingress_gap_percent = 0;
+    offer_paced('{1, 3, 2, 0}, '{1, 2, 1, 3, 0, 0, 0, 0}, 4000);
+    wait_beats(100);
+    played += tile_beats(4, 4);
+    configure(lanes);
+    play_paced(4, case_tiles - 1, lanes, '{1, 2, 3, 2}, '{2, 1, 1, 3, 2, 1, 3, 7});
+    played += tile_beats(4, case_tiles - 1);
+    wait_idle(20000);
+    check_case_counters(lanes, 5, 0, 1'b0);
+    check_reg(REG_STATUS, 0);
+
+    // every beat taken once, after every kind of idle spell
+    phase = "coverage";
+    gap_watch = 1'b0;
+    if (gap_taken != played)
+      fail($sformatf("%0d beats taken at the ingress, %0d offered", gap_taken, played));
+    spell_names = '{"no", "1", "2", "3", "4 to 99", "100 or more"};
+    foreach (gap_spells[k]) begin
+      $display("beats taken after %s idle cycles: %0d", spell_names[k], gap_spells[k]);
+      if (gap_spells[k] == 0)
+        fail($sformatf("no beat taken after %s idle cycles", spell_names[k]));
+    end
+    event_names = '{"in the first cycle after the core reset", "in the first cycle of in_ready after the core reset",
+                    "in the first cycle after the ingress emptied", "in the first cycle after held beats drained"};
+    foreach (gap_events[k]) begin
+      $display("in_valid raised %s: %0d", event_names[k], gap_events[k]);
+      if (gap_events[k] == 0)
+        fail($sformatf("in_valid never raised %s", event_names[k]));
+    end
+  endtask
diff -ruN a/tb/bsf_tb_tests.svh b/tb/bsf_tb_tests.svh
--- a/tb/bsf_tb_tests.svh
+++ b/tb/bsf_tb_tests.svh
@@ -1,7 +1,7 @@
   // each test has its own process, which keeps the compiled bench small
   bit test_started = 1'b0;
-  string test_names [13] = '{"workload", "idle", "resets", "calib", "deadbeams", "saturate", "malformed",
-                             "onepass", "eightpass", "starve", "linkreset", "gates", "xcheck"};
+  string test_names [14] = '{"workload", "idle", "resets", "calib", "deadbeams", "saturate", "malformed",
+                             "onepass", "eightpass", "starve", "linkreset", "gates", "xcheck", "gaps"};
 
   initial begin
     bit known;
@@ -109,6 +109,9 @@
     wait (test_started);
     if (test_name == "gates") begin
       test_gates();
+      // sign-off takes twelve runs at most, so the gates run goes on with the gaps test
+      phase = "gaps";
+      test_gaps();
       finish_run();
     end
   end
@@ -120,6 +123,14 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (test_started);
+    if (test_name == "gaps") begin
+      test_gaps();
+      finish_run();
+    end
+  end
 
   // sustained workload
   task automatic test_workload();
