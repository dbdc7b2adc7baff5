`timescale 1ns/1ps

module vesoul_axi_reset_tb;

  localparam bit READY_HELD = 1'b1;
  localparam bit SAMPLE_EVENT = 1'b1;

  `include "vesoul_bench_common.svh"

  localparam int SECOND_HALF_CYCLES = 40;
  localparam int WAIT_LIMIT = 2000;

  int    error_count = 0;
  string case_name = "power-on";

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, case_name, message);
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

  longint core_cycle = 0;
  longint cfg_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  always @(posedge clk_cfg)
    cfg_cycle++;

  function automatic string register_name(bit [15:0] address);
    return $sformatf("%04h", address);
  endfunction

  `include "vesoul_bench_axi.svh"

  task automatic expect_read(input bit [15:0] address, input bit [31:0] expected, input string when);
    bit [31:0] data;
    bit [1:0] resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY || data != expected)
      fail($sformatf("read of %04h %s answered %0d with %08h, expected OKAY with %08h",
                     address, when, resp, data, expected));
  endtask

  // ready during a core reset
  bit     watch = 1'b0;
  bit     watch_failed = 1'b0;
  longint release_at = NEVER;

  initial begin
    forever begin
      @(cfg_sample);
      if (watch && !watch_failed && (s_axi_awready || s_axi_wready || s_axi_arready)
          && (release_at == NEVER || core_cycle < release_at + SWEEP_CYCLES)) begin
        watch_failed = 1'b1;
        if (release_at == NEVER)
          fail($sformatf("ready during the core reset (awready %0b wready %0b arready %0b)",
                         s_axi_awready, s_axi_wready, s_axi_arready));
        else
          fail($sformatf("ready %0d core cycles after the release, before the sweep ends (awready %0b wready %0b arready %0b)",
                         core_cycle - release_at, s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
  end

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
      fail("the first half was not taken at the first clk_cfg edge after the reset");
    if (with_read && !read_taken)
      fail("the read address was not taken at the first clk_cfg edge after the reset");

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
        fail("the second half was never taken");
        break;
      end
    end while (!second_taken);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (second_taken && second_at < release_at + SWEEP_CYCLES)
      fail($sformatf("the second half was taken %0d core cycles after the release, before the sweep ends",
                     second_at - release_at));

    // one SLVERR for the write, and one for the read
    wait_responses(writes + 1, reads + (with_read ? 1 : 0));
    repeat (100) @(cfg_sample);
    watch = 1'b0;
    if (b_okay + b_error != writes + 1 || b_okay != okay_writes)
      fail($sformatf("%0d OKAY and %0d SLVERR B responses, expected one SLVERR",
                     b_okay - okay_writes, b_error - (writes - okay_writes)));
    if (with_read && (r_okay + r_error != reads + 1 || r_okay != okay_reads))
      fail($sformatf("%0d OKAY and %0d SLVERR R responses, expected one SLVERR",
                     r_okay - okay_reads, r_error - (reads - okay_reads)));
    if (!with_read && r_okay + r_error != reads)
      fail($sformatf("%0d R responses without a read", r_okay + r_error - reads));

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
    release_resets();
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
