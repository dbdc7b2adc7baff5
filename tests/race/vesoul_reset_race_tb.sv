`timescale 1ns/1ps

module vesoul_reset_race_tb;

  localparam bit READY_HELD = 1'b1;
  localparam bit SAMPLE_EVENT = 1'b1;

  `include "vesoul_bench_common.svh"

  // state codes of the register unit
  localparam bit [1:0] CSR_IDLE  = 2'd0;
  localparam bit [1:0] CSR_ISSUE = 2'd2;
  localparam bit [1:0] CSR_WAIT  = 2'd3;

  localparam int WAIT_LIMIT = 2000;
  localparam int SERVE_LIMIT = 1000;

  string case_name = "power-on";
  int    case_errors = 0;

  function automatic void error(string message);
    case_errors++;
    $display("error at %0.3f ns: %s: %s", $realtime, case_name, message);
  endfunction

  // watchdog
  initial begin
    #2000000;
    $display("FAIL reset_race: watchdog, the run did not finish within 2 ms");
    $fatal(1, "watchdog");
  end

  longint core_cycle = 0;
  longint cfg_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  always @(posedge clk_cfg)
    cfg_cycle++;

  // aggregator, inputs 0.1 ns after the clk_pcs edge and outputs sampled at 0.5 ns
  bit [143:0] rx_queue[$];
  int         rx_held = 0;
  longint     records_sent = 0;
  bit         traffic_on = 1'b0;
  longint     traffic_count = 0;
  longint     tx_given = 0;
  longint     tx_used = 0;
  bit [127:0] commands[$];
  bit         commands_allowed = 1'b1;
  bit         stale_seen = 1'b0;
  longint     last_command_at = 0;
  int         pcs_up_cycles = 0;

  // Records of lanes 8 to 15, which port 1 owns while it is enabled and not
  // started. Every one is well formed and counted in REC_COUNT, and none forms
  // a command.
  function automatic bit [143:0] owned_record();
    int lane;
    bit [1:0] kind;
    bit [7:0] repeats;
    lane = 8 + int'(traffic_count % 8);
    kind = 2'((traffic_count / 8) % 3);
    repeats = 8'(1 + (traffic_count / 24) % 2);
    traffic_count++;
    if (kind == KIND_EIEOS)
      return make_eieos(lane, repeats);
    return make_ts(lane, kind, repeats, 8'd1, 8'(lane - 8), 8'(traffic_count));
  endfunction

  initial begin
    forever begin
      @(posedge clk_pcs);
      #0.1;
      rx_valid = 1'b0;
      rx_data = '0;
      if (!rst_pcs_n) begin
        rx_held = 0;
        tx_given = 0;
        tx_used = 0;
        pcs_up_cycles = 0;
      end else begin
        pcs_up_cycles++;
      end
      if (rst_pcs_n && rx_held > 0) begin
        if (rx_queue.size() == 0 && traffic_on)
          rx_queue.push_back(owned_record());
        if (rx_queue.size() > 0) begin
          rx_data = rx_queue.pop_front();
          rx_valid = 1'b1;
          rx_held--;
          records_sent++;
        end
      end
      tx_credit = rst_pcs_n && pcs_up_cycles >= 3 && tx_given - tx_used < 64;

      #0.4;
      if (rst_pcs_n) begin
        if (rx_credit) begin
          rx_held++;
          if (rx_held > RX_CREDITS)
            error($sformatf("rx_credit returned a credit with %0d already held", RX_CREDITS));
        end
        if (tx_valid) begin
          if (tx_given - tx_used <= 0)
            error($sformatf("tx_valid without a transmit credit: %032h", tx_data));
          tx_used++;
          commands.push_back(tx_data);
          last_command_at = core_cycle;
          if (!commands_allowed && !stale_seen) begin
            stale_seen = 1'b1;
            error($sformatf("command %032h where no operation forms one", tx_data));
          end
        end
        if (tx_credit)
          tx_given++;
      end
    end
  end

  task automatic wait_rx_idle();
    int waited;
    waited = 0;
    while (rx_queue.size() > 0 || rx_held < RX_CREDITS) begin
      @(posedge clk_core);
      waited++;
      if (waited > 20000) begin
        error($sformatf("receive side not idle: %0d queued, %0d credits held", rx_queue.size(), rx_held));
        return;
      end
    end
    wait_core(40);
  endtask

  // AXI responses
  int        b_okay = 0;
  int        b_error = 0;
  int        r_okay = 0;
  int        r_error = 0;
  bit [1:0]  last_bresp;
  bit [1:0]  last_rresp;
  bit [31:0] last_rdata;

  initial begin
    forever begin
      @(cfg_sample);
      if (s_axi_bvalid && s_axi_bready) begin
        last_bresp = s_axi_bresp;
        if (s_axi_bresp == RESP_OKAY)
          b_okay++;
        else
          b_error++;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        last_rdata = s_axi_rdata;
        last_rresp = s_axi_rresp;
        if (s_axi_rresp == RESP_OKAY)
          r_okay++;
        else
          r_error++;
      end
    end
  end

  // AXI master, inputs 0.1 ns after the clk_cfg edge
  task automatic next_cfg_edge();
    @(posedge clk_cfg);
    #0.1;
  endtask

  // The response is not awaited here, so that a reset may drop it.
  task automatic offer_write(input bit [15:0] address, input bit [31:0] data, input int limit, output bit taken);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    int waited;
    next_cfg_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done) && waited < limit) begin
      @(cfg_sample);
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      next_cfg_edge();
      waited++;
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    taken = aw_done && w_done;
  endtask

  task automatic offer_read(input bit [15:0] address, input int limit, output bit taken);
    int waited;
    next_cfg_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    taken = 1'b0;
    waited = 0;
    while (!taken && waited < limit) begin
      @(cfg_sample);
      taken = s_axi_arready;
      next_cfg_edge();
      waited++;
    end
    s_axi_arvalid = 1'b0;
  endtask

  task automatic wait_responses(input int writes, input int reads, input int limit, output bit done);
    int waited;
    waited = 0;
    done = 1'b1;
    while (b_okay + b_error < writes || r_okay + r_error < reads) begin
      @(cfg_sample);
      waited++;
      if (waited > limit) begin
        done = 1'b0;
        return;
      end
    end
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input int limit, output bit [1:0] resp);
    int responses;
    bit taken;
    bit done;
    responses = b_okay + b_error;
    resp = 2'b11;
    offer_write(address, data, limit, taken);
    if (!taken)
      return;
    wait_responses(responses + 1, 0, limit, done);
    if (done)
      resp = last_bresp;
  endtask

  task automatic axi_read(input bit [15:0] address, input int limit, output bit [31:0] data, output bit [1:0] resp);
    int responses;
    bit taken;
    bit done;
    responses = r_okay + r_error;
    resp = 2'b11;
    data = '0;
    offer_read(address, limit, taken);
    if (!taken)
      return;
    wait_responses(0, responses + 1, limit, done);
    if (done) begin
      resp = last_rresp;
      data = last_rdata;
    end
  endtask

  task automatic expect_write(input bit [15:0] address, input bit [31:0] data);
    bit [1:0] resp;
    axi_write(address, data, WAIT_LIMIT, resp);
    if (resp != RESP_OKAY)
      error($sformatf("write of %08h to %04h %s", data, address,
                      resp == 2'b11 ? "not served" : $sformatf("answered %0d", resp)));
  endtask

  task automatic read_register(input bit [15:0] address, input int limit, output bit [31:0] data, output bit served);
    bit [1:0] resp;
    axi_read(address, limit, data, resp);
    served = resp == RESP_OKAY;
    if (!served)
      error($sformatf("read of %04h %s within %0d clk_cfg cycles", address,
                      resp == 2'b11 ? "not served" : $sformatf("answered %0d", resp), limit));
  endtask

  task automatic wait_all_ready(input int limit);
    int waited;
    waited = 0;
    do begin
      @(cfg_sample);
      waited++;
      if (waited > limit) begin
        error("the AXI slave did not become ready");
        return;
      end
    end while (!(s_axi_awready && s_axi_wready && s_axi_arready));
  endtask

  // all three resets, then released in turn as at power-on
  task automatic full_reset();
    traffic_on = 1'b0;
    rx_queue.delete();
    @(posedge clk_pcs);
    #0.35;
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    rst_pcs_n = 1'b0;
    release_resets();
    commands.delete();
    commands_allowed = 1'b1;
    stale_seen = 1'b0;
    records_sent = 0;
    traffic_count = 0;
    wait_all_ready(WAIT_LIMIT);
    wait_rx_idle();
  endtask

  // a lone reset port, released on its own clock
  task automatic release_after(ref logic reset_n, input int cycles, input bit on_pcs);
    if (on_pcs) begin
      repeat (cycles) @(posedge clk_pcs);
      #0.35;
    end else begin
      repeat (cycles) @(posedge clk_cfg);
      #0.4;
    end
    reset_n = 1'b1;
  endtask

  // Each case emulates a later arrival of a reset assertion at part of the
  // logic that the reset does not clear. The chosen nets keep the value they
  // had before the fall until 20 ps after the clock edge. A register without a
  // named next-state net is forced instead, over the same 20 ps, to the value
  // that its inputs before the fall select.

  // 1. transmit FIFO write pointer, lone rst_pcs_n
  logic held_restart;

  task automatic case_tx_fifo();
    int formed;
    int stale;
    bit [127:0] command;

    expect_write(ADDR_FINE_TICK, 32'd16);
    for (int port = 0; port < 4; port++)
      expect_write(ADDR_PORT_CFG + 16'(4 * port), port_config(port, 0, port));
    for (int port = 0; port < 4; port++)
      expect_write(ADDR_PORT_CTRL + 16'(4 * port), CTRL_START);

    // the training timers of four ports form commands with no traffic
    while (commands.size() < 120 && core_cycle < last_command_at + 5000)
      wait_core(16);
    for (int port = 0; port < 4; port++)
      expect_write(ADDR_PORT_CTRL + 16'(4 * port), CTRL_DISABLE);
    while (core_cycle < last_command_at + 1000)
      wait_core(16);
    formed = commands.size();
    if (formed % 256 == 0)
      error($sformatf("%0d commands sent, the write pointer would stand at 0", formed));
    $display("note: %s: %0d commands sent, write pointer at %0d", case_name, formed, formed % 256);

    // rst_pcs_n 40 ps before a clk_core edge, restart 60 ps later than restarted
    @(posedge clk_core);
    #(core_period - 0.04);
    held_restart = dut.u_tx_fifo.restart;
    force dut.u_tx_fifo.restart = held_restart;
    rst_pcs_n = 1'b0;
    #0.06;
    release dut.u_tx_fifo.restart;
    release_after(rst_pcs_n, 10, 1'b1);

    // no stale command
    commands.delete();
    commands_allowed = 1'b0;
    wait_core(2000);
    stale = commands.size();
    if (stale != 0)
      error($sformatf("%0d commands sent after the pcs reset with none formed, the first %032h", stale, commands[0]));

    // the next operation's command, alone
    commands.delete();
    commands_allowed = 1'b1;
    expect_write(ADDR_T_POLL, 32'h1FF);
    expect_write(ADDR_PORT_CTRL, CTRL_START);
    wait_core(2000);
    if (commands.size() != 1) begin
      error($sformatf("%0d commands after one START of port 0, expected its one TS1", commands.size()));
    end else begin
      command = commands[0];
      if (command[122:120] != OPCODE_TS1 || command[127:123] != 5'd0)
        error($sformatf("command %032h after one START of port 0, expected a TS1 of port 0", command));
    end
  endtask

  // 2. DROP_COUNT, lone rst_core_n with a record in the input register
  logic [15:0] held_gray;

  task automatic case_drop_count();
    bit [31:0] first;
    bit [31:0] second;
    bit served;
    localparam int LATER_DROPS = 5;

    // one record, in the receive port's input register at the fall
    rx_queue.push_back(make_ts(0, KIND_TS1, 8'd1, PAD, PAD, 8'd0));
    wait (rx_valid);
    @(posedge clk_pcs);
    #(2.0 - 0.04);
    held_gray = dut.u_rx_port.drop_count_gray;
    force dut.u_rx_port.drop_count_gray = held_gray;
    rst_core_n = 1'b0;
    #0.06;
    release dut.u_rx_port.drop_count_gray;
    wait_core(10);
    #0.4;
    rst_core_n = 1'b1;
    wait_all_ready(WAIT_LIMIT);
    wait_rx_idle();
    read_register(ADDR_DROP_COUNT, WAIT_LIMIT, first, served);
    if (served && first > 1)
      error($sformatf("DROP_COUNT reads %0d after one record was in flight", first));

    // a second core reset, in which every record sent is dropped
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    wait_core(10);
    for (int index = 0; index < LATER_DROPS; index++)
      rx_queue.push_back(make_ts(0, KIND_TS1, 8'd1, PAD, PAD, 8'(index + 1)));
    wait_core(20);
    #0.4;
    rst_core_n = 1'b1;
    wait_all_ready(WAIT_LIMIT);
    wait_rx_idle();
    read_register(ADDR_DROP_COUNT, WAIT_LIMIT, second, served);
    if (served && second != first + LATER_DROPS)
      error($sformatf("DROP_COUNT reads %0d after %0d records dropped in a second core reset, %0d before it",
                      second, LATER_DROPS, first));
    $display("note: %s: DROP_COUNT %0d after the first reset, %0d after the second", case_name, first, second);
  endtask

  // 3. window access in ISSUE, lone rst_cfg_n as it gets its slot
  logic [1:0] forced_state;

  task automatic case_issue_slot();
    bit taken;
    bit [31:0] data;
    bit served;
    int waited;

    expect_write(ADDR_PORT_CFG + 16'd4, port_config(8, 3, 1));
    traffic_on = 1'b1;
    wait_core(200);

    // a read of lane 8 word 0, left in flight
    offer_read(ADDR_LANE_WINDOW + 16'(32 * 8), WAIT_LIMIT, taken);
    if (!taken)
      error("the window read was not taken");

    // the edge at which the register unit takes op_ready
    waited = 0;
    do begin
      @(posedge clk_core);
      #0.3;
      waited++;
    end while (!(dut.u_csr.state == CSR_ISSUE && dut.u_csr.op_ready) && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      error("the window read never got its issue slot");
      return;
    end
    forced_state = dut.u_csr.rsp_valid ? CSR_IDLE : CSR_WAIT;
    #(core_period - 0.34);
    rst_cfg_n = 1'b0;
    @(posedge clk_core);
    #0.001;
    force dut.u_csr.state = type(dut.u_csr.state)'(forced_state);
    #0.019;
    release dut.u_csr.state;
    release_after(rst_cfg_n, 8, 1'b0);

    // served again within a bounded time
    read_register(ADDR_ID, SERVE_LIMIT, data, served);
    if (served && data != ID_VALUE)
      error($sformatf("ID reads %08h after the cfg reset", data));
    if (served)
      expect_write(ADDR_PORT_CFG + 16'd4, port_config(8, 3, 1));

    // every record evaluated once
    traffic_on = 1'b0;
    wait_rx_idle();
    if (served) begin
      read_register(ADDR_REC_COUNT, WAIT_LIMIT, data, served);
      if (served && longint'(data) != records_sent)
        error($sformatf("REC_COUNT reads %0d with %0d owned records sent", data, records_sent));
    end
  endtask

  // 4. counter clear in DECODE, lone rst_cfg_n, bits 31:4 of REC_COUNT late
  logic [31:0] forced_count;

  task automatic case_counter_clear();
    localparam int RECORDS = 20;
    bit taken;
    bit [31:0] data;
    bit [31:0] count_taken;
    bit [31:0] count_cleared;
    bit served;
    int waited;

    expect_write(ADDR_PORT_CFG + 16'd4, port_config(8, 3, 1));
    for (int index = 0; index < RECORDS; index++)
      rx_queue.push_back(owned_record());
    wait_rx_idle();
    read_register(ADDR_REC_COUNT, WAIT_LIMIT, data, served);
    if (data != RECORDS)
      error($sformatf("REC_COUNT reads %0d before the clear, expected %0d", data, RECORDS));

    // the clear, left in flight
    offer_write(ADDR_REC_COUNT, 32'd0, WAIT_LIMIT, taken);
    if (!taken)
      error("the clear was not taken");

    // its DECODE cycle
    waited = 0;
    do begin
      @(posedge clk_core);
      #0.3;
      waited++;
    end while (!dut.u_csr.clear_record && waited < WAIT_LIMIT);
    if (waited >= WAIT_LIMIT) begin
      error("the clear never reached DECODE");
      return;
    end
    count_cleared = 32'(dut.u_csr.cnt_record);
    #(core_period - 0.34);
    rst_cfg_n = 1'b0;
    @(posedge clk_core);
    #0.001;
    count_taken = dut.u_csr.record_count;
    forced_count = {count_cleared[31:4], count_taken[3:0]};
    force dut.u_csr.record_count = forced_count;
    #0.019;
    release dut.u_csr.record_count;
    release_after(rst_cfg_n, 8, 1'b0);

    read_register(ADDR_REC_COUNT, SERVE_LIMIT, data, served);
    if (served && data != 0 && data != RECORDS)
      error($sformatf("REC_COUNT reads %0d after a clear cut by rst_cfg_n, expected 0 or %0d", data, RECORDS));
    if (served)
      $display("note: %s: REC_COUNT reads %0d after the clear", case_name, data);
  endtask

  // 5. AXI write pending, lone rst_core_n 20 ps before a clk_cfg edge
  logic held_finish;

  task automatic case_axi_pending();
    bit taken;
    bit done;
    bit [31:0] data;
    bit served;
    int writes;
    int okay;
    int waited;

    // a lane window write keeps the request pending for tens of core cycles
    writes = b_okay + b_error;
    okay = b_okay;
    offer_write(ADDR_LANE_WINDOW + 16'h001C, 32'h1234_5678, WAIT_LIMIT, taken);
    if (!taken)
      error("the window write was not taken");
    waited = 0;
    do begin
      @(posedge clk_cfg);
      #0.3;
      waited = dut.u_axi_slave.pending ? waited + 1 : 0;
    end while (waited < 3 && cfg_cycle < WAIT_LIMIT * 100);
    if (waited < 3) begin
      error("the window write never became pending");
      return;
    end

    // cut_off reaches finish_write 40 ps later than pending_next
    #(2.0 * core_period - 0.32);
    held_finish = dut.u_axi_slave.finish_write;
    force dut.u_axi_slave.finish_write = held_finish;
    rst_core_n = 1'b0;
    #0.04;
    release dut.u_axi_slave.finish_write;
    wait_core(10);
    #0.4;
    rst_core_n = 1'b1;

    // exactly one response, SLVERR
    wait_responses(writes + 1, 0, SERVE_LIMIT, done);
    if (!done)
      error($sformatf("no B response within %0d clk_cfg cycles of the core reset", SERVE_LIMIT));
    wait_all_ready(WAIT_LIMIT);
    repeat (100) @(cfg_sample);
    if (b_okay + b_error - writes > 1)
      error($sformatf("%0d B responses to one write", b_okay + b_error - writes));
    if (done && b_okay != okay)
      error("the write cut off by the core reset was answered OKAY");
    read_register(ADDR_ID, WAIT_LIMIT, data, served);
    if (served && data != ID_VALUE)
      error($sformatf("ID reads %08h after the core reset", data));
  endtask

  // cases
  localparam int CASES = 5;
  localparam string CASE_NAMES [CASES] = '{"tx_fifo", "drop_count", "issue_slot", "counter_clear", "axi_pending"};

  string only;
  int    passed = 0;
  int    failed = 0;

  initial begin
    if (!$value$plusargs("case=%s", only))
      only = "";
    foreach (CASE_NAMES[c]) begin
      if (only != "" && only != CASE_NAMES[c])
        continue;
      case_name = CASE_NAMES[c];
      case_errors = 0;
      full_reset();
      case (c)
        0: case_tx_fifo();
        1: case_drop_count();
        2: case_issue_slot();
        3: case_counter_clear();
        4: case_axi_pending();
        default: ;
      endcase
      if (case_errors == 0) begin
        passed++;
        $display("PASS reset_race %s", case_name);
      end else begin
        failed++;
        $display("FAIL reset_race %s: %0d errors", case_name, case_errors);
      end
    end
    if (passed + failed == 0)
      $display("FAIL reset_race: +case=%s names no case", only);
    $display("reset_race: %0d cases, %0d passed, %0d failed", passed + failed, passed, failed);
    $finish;
  end

endmodule
