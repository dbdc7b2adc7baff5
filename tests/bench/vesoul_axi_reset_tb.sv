`timescale 1ns/1ps

module vesoul_axi_reset_tb;

  localparam bit [15:0] ADDR_ID   = 16'h0000;
  localparam bit [15:0] ADDR_NFTS = 16'h0008;
  localparam bit [31:0] ID_VALUE  = 32'h56534C31;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int SWEEP_CYCLES = 256;
  localparam int SECOND_HALF_CYCLES = 40;
  localparam int WAIT_LIMIT = 2000;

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
  logic        s_axi_bready = 1'b1;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  logic        s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        s_axi_rvalid;
  logic        s_axi_rready = 1'b1;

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
    if (error_count >= 50) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  // watchdog
  initial begin
    #100000;
    fail("watchdog: the run did not finish within 100 us");
    $display("BENCH FAIL");
    $finish;
  end

  // clocks
  // clk_cfg toggles on every clk_core rising edge, so their rising edges stay
  // aligned. cfg_sample is raised 10 ps before each clk_cfg rising edge, where
  // the handshakes of that edge are judged.
  real  core_period = 1.111;
  event cfg_sample;

  initial begin
    real high;
    real low;
    void'($value$plusargs("period_ns=%f", core_period));
    high = $floor(core_period * 500.0) / 1000.0;
    low = core_period - high;
    forever begin
      #(low - 0.01);
      if (!clk_cfg)
        -> cfg_sample;
      #0.01;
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

  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;
  longint core_cycle = 0;
  longint cfg_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  always @(posedge clk_cfg)
    cfg_cycle++;

  // responses and ready during a core reset
  int         b_okay = 0;
  int         b_error = 0;
  int         r_okay = 0;
  int         r_error = 0;
  bit [1:0]   last_bresp;
  bit [1:0]   last_rresp;
  bit [31:0]  last_rdata;
  bit         watch = 1'b0;
  bit         watch_failed = 1'b0;
  longint     release_at = NEVER;
  string      case_name = "";

  initial begin
    forever begin
      @(cfg_sample);
      if (s_axi_bvalid && s_axi_bready) begin
        last_bresp = s_axi_bresp;
        if (s_axi_bresp == RESP_OKAY)
          b_okay++;
        else if (s_axi_bresp == RESP_SLVERR)
          b_error++;
        else
          fail($sformatf("B response %0d", s_axi_bresp));
      end
      if (s_axi_rvalid && s_axi_rready) begin
        last_rdata = s_axi_rdata;
        last_rresp = s_axi_rresp;
        if (s_axi_rresp == RESP_OKAY)
          r_okay++;
        else if (s_axi_rresp == RESP_SLVERR)
          r_error++;
        else
          fail($sformatf("R response %0d", s_axi_rresp));
      end
      if (watch && !watch_failed && (s_axi_awready || s_axi_wready || s_axi_arready)
          && (release_at == NEVER || core_cycle < release_at + SWEEP_CYCLES)) begin
        watch_failed = 1'b1;
        if (release_at == NEVER)
          fail($sformatf("%s: ready during the core reset (awready %0b wready %0b arready %0b)",
                         case_name, s_axi_awready, s_axi_wready, s_axi_arready));
        else
          fail($sformatf("%s: ready %0d core cycles after the release, before the sweep ends (awready %0b wready %0b arready %0b)",
                         case_name, core_cycle - release_at, s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
  end

  // AXI master, inputs 0.1 ns after the clk_cfg edge
  task automatic next_cfg_edge();
    @(posedge clk_cfg);
    #0.1;
  endtask

  task automatic wait_responses(input int writes, input int reads);
    int waited;
    waited = 0;
    while (b_okay + b_error < writes || r_okay + r_error < reads) begin
      @(cfg_sample);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: %0d of %0d B and %0d of %0d R responses after %0d cycles", case_name,
                       b_okay + b_error, writes, r_okay + r_error, reads, WAIT_LIMIT));
        return;
      end
    end
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] resp);
    int responses;
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int waited;
    responses = b_okay + b_error;
    next_cfg_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      @(cfg_sample);
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      next_cfg_edge();
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: write of %04h not accepted", case_name, address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        resp = 2'b11;
        return;
      end
    end
    wait_responses(responses + 1, r_okay + r_error);
    resp = b_okay + b_error > responses + 1 ? 2'b11 : last_bresp;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] resp);
    int responses;
    bit ar_fire;
    int waited;
    responses = r_okay + r_error;
    next_cfg_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(cfg_sample);
      ar_fire = s_axi_arready;
      next_cfg_edge();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: read of %04h not accepted", case_name, address));
        s_axi_arvalid = 1'b0;
        resp = 2'b11;
        return;
      end
    end while (!ar_fire);
    s_axi_arvalid = 1'b0;
    wait_responses(b_okay + b_error, responses + 1);
    data = last_rdata;
    resp = r_okay + r_error > responses + 1 ? 2'b11 : last_rresp;
  endtask

  task automatic expect_read(input bit [15:0] address, input bit [31:0] expected, input string when);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY || data != expected)
      fail($sformatf("%s: read of %04h %s answered %0d with %08h, expected OKAY with %08h",
                     case_name, address, when, resp, data, expected));
  endtask

  task automatic expect_write(input bit [15:0] address, input bit [31:0] data, input string when);
    bit [1:0] resp;
    axi_write(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("%s: write of %04h %s answered %0d, expected OKAY", case_name, address, when, resp));
  endtask

  task automatic wait_all_ready();
    int waited;
    waited = 0;
    do begin
      @(cfg_sample);
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: the slave did not become idle", case_name));
        return;
      end
    end while (!(s_axi_awready && s_axi_wready && s_axi_arready));
  endtask

  // One half of a write (and a read address beside it) is taken at the first
  // clk_cfg edge after rst_core_n falls, and the other half is offered 40
  // clk_cfg cycles after the first, while the sweep runs.
  task automatic reset_case(input bit data_first, input bit with_read, input int hold, input bit [7:0] value);
    int writes;
    int reads;
    int okay_writes;
    int okay_reads;
    longint offered_at;
    longint fall_at;
    longint second_at;
    bit first_taken;
    bit read_taken;
    bit second_taken;
    int waited;

    case_name = data_first ? "data first" : "address first";
    if (with_read)
      case_name = {case_name, " with a read"};
    case_name = $sformatf("%s, reset over %0d core cycles", case_name, hold);
    wait_all_ready();
    writes = b_okay + b_error;
    reads = r_okay + r_error;
    okay_writes = b_okay;
    okay_reads = r_okay;

    // first half
    next_cfg_edge();
    offered_at = cfg_cycle;
    if (data_first) begin
      s_axi_wdata = {24'd0, value};
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end else begin
      s_axi_awaddr = ADDR_NFTS;
      s_axi_awvalid = 1'b1;
    end
    if (with_read) begin
      s_axi_araddr = ADDR_ID;
      s_axi_arvalid = 1'b1;
    end

    // core reset 40 ps before the next clk_cfg edge
    #(2.0 * core_period - 0.14);
    rst_core_n = 1'b0;
    release_at = NEVER;
    fall_at = core_cycle;
    @(cfg_sample);
    first_taken = data_first ? s_axi_wready : s_axi_awready;
    read_taken = s_axi_arready;
    next_cfg_edge();
    watch = 1'b1;
    watch_failed = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    if (!first_taken)
      fail($sformatf("%s: the first half was not taken at the first clk_cfg edge after the reset", case_name));
    if (with_read && !read_taken)
      fail($sformatf("%s: the read address was not taken at the first clk_cfg edge after the reset", case_name));

    // release, 40 ps before a clk_core edge as well
    #(hold * core_period - 0.14);
    rst_core_n = 1'b1;
    release_at = core_cycle;

    // second half, in the sweep
    while (cfg_cycle < offered_at + SECOND_HALF_CYCLES)
      @(posedge clk_cfg);
    #0.1;
    if (data_first) begin
      s_axi_awaddr = ADDR_NFTS;
      s_axi_awvalid = 1'b1;
    end else begin
      s_axi_wdata = {24'd0, value};
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
    end
    waited = 0;
    do begin
      @(cfg_sample);
      second_taken = data_first ? s_axi_awready : s_axi_wready;
      second_at = core_cycle;
      next_cfg_edge();
      waited++;
      if (waited > WAIT_LIMIT) begin
        fail($sformatf("%s: the second half was never taken", case_name));
        break;
      end
    end while (!second_taken);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (second_taken && second_at < release_at + SWEEP_CYCLES)
      fail($sformatf("%s: the second half was taken %0d core cycles after the release, before the sweep ends",
                     case_name, second_at - release_at));

    // one SLVERR for the write, and one for the read
    wait_responses(writes + 1, reads + (with_read ? 1 : 0));
    repeat (100) @(cfg_sample);
    watch = 1'b0;
    if (b_okay + b_error != writes + 1 || b_okay != okay_writes)
      fail($sformatf("%s: %0d OKAY and %0d SLVERR B responses, expected one SLVERR", case_name,
                     b_okay - okay_writes, b_error - (writes - okay_writes)));
    if (with_read && (r_okay + r_error != reads + 1 || r_okay != okay_reads))
      fail($sformatf("%s: %0d OKAY and %0d SLVERR R responses, expected one SLVERR", case_name,
                     r_okay - okay_reads, r_error - (reads - okay_reads)));
    if (!with_read && r_okay + r_error != reads)
      fail($sformatf("%s: %0d R responses without a read", case_name, r_okay + r_error - reads));

    // the write changed nothing, and the slave serves normally again
    expect_read(ADDR_NFTS, 32'd0, "after the refused write");
    expect_write(ADDR_NFTS, {24'd0, ~value}, "after the refused write");
    expect_read(ADDR_NFTS, {24'd0, ~value}, "after a normal write");
    expect_read(ADDR_ID, ID_VALUE, "after a normal write");

    if (!watch_failed)
      $display("%s: ready low from the first edge after the reset, second half taken %0d core cycles after the release, answered SLVERR",
               case_name, second_at - release_at);
    release_at = NEVER;
  endtask

  localparam int HOLDS [4] = '{2, 4, 7, 10};

  initial begin
    // power-on reset
    repeat (6) @(posedge clk_pcs);
    #0.35;
    rst_pcs_n = 1'b1;
    repeat (3) @(posedge clk_cfg);
    #0.4;
    rst_cfg_n = 1'b1;
    repeat (2) @(posedge clk_core);
    #0.4;
    rst_core_n = 1'b1;
    case_name = "power-on";
    wait_all_ready();
    expect_read(ADDR_ID, ID_VALUE, "after power-on");
    expect_write(ADDR_NFTS, 32'h0000_0033, "after power-on");

    foreach (HOLDS[h]) begin
      reset_case(1'b1, 1'b0, HOLDS[h], 8'h51 + 8'(h));
      reset_case(1'b0, 1'b0, HOLDS[h], 8'h61 + 8'(h));
      reset_case(1'b1, 1'b1, HOLDS[h], 8'h71 + 8'(h));
      reset_case(1'b0, 1'b1, HOLDS[h], 8'h81 + 8'(h));
    end

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
