module fifo_reset;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int CORE_PERIOD = 941;
  localparam int TX_PERIOD = 1600;
  localparam int PHASES = 80;
  localparam int PHASE_STEP = TX_PERIOD / PHASES;
  localparam int DEPTH = 32;
  localparam int CREDITS = 16;
  localparam int RESET_CYCLES = 16;
  localparam int WORDS_BEFORE = 64 + 21;
  localparam int WORDS_AFTER = CREDITS + 1;
  localparam int DELAYS = 3;
  localparam longint DELAY_PS [DELAYS] = '{0, 100, 300};

  // clocks
  logic clk_core = 1'b0;
  logic clk_tx = 1'b0;

  always begin
    #(CORE_PERIOD / 2) clk_core = 1'b1;
    #(CORE_PERIOD - CORE_PERIOD / 2) clk_core = 1'b0;
  end

  // The link clock is realigned by stretching one low phase, so that it rises exactly
  // at the requested anchor plus a whole number of periods.
  longint tx_next_edge = 300;
  longint tx_anchor;
  bit     tx_anchor_pending = 1'b0;

  always begin
    #(tx_next_edge - $time) clk_tx = 1'b1;
    #(TX_PERIOD / 2) clk_tx = 1'b0;
    tx_next_edge += TX_PERIOD;
    if (tx_anchor_pending) begin
      tx_next_edge += ((tx_anchor - tx_next_edge) % TX_PERIOD + TX_PERIOD) % TX_PERIOD;
      tx_anchor_pending = 1'b0;
    end
  end

  // design
  logic        wr_rst_n = 1'b0;
  logic        wr_link_rst_n = 1'b0;
  logic        wr_valid = 1'b0;
  logic        wr_sos = 1'b0;
  logic [63:0] wr_data = 64'd0;
  logic        rd_rst_n = 1'b0;
  logic        tx_credit = 1'b0;
  wire         wr_drop;
  wire  [5:0]  wr_count;
  wire         fifo_read;
  wire         fifo_empty;
  wire  [63:0] fifo_data;
  wire         tx_valid;
  wire  [63:0] tx_data;

  bsf_tx_fifo u_fifo (
    .wr_clk        (clk_core),
    .wr_rst_n      (wr_rst_n),
    .wr_link_rst_n (wr_link_rst_n),
    .wr_valid      (wr_valid),
    .wr_sos        (wr_sos),
    .wr_data       (wr_data),
    .wr_drop       (wr_drop),
    .wr_count      (wr_count),
    .rd_clk        (clk_tx),
    .rd_rst_n      (rd_rst_n),
    .scan_mode     (1'b0),
    .rd_en         (fifo_read),
    .rd_empty      (fifo_empty),
    .rd_data       (fifo_data)
  );

  bsf_tx_link u_link (
    .clk        (clk_tx),
    .rst_n      (rd_rst_n),
    .fifo_empty (fifo_empty),
    .fifo_data  (fifo_data),
    .fifo_read  (fifo_read),
    .tx_credit  (tx_credit),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data)
  );

  // crossing delays
  // The synchronizers' d inputs are forced to copies of the reset flag and of the Gray
  // write pointer that lag by a transport delay. RTL alone changes both on one edge and
  // samples them on the same link clock edge, so it never shows the skew of real paths.
  longint flag_delay = 0;
  longint pointer_delay = 0;
  logic       flag_late;
  logic [5:0] pointer_late;

  always @(u_fifo.wr_in_reset)
    flag_late <= #(flag_delay) u_fifo.wr_in_reset;

  always @(u_fifo.wr_gray)
    pointer_late <= #(pointer_delay) u_fifo.wr_gray;

  initial
    force u_fifo.u_reset_sync.d = flag_late;

  for (genvar b = 0; b < 6; b++) begin : g_pointer_path
    initial
      force u_fifo.g_sync[b].u_wr_gray_sync.d = pointer_late[b];
  end

  // injected lag as seen at the synchronizers
  longint flag_rise_time;
  longint flag_lag = -1;
  longint pointer_change_time;
  longint pointer_lag = -1;

  always @(posedge u_fifo.wr_in_reset)
    flag_rise_time = $time;

  always @(posedge u_fifo.u_reset_sync.d)
    flag_lag = $time - flag_rise_time;

  always @(u_fifo.wr_gray)
    pointer_change_time = $time;

  always @(u_fifo.g_sync[0].u_wr_gray_sync.d or u_fifo.g_sync[1].u_wr_gray_sync.d
           or u_fifo.g_sync[2].u_wr_gray_sync.d or u_fifo.g_sync[3].u_wr_gray_sync.d
           or u_fifo.g_sync[4].u_wr_gray_sync.d or u_fifo.g_sync[5].u_wr_gray_sync.d)
    pointer_lag = $time - pointer_change_time;

  // receiver
  // Credits are returned one a cycle from the first cycle after the link reset ends,
  // and one for each word received unless the receiver holds them back.
  logic [63:0] expected [$];
  int  credits_owed = 0;
  int  words_received = 0;
  bit  credit_hold = 1'b0;
  bit  fifo_emptied = 1'b0;
  bit  after_reset = 1'b0;
  int  trial;
  int  stale_words;
  int  lost_words;
  int  faults;
  string trial_name;

  always @(posedge clk_tx) begin
    if (!rd_rst_n || credit_hold || credits_owed == 0) begin
      tx_credit <= 1'b0;
    end else begin
      tx_credit <= 1'b1;
      credits_owed--;
    end
  end

  always @(negedge clk_tx) begin
    if (rd_rst_n && tx_valid !== 1'b0) begin
      if (tx_valid !== 1'b1) begin
        $display("%s: tx_valid unknown at %0t ps", trial_name, $time);
        faults++;
      end else begin
        words_received++;
        credits_owed++;
        check_word(tx_data);
      end
    end
  end

  function automatic void check_word(logic [63:0] word);
    int position;
    position = -1;
    foreach (expected[i])
      if (position < 0 && expected[i] === word)
        position = i;

    if (position < 0 && !fifo_emptied) begin
      faults++;
      $display("%s: word %h sent at %0t ps was never written", trial_name, word, $time);
    end else if (position < 0) begin
      stale_words++;
      $display("%s: stale word %h (word %0d of the stream) sent at %0t ps, %s", trial_name, word, word[31:0],
               $time, expected.size() == 0 ? "FIFO empty" : "ahead of the next word written");
    end else begin
      if (position > 0) begin
        lost_words += position;
        $display("%s: %0d words lost before word %h at %0t ps", trial_name, position, word, $time);
      end
      repeat (position + 1)
        void'(expected.pop_front());
    end
  endfunction

  // writer
  int words_written;

  function automatic logic [63:0] stream_word(int index);
    return {16'hB5F0, 16'(trial), 32'(index)};
  endfunction

  always @(posedge clk_core)
    if (wr_valid && wr_drop === 1'b1) begin
      $display("%s: word %h discarded at %0t ps%s", trial_name, wr_data, $time,
               after_reset ? " after the core reset" : "");
      faults++;
    end

  // One word a core cycle while wr_count shows room. wr_count lags the read side,
  // so it never reports less than the words held.
  task automatic write_words(int count, bit first_sos);
    int written;
    written = 0;
    while (written < count) begin
      @(posedge clk_core);
      if (wr_count + wr_valid < DEPTH) begin
        wr_valid <= 1'b1;
        wr_sos <= first_sos && written == 0;
        wr_data <= stream_word(words_written);
        expected.push_back(stream_word(words_written));
        words_written++;
        written++;
      end else begin
        wr_valid <= 1'b0;
      end
    end
    @(posedge clk_core);
    wr_valid <= 1'b0;
    wr_sos <= 1'b0;
  endtask

  task automatic wait_drained(int limit_cycles);
    int cycles;
    cycles = 0;
    while ((expected.size() != 0 || credits_owed != 0 || u_link.credit_count != CREDITS
            || tx_valid === 1'b1) && cycles < limit_cycles) begin
      @(posedge clk_tx);
      cycles++;
    end
    repeat (4)
      @(posedge clk_tx);
  endtask

  // one trial
  int release_gap = 20;

  task automatic run_trial(int phase, longint flag_ps, longint pointer_ps);
    longint reset_edge;
    longint first_tx_edge;
    int credits_before;
    int credits_after;
    int received_at_reset;
    int received_under_hold;

    flag_delay = flag_ps;
    pointer_delay = pointer_ps;
    stale_words = 0;
    lost_words = 0;
    faults = 0;
    words_written = 0;
    fifo_emptied = 1'b0;
    after_reset = 1'b0;
    expected.delete();

    // both resets, then the link's credits
    fork
      begin
        @(posedge clk_core);
        wr_rst_n <= 1'b0;
        wr_link_rst_n <= 1'b0;
      end
      begin
        @(posedge clk_tx);
        rd_rst_n <= 1'b0;
        credits_owed = 0;
      end
    join
    repeat (RESET_CYCLES + 4)
      @(posedge clk_tx);
    credit_hold = 1'b0;
    credits_owed = CREDITS;
    rd_rst_n <= 1'b1;
    @(posedge clk_core);
    wr_rst_n <= 1'b1;
    wr_link_rst_n <= 1'b1;
    repeat (8)
      @(posedge clk_core);

    // stream that wraps the pointers and leaves old words in storage
    write_words(WORDS_BEFORE, 1'b1);
    wait_drained(1000);
    if (expected.size() != 0) begin
      $display("%s: %0d words never sent before the reset", trial_name, expected.size());
      faults++;
      expected.delete();
    end
    fifo_emptied = 1'b1;
    credits_before = u_link.credit_count;
    if (credits_before != CREDITS || u_fifo.wr_gray !== 6'b011111) begin
      $display("%s: link holds %0d credits and the write pointer is %b before the reset", trial_name,
               credits_before, u_fifo.wr_gray);
      faults++;
    end

    // core reset alone, with the link clock rising phase ps after its first core edge
    credit_hold = 1'b1;
    received_at_reset = words_received;
    flag_lag = -1;
    pointer_lag = -1;
    @(posedge clk_core);
    reset_edge = $time + 8 * CORE_PERIOD;
    tx_anchor = reset_edge + phase;
    tx_anchor_pending = 1'b1;
    repeat (7)
      @(posedge clk_core);
    wr_rst_n <= 1'b0;
    @(posedge clk_core);
    fork
      begin
        @(posedge clk_tx);
        first_tx_edge = $time;
      end
    join_none
    repeat (RESET_CYCLES - 1)
      @(posedge clk_core);
    wr_rst_n <= 1'b1;
    after_reset = 1'b1;

    if ((first_tx_edge - reset_edge) % TX_PERIOD != phase) begin
      $display("%s: link clock rose %0d ps after the reset edge", trial_name, first_tx_edge - reset_edge);
      faults++;
    end
    if (flag_lag != flag_ps) begin
      $display("%s: reset flag reached its synchronizer %0d ps late, not %0d", trial_name, flag_lag, flag_ps);
      faults++;
    end
    if (pointer_lag < 0) begin
      $display("%s: write pointer not cleared during the reset", trial_name);
      faults++;
    end else if (pointer_lag != pointer_ps) begin
      $display("%s: write pointer reached its synchronizers %0d ps late, not %0d", trial_name, pointer_lag,
               pointer_ps);
      faults++;
    end

    // The lane's first word after a core reset takes at least its pipeline latency,
    // so the words after the release are written from release_gap cycles on.
    repeat (release_gap)
      @(posedge clk_core);
    credits_after = u_link.credit_count;
    if (credits_after != credits_before - (words_received - received_at_reset)) begin
      $display("%s: link holds %0d credits after the reset, %0d before, %0d words sent between", trial_name,
               credits_after, credits_before, words_received - received_at_reset);
      faults++;
    end

    // credits held across the reset, and no word beyond them
    write_words(WORDS_AFTER, 1'b1);
    repeat (2 * WORDS_AFTER + 20)
      @(posedge clk_tx);
    received_under_hold = words_received - received_at_reset;
    if (received_under_hold != credits_before) begin
      $display("%s: %0d words sent on %0d credits held across the reset", trial_name, received_under_hold,
               credits_before);
      faults++;
    end
    credit_hold = 1'b0;
    wait_drained(1000);
    if (expected.size() != 0) begin
      $display("%s: %0d words written after the reset never sent", trial_name, expected.size());
      faults++;
      expected.delete();
    end
  endtask

  // sweep
  initial begin
    int stale_phases;
    int fault_phases;
    bit failed;
    string direction;

    void'($value$plusargs("release_gap=%d", release_gap));
    failed = 1'b0;
    trial = 0;
    trial_name = "start";

    for (int late_pointer = 0; late_pointer < 2; late_pointer++) begin
      direction = late_pointer ? "write pointer late" : "reset flag late";
      for (int delay = 0; delay < DELAYS; delay++) begin
        stale_phases = 0;
        fault_phases = 0;
        for (int step = 0; step < PHASES; step++) begin
          trial++;
          $sformat(trial_name, "%s by %0d ps, phase %0d ps", direction, DELAY_PS[delay], step * PHASE_STEP);
          run_trial(step * PHASE_STEP, late_pointer ? 0 : DELAY_PS[delay], late_pointer ? DELAY_PS[delay] : 0);
          if (stale_words != 0)
            stale_phases++;
          if (lost_words != 0 || faults != 0)
            fault_phases++;
        end
        $display("%s by %.1f ns: stale word at %0d of %0d phases, other faults at %0d", direction,
                 DELAY_PS[delay] / 1000.0, stale_phases, PHASES, fault_phases);
        if (stale_phases != 0 || fault_phases != 0)
          failed = 1'b1;
      end
    end

    if (failed) begin
      $error("stale, lost or missing words, or credits not kept, across the core reset");
      $display("FIFO RESET FAIL");
    end else begin
      $display("FIFO RESET PASS");
    end
    $finish;
  end

endmodule
