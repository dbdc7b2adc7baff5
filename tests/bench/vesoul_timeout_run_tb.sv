`timescale 1ns/1ps

module vesoul_timeout_run_tb;

  localparam bit READY_HELD = 1'b0;
  localparam bit SAMPLE_EVENT = 1'b0;

  `include "vesoul_bench_common.svh"

  localparam int FINE_TICK = 16;
  localparam int TIMERS = 7;
  localparam int REC_SLOTS = 200;
  localparam int DETECT_SLOTS = 2;
  localparam int POLL_SLOTS = 3;
  localparam int PORTS = 32;
  localparam int LINK_PORTS = 24;
  localparam int SETTLE_RECORDS = 900;
  localparam int LEAD_RECORDS = 600;
  localparam int TAIL_RECORDS = 1400;
  localparam int WINDOW = 1000;
  localparam int LATENCY_LIMIT = 12;
  localparam bit [4:0] REC_RCVRCFG = 5'd9;
  localparam bit [7:0] REPORT_TS2_SENT = 8'h01;

  // RETRAIN, L1_ENTER and L1_EXIT change nothing in DETECT or POLL_ACTIVE
  localparam bit [31:0] CTRL_IDLE_ACTIONS = 32'h1A;

  // 15 of 16 slots give 468.75 records per window, less one credit at either end
  localparam int RECORDS_MIN = 467;
  localparam int RECORDS_MAX = 470;

  // credits of the last 150 records fall where the receive FIFO drains
  localparam int EDGE_RECORDS = 150;

  int error_count = 0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // watchdog
  initial begin
    #300000;
    fail("watchdog: the run did not finish within 300 us");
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

  // state changes of the ports without a partner
  longint detect_changes[$];
  bit [4:0] detect_state[PORTS];

  always @(posedge clk_core) begin
    #0.6;
    for (int p = LINK_PORTS; p < PORTS; p++) begin
      if (state_of(p) != detect_state[p])
        detect_changes.push_back(core_cycle);
      detect_state[p] = state_of(p);
    end
  end

  function automatic bit [143:0] make_report(int lane, bit tag);
    bit [143:0] data;
    data = '0;
    data[143:138] = 6'(lane);
    data[137:136] = KIND_REPORT;
    data[135:128] = 8'd16;
    data[7:0] = REPORT_TS2_SENT;
    data[8] = tag;
    return data;
  endfunction

  task automatic wait_drained(input string name);
    int waited;
    waited = 0;
    while (rx_queue.size() > 0 || rx_held < RX_CREDITS) begin
      wait_cycles(10);
      waited += 10;
      if (waited > 20000) begin
        fail($sformatf("%s: the receive FIFO did not drain, %0d credits held", name, rx_held));
        return;
      end
    end
  endtask

  // A core reset puts every port, both wheels and the issue stage back to the
  // state after power-on, so each pass starts at the same phase of the wheel.
  task automatic prepare(input string name, input bit first);
    bit [143:0] records[$];
    bit [7:0] link;

    if (first)
      release_resets();
    else begin
      @(posedge clk_core);
      #0.3;
      rst_core_n = 1'b0;
      repeat (4) @(posedge clk_core);
      #0.4;
      rst_core_n = 1'b1;
    end

    axi_write(ADDR_FINE_TICK, 32'(FINE_TICK));
    for (int k = 0; k < TIMERS; k++)
      axi_write(ADDR_T_DETECT + 16'(4 * k), 32'h1FF);
    axi_write(ADDR_T_REC, 32'(REC_SLOTS));
    for (int p = 0; p < PORTS; p++)
      axi_write(ADDR_PORT_CFG + 16'(4 * p), port_config(p, 0, p + 1));
    for (int p = 0; p < LINK_PORTS; p++)
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), CTRL_START);

    // polling, configuration and L0, with the two TS2 SENT requests of each port
    // inverting the tag from 0 after the reset
    records.delete();
    for (int step = 0; step < 5; step++)
      for (int p = 0; p < LINK_PORTS; p++) begin
        link = 8'(p + 1);
        case (step)
          0: begin
            records.push_back(make_ts(p, KIND_TS1, 8'd1, PAD, PAD));
            records.push_back(make_ts(p, KIND_TS1, 8'd2, PAD, PAD));
            records.push_back(make_ts(p, KIND_TS1, 8'd8, PAD, PAD));
          end
          1: begin
            records.push_back(make_ts(p, KIND_TS2, 8'd1, PAD, PAD));
            records.push_back(make_ts(p, KIND_TS2, 8'd2, PAD, PAD));
            records.push_back(make_ts(p, KIND_TS2, 8'd8, PAD, PAD));
            records.push_back(make_report(p, 1'b1));
          end
          2: begin
            records.push_back(make_ts(p, KIND_TS1, 8'd1, link, PAD));
            records.push_back(make_ts(p, KIND_TS1, 8'd2, link, PAD));
          end
          3: begin
            records.push_back(make_ts(p, KIND_TS1, 8'd1, link, 8'd0));
            records.push_back(make_ts(p, KIND_TS1, 8'd2, link, 8'd0));
          end
          default: begin
            records.push_back(make_ts(p, KIND_TS2, 8'd1, link, 8'd0));
            records.push_back(make_ts(p, KIND_TS2, 8'd2, link, 8'd0));
            records.push_back(make_ts(p, KIND_TS2, 8'd8, link, 8'd0));
            records.push_back(make_report(p, 1'b0));
          end
        endcase
      end
    foreach (records[k])
      rx_queue.push_back(records[k]);
    wait_drained(name);
    wait_cycles(100);
    for (int p = 0; p < LINK_PORTS; p++)
      if (state_of(p) != L0)
        fail($sformatf("%s: port %0d in state %0d after training, expected L0", name, p, state_of(p)));
    for (int p = LINK_PORTS; p < PORTS; p++)
      if (state_of(p) != DISABLED)
        fail($sformatf("%s: port %0d in state %0d before START, expected DISABLED", name, p, state_of(p)));

    axi_write(ADDR_T_DETECT, 32'(DETECT_SLOTS));
    axi_write(ADDR_T_POLL, 32'(POLL_SLOTS));
    axi_write(ADDR_LATENCY_MAX, 32'd0);
  endtask

  // One pass: EIEOS records keep the receive FIFO full while ports 24 to 31
  // start with no partner, and their timeouts wait from then on. The shared
  // slot then keeps the place against the wheel ticks that the first waiting
  // timeout gave it, so PORT_CTRL writes of bits that do nothing in DETECT or
  // POLL_ACTIVE move it by one slot per further action. Behind them come the
  // lead, a TS1 record with repeat 1 and then one with repeat 8 on every linked
  // lane, each arming T_REC, and the tail.
  task automatic timeout_pass(input string name, input int actions, input bit first);
    int     first_lead;
    int     first_ts;
    int     last_ts;
    int     total;
    int     worst;
    int     worst_before;
    int     worst_run;
    int     most;
    int     run_changes;
    int     left;
    longint worst_start;
    bit [31:0] latency;

    prepare(name, first);

    credit_cycle.delete();
    detect_changes.delete();
    for (int k = 0; k < SETTLE_RECORDS; k++)
      rx_queue.push_back(make_eieos(k % LINK_PORTS, 8'(k / LINK_PORTS % 255 + 1)));
    wait_cycles(100);
    for (int p = LINK_PORTS; p < PORTS; p++)
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), CTRL_START);
    wait_cycles(200);
    left = actions;
    for (int p = LINK_PORTS; left > 0; p++) begin
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), left > 1 ? CTRL_IDLE_ACTIONS : CTRL_IDLE_ACTIONS & ~CTRL_L1_ENTER);
      left -= 2;
    end
    if (rx_queue.size() == 0)
      fail($sformatf("%s: the settling records ran out before the timeouts were in place", name));

    first_lead = SETTLE_RECORDS;
    for (int k = 0; k < LEAD_RECORDS; k++)
      rx_queue.push_back(make_eieos(k % LINK_PORTS, 8'(k / LINK_PORTS % 255 + 30)));
    first_ts = first_lead + LEAD_RECORDS;
    for (int p = 0; p < LINK_PORTS; p++)
      rx_queue.push_back(make_ts(p, KIND_TS1, 8'd1, 8'(p + 1), 8'd0));
    for (int p = 0; p < LINK_PORTS; p++)
      rx_queue.push_back(make_ts(p, KIND_TS1, 8'd8, 8'(p + 1), 8'd0));
    last_ts = first_ts + 2 * LINK_PORTS - 1;
    for (int k = 0; k < TAIL_RECORDS; k++)
      rx_queue.push_back(make_eieos(k % LINK_PORTS, 8'(k / LINK_PORTS % 255 + 1)));
    total = last_ts + 1 + TAIL_RECORDS;

    // T_REC fires some 200 core cycles after the last record, so the states are read at once
    wait_drained(name);
    for (int p = 0; p < LINK_PORTS; p++)
      if (state_of(p) != REC_RCVRCFG)
        fail($sformatf("%s: port %0d in state %0d after the run, expected REC_RCVRCFG", name, p, state_of(p)));
    for (int p = LINK_PORTS; p < PORTS; p++)
      if (state_of(p) != DETECT && state_of(p) != POLL_ACTIVE)
        fail($sformatf("%s: port %0d in state %0d after the run, expected DETECT or POLL_ACTIVE", name, p, state_of(p)));
    axi_read(ADDR_LATENCY_MAX, latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%s: LATENCY_MAX %0d, above %0d", name, latency, LATENCY_LIMIT));

    // each window starts at a credit from the lead on and holds the credits of the next 1,000 core cycles
    if (credit_cycle.size() != total) begin
      fail($sformatf("%s: %0d credits for %0d records", name, credit_cycle.size(), total));
      return;
    end
    worst = WINDOW;
    worst_before = WINDOW;
    worst_run = WINDOW;
    worst_start = 0;
    most = 0;
    for (int i = first_lead; i < total; i++) begin
      int count;
      int j;
      if (credit_cycle[i] + WINDOW > credit_cycle[total - 1 - EDGE_RECORDS])
        break;
      j = i;
      while (credit_cycle[j] < credit_cycle[i] + WINDOW)
        j++;
      count = j - i;
      if (count < worst) begin
        worst = count;
        worst_start = credit_cycle[i];
      end
      if (count > most)
        most = count;
      if (j <= first_ts && count < worst_before)
        worst_before = count;
      if (i <= last_ts && j > first_ts && count < worst_run)
        worst_run = count;
    end

    run_changes = 0;
    foreach (detect_changes[k])
      if (detect_changes[k] >= credit_cycle[first_ts] && detect_changes[k] <= credit_cycle[last_ts])
        run_changes++;

    $display("%s: fewest records in 1,000 core cycles %0d before the run, %0d with the run, %0d overall from cycle %0d, most %0d, %0d timeouts seen in the run, LATENCY_MAX %0d",
             name, worst_before, worst_run, worst, worst_start, most, run_changes, latency);
    if (worst < RECORDS_MIN)
      fail($sformatf("%s: %0d records in 1,000 core cycles with timeouts waiting, below %0d", name, worst, RECORDS_MIN));
    if (worst_run == WINDOW || worst_before == WINDOW)
      fail($sformatf("%s: no window lies before the run or holds it", name));
    if (most > RECORDS_MAX)
      fail($sformatf("%s: %0d records in 1,000 core cycles, so timeouts did not wait all the time", name, most));
    if (run_changes < 2)
      fail($sformatf("%s: only %0d state changes of ports 24 to 31 during the run", name, run_changes));
  endtask

  initial begin
    // moves of 0 to 15 slots put the shared slot at every place in its period of two ticks
    for (int actions = 0; actions < 16; actions++)
      timeout_pass($sformatf("shared slot moved %0d slots", actions), actions, actions == 0);

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
