module bsf_ingress (
  input          clk,
  input          rst_n,

  input          in_valid,
  output reg     in_ready,
  input  [511:0] in_data,
  input          in_last,
  input  [2:0]   in_pass,
  input          in_sos,

  input  [7:0]   lane_enable,
  input  [2:0]   cfg_passes,
  input  [3:0]   cfg_shift,
  input  [7:0]   fill_ready,

  output [7:0]   write_valid,
  output         write_first,
  output         write_end,
  output [7:0]   write_column,
  output [511:0] write_data,
  output [2:0]   write_pass,
  output         write_sos,
  output [3:0]   write_offset,

  output [7:0]   receiving,
  output         holds_beat,
  output         tile_started,
  output         tile_malformed
);

  // skid buffer
  reg         beat_valid;
  reg [511:0] beat_data;
  reg         beat_last;
  reg [2:0]   beat_pass;
  reg         beat_sos;
  reg [7:0]   beat_enable;
  reg         skid_valid;
  reg [511:0] skid_data;
  reg         skid_last;
  reg [2:0]   skid_pass;
  reg         skid_sos;
  reg [7:0]   skid_enable;

  wire accept = in_valid && in_ready;
  wire take;
  wire beat_load = !beat_valid || take;
  wire skid_valid_next = beat_load ? 1'b0 : (skid_valid || accept);

  always @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (beat_load)
        beat_valid <= skid_valid || accept;
      skid_valid <= skid_valid_next;
      in_ready <= !skid_valid_next;
    end
  end

  always @(posedge clk) begin
    if (beat_load) begin
      beat_data <= skid_valid ? skid_data : in_data;
      beat_last <= skid_valid ? skid_last : in_last;
      beat_pass <= skid_valid ? skid_pass : in_pass;
      beat_sos <= skid_valid ? skid_sos : in_sos;
      beat_enable <= skid_valid ? skid_enable : lane_enable;
    end
  end

  always @(posedge clk) begin
    if (in_ready) begin
      skid_data <= in_data;
      skid_last <= in_last;
      skid_pass <= in_pass;
      skid_sos <= in_sos;
      skid_enable <= lane_enable;
    end
  end

  // tile framing
  reg       in_tile;
  reg       discarding;
  reg [7:0] column;
  reg [7:0] tile_enable;

  wire       first = !in_tile && !discarding;
  // a tile goes to the lanes that were enabled when its first beat was transferred
  wire [7:0] enable_now = in_tile ? tile_enable : beat_enable;
  wire       lanes_ready = (fill_ready | ~beat_enable) == 8'hff;
  wire       at_limit = column == 8'd255;
  wire       tile_end = beat_last || at_limit;

  assign take = beat_valid && (!first || lanes_ready);

  wire store = take && !discarding;

  always @(posedge clk) begin
    if (!rst_n) begin
      in_tile <= 1'b0;
      discarding <= 1'b0;
      column <= 8'd0;
    end else if (take) begin
      if (discarding) begin
        if (beat_last)
          discarding <= 1'b0;
      end else if (tile_end) begin
        in_tile <= 1'b0;
        discarding <= !beat_last;
        column <= 8'd0;
      end else begin
        in_tile <= 1'b1;
        column <= column + 8'd1;
      end
    end
  end

  always @(posedge clk) begin
    if (!rst_n)
      tile_enable <= 8'd0;
    else if (store && first)
      tile_enable <= beat_enable;
  end

  // pass and beam offset of a new tile
  wire [2:0] pass_clamped = beat_pass > cfg_passes ? cfg_passes : beat_pass;
  wire [3:0] offset = cfg_shift * {1'b0, pass_clamped};

  assign write_valid = store ? enable_now : 8'd0;
  assign write_first = first;
  assign write_end = tile_end;
  assign write_column = column;
  assign write_data = beat_data;
  assign write_pass = pass_clamped;
  assign write_sos = beat_sos;
  assign write_offset = offset;

  // status
  // a first beat waits in the beat register, or in the skid register behind a beat that ends a tile
  assign receiving = ((beat_valid && first) ? beat_enable : (in_tile ? tile_enable : 8'd0)) |
                     ((skid_valid && beat_last) ? skid_enable : 8'd0);
  assign holds_beat = beat_valid || skid_valid;
  assign tile_started = store && first;
  assign tile_malformed = store && (beat_last ? !at_limit : at_limit);

endmodule
