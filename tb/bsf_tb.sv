module bsf_tb;

  localparam int MAX_BEATS = 8192;
  localparam int MAX_TILES = 256;
  localparam int MAX_WORDS = 16384;
  localparam int QUEUE_DEPTH = 16384;
  localparam int WORDS_PER_TILE = 128;
  localparam logic [31:0] ID_VALUE = 32'h4253_4601;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CTRL = 16'h0004;
  localparam logic [15:0] REG_FORMAT = 16'h0008;
  localparam logic [15:0] REG_STATUS = 16'h000C;
  localparam logic [15:0] REG_TILES = 16'h0010;
  localparam logic [15:0] REG_MALFORMED = 16'h0014;
  localparam logic [15:0] REG_CARRY_DROP = 16'h0020;
  localparam logic [15:0] REG_LINK_DROP = 16'h0040;
  localparam logic [15:0] CAL_BASE = 16'h8000;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // clocks and resets
  real core_period;
  logic clk_core = 1'b0;
  logic clk_scan;
  logic clk_tx [8] = '{default: 1'b0};
  logic rst_clk_n;
  logic rst_core_n;
  logic rst_cfg_n;
  logic rst_tx_n [8];

  // ingress
  logic in_valid;
  logic [511:0] in_data;
  logic in_last;
  logic [2:0] in_pass;
  logic in_sos;
  logic in_ready;

  // configuration port
  logic clk_cfg_out;
  logic axi_awvalid;
  logic axi_awready;
  logic [15:0] axi_awaddr;
  logic axi_wvalid;
  logic axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  logic axi_bvalid;
  logic axi_bready;
  logic [1:0] axi_bresp;
  logic axi_arvalid;
  logic axi_arready;
  logic [15:0] axi_araddr;
  logic axi_rvalid;
  logic axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0] axi_rresp;

  // links
  logic tx_valid [8];
  logic [63:0] tx_data [8];
  logic tx_credit [8];

  // test
  logic scan_mode;
  logic scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  bsf_top dut (
    .clk_core(clk_core),
    .clk_scan(clk_scan),
    .clk_tx0(clk_tx[0]),
    .clk_tx1(clk_tx[1]),
    .clk_tx2(clk_tx[2]),
    .clk_tx3(clk_tx[3]),
    .clk_tx4(clk_tx[4]),
    .clk_tx5(clk_tx[5]),
    .clk_tx6(clk_tx[6]),
    .clk_tx7(clk_tx[7]),
    .clk_cfg_out(clk_cfg_out),
    .rst_clk_n(rst_clk_n),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rst_tx0_n(rst_tx_n[0]),
    .rst_tx1_n(rst_tx_n[1]),
    .rst_tx2_n(rst_tx_n[2]),
    .rst_tx3_n(rst_tx_n[3]),
    .rst_tx4_n(rst_tx_n[4]),
    .rst_tx5_n(rst_tx_n[5]),
    .rst_tx6_n(rst_tx_n[6]),
    .rst_tx7_n(rst_tx_n[7]),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .in_pass(in_pass),
    .in_sos(in_sos),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_awaddr(axi_awaddr),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_bresp(axi_bresp),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .tx0_valid(tx_valid[0]),
    .tx0_data(tx_data[0]),
    .tx0_credit(tx_credit[0]),
    .tx1_valid(tx_valid[1]),
    .tx1_data(tx_data[1]),
    .tx1_credit(tx_credit[1]),
    .tx2_valid(tx_valid[2]),
    .tx2_data(tx_data[2]),
    .tx2_credit(tx_credit[2]),
    .tx3_valid(tx_valid[3]),
    .tx3_data(tx_data[3]),
    .tx3_credit(tx_credit[3]),
    .tx4_valid(tx_valid[4]),
    .tx4_data(tx_data[4]),
    .tx4_credit(tx_credit[4]),
    .tx5_valid(tx_valid[5]),
    .tx5_data(tx_data[5]),
    .tx5_credit(tx_credit[5]),
    .tx6_valid(tx_valid[6]),
    .tx6_data(tx_data[6]),
    .tx6_credit(tx_credit[6]),
    .tx7_valid(tx_valid[7]),
    .tx7_data(tx_data[7]),
    .tx7_credit(tx_credit[7]),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // link model controls
  logic link_reset_request [8];
  logic link_hold [8];
  logic link_release [8];
  int link_entries [8];
  int link_skip [8];
  int phy_received [8];
  int phy_returned [8];
  int phy_errors [8];

  // run state
  longint core_cycle;
  longint cfg_cycle;
  string test_name;
  string case_root;
  string phase;
  int errors = 0;
  real deadline_ns;

  task automatic fail(input string message);
    $display("ERROR %0.3f ns [%s/%s] %s", $realtime, test_name, phase, message);
    errors++;
  endtask

  task automatic finish_run();
    int link_errors;
    link_errors = 0;
    for (int lane = 0; lane < 8; lane++)
      link_errors += phy_errors[lane];
    if (errors + link_errors == 0) begin
      $display("%s done at %0.1f ns, %0d core cycles", test_name, $realtime, core_cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d bench errors, %0d link errors", test_name, errors, link_errors);
      $display("BENCH FAIL");
    end
    $finish(0);
  endtask

  // clocks
  initial begin
    clk_scan = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.941;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    core_cycle = 0;
    cfg_cycle = 0;
  end

  // edge times for the link latency check
  localparam int EDGE_HISTORY = 4096;
  realtime core_edge_time [EDGE_HISTORY];
  realtime tx_edge_time [8][4];
  longint tx_edges [8] = '{default: 0};

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    core_edge_time[(core_cycle + 1) % EDGE_HISTORY] = $realtime;
  end

  always @(posedge clk_cfg_out)
    cfg_cycle <= cfg_cycle + 1;

  initial begin
    wait (errors >= 20);
    finish_run();
  end

  // watchdog
  initial begin
    deadline_ns = 1.0e6;
    forever begin
      #1000;
      if ($realtime > deadline_ns) begin
        fail($sformatf("watchdog: run exceeded %0.0f ns", deadline_ns));
        finish_run();
      end
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(negedge clk_core);
  endtask

  // link models
  for (genvar i = 0; i < 8; i++) begin : g_link
    initial begin
      #(0.11 + 0.173 * i);
      forever #0.8 clk_tx[i] = ~clk_tx[i];
    end

    bsf_phy_model #(.LANE(i)) u_phy (
      .clk(clk_tx[i]),
      .rst_n(rst_tx_n[i]),
      .credit(tx_credit[i]),
      .valid(tx_valid[i]),
      .data(tx_data[i]),
      .reset_request(link_reset_request[i]),
      .hold(link_hold[i]),
      .entries(link_entries[i]),
      .skip_percent(link_skip[i]),
      .received(phy_received[i]),
      .returned(phy_returned[i]),
      .errors(phy_errors[i])
    );

    always @(posedge clk_tx[i]) begin
      tx_edge_time[i][tx_edges[i] % 4] = $realtime;
      tx_edges[i]++;
    end

    always @(negedge clk_tx[i]) begin
      link_monitor(i);
      if (link_release[i]) begin
        link_hold[i] = 1'b0;
        link_release[i] = 1'b0;
      end
    end
  end

  `include "bsf_tb_case.svh"
  `include "bsf_tb_ingress.svh"
  `include "bsf_tb_axi.svh"
  `include "bsf_tb_scoreboard.svh"
  `include "bsf_tb_steps.svh"
  `include "bsf_tb_tests.svh"

  // input defaults
  initial begin
    rst_clk_n = 1'b0;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    phase = "start";
    for (int lane = 0; lane < 8; lane++) begin
      link_reset_request[lane] = 1'b1;
      link_hold[lane] = 1'b0;
      link_release[lane] = 1'b0;
      link_entries[lane] = 16;
      link_skip[lane] = 0;
    end
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    #1;
    test_started = 1'b1;
  end

endmodule
