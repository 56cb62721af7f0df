module bsf_top (
  input          clk_core,
  input          clk_scan,
  input          clk_tx0,
  input          clk_tx1,
  input          clk_tx2,
  input          clk_tx3,
  input          clk_tx4,
  input          clk_tx5,
  input          clk_tx6,
  input          clk_tx7,
  output         clk_cfg_out,

  input          rst_clk_n,
  input          rst_core_n,
  input          rst_cfg_n,
  input          rst_tx0_n,
  input          rst_tx1_n,
  input          rst_tx2_n,
  input          rst_tx3_n,
  input          rst_tx4_n,
  input          rst_tx5_n,
  input          rst_tx6_n,
  input          rst_tx7_n,

  input          in_valid,
  output         in_ready,
  input  [511:0] in_data,
  input          in_last,
  input  [2:0]   in_pass,
  input          in_sos,

  input          axi_awvalid,
  output         axi_awready,
  input  [15:0]  axi_awaddr,
  input          axi_wvalid,
  output         axi_wready,
  input  [31:0]  axi_wdata,
  input  [3:0]   axi_wstrb,
  output         axi_bvalid,
  input          axi_bready,
  output [1:0]   axi_bresp,
  input          axi_arvalid,
  output         axi_arready,
  input  [15:0]  axi_araddr,
  output         axi_rvalid,
  input          axi_rready,
  output [31:0]  axi_rdata,
  output [1:0]   axi_rresp,

  output         tx0_valid,
  output [63:0]  tx0_data,
  input          tx0_credit,

  output         tx1_valid,
  output [63:0]  tx1_data,
  input          tx1_credit,

  output         tx2_valid,
  output [63:0]  tx2_data,
  input          tx2_credit,

  output         tx3_valid,
  output [63:0]  tx3_data,
  input          tx3_credit,

  output         tx4_valid,
  output [63:0]  tx4_data,
  input          tx4_credit,

  output         tx5_valid,
  output [63:0]  tx5_data,
  input          tx5_credit,

  output         tx6_valid,
  output [63:0]  tx6_data,
  input          tx6_credit,

  output         tx7_valid,
  output [63:0]  tx7_data,
  input          tx7_credit,

  input          scan_mode,
  input          scan_en,
  input  [71:0]  scan_in,
  output [71:0]  scan_out
);

  // clocks and resets
  wire       clk_core_free;
  wire       clk_cfg_free;
  wire       clk_cfg;
  wire [7:0] clk_lane;
  wire       clk_ingress;
  wire       clk_calw;
  wire [7:0] clk_tx_lane;
  wire       cfg_phase;
  wire       rst_core_sync_n;
  wire       rst_core_cfg_n;
  wire       rst_cfg_sync_n;
  wire       cfg_started;
  wire [7:0] rst_link_sync_n;
  wire [7:0] lane_gate_enable;
  wire [7:0] lane_activity;
  wire [7:0] lane_activity_far;
  wire       ingress_activity;
  wire       calw_activity;

  bsf_clock_reset u_clock_reset (
    .clk_core         (clk_core),
    .clk_scan         (clk_scan),
    .clk_tx           ({clk_tx7, clk_tx6, clk_tx5, clk_tx4, clk_tx3, clk_tx2, clk_tx1, clk_tx0}),
    .scan_mode        (scan_mode),
    .rst_clk_n        (rst_clk_n),
    .rst_core_n       (rst_core_n),
    .rst_cfg_n        (rst_cfg_n),
    .rst_tx_n         ({rst_tx7_n, rst_tx6_n, rst_tx5_n, rst_tx4_n, rst_tx3_n, rst_tx2_n, rst_tx1_n, rst_tx0_n}),
    .lane_activity    (lane_activity),
    .lane_activity_far (lane_activity_far),
    .ingress_activity (ingress_activity),
    .calw_activity    (calw_activity),
    .clk_core_free    (clk_core_free),
    .clk_cfg_free     (clk_cfg_free),
    .clk_cfg          (clk_cfg),
    .clk_lane         (clk_lane),
    .clk_ingress      (clk_ingress),
    .clk_calw         (clk_calw),
    .clk_tx_lane      (clk_tx_lane),
    .cfg_phase        (cfg_phase),
    .rst_core_sync_n  (rst_core_sync_n),
    .rst_core_cfg_n   (rst_core_cfg_n),
    .rst_cfg_sync_n   (rst_cfg_sync_n),
    .cfg_started      (cfg_started),
    .rst_link_sync_n  (rst_link_sync_n),
    .lane_gate_enable (lane_gate_enable)
  );

  assign clk_cfg_out = clk_cfg;

  // ingress
  wire [7:0]   lane_enable;
  wire [2:0]   cfg_passes;
  wire [3:0]   cfg_shift;
  wire [7:0]   fill_ready;
  wire [7:0]   write_valid;
  wire         write_first;
  wire         write_end;
  wire [7:0]   write_column;
  wire [511:0] write_data;
  wire [2:0]   write_pass;
  wire         write_sos;
  wire [3:0]   write_offset;
  wire [7:0]   receiving;
  wire         holds_beat;
  wire         tile_started;
  wire         tile_malformed;

  bsf_ingress u_ingress (
    .clk            (clk_ingress),
    .rst_n          (rst_core_sync_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .in_pass        (in_pass),
    .in_sos         (in_sos),
    .lane_enable    (lane_enable),
    .cfg_passes     (cfg_passes),
    .cfg_shift      (cfg_shift),
    .fill_ready     (fill_ready),
    .write_valid    (write_valid),
    .write_first    (write_first),
    .write_end      (write_end),
    .write_column   (write_column),
    .write_data     (write_data),
    .write_pass     (write_pass),
    .write_sos      (write_sos),
    .write_offset   (write_offset),
    .receiving      (receiving),
    .holds_beat     (holds_beat),
    .tile_started   (tile_started),
    .tile_malformed (tile_malformed)
  );

  assign ingress_activity = in_ready || holds_beat;

  // configuration port
  wire        request;
  wire        request_write;
  wire        request_cal;
  wire [15:0] request_address;
  wire [31:0] request_data;
  wire [3:0]  request_strobe;
  wire        acknowledge;
  wire [31:0] acknowledge_data;
  wire        acknowledge_error;
  wire [7:0]  lane_idle;
  wire        cal_write_valid;
  wire [2:0]  cal_write_lane;
  wire [8:0]  cal_write_word;
  wire [31:0] cal_write_data;
  wire [3:0]  cal_write_strobe;

  bsf_axi_slave u_axi_slave (
    .clk               (clk_cfg_free),
    .rst_n             (rst_cfg_sync_n),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .core_rst_n        (rst_core_cfg_n),
    .lane_idle         (lane_idle),
    .request           (request),
    .request_write     (request_write),
    .request_cal       (request_cal),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .cal_write_valid   (cal_write_valid),
    .cal_write_lane    (cal_write_lane),
    .cal_write_word    (cal_write_word),
    .cal_write_data    (cal_write_data),
    .cal_write_strobe  (cal_write_strobe)
  );

  // the slave's request as the register block takes it: none until the configuration side has started
  wire request_started = request & cfg_started;

  assign calw_activity = cal_write_valid;

  // registers
  wire          capture_free;
  wire [7:0]    lane_cfg_enable;
  wire [7:0]    lane_cfg_change;
  wire [7:0]    lane_busy;
  wire [7:0]    tile_pending;
  wire [7:0]    buffer_pending;
  wire [31:0]   stat_carry_drop;
  wire [7:0]    stat_link_drop;
  wire [7:0]    readback_request;
  wire [6:0]    readback_column;
  wire [1023:0] readback_data;

  bsf_regs u_regs (
    .clk               (clk_core_free),
    .rst_n             (rst_core_sync_n),
    .cfg_phase         (cfg_phase),
    .request           (request_started),
    .request_write     (request_write),
    .request_cal       (request_cal),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .acknowledge_data  (acknowledge_data),
    .acknowledge_error (acknowledge_error),
    .lane_enable       (lane_enable),
    .cfg_passes        (cfg_passes),
    .cfg_shift         (cfg_shift),
    .lane_cfg_enable   (lane_cfg_enable),
    .lane_cfg_change   (lane_cfg_change),
    .lane_idle         (lane_idle),
    .lane_busy         (lane_busy),
    .tile_pending      (tile_pending),
    .ingress_holds     (holds_beat),
    .tile_started      (tile_started),
    .tile_malformed    (tile_malformed),
    .lane_gate_enable  (lane_gate_enable),
    .capture_free      (capture_free),
    .stat_carry_drop   (stat_carry_drop),
    .stat_link_drop    (stat_link_drop),
    .readback_request  (readback_request),
    .readback_column   (readback_column),
    .readback_data     (readback_data)
  );

  wire [7:0] cal_write_lanes = cal_write_valid ? 8'd1 << cal_write_lane : 8'd0;

  assign tile_pending = receiving | buffer_pending;
  assign lane_activity = receiving | readback_request | cal_write_lanes | lane_cfg_change;
  assign lane_activity_far = buffer_pending | lane_busy;

  // column interface of each lane
  wire [7:0]   col_valid;
  wire [511:0] col_pixels;
  wire [1023:0] col_cal;
  wire [7:0]   col_first;
  wire [7:0]   col_last;
  wire [23:0]  col_pass;
  wire [7:0]   col_sos;
  wire [7:0]   lane_ready;
  wire [7:0]   cal_read_enable;
  wire [55:0]  cal_read_address;
  wire [1023:0] cal_read_data;

  // lane 0
  bsf_tile_buffer u_tile_buffer0 (
    .clk              (clk_lane[0]),
    .rst_n            (rst_core_sync_n),
    .write_valid      (write_valid[0]),
    .write_first      (write_first),
    .write_end        (write_end),
    .write_column     (write_column),
    .write_data       (write_data[63:0]),
    .write_pass       (write_pass),
    .write_sos        (write_sos),
    .write_offset     (write_offset),
    .fill_ready       (fill_ready[0]),
    .pending          (buffer_pending[0]),
    .lane_ready       (lane_ready[0]),
    .cal_read_enable  (cal_read_enable[0]),
    .cal_read_address (cal_read_address[6:0]),
    .cal_read_data    (cal_read_data[127:0]),
    .readback_request (readback_request[0]),
    .readback_column  (readback_column),
    .readback_data    (readback_data[127:0]),
    .col_valid        (col_valid[0]),
    .col_pixels       (col_pixels[63:0]),
    .col_cal          (col_cal[127:0]),
    .col_first        (col_first[0]),
    .col_last         (col_last[0]),
    .col_pass         (col_pass[2:0]),
    .col_sos          (col_sos[0])
  );

  bsf_cal_store u_cal_store0 (
    .write_clk    (clk_calw),
    .write_enable (cal_write_valid && cal_write_lane == 3'd0),
    .write_word   (cal_write_word),
    .write_data   (cal_write_data),
    .write_strobe (cal_write_strobe),
    .read_clk     (clk_lane[0]),
    .read_enable  (cal_read_enable[0]),
    .read_address (cal_read_address[6:0]),
    .read_data    (cal_read_data[127:0])
  );

  bsf_lane u_lane0 (
    .clk_core        (clk_lane[0]),
    .clk_tx          (clk_tx_lane[0]),
    .rst_core_n      (rst_core_sync_n),
    .rst_link_core_n (rst_link_sync_n[0]),
    .rst_tx_n        (rst_tx0_n),
    .col_valid       (col_valid[0]),
    .col_pixels      (col_pixels[63:0]),
    .col_cal         (col_cal[127:0]),
    .col_first       (col_first[0]),
    .col_last        (col_last[0]),
    .col_pass        (col_pass[2:0]),
    .col_sos         (col_sos[0]),
    .cfg_enable      (lane_cfg_enable[0]),
    .cfg_passes      (cfg_passes),
    .lane_ready      (lane_ready[0]),
    .lane_busy       (lane_busy[0]),
    .stat_carry_drop (stat_carry_drop[3:0]),
    .stat_link_drop  (stat_link_drop[0]),
    .tx_valid        (tx0_valid),
    .tx_data         (tx0_data),
    .tx_credit       (tx0_credit),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7:0]),
    .scan_out        (scan_out[7:0])
  );

  // lane 1
  bsf_tile_buffer u_tile_buffer1 (
    .clk              (clk_lane[1]),
    .rst_n            (rst_core_sync_n),
    .write_valid      (write_valid[1]),
    .write_first      (write_first),
    .write_end        (write_end),
    .write_column     (write_column),
    .write_data       (write_data[127:64]),
    .write_pass       (write_pass),
    .write_sos        (write_sos),
    .write_offset     (write_offset),
    .fill_ready       (fill_ready[1]),
    .pending          (buffer_pending[1]),
    .lane_ready       (lane_ready[1]),
    .cal_read_enable  (cal_read_enable[1]),
    .cal_read_address (cal_read_address[13:7]),
    .cal_read_data    (cal_read_data[255:128]),
    .readback_request (readback_request[1]),
    .readback_column  (readback_column),
    .readback_data    (readback_data[255:128]),
    .col_valid        (col_valid[1]),
    .col_pixels       (col_pixels[127:64]),
    .col_cal          (col_cal[255:128]),
    .col_first        (col_first[1]),
    .col_last         (col_last[1]),
    .col_pass         (col_pass[5:3]),
    .col_sos          (col_sos[1])
  );

  bsf_cal_store u_cal_store1 (
    .write_clk    (clk_calw),
    .write_enable (cal_write_valid && cal_write_lane == 3'd1),
    .write_word   (cal_write_word),
    .write_data   (cal_write_data),
    .write_strobe (cal_write_strobe),
    .read_clk     (clk_lane[1]),
    .read_enable  (cal_read_enable[1]),
    .read_address (cal_read_address[13:7]),
    .read_data    (cal_read_data[255:128])
  );

  bsf_lane u_lane1 (
    .clk_core        (clk_lane[1]),
    .clk_tx          (clk_tx_lane[1]),
    .rst_core_n      (rst_core_sync_n),
    .rst_link_core_n (rst_link_sync_n[1]),
    .rst_tx_n        (rst_tx1_n),
    .col_valid       (col_valid[1]),
    .col_pixels      (col_pixels[127:64]),
    .col_cal         (col_cal[255:128]),
    .col_first       (col_first[1]),
    .col_last        (col_last[1]),
    .col_pass        (col_pass[5:3]),
    .col_sos         (col_sos[1]),
    .cfg_enable      (lane_cfg_enable[1]),
    .cfg_passes      (cfg_passes),
    .lane_ready      (lane_ready[1]),
    .lane_busy       (lane_busy[1]),
    .stat_carry_drop (stat_carry_drop[7:4]),
    .stat_link_drop  (stat_link_drop[1]),
    .tx_valid        (tx1_valid),
    .tx_data         (tx1_data),
    .tx_credit       (tx1_credit),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[15:8]),
    .scan_out        (scan_out[15:8])
  );

  // lane 2
  bsf_tile_buffer u_tile_buffer2 (
    .clk              (clk_lane[2]),
    .rst_n            (rst_core_sync_n),
    .write_valid      (write_valid[2]),
    .write_first      (write_first),
    .write_end        (write_end),
    .write_column     (write_column),
    .write_data       (write_data[191:128]),
    .write_pass       (write_pass),
    .write_sos        (write_sos),
    .write_offset     (write_offset),
    .fill_ready       (fill_ready[2]),
    .pending          (buffer_pending[2]),
    .lane_ready       (lane_ready[2]),
    .cal_read_enable  (cal_read_enable[2]),
    .cal_read_address (cal_read_address[20:14]),
    .cal_read_data    (cal_read_data[383:256]),
    .readback_request (readback_request[2]),
    .readback_column  (readback_column),
    .readback_data    (readback_data[383:256]),
    .col_valid        (col_valid[2]),
    .col_pixels       (col_pixels[191:128]),
    .col_cal          (col_cal[383:256]),
    .col_first        (col_first[2]),
    .col_last         (col_last[2]),
    .col_pass         (col_pass[8:6]),
    .col_sos          (col_sos[2])
  );

  bsf_cal_store u_cal_store2 (
    .write_clk    (clk_calw),
    .write_enable (cal_write_valid && cal_write_lane == 3'd2),
    .write_word   (cal_write_word),
    .write_data   (cal_write_data),
    .write_strobe (cal_write_strobe),
    .read_clk     (clk_lane[2]),
    .read_enable  (cal_read_enable[2]),
    .read_address (cal_read_address[20:14]),
    .read_data    (cal_read_data[383:256])
  );

  bsf_lane u_lane2 (
    .clk_core        (clk_lane[2]),
    .clk_tx          (clk_tx_lane[2]),
    .rst_core_n      (rst_core_sync_n),
    .rst_link_core_n (rst_link_sync_n[2]),
    .rst_tx_n        (rst_tx2_n),
    .col_valid       (col_valid[2]),
    .col_pixels      (col_pixels[191:128]),
    .col_cal         (col_cal[383:256]),
    .col_first       (col_first[2]),
    .col_last        (col_last[2]),
    .col_pass        (col_pass[8:6]),
    .col_sos         (col_sos[2]),
    .cfg_enable      (lane_cfg_enable[2]),
    .cfg_passes      (cfg_passes),
    .lane_ready      (lane_ready[2]),
    .lane_busy       (lane_busy[2]),
    .stat_carry_drop (stat_carry_drop[11:8]),
    .stat_link_drop  (stat_link_drop[2]),
    .tx_valid        (tx2_valid),
    .tx_data         (tx2_data),
    .tx_credit       (tx2_credit),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[23:16]),
    .scan_out        (scan_out[23:16])
  );

  // lane 3
  bsf_tile_buffer u_tile_buffer3 (
    .clk              (clk_lane[3]),
    .rst_n            (rst_core_sync_n),
    .write_valid      (write_valid[3]),
    .write_first      (write_first),
    .write_end        (write_end),
    .write_column     (write_column),
    .write_data       (write_data[255:192]),
    .write_pass       (write_pass),
    .write_sos        (write_sos),
    .write_offset     (write_offset),
    .fill_ready       (fill_ready[3]),
    .pending          (buffer_pending[3]),
    .lane_ready       (lane_ready[3]),
    .cal_read_enable  (cal_read_enable[3]),
    .cal_read_address (cal_read_address[27:21]),
    .cal_read_data    (cal_read_data[511:384]),
    .readback_request (readback_request[3]),
    .readback_column  (readback_column),
    .readback_data    (readback_data[511:384]),
    .col_valid        (col_valid[3]),
    .col_pixels       (col_pixels[255:192]),
    .col_cal          (col_cal[511:384]),
    .col_first        (col_first[3]),
    .col_last         (col_last[3]),
    .col_pass         (col_pass[11:9]),
    .col_sos          (col_sos[3])
  );

  bsf_cal_store u_cal_store3 (
    .write_clk    (clk_calw),
    .write_enable (cal_write_valid && cal_write_lane == 3'd3),
    .write_word   (cal_write_word),
    .write_data   (cal_write_data),
    .write_strobe (cal_write_strobe),
    .read_clk     (clk_lane[3]),
    .read_enable  (cal_read_enable[3]),
    .read_address (cal_read_address[27:21]),
    .read_data    (cal_read_data[511:384])
  );

  bsf_lane u_lane3 (
    .clk_core        (clk_lane[3]),
    .clk_tx          (clk_tx_lane[3]),
    .rst_core_n      (rst_core_sync_n),
    .rst_link_core_n (rst_link_sync_n[3]),
    .rst_tx_n        (rst_tx3_n),
    .col_valid       (col_valid[3]),
    .col_pixels      (col_pixels[255:192]),
    .col_cal         (col_cal[511:384]),
    .col_first       (col_first[3]),
    .col_last        (col_last[3]),
    .col_pass        (col_pass[11:9]),
    .col_sos         (col_sos[3]),
    .cfg_enable      (lane_cfg_enable[3]),
    .cfg_passes      (cfg_passes),
    .lane_ready      (lane_ready[3]),
    .lane_busy       (lane_busy[3]),
    .stat_carry_drop (stat_carry_drop[15:12]),
    .stat_link_drop  (stat_link_drop[3]),
    .tx_valid        (tx3_valid),
    .tx_data         (tx3_data),
    .tx_credit       (tx3_credit),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[31:24]),
    .scan_out        (scan_out[31:24])
  );

  // lane 4
  bsf_tile_buffer u_tile_buffer4 (
    .clk              (clk_lane[4]),
    .rst_n            (rst_core_sync_n),
    .write_valid      (write_valid[4]),
    .write_first      (write_first),
    .write_end        (write_end),
    .write_column     (write_column),
    .write_data       (write_data[319:256]),
    .write_pass       (write_pass),
    .write_sos        (write_sos),
    .write_offset     (write_offset),
    .fill_ready       (fill_ready[4]),
    .pending          (buffer_pending[4]),
    .lane_ready       (lane_ready[4]),
    .cal_read_enable  (cal_read_enable[4]),
    .cal_read_address (cal_read_address[34:28]),
    .cal_read_data    (cal_read_data[639:512]),
    .readback_request (readback_request[4]),
    .readback_column  (readback_column),
    .readback_data    (readback_data[639:512]),
    .col_valid        (col_valid[4]),
    .col_pixels       (col_pixels[319:256]),
    .col_cal          (col_cal[639:512]),
    .col_first        (col_first[4]),
    .col_last         (col_last[4]),
    .col_pass         (col_pass[14:12]),
    .col_sos          (col_sos[4])
  );

  bsf_cal_store u_cal_store4 (
    .write_clk    (clk_calw),
    .write_enable (cal_write_valid && cal_write_lane == 3'd4),
    .write_word   (cal_write_word),
    .write_data   (cal_write_data),
    .write_strobe (cal_write_strobe),
    .read_clk     (clk_lane[4]),
    .read_enable  (cal_read_enable[4]),
    .read_address (cal_read_address[34:28]),
    .read_data    (cal_read_data[639:512])
  );

  bsf_lane u_lane4 (
    .clk_core        (clk_lane[4]),
    .clk_tx          (clk_tx_lane[4]),
    .rst_core_n      (rst_core_sync_n),
    .rst_link_core_n (rst_link_sync_n[4]),
    .rst_tx_n        (rst_tx4_n),
    .col_valid       (col_valid[4]),
    .col_pixels      (col_pixels[319:256]),
    .col_cal         (col_cal[639:512]),
    .col_first       (col_first[4]),
    .col_last        (col_last[4]),
    .col_pass        (col_pass[14:12]),
    .col_sos         (col_sos[4]),
    .cfg_enable      (lane_cfg_enable[4]),
    .cfg_passes      (cfg_passes),
    .lane_ready      (lane_ready[4]),
    .lane_busy       (lane_busy[4]),
    .stat_carry_drop (stat_carry_drop[19:16]),
    .stat_link_drop  (stat_link_drop[4]),
    .tx_valid        (tx4_valid),
    .tx_data         (tx4_data),
    .tx_credit       (tx4_credit),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[39:32]),
    .scan_out        (scan_out[39:32])
  );

  // lane 5
  bsf_tile_buffer u_tile_buffer5 (
    .clk              (clk_lane[5]),
    .rst_n            (rst_core_sync_n),
    .write_valid      (write_valid[5]),
    .write_first      (write_first),
    .write_end        (write_end),
    .write_column     (write_column),
    .write_data       (write_data[383:320]),
    .write_pass       (write_pass),
    .write_sos        (write_sos),
    .write_offset     (write_offset),
    .fill_ready       (fill_ready[5]),
    .pending          (buffer_pending[5]),
    .lane_ready       (lane_ready[5]),
    .cal_read_enable  (cal_read_enable[5]),
    .cal_read_address (cal_read_address[41:35]),
    .cal_read_data    (cal_read_data[767:640]),
    .readback_request (readback_request[5]),
    .readback_column  (readback_column),
    .readback_data    (readback_data[767:640]),
    .col_valid        (col_valid[5]),
    .col_pixels       (col_pixels[383:320]),
    .col_cal          (col_cal[767:640]),
    .col_first        (col_first[5]),
    .col_last         (col_last[5]),
    .col_pass         (col_pass[17:15]),
    .col_sos          (col_sos[5])
  );

  bsf_cal_store u_cal_store5 (
    .write_clk    (clk_calw),
    .write_enable (cal_write_valid && cal_write_lane == 3'd5),
    .write_word   (cal_write_word),
    .write_data   (cal_write_data),
    .write_strobe (cal_write_strobe),
    .read_clk     (clk_lane[5]),
    .read_enable  (cal_read_enable[5]),
    .read_address (cal_read_address[41:35]),
    .read_data    (cal_read_data[767:640])
  );

  bsf_lane u_lane5 (
    .clk_core        (clk_lane[5]),
    .clk_tx          (clk_tx_lane[5]),
    .rst_core_n      (rst_core_sync_n),
    .rst_link_core_n (rst_link_sync_n[5]),
    .rst_tx_n        (rst_tx5_n),
    .col_valid       (col_valid[5]),
    .col_pixels      (col_pixels[383:320]),
    .col_cal         (col_cal[767:640]),
    .col_first       (col_first[5]),
    .col_last        (col_last[5]),
    .col_pass        (col_pass[17:15]),
    .col_sos         (col_sos[5]),
    .cfg_enable      (lane_cfg_enable[5]),
    .cfg_passes      (cfg_passes),
    .lane_ready      (lane_ready[5]),
    .lane_busy       (lane_busy[5]),
    .stat_carry_drop (stat_carry_drop[23:20]),
    .stat_link_drop  (stat_link_drop[5]),
    .tx_valid        (tx5_valid),
    .tx_data         (tx5_data),
    .tx_credit       (tx5_credit),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[47:40]),
    .scan_out        (scan_out[47:40])
  );

  // lane 6
  bsf_tile_buffer u_tile_buffer6 (
    .clk              (clk_lane[6]),
    .rst_n            (rst_core_sync_n),
    .write_valid      (write_valid[6]),
    .write_first      (write_first),
    .write_end        (write_end),
    .write_column     (write_column),
    .write_data       (write_data[447:384]),
    .write_pass       (write_pass),
    .write_sos        (write_sos),
    .write_offset     (write_offset),
    .fill_ready       (fill_ready[6]),
    .pending          (buffer_pending[6]),
    .lane_ready       (lane_ready[6]),
    .cal_read_enable  (cal_read_enable[6]),
    .cal_read_address (cal_read_address[48:42]),
    .cal_read_data    (cal_read_data[895:768]),
    .readback_request (readback_request[6]),
    .readback_column  (readback_column),
    .readback_data    (readback_data[895:768]),
    .col_valid        (col_valid[6]),
    .col_pixels       (col_pixels[447:384]),
    .col_cal          (col_cal[895:768]),
    .col_first        (col_first[6]),
    .col_last         (col_last[6]),
    .col_pass         (col_pass[20:18]),
    .col_sos          (col_sos[6])
  );

  bsf_cal_store u_cal_store6 (
    .write_clk    (clk_calw),
    .write_enable (cal_write_valid && cal_write_lane == 3'd6),
    .write_word   (cal_write_word),
    .write_data   (cal_write_data),
    .write_strobe (cal_write_strobe),
    .read_clk     (clk_lane[6]),
    .read_enable  (cal_read_enable[6]),
    .read_address (cal_read_address[48:42]),
    .read_data    (cal_read_data[895:768])
  );

  bsf_lane u_lane6 (
    .clk_core        (clk_lane[6]),
    .clk_tx          (clk_tx_lane[6]),
    .rst_core_n      (rst_core_sync_n),
    .rst_link_core_n (rst_link_sync_n[6]),
    .rst_tx_n        (rst_tx6_n),
    .col_valid       (col_valid[6]),
    .col_pixels      (col_pixels[447:384]),
    .col_cal         (col_cal[895:768]),
    .col_first       (col_first[6]),
    .col_last        (col_last[6]),
    .col_pass        (col_pass[20:18]),
    .col_sos         (col_sos[6]),
    .cfg_enable      (lane_cfg_enable[6]),
    .cfg_passes      (cfg_passes),
    .lane_ready      (lane_ready[6]),
    .lane_busy       (lane_busy[6]),
    .stat_carry_drop (stat_carry_drop[27:24]),
    .stat_link_drop  (stat_link_drop[6]),
    .tx_valid        (tx6_valid),
    .tx_data         (tx6_data),
    .tx_credit       (tx6_credit),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[55:48]),
    .scan_out        (scan_out[55:48])
  );

  // lane 7
  bsf_tile_buffer u_tile_buffer7 (
    .clk              (clk_lane[7]),
    .rst_n            (rst_core_sync_n),
    .write_valid      (write_valid[7]),
    .write_first      (write_first),
    .write_end        (write_end),
    .write_column     (write_column),
    .write_data       (write_data[511:448]),
    .write_pass       (write_pass),
    .write_sos        (write_sos),
    .write_offset     (write_offset),
    .fill_ready       (fill_ready[7]),
    .pending          (buffer_pending[7]),
    .lane_ready       (lane_ready[7]),
    .cal_read_enable  (cal_read_enable[7]),
    .cal_read_address (cal_read_address[55:49]),
    .cal_read_data    (cal_read_data[1023:896]),
    .readback_request (readback_request[7]),
    .readback_column  (readback_column),
    .readback_data    (readback_data[1023:896]),
    .col_valid        (col_valid[7]),
    .col_pixels       (col_pixels[511:448]),
    .col_cal          (col_cal[1023:896]),
    .col_first        (col_first[7]),
    .col_last         (col_last[7]),
    .col_pass         (col_pass[23:21]),
    .col_sos          (col_sos[7])
  );

  bsf_cal_store u_cal_store7 (
    .write_clk    (clk_calw),
    .write_enable (cal_write_valid && cal_write_lane == 3'd7),
    .write_word   (cal_write_word),
    .write_data   (cal_write_data),
    .write_strobe (cal_write_strobe),
    .read_clk     (clk_lane[7]),
    .read_enable  (cal_read_enable[7]),
    .read_address (cal_read_address[55:49]),
    .read_data    (cal_read_data[1023:896])
  );

  bsf_lane u_lane7 (
    .clk_core        (clk_lane[7]),
    .clk_tx          (clk_tx_lane[7]),
    .rst_core_n      (rst_core_sync_n),
    .rst_link_core_n (rst_link_sync_n[7]),
    .rst_tx_n        (rst_tx7_n),
    .col_valid       (col_valid[7]),
    .col_pixels      (col_pixels[511:448]),
    .col_cal         (col_cal[1023:896]),
    .col_first       (col_first[7]),
    .col_last        (col_last[7]),
    .col_pass        (col_pass[23:21]),
    .col_sos         (col_sos[7]),
    .cfg_enable      (lane_cfg_enable[7]),
    .cfg_passes      (cfg_passes),
    .lane_ready      (lane_ready[7]),
    .lane_busy       (lane_busy[7]),
    .stat_carry_drop (stat_carry_drop[31:28]),
    .stat_link_drop  (stat_link_drop[7]),
    .tx_valid        (tx7_valid),
    .tx_data         (tx7_data),
    .tx_credit       (tx7_credit),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[63:56]),
    .scan_out        (scan_out[63:56])
  );

  // top chains are stitched after placement
  assign scan_out[71:64] = 8'd0;

  wire unused_scan = &{1'b0, scan_in[71:64]};

endmodule
