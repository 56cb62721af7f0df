module bsf_clock_reset (
  input        clk_core,
  input        clk_scan,
  input  [7:0] clk_tx,
  input        scan_mode,
  input        rst_clk_n,
  input        rst_core_n,
  input        rst_cfg_n,
  input  [7:0] rst_tx_n,
  input  [7:0] lane_activity,
  input  [7:0] lane_activity_far,
  input        ingress_activity,
  input        calw_activity,
  output       clk_core_free,
  output       clk_cfg_free,
  output       clk_cfg,
  output [7:0] clk_lane,
  output       clk_ingress,
  output       clk_calw,
  output [7:0] clk_tx_lane,
  output       cfg_phase,
  output       rst_core_sync_n,
  output reg   rst_core_cfg_n,
  output       rst_cfg_sync_n,
  output       cfg_started,
  output [7:0] rst_link_sync_n,
  output [7:0] lane_gate_enable
);

  genvar lane;

  // core root
  bsf_clock_mux u_core_mux (
    .clk_func (clk_core),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (clk_core_free)
  );

  // divider reset
  wire rst_clk_raw_n;
  wire rst_clk_sync_n;

  bsf_sync u_clk_sync (
    .clk (clk_core_free),
    .d   (rst_clk_n),
    .q   (rst_clk_raw_n)
  );

  assign rst_clk_sync_n = rst_clk_raw_n | scan_mode;

  // clk_cfg divider
  reg cfg_divider;

  always @(posedge clk_core_free) begin
    if (!rst_clk_sync_n)
      cfg_divider <= 1'b0;
    else
      cfg_divider <= ~cfg_divider;
  end

  // the next core edge is a falling edge of clk_cfg
  assign cfg_phase = cfg_divider;

  // clk_cfg is defined on the output of this cell
  BUFx4_ASAP7_75t_R u_cfg_root_buf (
    .A (cfg_divider),
    .Y (clk_cfg)
  );

  bsf_clock_mux u_cfg_mux (
    .clk_func (clk_cfg),
    .clk_test (clk_scan),
    .select   (scan_mode),
    .clk_out  (clk_cfg_free)
  );

  // transmit clocks
  bsf_clock_mux u_tx_mux0 (.clk_func (clk_tx[0]), .clk_test (clk_scan), .select (scan_mode), .clk_out (clk_tx_lane[0]));
  bsf_clock_mux u_tx_mux1 (.clk_func (clk_tx[1]), .clk_test (clk_scan), .select (scan_mode), .clk_out (clk_tx_lane[1]));
  bsf_clock_mux u_tx_mux2 (.clk_func (clk_tx[2]), .clk_test (clk_scan), .select (scan_mode), .clk_out (clk_tx_lane[2]));
  bsf_clock_mux u_tx_mux3 (.clk_func (clk_tx[3]), .clk_test (clk_scan), .select (scan_mode), .clk_out (clk_tx_lane[3]));
  bsf_clock_mux u_tx_mux4 (.clk_func (clk_tx[4]), .clk_test (clk_scan), .select (scan_mode), .clk_out (clk_tx_lane[4]));
  bsf_clock_mux u_tx_mux5 (.clk_func (clk_tx[5]), .clk_test (clk_scan), .select (scan_mode), .clk_out (clk_tx_lane[5]));
  bsf_clock_mux u_tx_mux6 (.clk_func (clk_tx[6]), .clk_test (clk_scan), .select (scan_mode), .clk_out (clk_tx_lane[6]));
  bsf_clock_mux u_tx_mux7 (.clk_func (clk_tx[7]), .clk_test (clk_scan), .select (scan_mode), .clk_out (clk_tx_lane[7]));

  // reset synchronizers
  wire       rst_core_raw_n;
  wire       rst_cfg_raw_n;
  wire [7:0] rst_link_raw_n;

  bsf_sync u_core_sync (.clk (clk_core_free), .d (rst_core_n), .q (rst_core_raw_n));
  bsf_sync u_cfg_sync (.clk (clk_cfg_free), .d (rst_cfg_n), .q (rst_cfg_raw_n));

  bsf_sync u_link_sync0 (.clk (clk_core_free), .d (rst_tx_n[0]), .q (rst_link_raw_n[0]));
  bsf_sync u_link_sync1 (.clk (clk_core_free), .d (rst_tx_n[1]), .q (rst_link_raw_n[1]));
  bsf_sync u_link_sync2 (.clk (clk_core_free), .d (rst_tx_n[2]), .q (rst_link_raw_n[2]));
  bsf_sync u_link_sync3 (.clk (clk_core_free), .d (rst_tx_n[3]), .q (rst_link_raw_n[3]));
  bsf_sync u_link_sync4 (.clk (clk_core_free), .d (rst_tx_n[4]), .q (rst_link_raw_n[4]));
  bsf_sync u_link_sync5 (.clk (clk_core_free), .d (rst_tx_n[5]), .q (rst_link_raw_n[5]));
  bsf_sync u_link_sync6 (.clk (clk_core_free), .d (rst_tx_n[6]), .q (rst_link_raw_n[6]));
  bsf_sync u_link_sync7 (.clk (clk_core_free), .d (rst_tx_n[7]), .q (rst_link_raw_n[7]));

  assign rst_core_sync_n = rst_core_raw_n | scan_mode;
  // The configuration side holds no known state while its clock is stopped,
  // its reset synchronizer included. So it is held in reset for the first two
  // edges of clk_cfg after the divider starts, the synchronizer's depth, and
  // its requests count from the edge after that. cfg_start changes only where
  // clk_cfg falls, as rst_core_cfg_n does.
  reg [1:0] cfg_start;

  always @(posedge clk_core_free) begin
    if (!rst_clk_sync_n)
      cfg_start <= 2'b00;
    else if (cfg_phase)
      cfg_start <= {cfg_start[0], 1'b1};
  end

  assign cfg_started = cfg_start[1];

  assign rst_cfg_sync_n = (rst_cfg_raw_n & cfg_started) | scan_mode;
  assign rst_link_sync_n = rst_link_raw_n | {8{scan_mode}};

  // core signals read on clk_cfg change only where clk_cfg falls, because
  // clk_cfg comes from a flip-flop and a simulator would otherwise let the
  // configuration side see values of the same edge.
  always @(posedge clk_core_free) begin
    if (cfg_phase)
      rst_core_cfg_n <= rst_core_sync_n;
  end

  // hold gates open for 16 cycles after each reset
  reg [4:0] core_hold;
  reg [4:0] cfg_hold;

  always @(posedge clk_core_free) begin
    if (!rst_core_sync_n)
      core_hold <= 5'd16;
    else if (core_hold != 5'd0)
      core_hold <= core_hold - 5'd1;
  end

  always @(posedge clk_cfg_free) begin
    if (!rst_cfg_sync_n)
      cfg_hold <= 5'd16;
    else if (cfg_hold != 5'd0)
      cfg_hold <= cfg_hold - 5'd1;
  end

  wire core_reset_open = !rst_core_sync_n || core_hold != 5'd0;
  wire cfg_reset_open = !rst_cfg_sync_n || cfg_hold != 5'd0;

  // the lane gates stay open four cycles after the last activity, so that
  // a column in the lane's input register can raise lane_busy before the
  // gate closes.
  reg  [4:0] link_hold [0:7];
  reg  [3:0] activity_tail [0:7];
  reg  [7:0] far_activity;
  wire [7:0] lane_reset_open;

  generate
    for (lane = 0; lane < 8; lane = lane + 1) begin : g_lane_hold
      always @(posedge clk_core_free) begin
        if (!rst_link_sync_n[lane])
          link_hold[lane] <= 5'd16;
        else if (link_hold[lane] != 5'd0)
          link_hold[lane] <= link_hold[lane] - 5'd1;
      end

      // Activity from the spine and the lane itself is registered here first, because from the far
      // lanes it cannot reach the gate's enable within a cycle. It only ever follows activity that
      // reaches the gate directly, and the tail covers the cycle that the register adds.
      always @(posedge clk_core_free) begin
        if (!rst_core_sync_n)
          far_activity[lane] <= 1'b0;
        else
          far_activity[lane] <= lane_activity_far[lane];
      end

      wire activity = lane_activity[lane] || far_activity[lane];

      always @(posedge clk_core_free) begin
        if (!rst_core_sync_n)
          activity_tail[lane] <= 4'd0;
        else
          activity_tail[lane] <= {activity_tail[lane][2:0], activity};
      end

      assign lane_reset_open[lane] = !rst_link_sync_n[lane] || link_hold[lane] != 5'd0;
      assign lane_gate_enable[lane] = core_reset_open || lane_reset_open[lane] || activity || activity_tail[lane] != 4'd0;
    end
  endgenerate

  // root gates
  wire ingress_gate_enable = core_reset_open || ingress_activity;
  wire calw_gate_enable = cfg_reset_open || calw_activity;

  bsf_clock_gate u_ingress_gate (.clk (clk_core_free), .enable (ingress_gate_enable), .test_enable (scan_mode), .gclk (clk_ingress));
  bsf_clock_gate u_calw_gate (.clk (clk_cfg_free), .enable (calw_gate_enable), .test_enable (scan_mode), .gclk (clk_calw));

  bsf_clock_gate u_lane_gate0 (.clk (clk_core_free), .enable (lane_gate_enable[0]), .test_enable (scan_mode), .gclk (clk_lane[0]));
  bsf_clock_gate u_lane_gate1 (.clk (clk_core_free), .enable (lane_gate_enable[1]), .test_enable (scan_mode), .gclk (clk_lane[1]));
  bsf_clock_gate u_lane_gate2 (.clk (clk_core_free), .enable (lane_gate_enable[2]), .test_enable (scan_mode), .gclk (clk_lane[2]));
  bsf_clock_gate u_lane_gate3 (.clk (clk_core_free), .enable (lane_gate_enable[3]), .test_enable (scan_mode), .gclk (clk_lane[3]));
  bsf_clock_gate u_lane_gate4 (.clk (clk_core_free), .enable (lane_gate_enable[4]), .test_enable (scan_mode), .gclk (clk_lane[4]));
  bsf_clock_gate u_lane_gate5 (.clk (clk_core_free), .enable (lane_gate_enable[5]), .test_enable (scan_mode), .gclk (clk_lane[5]));
  bsf_clock_gate u_lane_gate6 (.clk (clk_core_free), .enable (lane_gate_enable[6]), .test_enable (scan_mode), .gclk (clk_lane[6]));
  bsf_clock_gate u_lane_gate7 (.clk (clk_core_free), .enable (lane_gate_enable[7]), .test_enable (scan_mode), .gclk (clk_lane[7]));

endmodule
