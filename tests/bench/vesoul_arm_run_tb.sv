`timescale 1ns/1ps

module vesoul_arm_run_tb;

  localparam bit READY_HELD = 1'b0;
  localparam bit SAMPLE_EVENT = 1'b0;

  `include "vesoul_bench_common.svh"

  localparam int FINE_TICK = 16;
  localparam int TIMER_SLOTS = 255;
  localparam int CFG_SLOTS = 200;
  localparam int PORTS = 32;
  localparam int LEAD_RECORDS = 800;
  localparam int TAIL_RECORDS = 600;
  localparam int WINDOW = 1000;
  localparam int RECORDS_MIN = 495;
  localparam int SHARED_RECORDS_MIN = 468;
  localparam int LATENCY_LIMIT = 12;
  localparam bit [4:0] POLL_CONFIG = 5'd3;

  // credits of the first and last 150 records fall where the receive FIFO fills or drains
  localparam int EDGE_RECORDS = 150;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not finish within 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  longint core_cycle = 0;

  always @(posedge clk_core)
    core_cycle++;

  `include "vesoul_bench_axi_polled.svh"

  // aggregator: a record in every clk_pcs cycle with a credit held, and
  // transmit credits kept below the 255 that may be outstanding
  bit [143:0] rx_queue[$];
  int         rx_held = 0;
  longint     tx_given = 0;
  longint     commands = 0;
  int         pcs_cycles = 0;
  longint     credit_cycle[$];

  initial begin
    forever begin
      @(posedge clk_pcs);
      if (rst_pcs_n)
        pcs_cycles++;
      #0.1;
      rx_valid = 1'b0;
      if (rst_pcs_n && rx_held > 0 && rx_queue.size() > 0) begin
        rx_data = rx_queue.pop_front();
        rx_valid = 1'b1;
        rx_held--;
      end
      tx_credit = pcs_cycles >= 3 && tx_given - commands < 250;
      #0.4;
      if (rst_pcs_n && rx_credit) begin
        rx_held++;
        credit_cycle.push_back(core_cycle);
      end
      if (rst_pcs_n && tx_valid)
        commands++;
      if (tx_credit)
        tx_given++;
    end
  end

  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #0.6;
  endtask

  function automatic bit [4:0] state_of(int port);
    return port_status[8 * port +: 5];
  endfunction

  // window accesses that keep a register request waiting through the run
  bit        requests_on = 1'b0;
  bit        requests_done = 1'b1;
  int        requests_served = 0;

  task automatic request_loop();
    bit [31:0] word;
    requests_done = 1'b0;
    requests_served = 0;
    while (requests_on) begin
      if (requests_served % 2 == 0)
        axi_read(ADDR_FINE_WINDOW + 16'(4 * (requests_served % 256)), word);
      else
        axi_read(ADDR_LANE_WINDOW + 16'(32 * (requests_served % 32)), word);
      requests_served++;
    end
    requests_done = 1'b1;
  endtask

  // One pass: all ports START into DETECT, lead EIEOS records, a TS1 record with
  // repeat 1 and then one with repeat 8 on every lane, each arming T_POLL, and
  // EIEOS records behind them. The fewest credits in any window of 1,000 core
  // cycles is compared with the limit. With lone at 0 or more, the last port
  // starts in CFG_LINKWIDTH instead and its one record, at that place in the run,
  // arms T_CFG on another fine slot.
  task automatic arm_pass(input string name, input int offset, input bit with_requests, input int lone = -1);
    bit [143:0] run[$];
    int     run_ports;
    int     first_ts;
    int     last_ts;
    int     total;
    int     worst;
    int     worst_before;
    longint worst_start;
    bit [31:0] latency;

    for (int p = 0; p < PORTS; p++)
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), CTRL_DISABLE);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++)
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), CTRL_START);
    wait_cycles(100);
    for (int p = 0; p < PORTS; p++)
      if (state_of(p) != DETECT)
        fail($sformatf("%s: port %0d in state %0d after START, expected DETECT", name, p, state_of(p)));
    run_ports = lone < 0 ? PORTS : PORTS - 1;
    if (lone >= 0)
      axi_write(ADDR_PORT_WINDOW + 16'(32 * (PORTS - 1)), 32'(CFG_LINKWIDTH), 4'b0011);
    axi_write(ADDR_LATENCY_MAX, 32'd0);
    wait_cycles(offset);

    credit_cycle.delete();
    requests_served = 0;
    for (int k = 0; k < LEAD_RECORDS; k++)
      rx_queue.push_back(make_eieos(k % PORTS, 8'(k / PORTS % 255 + 1)));
    first_ts = LEAD_RECORDS;
    run.delete();
    for (int p = 0; p < run_ports; p++)
      run.push_back(make_ts(p, KIND_TS1, 8'd1, PAD, PAD));
    for (int p = 0; p < run_ports; p++)
      run.push_back(make_ts(p, KIND_TS1, 8'd8, PAD, PAD));
    if (lone >= 0)
      run.insert(lone, make_ts(PORTS - 1, KIND_TS1, 8'd2, 8'(PORTS - 1), PAD));
    foreach (run[k])
      rx_queue.push_back(run[k]);
    last_ts = LEAD_RECORDS + run.size() - 1;
    for (int k = 0; k < TAIL_RECORDS; k++)
      rx_queue.push_back(make_eieos(k % PORTS, 8'(k / PORTS % 255 + 100)));
    total = rx_queue.size();

    if (with_requests) begin
      requests_on = 1'b1;
      fork
        request_loop();
      join_none
    end
    while (rx_queue.size() > 0)
      wait_cycles(10);
    requests_on = 1'b0;
    wait (requests_done);
    wait_cycles(400);

    for (int p = 0; p < run_ports; p++)
      if (state_of(p) != POLL_CONFIG)
        fail($sformatf("%s: port %0d in state %0d after the run, expected POLL_CONFIG", name, p, state_of(p)));
    if (lone >= 0 && state_of(PORTS - 1) != CFG_LANENUM)
      fail($sformatf("%s: port %0d in state %0d after the run, expected CFG_LANENUM", name, PORTS - 1, state_of(PORTS - 1)));
    axi_read(ADDR_LATENCY_MAX, latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%s: LATENCY_MAX %0d, above %0d", name, latency, LATENCY_LIMIT));

    // each window starts at a credit and holds the credits of the next 1,000 core cycles
    if (credit_cycle.size() != total)
      fail($sformatf("%s: %0d credits for %0d records", name, credit_cycle.size(), total));
    worst = WINDOW;
    worst_before = WINDOW;
    worst_start = 0;
    for (int i = EDGE_RECORDS; i < credit_cycle.size(); i++) begin
      int count;
      int j;
      if (credit_cycle[i] + WINDOW > credit_cycle[credit_cycle.size() - 1 - EDGE_RECORDS])
        break;
      j = i;
      while (credit_cycle[j] < credit_cycle[i] + WINDOW)
        j++;
      count = j - i;
      if (count < worst) begin
        worst = count;
        worst_start = credit_cycle[i];
      end
      if (j < first_ts && count < worst_before)
        worst_before = count;
    end
    $display("%s: %0d records, fewest in 1,000 core cycles %0d from cycle %0d, %0d before the arms, LATENCY_MAX %0d, %0d requests served",
             name, credit_cycle.size(), worst, worst_start, worst_before, latency, requests_served);
    if (with_requests) begin
      if (requests_served < 10)
        fail($sformatf("%s: only %0d window reads were served during the run", name, requests_served));
      if (worst < SHARED_RECORDS_MIN)
        fail($sformatf("%s: %0d records in 1,000 core cycles with requests waiting, below %0d", name, worst, SHARED_RECORDS_MIN));
    end else if (worst < RECORDS_MIN)
      fail($sformatf("%s: %0d records in 1,000 core cycles, below %0d", name, worst, RECORDS_MIN));
  endtask

  initial begin
    release_resets();
    repeat (400) @(posedge clk_core);

    axi_write(ADDR_FINE_TICK, 32'(FINE_TICK));
    axi_write(ADDR_T_DETECT, 32'(TIMER_SLOTS));
    axi_write(ADDR_T_POLL, 32'(TIMER_SLOTS));
    axi_write(ADDR_T_CFG, 32'(CFG_SLOTS));
    axi_write(ADDR_T_REC, 32'h1FF);
    axi_write(ADDR_T_L1, 32'h1FF);
    for (int p = 0; p < PORTS; p++)
      axi_write(ADDR_PORT_CFG + 16'(4 * p), port_config(p, 0, p));

    // the offsets put the run of arms at different points of the tick
    for (int offset = 0; offset < FINE_TICK; offset += 3)
      arm_pass($sformatf("arms, offset %0d", offset), offset, 1'b0);
    arm_pass("arms beside window reads", 0, 1'b1);
    arm_pass("arms beside window reads, offset 7", 7, 1'b1);

    // a lone arm of another slot at every fourth place in the run
    for (int place = 0; place < 2 * PORTS - 1; place += 4)
      arm_pass($sformatf("arms and a lone T_CFG arm at %0d", place), 0, 1'b0, place);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
