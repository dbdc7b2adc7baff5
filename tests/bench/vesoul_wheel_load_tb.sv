`timescale 1ns/1ps

module vesoul_wheel_load_tb;

  // register map
  localparam bit [15:0] ADDR_FINE_TICK   = 16'h0004;
  localparam bit [15:0] ADDR_T_DETECT    = 16'h0020;
  localparam bit [15:0] ADDR_T_POLL      = 16'h0024;
  localparam bit [15:0] ADDR_T_REC       = 16'h002C;
  localparam bit [15:0] ADDR_T_L1        = 16'h0038;
  localparam bit [15:0] ADDR_PORT_CFG    = 16'h0100;
  localparam bit [15:0] ADDR_PORT_CTRL   = 16'h0180;
  localparam bit [15:0] ADDR_PORT_WINDOW = 16'h8800;

  localparam bit [1:0] RESP_OKAY = 2'b00;

  localparam bit [4:0] DISABLED     = 5'd0;
  localparam bit [4:0] L0           = 5'd7;
  localparam bit [4:0] REC_RCVRLOCK = 5'd8;
  localparam bit [4:0] L1_ENTRY     = 5'd14;

  localparam bit [5:0] CTRL_START    = 6'h01;
  localparam bit [5:0] CTRL_L1_ENTER = 6'h08;
  localparam bit [5:0] CTRL_DISABLE  = 6'h20;

  localparam int FINE_TICK = 16;
  localparam int L1_SLOTS = 255;
  localparam int LOADED_PORTS = 30;
  localparam int PROBE_PORT = 31;
  localparam int PROBE_LANE = 40;

  // From the arm to the port_status change: three cycles from the wheel
  // position to the status, 8 to decide the timeout, its issue slot, E0 to E6
  // and the status register, with some room.
  localparam int PIPELINE = 40;
  localparam int ISSUE_WAIT = 2400;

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
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b0;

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

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // watchdog
  initial begin
    #60000;
    fail("watchdog: the run did not finish within 60 us");
    $display("BENCH FAIL");
    $finish;
  end

  // clk_cfg toggles on every clk_core rising edge, so their rising edges stay aligned
  real core_period = 1.111;

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    low = core_period - high;
    forever begin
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

  // aggregator: no records, transmit credits given freely
  longint commands = 0;

  initial begin
    forever begin
      @(posedge clk_pcs);
      #0.1;
      tx_credit = rst_pcs_n;
      #0.4;
      if (rst_pcs_n && tx_valid)
        commands++;
    end
  end

  // probe port state, sampled 0.5 ns after each clk_core edge
  longint core_cycle = 0;
  bit [4:0] probe_state;

  initial begin
    forever begin
      @(posedge clk_core);
      core_cycle++;
      #0.5;
      probe_state = port_status[8 * PROBE_PORT +: 5];
    end
  end

  // AXI master, inputs 0.1 ns after the clk_cfg edge, outputs sampled at 0.5 ns
  task automatic axi_write(input bit [15:0] address, input bit [31:0] data);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit [1:0] resp;
    int waited;
    @(posedge clk_cfg);
    #0.1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      #0.4;
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      @(posedge clk_cfg);
      #0.1;
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (++waited > 4000) begin
        fail($sformatf("write of %04h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      #0.4;
      b_fire = s_axi_bvalid;
      resp = s_axi_bresp;
      @(posedge clk_cfg);
      #0.1;
      if (++waited > 4000) begin
        fail($sformatf("write of %04h got no response", address));
        break;
      end
    end while (!b_fire);
    s_axi_bready = 1'b0;
    if (b_fire && resp != RESP_OKAY)
      fail($sformatf("write of %04h answered %0d, expected OKAY", address, resp));
  endtask

  function automatic bit [31:0] port_config(int first_lane, int link);
    return 32'(first_lane) | 32'(link) << 9 | 32'h0010_0000;
  endfunction

  task automatic wait_probe(input bit [4:0] state, input int limit);
    int waited;
    waited = 0;
    while (probe_state != state) begin
      @(posedge clk_core);
      #0.6;
      if (++waited > limit) begin
        fail($sformatf("port %0d in state %0d, expected %0d", PROBE_PORT, probe_state, state));
        return;
      end
    end
  endtask

  // L1 entry with no EIDLE report, so T_L1 ends it in REC_RCVRLOCK
  task automatic l1_timer(output longint cycles);
    longint entered;
    axi_write(ADDR_PORT_WINDOW + 16'(32 * PROBE_PORT), 32'(L0));
    axi_write(ADDR_PORT_CTRL + 16'(4 * PROBE_PORT), 32'(CTRL_L1_ENTER));
    wait_probe(L1_ENTRY, 200);
    entered = core_cycle;
    wait_probe(REC_RCVRLOCK, L1_SLOTS * FINE_TICK + ISSUE_WAIT + 2000);
    cycles = core_cycle - entered;
    axi_write(ADDR_PORT_CTRL + 16'(4 * PROBE_PORT), 32'(CTRL_DISABLE));
    wait_probe(DISABLED, 200);
  endtask

  initial begin
    longint quiet;
    longint loaded;
    longint low;
    longint high;

    // power-on reset and the SRAM sweep
    repeat (6) @(posedge clk_pcs);
    #0.35;
    rst_pcs_n = 1'b1;
    repeat (3) @(posedge clk_cfg);
    #0.4;
    rst_cfg_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #0.4;
    rst_core_n = 1'b1;
    repeat (400) @(posedge clk_core);

    axi_write(ADDR_FINE_TICK, 32'(FINE_TICK));
    axi_write(ADDR_T_DETECT, 32'd3);
    axi_write(ADDR_T_POLL, 32'd2);
    axi_write(ADDR_T_L1, 32'(L1_SLOTS));
    axi_write(ADDR_T_REC, 32'h1FF);
    axi_write(ADDR_PORT_CFG + 16'(4 * PROBE_PORT), port_config(PROBE_LANE, PROBE_PORT));

    // quiet wheel
    l1_timer(quiet);
    $display("T_L1 of %0d slots, quiet wheel: %0d core cycles", L1_SLOTS, quiet);
    low = L1_SLOTS * FINE_TICK - FINE_TICK;
    high = L1_SLOTS * FINE_TICK + PIPELINE;
    if (quiet < low || quiet > high)
      fail($sformatf("T_L1 took %0d core cycles with no other timer, expected %0d to %0d", quiet, low, high));

    // Ports 0 to 29 alternate between DETECT and POLL_ACTIVE by timeout,
    // and each timeout arms the fine wheel again, on most issue slots.
    for (int p = 0; p < LOADED_PORTS; p++)
      axi_write(ADDR_PORT_CFG + 16'(4 * p), port_config(p, p));
    for (int p = 0; p < LOADED_PORTS; p++)
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), 32'(CTRL_START));
    repeat (400) @(posedge clk_core);

    l1_timer(loaded);
    $display("T_L1 of %0d slots, %0d ports re-arming: %0d core cycles", L1_SLOTS, LOADED_PORTS, loaded);
    high = L1_SLOTS * FINE_TICK + ISSUE_WAIT + PIPELINE;
    if (loaded > high)
      fail($sformatf("T_L1 took %0d core cycles beside %0d re-arming ports, expected at most %0d",
                     loaded, LOADED_PORTS, high));
    if (commands == 0)
      fail("no transmit command from the re-arming ports");

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
