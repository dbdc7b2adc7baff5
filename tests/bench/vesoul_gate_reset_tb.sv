`timescale 1ns/1ps

module vesoul_gate_reset_tb;

  localparam bit READY_HELD = 1'b0;
  localparam bit SAMPLE_EVENT = 1'b0;

  `include "vesoul_bench_common.svh"

  // Every latency sample of an uncontended record lies within this bound.
  localparam int LATENCY_LIMIT = 12;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic string register_name(bit [15:0] address);
    if (address >= ADDR_PORT_CFG && address < ADDR_PORT_CFG + 16'h80)
      return $sformatf("PORT_CFG[%0d]", (address - ADDR_PORT_CFG) / 4);
    if (address >= ADDR_PORT_CTRL && address < ADDR_PORT_CTRL + 16'h80)
      return $sformatf("PORT_CTRL[%0d]", (address - ADDR_PORT_CTRL) / 4);
    case (address)
      ADDR_ID:              return "ID";
      ADDR_FINE_TICK:       return "FINE_TICK";
      ADDR_T_DETECT:        return "T_DETECT";
      ADDR_T_POLL:          return "T_POLL";
      ADDR_REC_COUNT:       return "REC_COUNT";
      ADDR_MALFORMED_COUNT: return "MALFORMED_COUNT";
      ADDR_UNOWNED_COUNT:   return "UNOWNED_COUNT";
      ADDR_DROP_COUNT:      return "DROP_COUNT";
      ADDR_LATENCY_MAX:     return "LATENCY_MAX";
      ADDR_TIMEOUT_COUNT:   return "TIMEOUT_COUNT";
      default:              return $sformatf("register %04h", address);
    endcase
  endfunction

  // watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not finish within 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  // core reset bookkeeping
  longint core_cycle = 0;
  longint core_reset_at = NEVER;
  longint core_release_at = NEVER;
  longint core_ready_at = NEVER;
  bit     core_reset_watch = 1'b0;

  // aggregator: records, receive credits and transmit credits
  bit [143:0] rx_queue[$];
  int         rx_held = 0;
  longint     records_sent = 0;
  bit         traffic_on = 1'b0;
  longint     traffic_count = 0;
  longint     tx_given = 0;
  longint     tx_used = 0;
  bit [127:0] commands[$];
  bit         commands_allowed = 1'b1;

  function automatic bit [143:0] make_report(int lane, bit [7:0] code);
    bit [143:0] data;
    data = '0;
    data[143:138] = 6'(lane);
    data[137:136] = KIND_REPORT;
    data[135:128] = 8'd1;
    data[7:0] = code;
    return data;
  endfunction

  // Traffic goes to lane 0 (port 0 in POLL_ACTIVE) and lanes 8 to 15 (port 1,
  // enabled but never started). Repeats of 1 and 2 never give port 0 a
  // consensus, and records of a disabled port change only lane context, so no
  // record is malformed, unowned or followed by a command.
  function automatic bit [143:0] traffic_record();
    int index;
    int lane;
    bit [1:0] kind;
    bit [7:0] repeats;
    index = int'(traffic_count % 9);
    lane = index == 0 ? 0 : 7 + index;
    kind = 2'((traffic_count / 9) % 3);
    repeats = 8'(1 + (traffic_count / 27) % 2);
    traffic_count++;
    if (kind == KIND_EIEOS)
      return make_eieos(lane, repeats);
    if (lane == 0)
      return make_ts(lane, kind, repeats, PAD, PAD, 8'(traffic_count));
    return make_ts(lane, kind, repeats, 8'd1, 8'(lane - 8), 8'(traffic_count));
  endfunction

  // inputs change 0.1 ns after the clk_pcs edge and outputs are sampled at 0.5 ns
  initial begin
    forever begin
      @(posedge clk_pcs);
      #0.1;
      rx_valid = 1'b0;
      rx_data = '0;
      if (rst_pcs_n && rx_held > 0) begin
        if (rx_queue.size() == 0 && traffic_on)
          rx_queue.push_back(traffic_record());
        if (rx_queue.size() > 0) begin
          rx_data = rx_queue.pop_front();
          rx_valid = 1'b1;
          rx_held--;
          records_sent++;
        end
      end
      tx_credit = rst_pcs_n && tx_given - tx_used < 64;

      #0.4;
      if (rst_pcs_n) begin
        if (rx_credit) begin
          rx_held++;
          if (rx_held > RX_CREDITS)
            fail($sformatf("rx_credit returned a credit with %0d already held", RX_CREDITS));
        end
        if (tx_valid) begin
          if (tx_given - tx_used <= 0)
            fail($sformatf("tx_valid without a transmit credit: %032h", tx_data));
          tx_used++;
          commands.push_back(tx_data);
          if (!commands_allowed)
            fail($sformatf("command %032h where no operation forms one", tx_data));
        end
        if (tx_credit)
          tx_given++;
      end
    end
  end

  // port_status and AXI ready around the core reset
  initial begin
    forever begin
      @(posedge clk_core);
      core_cycle++;
      #0.5;
      if (core_reset_watch && core_cycle >= core_reset_at + 3 && port_status != '0)
        fail($sformatf("port_status %064h during the core reset or sweep", port_status));
    end
  end

  initial begin
    forever begin
      @(posedge clk_cfg);
      #0.5;
      if (!core_reset_watch)
        continue;
      if (!(s_axi_awready || s_axi_arready))
        continue;
      if (core_release_at == NEVER || core_cycle < core_release_at + SWEEP_CYCLES)
        fail($sformatf("AXI ready (aw %0b ar %0b) during the core reset or sweep, %0d core cycles after the reset",
                       s_axi_awready, s_axi_arready, core_cycle - core_reset_at));
      core_ready_at = core_cycle;
      core_reset_watch = 1'b0;
    end
  end

  // AXI master, inputs 0.1 ns after the clk_cfg edge, outputs sampled at 0.5 ns
  longint read_accepted_at = NEVER;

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
        fail($sformatf("write of %s not accepted", register_name(address)));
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
        fail($sformatf("write of %s got no response", register_name(address)));
        break;
      end
    end while (!b_fire);
    s_axi_bready = 1'b0;
    if (b_fire && resp != RESP_OKAY)
      fail($sformatf("write of %s answered %0d, expected OKAY", register_name(address), resp));
  endtask

  // The address is presented at once, so a read issued while the slave is
  // not ready is taken in the first cycle in which s_axi_arready allows it.
  task automatic axi_read(input bit [15:0] address, output bit [31:0] data);
    bit ar_fire;
    bit r_fire;
    bit [1:0] resp;
    int waited;
    data = '0;
    @(posedge clk_cfg);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      #0.4;
      ar_fire = s_axi_arready;
      if (ar_fire)
        read_accepted_at = core_cycle;
      @(posedge clk_cfg);
      #0.1;
      if (++waited > 4000) begin
        fail($sformatf("read of %s not accepted", register_name(address)));
        s_axi_arvalid = 1'b0;
        return;
      end
    end while (!ar_fire);
    s_axi_arvalid = 1'b0;

    s_axi_rready = 1'b1;
    waited = 0;
    do begin
      #0.4;
      r_fire = s_axi_rvalid;
      data = s_axi_rdata;
      resp = s_axi_rresp;
      @(posedge clk_cfg);
      #0.1;
      if (++waited > 4000) begin
        fail($sformatf("read of %s got no response", register_name(address)));
        break;
      end
    end while (!r_fire);
    s_axi_rready = 1'b0;
    if (r_fire && resp != RESP_OKAY)
      fail($sformatf("read of %s answered %0d, expected OKAY", register_name(address), resp));
  endtask

  task automatic expect_register(input bit [15:0] address, input bit [31:0] expected, input string when);
    bit [31:0] data;
    axi_read(address, data);
    if (data != expected)
      fail($sformatf("%s reads %08h %s, expected %08h", register_name(address), data, when, expected));
  endtask

  // every record sent has left the receive FIFO and passed the parser
  task automatic wait_rx_idle();
    int waited;
    waited = 0;
    while (rx_queue.size() > 0 || rx_held < RX_CREDITS) begin
      @(posedge clk_core);
      if (++waited > 20000) begin
        fail($sformatf("receive side not idle: %0d queued, %0d credits held", rx_queue.size(), rx_held));
        return;
      end
    end
    wait_core(40);
  endtask

  task automatic wait_state(input int port, input bit [4:0] state);
    int waited;
    waited = 0;
    while (port_status[8*port +: 5] != state) begin
      @(posedge clk_core);
      if (++waited > 5000) begin
        fail($sformatf("port %0d in state %0d, expected %0d", port, port_status[8*port +: 5], state));
        return;
      end
    end
  endtask

  // release of rst_core_n, 32 core cycles after the main sequence asserts it,
  // while that sequence issues its first read
  event release_start;
  bit   release_done;

  initial begin
    forever begin
      @(release_start);
      wait_core(32);
      #0.4;
      rst_core_n = 1'b1;
      core_release_at = core_cycle;
      wait_core(100);
      traffic_on = 1'b0;
      release_done = 1'b1;
    end
  end

  // the counters
  localparam int COUNTERS = 5;
  localparam bit [15:0] COUNTER_ADDRESS [COUNTERS] = '{ADDR_MALFORMED_COUNT, ADDR_UNOWNED_COUNT,
                                                       ADDR_TIMEOUT_COUNT, ADDR_LATENCY_MAX, ADDR_REC_COUNT};

  initial begin
    string first_name;
    bit [15:0] first_address;
    bit [31:0] data;
    bit [31:0] first_data;
    longint sent_before_reset;

    if (!$value$plusargs("first=%s", first_name))
      first_name = "MALFORMED_COUNT";
    first_address = 16'hFFFF;
    foreach (COUNTER_ADDRESS[c])
      if (register_name(COUNTER_ADDRESS[c]) == first_name)
        first_address = COUNTER_ADDRESS[c];
    if (first_address == 16'hFFFF) begin
      fail($sformatf("+first=%s names none of the counters", first_name));
      $display("BENCH FAIL");
      $finish;
    end

    // power-on reset
    // Outputs are not judged during this reset, because a netlist may start
    // from any state and its reset synchronizers act only at a clock edge.
    release_resets();
    wait_rx_idle();
    expect_register(ADDR_ID, ID_VALUE, "after power-on");
    foreach (COUNTER_ADDRESS[c])
      expect_register(COUNTER_ADDRESS[c], 32'h0, "after power-on");

    // one timeout
    // Port 2 leaves DETECT by a timer of one fine slot, and T_POLL of 255
    // coarse slots keeps every later timer from firing within the run.
    axi_write(ADDR_FINE_TICK, 32'd16);
    axi_write(ADDR_T_POLL, 32'h1FF);
    axi_write(ADDR_T_DETECT, 32'h001);
    axi_write(ADDR_PORT_CFG + 16'd8, port_config(16, 0, 2));
    axi_write(ADDR_PORT_CTRL + 16'd8, 32'h1);
    wait_state(2, POLL_ACTIVE);
    axi_write(ADDR_T_DETECT, 32'h1FF);

    // one latency sample
    axi_write(ADDR_PORT_CFG, port_config(0, 0, 0));
    axi_write(ADDR_PORT_CFG + 16'd4, port_config(8, 3, 1));
    axi_write(ADDR_PORT_CTRL, 32'h1);
    wait_state(0, DETECT);
    rx_queue.push_back(make_ts(0, KIND_TS1, 8'd1, PAD, PAD));
    wait_state(0, POLL_ACTIVE);

    // malformed and unowned records
    begin
      bit [143:0] data_bad;
      data_bad = make_ts(8, KIND_TS1, 8'd1, 8'd1, 8'd0);
      data_bad[135:128] = 8'd0;
      rx_queue.push_back(data_bad);
      rx_queue.push_back(make_report(9, 8'h05));
      data_bad = make_ts(40, KIND_TS2, 8'd8, PAD, PAD);
      data_bad[39:32] = 8'h04;
      rx_queue.push_back(data_bad);
      data_bad = make_eieos(0, 8'd1);
      data_bad[31:24] = 8'h00;
      rx_queue.push_back(data_bad);
      data_bad = make_ts(10, KIND_TS2, 8'd2, 8'd1, 8'd2);
      data_bad[55:48] = 8'd11 << 3;
      rx_queue.push_back(data_bad);
    end
    rx_queue.push_back(make_ts(40, KIND_TS1, 8'd1, PAD, PAD));
    rx_queue.push_back(make_ts(33, KIND_TS2, 8'd8, 8'd4, 8'd1));
    rx_queue.push_back(make_eieos(63, 8'd2));
    rx_queue.push_back(make_report(50, 8'h02));
    wait_rx_idle();

    expect_register(ADDR_MALFORMED_COUNT, 32'd5, "after five malformed records");
    expect_register(ADDR_UNOWNED_COUNT, 32'd4, "after four unowned records");
    expect_register(ADDR_TIMEOUT_COUNT, 32'd1, "after one timeout");
    expect_register(ADDR_REC_COUNT, 32'd1, "after one owned record");
    axi_read(ADDR_LATENCY_MAX, data);
    if (data == 0 || data > LATENCY_LIMIT)
      fail($sformatf("LATENCY_MAX reads %08h after one uncontended record, expected 1 to %0d", data, LATENCY_LIMIT));
    $display("LATENCY_MAX %0d before the traffic", data);
    if (commands.size() != 2 || commands[0][122:120] != OPCODE_TS1 || commands[0][127:123] != 5'd2
        || commands[1][122:120] != OPCODE_TS1 || commands[1][127:123] != 5'd0)
      fail($sformatf("%0d commands, expected a TS1 of port 2 and then a TS1 of port 0", commands.size()));

    // traffic in which no counter but REC_COUNT has an event
    commands_allowed = 1'b0;
    traffic_on = 1'b1;
    wait_core(992);

    // A record sent in the last few cycles before the reset may still be in
    // the receive port when the reset reaches it, and is then dropped too.
    sent_before_reset = records_sent;
    wait_core(8);

    // core reset in mid-traffic
    // The first read is issued during the reset, so the slave takes it in the
    // first cycle in which s_axi_arready rises after the sweep.
    @(posedge clk_core);
    #0.3;
    rst_core_n = 1'b0;
    core_reset_at = core_cycle;
    core_release_at = NEVER;
    core_ready_at = NEVER;
    core_reset_watch = 1'b1;
    release_done = 1'b0;
    -> release_start;
    repeat (4) @(posedge clk_cfg);
    axi_read(first_address, first_data);
    wait (release_done);
    if (core_ready_at == NEVER || read_accepted_at != core_ready_at)
      fail($sformatf("the first read of %s was not taken in the first cycle of AXI ready", first_name));
    else
      $display("AXI ready %0d core cycles after the release of rst_core_n, first read taken then",
               core_ready_at - core_release_at);
    if (first_data != 0)
      fail($sformatf("%s reads %08h in the first cycle after the core reset, expected 00000000",
                     first_name, first_data));
    foreach (COUNTER_ADDRESS[c])
      if (COUNTER_ADDRESS[c] != first_address)
        expect_register(COUNTER_ADDRESS[c], 32'h0, "after the core reset");
    expect_register(ADDR_PORT_CFG, 32'h0, "after the core reset");
    wait_rx_idle();
    axi_read(ADDR_DROP_COUNT, data);
    if (data[15:0] == 0 || data[15:0] > records_sent - sent_before_reset)
      fail($sformatf("DROP_COUNT reads %0d with %0d records sent from 8 cycles before the reset on, expected 1 to %0d",
                     data[15:0], records_sent - sent_before_reset, records_sent - sent_before_reset));
    $display("%0d records sent up to 8 cycles before the core reset, %0d after, %0d dropped",
             sent_before_reset, records_sent - sent_before_reset, data[15:0]);

    // counting from zero again
    rx_queue.push_back(make_report(3, 8'h07));
    rx_queue.push_back(make_ts(3, KIND_TS1, 8'd1, PAD, PAD));
    wait_rx_idle();
    expect_register(ADDR_MALFORMED_COUNT, 32'd1, "after one malformed record following the core reset");
    expect_register(ADDR_UNOWNED_COUNT, 32'd1, "after one unowned record following the core reset");
    expect_register(ADDR_REC_COUNT, 32'd0, "with no owned record after the core reset");
    if (port_status != '0)
      fail($sformatf("port_status %064h after the core reset, expected every port DISABLED", port_status));
    if (commands.size() != 2)
      fail($sformatf("%0d commands in all, expected 2", commands.size()));

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
