module bsf_axi_slave (
  input             clk,
  input             rst_n,

  input             axi_awvalid,
  output reg        axi_awready,
  input      [15:0] axi_awaddr,
  input             axi_wvalid,
  output reg        axi_wready,
  input      [31:0] axi_wdata,
  input      [3:0]  axi_wstrb,
  output reg        axi_bvalid,
  input             axi_bready,
  output reg [1:0]  axi_bresp,
  input             axi_arvalid,
  output reg        axi_arready,
  input      [15:0] axi_araddr,
  output reg        axi_rvalid,
  input             axi_rready,
  output reg [31:0] axi_rdata,
  output reg [1:0]  axi_rresp,

  input             core_rst_n,
  input      [7:0]  lane_idle,

  output reg        request,
  output reg        request_write,
  output            request_cal,
  output reg [15:0] request_address,
  output reg [31:0] request_data,
  output reg [3:0]  request_strobe,
  input             acknowledge,
  input      [31:0] acknowledge_data,
  input             acknowledge_error,

  output reg        cal_write_valid,
  output     [2:0]  cal_write_lane,
  output     [8:0]  cal_write_word,
  output     [31:0] cal_write_data,
  output     [3:0]  cal_write_strobe
);

  localparam [2:0] IDLE = 3'd0;
  localparam [2:0] TAKE = 3'd1;
  localparam [2:0] DECODE = 3'd2;
  localparam [2:0] WAIT_CORE = 3'd3;
  localparam [2:0] CAL_WRITE = 3'd4;
  localparam [2:0] RESPOND = 3'd5;

  localparam [1:0] OKAY = 2'd0;
  localparam [1:0] SLVERR = 2'd2;
  localparam [1:0] DECERR = 2'd3;

  reg [2:0] state;

  // address decode
  wire [4:0] register = request_address[6:2];
  wire       register_hit = request_address[15:7] == 9'd0 && (register <= 5'd6 || (register >= 5'd8 && register <= 5'd23));
  wire       cal_hit = request_address[15:14] == 2'b10;
  wire [2:0] lane = request_address[13:11];

  assign request_cal = cal_hit;
  assign cal_write_lane = lane;
  assign cal_write_word = request_address[10:2];
  assign cal_write_data = request_data;
  assign cal_write_strobe = request_strobe;

  // one access at a time, a complete write ahead of a waiting read
  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      axi_awready <= 1'b0;
      axi_wready <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_rvalid <= 1'b0;
      request <= 1'b0;
      cal_write_valid <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (axi_awvalid && axi_wvalid) begin
            axi_awready <= 1'b1;
            axi_wready <= 1'b1;
            state <= TAKE;
          end else if (axi_arvalid) begin
            axi_arready <= 1'b1;
            state <= TAKE;
          end
        end

        TAKE: begin
          axi_awready <= 1'b0;
          axi_wready <= 1'b0;
          axi_arready <= 1'b0;
          state <= DECODE;
        end

        DECODE: begin
          if (!register_hit && !cal_hit) begin
            state <= RESPOND;
            axi_bvalid <= request_write;
            axi_rvalid <= !request_write;
          end else if (request_write && cal_hit) begin
            if (!core_rst_n || lane_idle[lane]) begin
              cal_write_valid <= 1'b1;
              state <= CAL_WRITE;
            end else begin
              state <= RESPOND;
              axi_bvalid <= 1'b1;
            end
          end else if (!core_rst_n) begin
            state <= RESPOND;
            axi_bvalid <= request_write;
            axi_rvalid <= !request_write;
          end else if (!acknowledge) begin
            request <= 1'b1;
            state <= WAIT_CORE;
          end
        end

        WAIT_CORE: begin
          if (acknowledge || !core_rst_n) begin
            request <= 1'b0;
            state <= RESPOND;
            axi_bvalid <= request_write;
            axi_rvalid <= !request_write;
          end
        end

        CAL_WRITE: begin
          cal_write_valid <= 1'b0;
          state <= RESPOND;
          axi_bvalid <= 1'b1;
        end

        default: begin
          if ((axi_bvalid && axi_bready) || (axi_rvalid && axi_rready)) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // captured access
  always @(posedge clk) begin
    if (state == IDLE) begin
      request_write <= axi_awvalid && axi_wvalid;
    end
    if (state == TAKE) begin
      request_address <= request_write ? axi_awaddr : axi_araddr;
      request_data <= axi_wdata;
      request_strobe <= axi_wstrb;
    end
  end

  // response
  wire [1:0] response = (!register_hit && !cal_hit) ? DECERR :
                        (state == WAIT_CORE && acknowledge) ? (acknowledge_error ? SLVERR : OKAY) :
                        (state == CAL_WRITE) ? OKAY : SLVERR;

  wire deciding = state == DECODE || state == WAIT_CORE || state == CAL_WRITE;

  always @(posedge clk) begin
    if (!rst_n) begin
      axi_bresp <= OKAY;
      axi_rresp <= OKAY;
    end else if (deciding) begin
      axi_bresp <= response;
      axi_rresp <= response;
    end
  end

  always @(posedge clk) begin
    if (deciding)
      axi_rdata <= (state == WAIT_CORE && acknowledge && !acknowledge_error) ? acknowledge_data : 32'd0;
  end

endmodule
