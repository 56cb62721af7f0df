  // each test has its own process, which keeps the compiled bench small
  bit test_started = 1'b0;
  string test_names [13] = '{"workload", "idle", "resets", "calib", "deadbeams", "saturate", "malformed",
                             "onepass", "eightpass", "starve", "linkreset", "gates", "xcheck"};

  initial begin
    bit known;
    wait (test_started);
    known = 1'b0;
    foreach (test_names[k])
      if (test_name == test_names[k])
        known = 1'b1;
    if (!known) begin
      fail($sformatf("no test named %s", test_name));
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "idle") begin
      test_idle();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "calib") begin
      test_calib();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "deadbeams") begin
      test_model_case("deadbeams", 1'b0, 0, 40, 1'b0);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "saturate") begin
      test_model_case("saturate", 1'b0, 0, 0, 1'b0);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "malformed") begin
      test_model_case("malformed", 1'b1, 30, 0, 1'b0);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "onepass") begin
      test_model_case("onepass", 1'b0, 0, 0, 1'b1);
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "eightpass") begin
      test_model_case("eightpass", 1'b0, 0, 20, 1'b0);
      test_disable();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "starve") begin
      test_starve();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "linkreset") begin
      test_linkreset();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "gates") begin
      test_gates();
      finish_run();
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "xcheck") begin
      test_xcheck();
      finish_run();
    end
  end

  // sustained workload
  task automatic test_workload();
    logic [7:0] lanes;
    logic [31:0] status;
    int first;
    int last;
    real pixels_per_cycle;
    real start_ns;
    int blocks;

    deadline_ns = 200000;
    setup_case("workload", 8'hFF);
    lanes = case_mask;

    phase = "traffic";
    block_timing = 1'b1;
    start_ns = $realtime;
    for (int tile = 0; tile < case_tiles; tile++)
      push_tile(tile, lanes);
    start_tiles(0, case_tiles - 1);
    wait_beat(tile_first_beat[1] + 40);
    reg_read(REG_STATUS, status);
    if ((status[15:8] & lanes) != lanes)
      fail($sformatf("STATUS %h while every lane receives a tile", status));
    wait_beats(100000);
    wait_idle(100000);
    block_timing = 1'b0;
    blocks = 0;
    for (int lane = 0; lane < 8; lane++)
      blocks += case_words[lane] / WORDS_PER_BLOCK;
    if (blocks_timed != blocks)
      fail($sformatf("first words of %0d blocks timed, expected %0d", blocks_timed, blocks));
    else
      $display("first words of %0d blocks sent on time", blocks_timed);
    $display("FIGURE workload_start_ns %0.1f", start_ns);
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    first = tile_first_beat[1];
    last = tile_last_beat[case_tiles - 1];
    pixels_per_cycle = 64.0 * (last - first + 1) / (beat_cycle[last] - beat_cycle[first] + 1);
    $display("tiles 1 to %0d: %0d beats in %0d cycles", case_tiles - 1, last - first + 1,
             beat_cycle[last] - beat_cycle[first] + 1);
    $display("FIGURE pixels_per_cycle %0.2f", pixels_per_cycle);
    if (pixels_per_cycle < 64.0)
      fail($sformatf("%0.2f pixels a cycle, below the specification's 64", pixels_per_cycle));

    phase = "counters";
    check_case_counters(lanes, case_tiles, case_malformed, 1'b1);
    check_reg(REG_STATUS, 0);
  endtask

  // clocks running, no tiles, links idle
  task automatic test_idle();
    real start_ns;
    int stuck;

    deadline_ns = 20000;
    power_up();
    phase = "configure";
    reg_write(REG_FORMAT, 32'h0000_0301);
    reg_write(REG_CTRL, 32'h0000_00FF);
    check_reg(REG_STATUS, 0);

    phase = "idle";
    start_ns = $realtime;
    stuck = 0;
    repeat (3200) begin
      @(negedge clk_core);
      if (in_ready !== 1'b1)
        stuck++;
    end
    if (stuck != 0)
      fail($sformatf("in_ready low for %0d idle cycles", stuck));
    $display("FIGURE idle_start_ns %0.1f", start_ns);
    $display("FIGURE idle_end_ns %0.1f", $realtime);

    phase = "counters";
    check_reg(REG_STATUS, 0);
    check_reg(REG_TILES, 0);
    check_reg(REG_MALFORMED, 0);
    for (int lane = 0; lane < 8; lane++) begin
      check_reg(REG_CARRY_DROP + 16'(4 * lane), 0);
      check_reg(REG_LINK_DROP + 16'(4 * lane), 0);
      if (words_checked[lane] != 0 || phy_received[lane] != 0)
        fail($sformatf("link %0d sent words while idle", lane));
    end
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    logic [7:0] lanes;
    logic [31:0] data;
    logic [1:0] response;
    logic [15:0] entry_address;
    logic [31:0] entry_value;
    int tiles;
    longint release_cycle;
    int low_before;

    deadline_ns = 200000;
    setup_case("workload", 8'h0F);
    lanes = 8'h0F;
    entry_address = cal_address(0, 5, 0);
    entry_value = {cal[8 * 5 + 1], cal[8 * 5]};

    // core reset in mid-traffic, a register write meeting its start
    phase = "core reset";
    play_tiles(0, 3, lanes, 0);
    wait_beat(tile_first_beat[1] + 100);
    fork
      core_reset_begin();
      begin
        axi_write(REG_CTRL, 32'(lanes), 4'hF, response);
        if (response !== OKAY && response !== SLVERR)
          fail($sformatf("register write at the core reset: response %0d", response));
      end
    join
    wait_core(6);
    abort_beats();
    for (int lane = 0; lane < 8; lane++)
      link_hold[lane] = 1'b1;
    start_tiles(0, 0);
    expect_read(REG_CTRL, SLVERR, data);
    expect_read(entry_address, SLVERR, data);
    expect_write(entry_address, entry_value ^ 32'hE000_A000, 4'hF, OKAY);
    wait_core(20);
    core_reset_end();
    release_cycle = core_cycle;
    for (int lane = 0; lane < 8; lane++)
      link_release[lane] = 1'b1;
    fork
      begin
        axi_read(REG_CTRL, data, response);
        if (!(response === SLVERR || (response === OKAY && data === 32'h0)))
          fail($sformatf("CTRL read in the first cycle after the core reset: response %0d, %h", response, data));
      end
      begin
        wait_beat(0);
        if (beat_cycle[0] - release_cycle > 24)
          fail($sformatf("first beat after the core reset taken %0d cycles after release",
                         beat_cycle[0] - release_cycle));
      end
    join
    wait_beats(2000);

    phase = "after core reset";
    check_reg(REG_CTRL, 0);
    check_reg(REG_FORMAT, 0);
    check_reg(REG_TILES, 1);
    check_reg(REG_STATUS, 0);
    check_reg(entry_address, entry_value ^ 32'hE000_A000);
    configure(lanes);
    restart_links();
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane])
        audit_start(lane);
    play_tiles(0, 3, lanes, 0);
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane])
        audit_finish(lane, 4000);
    wait_beats(100000);
    wait_idle(100000);
    tiles = 5;

    // configuration reset in mid-traffic, a read waiting through it
    phase = "configuration reset";
    low_before = in_ready_low;
    play_tiles(4, 7, lanes, 0);
    wait_beat(tile_first_beat[5] + 30);
    cfg_reset_begin();
    repeat (4) cfg_drive_point();
    axi_arvalid = 1'b1;
    axi_araddr = REG_CTRL;
    axi_rready = 1'b1;
    repeat (20) cfg_drive_point();
    rst_cfg_n = 1'b1;
    axi_abort = 1'b0;
    begin
      int waited;
      bit taken;
      waited = 0;
      taken = 1'b0;
      forever begin
        bit ar_fire;
        bit r_fire;
        #0.1;
        ar_fire = axi_arvalid && axi_arready === 1'b1;
        r_fire = axi_rready && axi_rvalid === 1'b1;
        if (r_fire && (axi_rresp !== OKAY || axi_rdata !== 32'(lanes)))
          fail($sformatf("read across the configuration reset: response %0d, %h", axi_rresp, axi_rdata));
        cfg_drive_point();
        if (ar_fire) begin
          axi_arvalid = 1'b0;
          taken = 1'b1;
        end
        if (r_fire) begin
          axi_rready = 1'b0;
          break;
        end
        waited++;
        if (waited > 40 || (!taken && waited > 8)) begin
          fail("read held through the configuration reset not served after it");
          axi_idle();
          break;
        end
      end
    end

    // divider reset in mid-traffic
    phase = "divider reset";
    wait_beat(tile_first_beat[6] + 30);
    @(negedge clk_core);
    rst_clk_n = 1'b0;
    wait_core(6);
    repeat (60) begin
      @(negedge clk_core);
      if (clk_cfg_out !== 1'b0)
        fail("clk_cfg_out runs during the divider reset");
    end
    rst_clk_n = 1'b1;
    check_reg(REG_CTRL, 32'(lanes));
    wait_beats(100000);
    wait_idle(100000);
    tiles += 4;
    if (in_ready_low != low_before)
      fail($sformatf("in_ready fell %0d times with the configuration side in reset", in_ready_low - low_before));

    // link reset in mid-traffic, the lane resuming at the next stripe
    phase = "link reset";
    low_before = in_ready_low;
    play_tiles(0, 3, lanes, 0);
    wait_beat(tile_first_beat[1] + 60);
    link_reset(3, 24);
    wait_core(100);
    if (in_ready_low != low_before)
      fail("in_ready fell during another lane's link reset");
    wait_beats(100000);
    play_tiles(4, 7, lanes, 0);
    wait_beats(100000);
    wait_idle(100000);
    tiles += 8;
    reg_read(REG_LINK_DROP + 16'(4 * 3), data);
    if (data > resync_skipped[3] || data + 36 < resync_skipped[3] || data == 0)
      fail($sformatf("LINK_DROP3 is %0d with %0d words lost", data, resync_skipped[3]));
    check_reg(REG_TILES, tiles);
    for (int lane = 0; lane < 8; lane++)
      if (lane != 3)
        check_reg(REG_LINK_DROP + 16'(4 * lane), 0);
  endtask

  // calibration access rules
  task automatic test_calib();
    logic [31:0] data;
    logic [31:0] refused;
    logic [31:0] values [8];
    logic [15:0] address;
    logic [15:0] unmapped [10];
    real release_ns;

    deadline_ns = 200000;
    load_case("workload");
    power_up();

    phase = "decode";
    check_reg(REG_ID, ID_VALUE);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    check_reg(REG_ID, ID_VALUE);
    check_reg(REG_STATUS, 0);
    unmapped = '{16'h0018, 16'h001C, 16'h0060, 16'h0080, 16'h0100, 16'h4000, 16'h7FFC, 16'hC000, 16'hE002, 16'hFFFC};
    foreach (unmapped[k]) begin
      expect_read(unmapped[k], DECERR, data);
      expect_write(unmapped[k], 32'h1234_5678, 4'hF, DECERR);
    end

    // CTRL and FORMAT honour their strobes, a counter clear ignores them
    phase = "strobes";
    expect_write(REG_CTRL, 32'h0000_00FF, 4'b1110, OKAY);
    check_reg(REG_CTRL, 0);
    expect_write(REG_CTRL, 32'hFFFF_FF5A, 4'b0001, OKAY);
    check_reg(REG_CTRL, 32'h5A);
    expect_write(REG_CTRL, 32'h0000_0000, 4'b0000, OKAY);
    check_reg(REG_CTRL, 32'h5A);
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_FORMAT, 32'h0000_0A05);
    expect_write(REG_FORMAT, 32'h0000_0307, 4'b0010, OKAY);
    check_reg(REG_FORMAT, 32'h0000_0305);
    expect_write(REG_FORMAT, 32'h0000_0C02, 4'b0001, OKAY);
    check_reg(REG_FORMAT, 32'h0000_0302);
    expect_write(REG_FORMAT, 32'hFFFF_FFFF, 4'b1100, OKAY);
    check_reg(REG_FORMAT, 32'h0000_0302);
    reg_write(REG_FORMAT, 32'h0);

    phase = "readback";
    for (int lane = 0; lane < 8; lane++) begin
      values[lane] = $urandom;
      address = cal_address(lane, (lane * 37) % 128, 2 * (lane % 4));
      reg_write(address, values[lane]);
      check_reg(address, values[lane]);
    end
    reg_write(cal_address(0, 0, 0), 32'h1357_2468);
    reg_write(cal_address(7, 127, 6), 32'h8642_9753);
    check_reg(cal_address(0, 0, 0), 32'h1357_2468);
    check_reg(cal_address(7, 127, 6), 32'h8642_9753);
    check_reg(cal_address(0, 0, 1), 32'h1357_2468);

    phase = "masked";
    address = cal_address(2, 9, 4);
    reg_write(address, 32'h1111_2222);
    expect_write(address, 32'hAAAA_BBBB, 4'b0101, OKAY);
    check_reg(address, 32'h11AA_22BB);
    expect_write(address, 32'hCCDD_EEFF, 4'b1010, OKAY);
    check_reg(address, 32'hCCAA_EEBB);
    expect_write(address, 32'h0000_0000, 4'b0000, OKAY);
    check_reg(address, 32'hCCAA_EEBB);

    phase = "write and read together";
    address = cal_address(3, 64, 6);
    reg_write(address, 32'h0BAD_0BAD);
    axi_access(1'b1, address, 32'h1C0F_FEE1, 4'hF, 1'b1, address);
    if (last_bresp !== OKAY || last_rresp !== OKAY || last_rdata !== 32'h1C0F_FEE1)
      fail($sformatf("calibration write and read together: %0d %0d %h", last_bresp, last_rresp, last_rdata));
    if (last_ar_cycle < last_b_cycle)
      fail("calibration read taken before the write's response");
    axi_access(1'b1, REG_CTRL, 32'h0000_0080, 4'hF, 1'b1, REG_CTRL);
    if (last_bresp !== OKAY || last_rresp !== OKAY || last_rdata !== 32'h0000_0080)
      fail($sformatf("register write and read together: %0d %0d %h", last_bresp, last_rresp, last_rdata));
    if (last_ar_cycle < last_b_cycle)
      fail("register read taken before the write's response");
    reg_write(REG_CTRL, 32'h0);

    phase = "enabled lane";
    reg_write(REG_CTRL, 32'h10);
    address = cal_address(4, (4 * 37) % 128, 0);
    expect_write(address, 32'hDEAD_BEEF, 4'hF, SLVERR);
    expect_read(address, SLVERR, refused);
    reg_write(REG_CTRL, 32'h0);
    wait_core(8);
    check_reg(address, values[4]);

    // enable cleared in mid-tile: the tile completes, access waits for idle
    phase = "mid-tile";
    load_calibration(8'h02);
    configure(8'h02);
    address = cal_address(1, 33, 2);
    data = {cal[1024 + 8 * 33 + 3], cal[1024 + 8 * 33 + 2]};
    play_tiles(0, 0, 8'h02, 0);
    wait_beat(tile_first_beat[0] + 60);
    reg_write(REG_CTRL, 32'h0);
    expect_write(address, ~data, 4'hF, SLVERR);
    expect_read(address, SLVERR, refused);
    wait_beats(10000);
    wait_idle(20000);
    check_reg(address, data);
    reg_write(address, data);

    // all lanes disabled: accepted at full rate and discarded
    phase = "disabled stream";
    begin
      int low_before;
      int base;
      longint tiles_window [2];
      longint malformed_window [2];
      low_before = in_ready_low;
      start_tiles(1, 2);
      wait_beats(10000);
      check_reg(REG_TILES, 3);
      check_reg(REG_MALFORMED, 0);

      // one-beat tiles start a tile and a malformed one every cycle, and each counter is cleared on the way
      base = MAX_BEATS - 192;
      for (int k = 0; k < 160; k++)
        beats[base + k] = {3'b000, 3'(k % 8), k[0], 1'b1, {16{k[31:0]}}};
      start_beats(base, base + 159);
      wait_beat(base + 16);
      reg_write(REG_TILES, 32'hFFFF_FFFF);
      tiles_window = '{last_aw_core_cycle + 1, last_b_core_cycle + 1};
      wait_beat(base + 64);
      expect_write(REG_MALFORMED, 32'h0, 4'b0000, OKAY);
      malformed_window = '{last_aw_core_cycle + 1, last_b_core_cycle + 1};
      wait_beats(1000);
      if (in_ready_low != low_before)
        fail("in_ready fell with every lane disabled");
      if (play_next - base != 160 || beat_cycle[base + 159] - beat_cycle[base] != 159)
        fail("one-beat tiles not taken one a cycle");
      check_count_after_clear(REG_TILES, base, 160, tiles_window);
      check_count_after_clear(REG_MALFORMED, base, 160, malformed_window);
    end
    wait_idle(2000);
    reg_write(REG_MALFORMED, 32'h5);
    check_reg(REG_MALFORMED, 0);
    reg_write(REG_TILES, 32'h0);
    check_reg(REG_TILES, 0);
    for (int lane = 0; lane < 8; lane++)
      if (words_checked[lane] != (lane == 1 ? WORDS_PER_TILE : 0))
        fail($sformatf("link %0d sent %0d words", lane, words_checked[lane]));

    // readback on an idle disabled lane right after the core reset, and after a long idle
    phase = "after core reset";
    core_reset(24);
    release_ns = $realtime;
    restart_links();
    address = cal_address(5, (5 * 37) % 128, 2);
    forever begin
      logic [1:0] response;
      axi_read(address, data, response);
      if (response === SLVERR && $realtime - release_ns < 30.0)
        continue;
      if (response !== OKAY || data !== values[5])
        fail($sformatf("readback after the core reset: response %0d, %h, expected %h", response, data, values[5]));
      break;
    end
    reg_write(cal_address(6, 11, 0), 32'h600D_CAFE);
    wait_core(400);
    check_reg(cal_address(6, 11, 0), 32'h600D_CAFE);
    check_reg(cal_address(6, (6 * 37) % 128, 4), values[6]);
    check_reg(REG_TILES, 0);
  endtask

  // a case of the reference model, word by word
  task automatic test_model_case(input string name, input bit random_ingress, input int skip_percent,
                                 input int odd_lane_skip, input bit park_lane);
    logic [7:0] lanes;
    int low_before;
    logic [7:0] requested;

    deadline_ns = 300000;
    load_case(name);
    requested = case_mask;
    if (park_lane)
      requested[6] = 1'b0;
    setup_case(name, requested);
    lanes = requested;
    ingress_random = random_ingress;
    ingress_gap_percent = skip_percent;
    for (int lane = 0; lane < 8; lane++)
      link_skip[lane] = lane % 2 == 1 ? odd_lane_skip : 0;
    if (park_lane)
      link_hold[6] = 1'b1;

    phase = "traffic";
    low_before = in_ready_low;
    play_case(lanes, 200000);
    if (park_lane && in_ready_low != low_before)
      fail($sformatf("in_ready low for %0d cycles with every enabled link keeping up", in_ready_low - low_before));

    phase = "counters";
    check_case_counters(lanes, case_tiles, case_malformed, 1'b1);
    check_reg(REG_STATUS, 0);
    if (park_lane && phy_received[6] != 0)
      fail("disabled lane 6 sent words");
    for (int lane = 0; lane < 8; lane++) begin
      reg_write(REG_CARRY_DROP + 16'(4 * lane), 32'h0);
      check_reg(REG_CARRY_DROP + 16'(4 * lane), 0);
    end
  endtask

  // credit starvation on one link, starting inside a block
  task automatic test_starve();
    logic [7:0] lanes;
    longint hold_cycle;
    longint low_cycle;
    int low_before;

    deadline_ns = 200000;
    setup_case("workload", 8'h3C);
    lanes = 8'h3C;

    phase = "starve";
    for (int tile = 0; tile < case_tiles; tile++)
      push_tile(tile, lanes);
    start_tiles(0, case_tiles - 1);
    while (phy_received[4] < WORDS_PER_TILE + 4 * 9 + 2)
      @(negedge clk_tx[4]);
    link_hold[4] = 1'b1;
    hold_cycle = core_cycle;
    low_before = in_ready_low;
    low_cycle = 0;
    repeat (3200) begin
      @(negedge clk_core);
      if (low_cycle == 0 && in_ready_low != low_before)
        low_cycle = core_cycle;
    end
    if (low_cycle == 0)
      fail("back-pressure from the starved link never reached the ingress");
    else if (low_cycle - hold_cycle < 32)
      fail($sformatf("in_ready fell %0d cycles into the starvation, before the lane's buffers were full",
                     low_cycle - hold_cycle));
    else
      $display("in_ready fell %0d cycles into the starvation", low_cycle - hold_cycle);
    link_hold[4] = 1'b0;

    phase = "recovery";
    wait_beats(100000);
    wait_idle(100000);
    check_case_counters(lanes, case_tiles, case_malformed, 1'b1);
  endtask

  // link resets while idle and in mid-traffic
  task automatic test_linkreset();
    logic [7:0] lanes;
    logic [31:0] data;
    int low_before;

    deadline_ns = 200000;
    setup_case("workload", 8'h27);
    lanes = 8'h27;

    phase = "first tiles";
    play_tiles(0, 1, lanes, 100000);
    wait_idle(100000);

    // idle: nothing may follow the reset
    phase = "idle link reset";
    link_entries[2] = 63;
    link_reset(2, 20);
    wait_core(1000);
    check_reg(REG_LINK_DROP + 16'(4 * 2), 0);
    if (phy_received[2] != 0)
      fail("link 2 sent words after an idle link reset");

    // the rest of the stripe is discarded and counted
    phase = "discard to stripe end";
    play_tiles(2, 3, lanes, 100000);
    wait_idle(100000);
    check_reg(REG_LINK_DROP + 16'(4 * 2), 2 * WORDS_PER_TILE);
    reg_write(REG_LINK_DROP + 16'(4 * 2), 0);
    if (phy_received[2] != 0)
      fail("link 2 sent words before the next stripe");

    // all 63 credits of the first cycles after release are usable
    phase = "credits after link reset";
    audit_start(2);
    if (audit_credits[2] != 63)
      fail($sformatf("PHY model returned %0d credits, expected 63", audit_credits[2]));
    play_tiles(4, 7, lanes, 0);
    audit_finish(2, 20000);
    wait_beats(100000);
    wait_idle(100000);
    if (resync_skipped[2] != 2 * WORDS_PER_TILE)
      fail($sformatf("lane 2 lost %0d words, expected %0d", resync_skipped[2], 2 * WORDS_PER_TILE));

    // mid-traffic: the other lanes run on at full rate
    phase = "mid-traffic link reset";
    link_entries[5] = 40;
    low_before = in_ready_low;
    play_tiles(0, 3, lanes, 0);
    wait_beat(tile_first_beat[1] + 77);
    link_reset(5, 30);
    wait_core(200);
    if (in_ready_low != low_before)
      fail("in_ready fell during lane 5's link reset");
    wait_beats(100000);
    wait_idle(100000);

    phase = "resume at next stripe";
    audit_start(5);
    if (audit_credits[5] != 40)
      fail($sformatf("link 5 holds %0d credits from the PHY model's view, expected 40", audit_credits[5]));
    play_tiles(4, 7, lanes, 0);
    audit_finish(5, 20000);
    wait_beats(100000);
    wait_idle(100000);
    reg_read(REG_LINK_DROP + 16'(4 * 5), data);
    if (data > resync_skipped[5] || data + 36 < resync_skipped[5] || data == 0)
      fail($sformatf("LINK_DROP5 is %0d with %0d words lost", data, resync_skipped[5]));
    for (int lane = 0; lane < 8; lane++)
      if (lane != 2 && lane != 5)
        check_reg(REG_LINK_DROP + 16'(4 * lane), 0);
    check_reg(REG_TILES, 16);

    // every link in turn in mid-traffic, four in each stripe, each lane resuming at the next stripe
    phase = "every link in turn";
    reg_write(REG_CTRL, 32'h0);
    load_calibration(~lanes);
    lanes = 8'hFF;
    configure(lanes);
    for (int lane = 0; lane < 8; lane++) begin
      reg_write(REG_LINK_DROP + 16'(4 * lane), 32'h0);
      resync_skipped[lane] = 0;
    end
    low_before = in_ready_low;
    for (int stripe = 0; stripe < 3; stripe++) begin
      play_tiles(4 * (stripe % 2), 4 * (stripe % 2) + 3, lanes, 0);
      if (stripe < 2)
        for (int k = 0; k < 4; k++) begin
          wait_beat(tile_first_beat[4 * (stripe % 2) + 1] + 60 + 200 * k);
          link_reset(4 * stripe + k, 16);
        end
      wait_beats(100000);
    end
    wait_idle(100000);
    if (in_ready_low != low_before)
      fail("in_ready fell during the link resets");
    for (int lane = 0; lane < 8; lane++) begin
      reg_read(REG_LINK_DROP + 16'(4 * lane), data);
      if (data > resync_skipped[lane] || data + 36 < resync_skipped[lane] || data == 0)
        fail($sformatf("LINK_DROP%0d is %0d with %0d words lost", lane, data, resync_skipped[lane]));
    end
    check_reg(REG_TILES, 28);
  endtask

  // every gate closed before a core reset, and a configuration reset during a register write
  task automatic test_gates();
    logic [7:0] lanes;
    logic [31:0] counters [18];
    logic [31:0] data;
    logic [31:0] table_start;
    logic [1:0] response;
    logic [15:0] address;
    int landed;

    deadline_ns = 200000;
    setup_case("workload", 8'h99);
    lanes = 8'h99;

    phase = "traffic";
    play_tiles(0, 1, lanes, 100000);
    wait_idle(100000);

    phase = "long idle";
    wait_core(2000);

    phase = "core reset";
    core_reset(20);
    wait_core(4);
    check_reg(REG_CTRL, 0);
    check_reg(REG_FORMAT, 0);
    check_reg(REG_TILES, 0);
    check_reg(REG_STATUS, 0);
    for (int lane = 0; lane < 8; lane++)
      check_reg(REG_CARRY_DROP + 16'(4 * lane), 0);
    wait_core(500);
    configure(lanes);
    restart_links();
    play_tiles(0, 3, lanes, 100000);
    wait_idle(100000);
    check_case_counters(lanes, 4, 0, 1'b0);

    // the write either lands whole or not at all, and nowhere else
    phase = "configuration reset during a write";
    reg_write(REG_CTRL, 32'h0000_00C2);
    reg_read(cal_address(0, 0, 0), table_start);
    for (int k = 0; k < 18; k++)
      reg_read(16'(k < 2 ? REG_TILES + 4 * k : (k < 10 ? REG_CARRY_DROP + 4 * (k - 2) : REG_LINK_DROP + 4 * (k - 10))),
               counters[k]);
    for (int delay = 0; delay < 8; delay++) begin
      fork
        axi_write(REG_CTRL, 32'h0000_003C, 4'hF, response);
        begin
          repeat (delay) cfg_drive_point();
          cfg_reset_begin();
        end
      join
      if (response === SLVERR || response === DECERR)
        fail($sformatf("write cut %0d cycles in answered with response %0d", delay, response));
      repeat (20) cfg_drive_point();
      cfg_reset_end();
      reg_read(REG_CTRL, data);
      if (data !== 32'h0000_00C2 && data !== 32'h0000_003C)
        fail($sformatf("CTRL %h after a write cut %0d cycles in", data, delay));
      check_reg(REG_FORMAT, 32'(case_shift) << 8 | 32'(case_passes));
      for (int k = 0; k < 18; k++)
        check_reg(16'(k < 2 ? REG_TILES + 4 * k : (k < 10 ? REG_CARRY_DROP + 4 * (k - 2) : REG_LINK_DROP + 4 * (k - 10))),
                  counters[k]);
      check_reg(REG_ID, ID_VALUE);
      check_reg(cal_address(0, 0, 0), table_start);
      reg_write(REG_CTRL, 32'h0000_00C2);
    end

    // a calibration write cut at each of its phases: every entry of the table old or new, and no other changed
    phase = "configuration reset during calibration writes";
    reg_write(REG_CTRL, 32'h0);
    for (int delay = 0; delay < 10; delay++) begin
      fork
        axi_write(cal_address(0, 3 + 11 * delay, 2 * (delay % 4)), 32'hC0DE_0000 | delay, 4'hF, response);
        begin
          repeat (delay) cfg_drive_point();
          cfg_reset_begin();
        end
      join
      if (response === SLVERR || response === DECERR)
        fail($sformatf("calibration write cut %0d cycles in answered with response %0d", delay, response));
      repeat (20) cfg_drive_point();
      cfg_reset_end();
    end
    landed = 0;
    for (int column = 0; column < 128; column++)
      for (int row = 0; row < 8; row += 2) begin
        logic [31:0] loaded;
        bit swept;
        int delay;
        delay = (column - 3) / 11;
        swept = column >= 3 && (column - 3) % 11 == 0 && delay < 10 && row == 2 * (delay % 4);
        loaded = {cal[8 * column + row + 1], cal[8 * column + row]};
        reg_read(cal_address(0, column, row), data);
        if (data !== loaded && !(swept && data === (32'hC0DE_0000 | delay)))
          fail($sformatf("lane 0 column %0d rows %0d and %0d read %h after the cut writes, %h before",
                         column, row, row + 1, data, loaded));
        if (swept && data === (32'hC0DE_0000 | delay))
          landed++;
      end
    $display("%0d of 10 cut calibration writes landed", landed);

    // calibration write gate closed before a configuration reset
    phase = "configuration reset after idle";
    reg_write(REG_CTRL, 32'h0);
    wait_core(1000);
    cfg_reset_begin();
    repeat (20) cfg_drive_point();
    cfg_reset_end();
    address = cal_address(0, 77, 2);
    reg_write(address, 32'h7E57_AB1E);
    check_reg(address, 32'h7E57_AB1E);
  endtask

  // lanes disabled once idle and enabled again, on the tables and format that eightpass leaves
  task automatic test_disable();
    phase = "disable";
    reg_write(REG_CTRL, 32'h0);
    load_case("disable");
    reg_write(REG_TILES, 32'h0);
    for (int tile = 0; tile < case_tiles; tile++) begin
      if (tile == 0 || case_masks[tile] != case_masks[tile - 1]) begin
        wait_idle(100000);
        reg_write(REG_CTRL, 32'(case_masks[tile]));
      end
      play_tiles(tile, tile, case_masks[tile], 100000);
    end
    wait_idle(100000);
    check_case_counters(8'hFF, case_tiles, case_malformed, 1'b1);
  endtask

  // four-state start: no control output unknown once the resets have acted
  task automatic test_xcheck();
    deadline_ns = 20000;

    // the core and configuration resets come alone, after the link resets
    // have ended, so that no other reset holds a gate open for them
    phase = "staggered resets";
    rst_clk_n = 1'b0;
    for (int lane = 0; lane < 8; lane++)
      link_reset_request[lane] = 1'b0;
    wait_core(24);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_clk_n = 1'b1;
    wait_core(100);
    rst_core_n = 1'b0;
    wait_core(40);
    rst_core_n = 1'b1;
    wait_core(20);
    cfg_reset_begin();
    repeat (24) cfg_drive_point();
    cfg_reset_end();
    wait_core(40);
    for (int lane = 0; lane < 8; lane++)
      lane_resync[lane] = 1'b0;

    phase = "after reset";
    fork
      repeat (1000) begin
        @(negedge clk_core);
        if ($isunknown({in_ready, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                        axi_bresp, axi_rresp, clk_cfg_out, scan_out}))
          fail($sformatf("control output unknown: in_ready %b awready %b wready %b arready %b bvalid %b rvalid %b bresp %b rresp %b clk_cfg_out %b",
                         in_ready, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid,
                         axi_bresp, axi_rresp, clk_cfg_out));
        for (int lane = 0; lane < 8; lane++)
          if ($isunknown(tx_valid[lane]))
            fail($sformatf("tx%0d_valid unknown", lane));
      end
      begin
        check_reg(REG_ID, ID_VALUE);
        reg_write(REG_CTRL, 32'hFF);
        check_reg(REG_STATUS, 0);
      end
    join
  endtask
