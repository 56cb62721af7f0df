module bsf_tx_fifo (
  input         wr_clk,
  input         wr_rst_n,
  input         wr_link_rst_n,
  input         wr_valid,
  input         wr_sos,
  input  [63:0] wr_data,
  output        wr_drop,
  output [5:0]  wr_count,
  input         rd_clk,
  input         rd_rst_n,
  input         scan_mode,
  input         rd_en,
  output        rd_empty,
  output [63:0] rd_data
);

  localparam DEPTH = 32;

  genvar b;
  integer i;

  reg  [63:0] storage [0:DEPTH-1];

  // write side
  reg  [5:0] wr_ptr;
  reg  [5:0] wr_gray;
  reg        wr_in_reset;
  reg        discarding;
  reg  [5:0] rd_seen;
  wire [5:0] rd_gray_sync;
  reg  [5:0] rd_sync_bin;
  wire       wr_reset_ack;

  // The read side samples the Gray write pointer, which changes by one step at a time while the read side runs.
  // A write-side reset therefore holds the read side in reset first (wr_in_reset), clears the pointer only once
  // the read side's acknowledge has returned, and ends its request one edge after the pointer is clear, so that
  // the read side leaves its reset after it has seen the cleared pointer. The write side takes words again once
  // the acknowledge has fallen, so the pointer is still clear if another reset begins before then.
  wire wr_active = wr_rst_n & wr_link_rst_n;
  wire wr_open = wr_active & ~wr_in_reset & ~wr_reset_ack;
  wire wr_clear = wr_in_reset & wr_reset_ack;
  wire discard = wr_valid & (~wr_open | (discarding & ~wr_sos));
  wire write = wr_valid & wr_open & ~(discarding & ~wr_sos);
  wire [5:0] wr_ptr_next = wr_ptr + 6'd1;
  wire full = wr_gray == {~rd_gray_sync[5:4], rd_gray_sync[3:0]};

  always @(posedge wr_clk) begin
    wr_in_reset <= ~wr_active | (wr_in_reset & ~(wr_reset_ack & wr_gray == 6'd0));
  end

  always @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_ptr <= 6'd0;
      wr_gray <= 6'd0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_gray <= wr_ptr_next ^ {1'b0, wr_ptr_next[5:1]};
    end
  end

  always @(posedge wr_clk) begin
    if (write)
      storage[wr_ptr[4:0]] <= wr_data;
  end

  // a core reset alone clears the discard flag, because the stripe is restarted after it
  always @(posedge wr_clk) begin
    if (!wr_link_rst_n)
      discarding <= 1'b1;
    else if (!wr_rst_n)
      discarding <= 1'b0;
    else if (write && wr_sos)
      discarding <= 1'b0;
  end

  // occupancy as the write side sees it
  always @(*) begin
    rd_sync_bin[5] = rd_gray_sync[5];
    for (i = 4; i >= 0; i = i - 1)
      rd_sync_bin[i] = rd_sync_bin[i+1] ^ rd_gray_sync[i];
  end

  always @(posedge wr_clk) begin
    if (!wr_open)
      rd_seen <= 6'd0;
    else
      rd_seen <= rd_sync_bin;
  end

  assign wr_drop = discard;
  assign wr_count = wr_open ? wr_ptr - rd_seen : 6'd0;

  // read side
  reg  [5:0] rd_ptr;
  reg  [5:0] rd_gray;
  wire [5:0] wr_gray_sync;
  wire       wr_reset_sync;

  wire rd_reset = ~rd_rst_n | (wr_reset_sync & ~scan_mode);
  wire [5:0] rd_ptr_next = rd_ptr + 6'd1;

  always @(posedge rd_clk) begin
    if (rd_reset) begin
      rd_ptr <= 6'd0;
      rd_gray <= 6'd0;
    end else if (rd_en) begin
      rd_ptr <= rd_ptr_next;
      rd_gray <= rd_ptr_next ^ {1'b0, rd_ptr_next[5:1]};
    end
  end

  assign rd_empty = rd_reset | (rd_gray == wr_gray_sync);
  assign rd_data = storage[rd_ptr[4:0]];

  // crossings
  generate
    for (b = 0; b < 6; b = b + 1) begin : g_sync
      bsf_sync u_wr_gray_sync (
        .clk (rd_clk),
        .d   (wr_gray[b]),
        .q   (wr_gray_sync[b])
      );
      bsf_sync u_rd_gray_sync (
        .clk (wr_clk),
        .d   (rd_gray[b]),
        .q   (rd_gray_sync[b])
      );
    end
  endgenerate

  bsf_sync u_reset_sync (
    .clk (rd_clk),
    .d   (wr_in_reset),
    .q   (wr_reset_sync)
  );

  bsf_sync u_reset_ack_sync (
    .clk (wr_clk),
    .d   (wr_reset_sync),
    .q   (wr_reset_ack)
  );

  // checks
  never_written_full: assert property (@(posedge wr_clk) disable iff (wr_open !== 1'b1) ##4 ((write && full) == 1'b0));
  one_step_while_read: assert property (@(posedge wr_clk) (wr_reset_ack === 1'b0 && !$isunknown(wr_gray)) |=> ($countones(wr_gray ^ $past(wr_gray)) <= 1));
  never_read_empty: assert property (@(posedge rd_clk) disable iff (rd_reset !== 1'b0) ##4 ((rd_en && rd_empty) == 1'b0));

endmodule
