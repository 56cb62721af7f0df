  // expected words, one queue a lane; bit 31 marks the first word of a stripe
  int expect_queue [8][QUEUE_DEPTH];
  int expect_tile [8][QUEUE_DEPTH];
  int expect_head [8];
  int expect_tail [8];
  int words_checked [8];
  int resync_skipped [8];
  bit lane_resync [8];
  bit lane_frozen [8];
  logic [63:0] last_word [8];

  initial begin
    for (int lane = 0; lane < 8; lane++) begin
      expect_head[lane] = 0;
      expect_tail[lane] = 0;
      words_checked[lane] = 0;
      resync_skipped[lane] = 0;
      lane_resync[lane] = 1'b0;
      lane_frozen[lane] = 1'b0;
      last_word[lane] = '0;
    end
  end

  function automatic int pending_words(input int lane);
    return expect_tail[lane] - expect_head[lane];
  endfunction

  task automatic push_tile(input int tile, input logic [7:0] lanes);
    for (int lane = 0; lane < 8; lane++)
      if (lanes[lane]) begin
        for (int k = 0; k < WORDS_PER_TILE; k++) begin
          expect_queue[lane][expect_tail[lane] % QUEUE_DEPTH] = (lane_tile[lane][tile] * WORDS_PER_TILE + k)
                                                                 | ((k == 0 && tile_sos[tile]) ? 32'h8000_0000 : 0);
          expect_tile[lane][expect_tail[lane] % QUEUE_DEPTH] = tile;
          expect_tail[lane]++;
        end
      end
  endtask

  task automatic flush_expected(input int lane);
    expect_head[lane] = expect_tail[lane];
  endtask

  // first word of each block on its link
  // a block's first word is written into the FIFO 27 cycles after the tile's last beat: 3 to the read
  // of column 0, 27 from that read to the write of the block's last word, less the 3 between its first
  // and last word. It must be sent on the third clk_tx edge after that write.
  localparam int WORDS_PER_BLOCK = 4;
  localparam int FIRST_WORD_CYCLES = 3 + 27 - 3;
  // On a netlist the trees move the FIFO write against the link clock's edges, so a write this
  // close to an edge may be taken on either side of it. A word late by a core cycle still misses.
  localparam realtime EDGE_GUARD = 0.25;
  bit block_timing;
  longint tile_write_cycle [8];
  int blocks_timed;

  initial begin
    block_timing = 1'b0;
    blocks_timed = 0;
    for (int lane = 0; lane < 8; lane++)
      tile_write_cycle[lane] = -1000;
  end

  task automatic check_block_timing(input int lane, input int tile, input int block);
    longint write_cycle;
    realtime write_time;
    realtime third_edge;
    realtime fourth_edge;
    if (block == 0) begin
      write_cycle = beat_cycle[tile_last_beat[tile]] + FIRST_WORD_CYCLES;
      if (write_cycle < tile_write_cycle[lane] + 256)
        write_cycle = tile_write_cycle[lane] + 256;
      tile_write_cycle[lane] = write_cycle;
    end
    write_cycle = tile_write_cycle[lane] + 8 * block;
    write_time = core_edge_time[write_cycle % EDGE_HISTORY];
    third_edge = tx_edge_time[lane][(tx_edges[lane] - 3) % 4];
    fourth_edge = tx_edge_time[lane][(tx_edges[lane] - 4) % 4];
    blocks_timed++;
    if (!(third_edge + EDGE_GUARD > write_time && fourth_edge - EDGE_GUARD <= write_time))
      fail($sformatf("link %0d tile %0d block %0d: first word %0.3f ns after its FIFO write, not on the third clk_tx edge",
                     lane, tile, block, tx_edge_time[lane][(tx_edges[lane] - 1) % 4] - write_time));
  endtask

  task automatic link_word(input int lane, input logic [63:0] word);
    int entry;
    if (lane_frozen[lane]) begin
      fail($sformatf("link %0d sent %h after the core reset had cleared its FIFO", lane, word));
      return;
    end
    if (lane_resync[lane]) begin
      while (pending_words(lane) > 0 && !expect_queue[lane][expect_head[lane] % QUEUE_DEPTH][31]) begin
        expect_head[lane]++;
        resync_skipped[lane]++;
      end
      lane_resync[lane] = 1'b0;
      if (pending_words(lane) == 0) begin
        fail($sformatf("link %0d sent %h after its link reset, before any stripe start", lane, word));
        return;
      end
    end
    if (pending_words(lane) == 0) begin
      fail($sformatf("link %0d sent an unexpected word %h", lane, word));
      return;
    end
    entry = expect_queue[lane][expect_head[lane] % QUEUE_DEPTH] & 32'h7FFF_FFFF;
    if (block_timing && entry % WORDS_PER_BLOCK == 0)
      check_block_timing(lane, expect_tile[lane][expect_head[lane] % QUEUE_DEPTH],
                         entry % WORDS_PER_TILE / WORDS_PER_BLOCK);
    expect_head[lane]++;
    if (word !== expected[lane][entry])
      fail($sformatf("link %0d word %0d (tile %0d, word %0d): got %h, expected %h",
                     lane, words_checked[lane], entry / WORDS_PER_TILE, entry % WORDS_PER_TILE,
                     word, expected[lane][entry]));
    words_checked[lane]++;
  endtask

  // sampled on the falling edge of the link clock, with the link reset as the
  // PHY model drove it during the preceding rising edge
  task automatic link_monitor(input int lane);
    if (rst_tx_n[lane] !== 1'b1) begin
      lane_resync[lane] = 1'b1;
      last_word[lane] = '0;
      return;
    end
    if (tx_valid[lane] === 1'b1) begin
      link_word(lane, tx_data[lane]);
      last_word[lane] = tx_data[lane];
    end else if (tx_data[lane] !== last_word[lane]) begin
      fail($sformatf("link %0d: tx_data changed to %h with tx_valid low (last word %h)",
                     lane, tx_data[lane], last_word[lane]));
      last_word[lane] = tx_data[lane];
    end
  endtask
