  // register map
  localparam bit [15:0] ADDR_ID              = 16'h0000;
  localparam bit [15:0] ADDR_FINE_TICK       = 16'h0004;
  localparam bit [15:0] ADDR_NFTS            = 16'h0008;
  localparam bit [15:0] ADDR_T_DETECT        = 16'h0020;
  localparam bit [15:0] ADDR_T_POLL          = 16'h0024;
  localparam bit [15:0] ADDR_T_CFG           = 16'h0028;
  localparam bit [15:0] ADDR_T_REC           = 16'h002C;
  localparam bit [15:0] ADDR_T_L1            = 16'h0038;
  localparam bit [15:0] ADDR_REC_COUNT       = 16'h0040;
  localparam bit [15:0] ADDR_MALFORMED_COUNT = 16'h0044;
  localparam bit [15:0] ADDR_UNOWNED_COUNT   = 16'h0048;
  localparam bit [15:0] ADDR_DROP_COUNT      = 16'h004C;
  localparam bit [15:0] ADDR_LATENCY_MAX     = 16'h0050;
  localparam bit [15:0] ADDR_TIMEOUT_COUNT   = 16'h0054;
  localparam bit [15:0] ADDR_PORT_CFG        = 16'h0100;
  localparam bit [15:0] ADDR_PORT_CTRL       = 16'h0180;
  localparam bit [15:0] ADDR_LANE_WINDOW     = 16'h8000;
  localparam bit [15:0] ADDR_PORT_WINDOW     = 16'h8800;
  localparam bit [15:0] ADDR_FINE_WINDOW     = 16'h9000;
  localparam bit [31:0] ID_VALUE             = 32'h56534C31;

  localparam bit [31:0] CTRL_START    = 32'h01;
  localparam bit [31:0] CTRL_L1_ENTER = 32'h08;
  localparam bit [31:0] CTRL_DISABLE  = 32'h20;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  // records and commands
  localparam bit [1:0] KIND_TS1    = 2'd0;
  localparam bit [1:0] KIND_TS2    = 2'd1;
  localparam bit [1:0] KIND_EIEOS  = 2'd2;
  localparam bit [1:0] KIND_REPORT = 2'd3;
  localparam bit [7:0] PAD         = 8'hF7;

  localparam bit [2:0] OPCODE_TS1  = 3'd0;
  localparam bit [2:0] OPCODE_EIOS = 3'd3;

  localparam int RX_CREDITS = 128;

  // port states
  localparam bit [4:0] DISABLED      = 5'd0;
  localparam bit [4:0] DETECT        = 5'd1;
  localparam bit [4:0] POLL_ACTIVE   = 5'd2;
  localparam bit [4:0] CFG_LINKWIDTH = 5'd4;
  localparam bit [4:0] CFG_LANENUM   = 5'd5;
  localparam bit [4:0] CFG_COMPLETE  = 5'd6;
  localparam bit [4:0] L0            = 5'd7;
  localparam bit [4:0] REC_RCVRLOCK  = 5'd8;
  localparam bit [4:0] L1_ENTRY      = 5'd14;

  localparam int SWEEP_CYCLES = 256;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_pcs = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_pcs_n = 1'b0;

  logic [143:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_credit;
  logic [127:0] tx_data;
  logic         tx_valid;
  logic         tx_credit = 1'b0;
  logic [255:0] port_status;

  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  logic        s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  logic        s_axi_wready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_bvalid;
  logic        s_axi_bready = READY_HELD;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = READY_HELD;

  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  vesoul_ltssm dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_pcs       (clk_pcs),
    .clk_scan      (clk_scan),
    .rst_core_n    (rst_core_n),
    .rst_cfg_n     (rst_cfg_n),
    .rst_pcs_n     (rst_pcs_n),
    .rx_data       (rx_data),
    .rx_valid      (rx_valid),
    .rx_credit     (rx_credit),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .tx_credit     (tx_credit),
    .port_status   (port_status),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  // clk_cfg toggles on every clk_core rising edge, so their rising edges stay
  // aligned. With SAMPLE_EVENT set, cfg_sample is raised 10 ps before each
  // clk_cfg rising edge, where the handshakes of that edge are judged. Benches
  // that do not use it leave it out, since the extra wait costs them about a
  // tenth of their run time.
  real  core_period = 1.111;
  event cfg_sample;

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    low = core_period - high;
    forever begin
      if (SAMPLE_EVENT) begin
        #(low - 0.01);
        if (!clk_cfg)
          -> cfg_sample;
        #0.01;
      end else
        #(low);
      clk_core = 1'b1;
      clk_cfg = ~clk_cfg;
      #(high);
      clk_core = 1'b0;
    end
  end

  initial begin
    #0.3;
    forever begin
      clk_pcs = 1'b1;
      #1.0;
      clk_pcs = 1'b0;
      #1.0;
    end
  end

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // power-on order of the reset releases, each on its own clock
  task automatic release_resets();
    repeat (6) @(posedge clk_pcs);
    #0.35;
    rst_pcs_n = 1'b1;
    repeat (3) @(posedge clk_cfg);
    #0.4;
    rst_cfg_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #0.4;
    rst_core_n = 1'b1;
  endtask

  function automatic bit [31:0] port_config(int first_lane, int width_code, int link);
    return 32'(first_lane) | 32'(width_code) << 6 | 32'(link) << 9 | 32'h0010_0000;
  endfunction

  // records
  function automatic bit [143:0] make_ts(int lane, bit [1:0] kind, bit [7:0] repeats, bit [7:0] link,
                                         bit [7:0] lane_number, bit [7:0] control = 8'h00);
    bit [143:0] data;
    data = '0;
    data[143:138] = 6'(lane);
    data[137:136] = kind;
    data[135:128] = repeats;
    data[7:0] = kind == KIND_TS1 ? 8'h1E : 8'h2D;
    data[15:8] = link;
    data[23:16] = lane_number;
    data[31:24] = 8'h10;
    data[39:32] = 8'h02;
    data[47:40] = control;
    for (int k = 10; k <= 13; k++)
      data[8*k +: 8] = kind == KIND_TS1 ? 8'h4A : 8'h45;
    data[119:112] = 8'h80;
    return data;
  endfunction

  function automatic bit [143:0] make_eieos(int lane, bit [7:0] repeats);
    bit [143:0] data;
    data = '0;
    data[143:138] = 6'(lane);
    data[137:136] = KIND_EIEOS;
    data[135:128] = repeats;
    for (int k = 0; k < 16; k++)
      data[8*k +: 8] = (k % 2 != 0) ? 8'hFF : 8'h00;
    return data;
  endfunction
