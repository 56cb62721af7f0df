module bsf_regs (
  input             clk,
  input             rst_n,
  input             cfg_phase,

  input             request,
  input             request_write,
  input             request_cal,
  input      [15:0] request_address,
  input      [31:0] request_data,
  input      [3:0]  request_strobe,
  output reg        acknowledge,
  output reg [31:0] acknowledge_data,
  output reg        acknowledge_error,

  output reg [7:0]  lane_enable,
  output reg [2:0]  cfg_passes,
  output reg [3:0]  cfg_shift,
  output reg [7:0]  lane_cfg_enable,
  output reg [7:0]  lane_cfg_change,
  output reg [7:0]  lane_idle,
  output reg        capture_free,

  input      [7:0]  lane_busy,
  input      [7:0]  tile_pending,
  input             ingress_holds,
  input             tile_started,
  input             tile_malformed,
  input      [7:0]  lane_gate_enable,
  input      [31:0] stat_carry_drop,
  input      [7:0]  stat_link_drop,

  output reg [7:0]  readback_request,
  output reg [6:0]  readback_column,
  input      [1023:0] readback_data
);

  localparam [31:0] ID_VALUE = 32'h42534601;

  // access decode
  reg        done;
  reg [31:0] done_data;
  reg        done_error;
  reg        readback_busy;
  reg [1:0]  readback_count;
  reg [4:0]  readback_select;

  wire       start = request && !done && !readback_busy;
  wire [4:0] register = request_address[6:2];
  wire [2:0] cal_lane = request_address[13:11];
  wire [8:0] cal_word = request_address[10:2];
  wire       register_write = start && request_write && !request_cal;
  wire       register_read = start && !request_write && !request_cal;
  wire       cal_read = start && !request_write && request_cal;
  wire [7:0] idle_now = ~lane_enable & ~lane_busy & ~tile_pending;
  wire       unused_request = &{1'b0, request_address[15:14], request_address[1:0], request_data[31:12], request_strobe[3:2]};

  wire clear_tiles = register_write && register == 5'd4;
  wire clear_malformed = register_write && register == 5'd5;
  wire clear_carry = register_write && register[4:3] == 2'b01;
  wire clear_link = register_write && register[4:3] == 2'b10;

  // control registers
  always @(posedge clk) begin
    if (!rst_n) begin
      lane_enable <= 8'd0;
      cfg_passes <= 3'd0;
      cfg_shift <= 4'd0;
    end else if (register_write) begin
      if (register == 5'd1 && request_strobe[0])
        lane_enable <= request_data[7:0];
      if (register == 5'd2 && request_strobe[0])
        cfg_passes <= request_data[2:0];
      if (register == 5'd2 && request_strobe[1])
        cfg_shift <= request_data[11:8];
    end
  end

  // a lane stays enabled until every tile it has started has left it.
  // A change of a lane's enable opens its gate for a few cycles, so that an idle lane whose
  // clock is stopped still takes the change and clears its residuals and queue.
  wire [7:0] lane_cfg_enable_next = lane_enable | tile_pending | lane_busy;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_cfg_enable <= 8'd0;
      lane_cfg_change <= 8'd0;
    end else begin
      lane_cfg_enable <= lane_cfg_enable_next;
      lane_cfg_change <= lane_cfg_enable_next ^ lane_cfg_enable;
    end
  end

  // counters
  reg [31:0] tiles;
  reg [31:0] malformed;
  reg [31:0] carry_drop [0:7];
  reg [31:0] link_drop [0:7];
  reg [7:0]  gate_fired;
  reg [7:0]  count_enable;
  reg [31:0] carry_drop_q;
  reg [7:0]  link_drop_q;
  reg        tile_started_q;
  reg        tile_malformed_q;

  // CLOCK_CTRL holds the ingress capture gate open
  always @(posedge clk) begin
    if (!rst_n)
      capture_free <= 1'b0;
    else if (register_write && register == 5'd6 && request_strobe[0])
      capture_free <= request_data[0];
  end

  // lane status is counted one cycle late, and only where the lane's gate
  // fired on the edge that produced it, so a held output is never counted twice.
  always @(posedge clk) begin
    if (!rst_n) begin
      gate_fired <= 8'd0;
      count_enable <= 8'd0;
      tile_started_q <= 1'b0;
      tile_malformed_q <= 1'b0;
    end else begin
      gate_fired <= lane_gate_enable;
      count_enable <= gate_fired;
      tile_started_q <= tile_started;
      tile_malformed_q <= tile_malformed;
    end
  end

  always @(posedge clk) begin
    carry_drop_q <= stat_carry_drop;
    link_drop_q <= stat_link_drop;
  end

  wire [31:0] tiles_step = {31'd0, tile_started_q};
  wire [31:0] malformed_step = {31'd0, tile_malformed_q};

  always @(posedge clk) begin
    if (!rst_n) begin
      tiles <= 32'd0;
      malformed <= 32'd0;
    end else begin
      tiles <= clear_tiles ? tiles_step : tiles + tiles_step;
      malformed <= clear_malformed ? malformed_step : malformed + malformed_step;
    end
  end

  genvar counter;

  generate
    for (counter = 0; counter < 8; counter = counter + 1) begin : g_lane_counters
      wire [31:0] carry_step = count_enable[counter] ? {28'd0, carry_drop_q[4*counter +: 4]} : 32'd0;
      wire [31:0] link_step = {31'd0, count_enable[counter] && link_drop_q[counter]};
      wire        clear_this = register[2:0] == counter;

      always @(posedge clk) begin
        if (!rst_n) begin
          carry_drop[counter] <= 32'd0;
          link_drop[counter] <= 32'd0;
        end else begin
          carry_drop[counter] <= (clear_carry && clear_this) ? carry_step : carry_drop[counter] + carry_step;
          link_drop[counter] <= (clear_link && clear_this) ? link_step : link_drop[counter] + link_step;
        end
      end
    end
  endgenerate

  // read data
  reg [31:0] register_value;

  always @(*) begin
    case (register)
      5'd0:    register_value = ID_VALUE;
      5'd1:    register_value = {24'd0, lane_enable};
      5'd2:    register_value = {20'd0, cfg_shift, 5'd0, cfg_passes};
      5'd3:    register_value = {15'd0, ingress_holds, tile_pending, lane_busy};
      5'd4:    register_value = tiles;
      5'd5:    register_value = malformed;
      5'd6:    register_value = {31'd0, capture_free};
      default: register_value = 32'd0;
    endcase
    if (register[4:3] == 2'b01)
      register_value = carry_drop[register[2:0]];
    if (register[4:3] == 2'b10)
      register_value = link_drop[register[2:0]];
  end

  // readback takes four cycles: the request opens the lane's gate, the
  // address is registered, the macro is read and its data registered.
  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
      done_error <= 1'b0;
      readback_busy <= 1'b0;
      readback_request <= 8'd0;
      readback_count <= 2'd0;
    end else begin
      if (register_write || register_read) begin
        done <= 1'b1;
        done_error <= 1'b0;
      end else if (cal_read && !idle_now[cal_lane]) begin
        done <= 1'b1;
        done_error <= 1'b1;
      end else if (cal_read) begin
        readback_busy <= 1'b1;
        readback_request[cal_lane] <= 1'b1;
        readback_count <= 2'd0;
      end else if (readback_busy && readback_count == 2'd3) begin
        readback_busy <= 1'b0;
        readback_request <= 8'd0;
        done <= 1'b1;
        done_error <= 1'b0;
      end else if (readback_busy) begin
        readback_count <= readback_count + 2'd1;
      end else if (!request && done) begin
        done <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (cal_read) begin
      readback_column <= cal_word[8:2];
      readback_select <= {cal_lane, cal_word[1:0]};
    end
    if (register_read)
      done_data <= register_value;
    else if (readback_busy && readback_count == 2'd3)
      done_data <= readback_data[32*readback_select +: 32];
  end

  // outputs read on clk_cfg change only where clk_cfg falls
  always @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
      acknowledge_error <= 1'b0;
      lane_idle <= 8'hff;
    end else if (cfg_phase) begin
      acknowledge <= done;
      acknowledge_error <= done_error;
      lane_idle <= idle_now;
    end
  end

  always @(posedge clk) begin
    if (cfg_phase)
      acknowledge_data <= done_data;
  end

endmodule
