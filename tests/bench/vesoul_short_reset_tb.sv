`timescale 1ns/1ps

module vesoul_short_reset_tb;

  localparam bit READY_HELD = 1'b1;
  localparam bit SAMPLE_EVENT = 1'b1;

  `include "vesoul_bench_common.svh"

  localparam bit [31:0] NFTS_RESET = 32'h0000_0000;
  localparam int WAIT_LIMIT = 4000;

  // Port 0 is enabled as x1 on lane 0 and started only in the credit cases, so
  // the records of the other cases change only the lane context. Lane 1
  // belongs to no port.
  localparam int OWNED_LANE = 0;
  localparam int UNOWNED_LANE = 1;
  localparam bit [31:0] PORT_0_X1 = 32'h0010_0000;

  localparam int RECORDS_BEFORE_CYCLES = 100;
  localparam int RECORDS_AFTER = 24;

  localparam int MORE_CREDITS = 4;
  localparam int COMMAND_WAIT_CYCLES = 100;

  // Word 5 of a lane context is reserved and keeps what is written, and
  // lanes 2 and 3 belong to no port.
  localparam bit [15:0] SPARE_WORD = ADDR_LANE_WINDOW + 16'(32 * 2 + 4 * 5);
  localparam bit [15:0] FLIGHT_WORD = ADDR_LANE_WINDOW + 16'(32 * 3 + 4 * 5);
  localparam int HOLD_CYCLES = 8;
  localparam int FLIGHT_RECORDS = 200;

  int    error_count = 0;
  int    case_errors = 0;
  string case_name = "power-on";

  function automatic void fail(string message);
    error_count++;
    case_errors++;
    $display("BENCH FAIL at %0.3f ns: %s: %s", $realtime, case_name, message);
    if (error_count >= 40) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic string register_name(bit [15:0] address);
    case (address)
      ADDR_ID:              return "ID";
      ADDR_FINE_TICK:       return "FINE_TICK";
      ADDR_NFTS:            return "NFTS";
      ADDR_REC_COUNT:       return "REC_COUNT";
      ADDR_MALFORMED_COUNT: return "MALFORMED_COUNT";
      ADDR_UNOWNED_COUNT:   return "UNOWNED_COUNT";
      ADDR_DROP_COUNT:      return "DROP_COUNT";
      ADDR_PORT_CFG:        return "PORT_CFG[0]";
      ADDR_PORT_CTRL:       return "PORT_CTRL[0]";
      SPARE_WORD:           return "lane 2 word 5";
      FLIGHT_WORD:          return "lane 3 word 5";
      default:              return $sformatf("%04h", address);
    endcase
  endfunction

  // watchdog
  initial begin
    #200000;
    fail("watchdog: the run did not finish within 200 us");
    $display("BENCH FAIL");
    $finish;
  end

  // records
  function automatic bit [143:0] make_ts1(int lane, bit [7:0] tag, bit [7:0] serial);
    bit [143:0] data;
    data = '0;
    data[143:138] = 6'(lane);
    data[137:136] = KIND_TS1;
    data[135:128] = 8'd1;
    data[7:0] = 8'h1E;
    data[15:8] = PAD;
    data[23:16] = PAD;
    data[31:24] = tag;
    data[39:32] = 8'h02;
    data[47:40] = serial;
    data[79:72] = 8'hA5;
    for (int k = 10; k <= 13; k++)
      data[8*k +: 8] = 8'h4A;
    return data;
  endfunction

  // aggregator
  // Inputs change 0.1 ns after the clk_pcs edge and outputs are sampled at
  // 0.5 ns. A fall of rst_pcs_n resets the aggregator as well, so it drops its
  // credits at the next sample and sends nothing until then. The credit cases
  // drive tx_credit themselves.
  bit [143:0] rx_queue[$];
  int         rx_held = 0;
  longint     records_sent = 0;
  bit         unowned_traffic = 1'b0;
  bit         pcs_reset_seen = 1'b0;
  int         pcs_cycles = 0;
  int         tx_outstanding = 0;
  bit         credits_by_case = 1'b0;
  bit         port_training = 1'b0;

  always @(negedge rst_pcs_n)
    pcs_reset_seen = 1'b1;

  initial begin
    forever begin
      @(posedge clk_pcs);
      #0.1;
      rx_valid = 1'b0;
      rx_data = '0;
      if (rst_pcs_n && !pcs_reset_seen && rx_held > 0) begin
        if (rx_queue.size() == 0 && unowned_traffic)
          rx_queue.push_back(make_ts1(UNOWNED_LANE, 8'h00, 8'(records_sent)));
        if (rx_queue.size() > 0) begin
          rx_data = rx_queue.pop_front();
          rx_valid = 1'b1;
          rx_held--;
          records_sent++;
        end
      end
      if (!credits_by_case)
        tx_credit = rst_pcs_n && !pcs_reset_seen && pcs_cycles >= 3 && tx_outstanding < 8;

      #0.4;
      if (!rst_pcs_n || pcs_reset_seen) begin
        rx_held = 0;
        tx_outstanding = 0;
        pcs_cycles = 0;
        if (rst_pcs_n)
          pcs_reset_seen = 1'b0;
        continue;
      end
      pcs_cycles++;
      if (rx_credit) begin
        rx_held++;
        if (rx_held > RX_CREDITS)
          fail($sformatf("rx_credit returned a credit with %0d already held", RX_CREDITS));
      end
      if (tx_valid && !port_training)
        fail($sformatf("command %032h, although no port was started", tx_data));
      if (tx_credit)
        tx_outstanding++;
    end
  end

  // commands of the training port
  int         credits_given = 0;
  bit [127:0] commands_sent[$];
  bit [2:0]   commands_formed[$];

  always @(posedge clk_pcs) begin
    #0.5;
    if (port_training && tx_valid) begin
      if (commands_sent.size() >= credits_given)
        fail($sformatf("command %032h sent with all %0d credits spent", tx_data, credits_given));
      commands_sent.push_back(tx_data);
    end
  end

  // port status
  // Without records, a started port moves between DETECT and POLL_ACTIVE at
  // each timeout, and every move forms one command.
  bit [4:0] last_state = DISABLED;

  always @(posedge clk_core) begin
    bit [4:0] state;
    #0.5;
    state = port_status[4:0];
    if (!port_training) begin
      if (rst_core_n && port_status != '0)
        fail($sformatf("port_status %064h, although no port was started", port_status));
    end else if (port_status[255:5] != '0) begin
      fail($sformatf("port_status %064h, expected port 0 alone at rate 0", port_status));
    end else if (state != last_state) begin
      if (last_state == DETECT && state == POLL_ACTIVE)
        commands_formed.push_back(OPCODE_TS1);
      else if (last_state == POLL_ACTIVE && state == DETECT || state == DISABLED)
        commands_formed.push_back(OPCODE_EIOS);
      else if (!(last_state == DISABLED && state == DETECT))
        fail($sformatf("port 0 moved from state %0d to %0d", last_state, state));
    end
    last_state = state;
  end

  `include "vesoul_bench_axi.svh"

  task automatic read_okay(input bit [15:0] address, output bit [31:0] data);
    bit [1:0] resp;
    axi_read(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("read of %s answered %0d, expected OKAY", register_name(address), resp));
  endtask

  task automatic expect_read(input bit [15:0] address, input bit [31:0] expected, input string when);
    bit [31:0] data;
    read_okay(address, data);
    if (data != expected)
      fail($sformatf("%s reads %08h %s, expected %08h", register_name(address), data, when, expected));
  endtask

  // every record sent has left the receive FIFO and every credit is back
  task automatic wait_rx_idle();
    int waited;
    waited = 0;
    while (rx_queue.size() > 0 || rx_held != RX_CREDITS) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("receive side not idle: %0d records queued, the aggregator holds %0d of %0d credits",
                       rx_queue.size(), rx_held, RX_CREDITS));
        return;
      end
    end
    repeat (60) @(posedge clk_core);
  endtask

  task automatic read_lane_context(input int lane, output bit [127:0] context_low);
    for (int k = 0; k < 4; k++)
      read_okay(ADDR_LANE_WINDOW + 16'(32 * lane + 4 * k), context_low[32*k +: 32]);
  endtask

  // short rst_pcs_n in mid-traffic
  // Unowned records stream at full rate into the pulse, so the receive FIFO
  // holds records when it falls. Owned records follow as soon as credits come
  // back, and they alone may move REC_COUNT and the lane context.
  task automatic pcs_case(input int index, input real offset, input real width);
    bit [127:0] context_low;
    bit [7:0]   count_before;
    bit [31:0]  data;
    bit [143:0] last_record;
    longint     sent_before;
    longint     unowned_sent;
    int         waiting;

    case_name = $sformatf("rst_pcs_n low %0.1f ns from %0.2f ns after a clk_pcs edge", width, offset);
    case_errors = 0;
    expect_write(ADDR_REC_COUNT, 32'h0, "before the pulse");
    expect_write(ADDR_MALFORMED_COUNT, 32'h0, "before the pulse");
    expect_write(ADDR_UNOWNED_COUNT, 32'h0, "before the pulse");
    read_lane_context(OWNED_LANE, context_low);
    count_before = context_low[97:90];

    sent_before = records_sent;
    unowned_traffic = 1'b1;
    repeat (RECORDS_BEFORE_CYCLES) @(posedge clk_pcs);
    #(offset);
    unowned_traffic = 1'b0;
    waiting = RX_CREDITS - rx_held;
    rst_pcs_n = 1'b0;
    #(width);
    rst_pcs_n = 1'b1;
    unowned_sent = records_sent - sent_before;

    for (int r = 0; r < RECORDS_AFTER; r++)
      rx_queue.push_back(make_ts1(OWNED_LANE, 8'(index), 8'(r)));
    last_record = rx_queue[RECORDS_AFTER - 1];
    wait_rx_idle();

    expect_read(ADDR_REC_COUNT, 32'(RECORDS_AFTER), "after the pulse");
    expect_read(ADDR_MALFORMED_COUNT, 32'h0, "after the pulse");
    expect_read(ADDR_DROP_COUNT, 32'h0, "after the pulse");
    read_okay(ADDR_UNOWNED_COUNT, data);
    if (longint'(data) > unowned_sent)
      fail($sformatf("UNOWNED_COUNT reads %0d with %0d unowned records sent", data, unowned_sent));

    read_lane_context(OWNED_LANE, context_low);
    if (context_low[81:10] != last_record[79:8])
      fail($sformatf("lane %0d holds symbols 1 to 9 %018h, expected %018h of the last record sent",
                     OWNED_LANE, context_low[81:10], last_record[79:8]));
    if (context_low[97:90] != 8'(count_before + RECORDS_AFTER))
      fail($sformatf("lane %0d counts %0d records evaluated, expected %0d", OWNED_LANE,
                     8'(context_low[97:90] - count_before), RECORDS_AFTER));

    if (case_errors == 0)
      $display("%s: %0d records waiting at the pulse, %0d unowned evaluated of %0d, %0d owned after it, %0d credits",
               case_name, waiting, data, unowned_sent, RECORDS_AFTER, rx_held);
    else
      pcs_recover();
  endtask

  // a long pulse, so that a failed case leaves nothing behind
  task automatic pcs_recover();
    rx_queue.delete();
    @(posedge clk_pcs);
    #0.2;
    rst_pcs_n = 1'b0;
    repeat (20) @(posedge clk_pcs);
    #0.2;
    rst_pcs_n = 1'b1;
    repeat (400) @(posedge clk_pcs);
  endtask

  // one credit in each clk_pcs cycle, from the edge after the call
  task automatic give_credits(input int count);
    for (int c = 0; c < count; c++) begin
      #0.1;
      tx_credit = 1'b1;
      credits_given++;
      @(posedge clk_pcs);
    end
    #0.1;
    tx_credit = 1'b0;
  endtask

  task automatic wait_commands_formed(input int count);
    int waited;
    waited = 0;
    while (commands_formed.size() < count) begin
      @(posedge clk_core);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%0d of %0d commands formed after %0d core cycles", commands_formed.size(), count, WAIT_LIMIT));
        return;
      end
    end
  endtask

  task automatic check_commands_sent(input int expected, input string when);
    bit [127:0] command;
    bit [127:0] reference;

    if (commands_sent.size() != expected)
      fail($sformatf("%0d commands sent %s, expected %0d (credits given %0d, commands formed %0d)",
                     commands_sent.size(), when, expected, credits_given, commands_formed.size()));

    foreach (commands_sent[i]) begin
      command = commands_sent[i];
      reference = '0;
      reference[113:109] = 5'd1;
      if (i >= commands_formed.size()) begin
        fail($sformatf("command %0d %032h sent %s before the port formed it", i, command, when));
        continue;
      end
      reference[122:120] = commands_formed[i];
      if (commands_formed[i] == OPCODE_TS1) begin
        reference[31:0] = {8'h02, 8'h00, PAD, PAD};
        reference[103:72] = {4{8'h4A}};
      end
      if (command != reference)
        fail($sformatf("command %0d %032h sent %s, expected %032h", i, command, when, reference));
    end
  endtask

  // short rst_pcs_n, then few transmit credits
  // The credits come at the third clk_pcs edge after the rise and the edges
  // that follow, the earliest the aggregator may give them. Port 0 is started
  // after them and trains without records, so it forms commands faster than
  // credits come, and each credit must send exactly one of them in order.
  task automatic credit_case(input real offset, input real width, input int credits);
    string plural;

    plural = credits == 1 ? "" : "s";
    case_name = $sformatf("rst_pcs_n low %0.1f ns from %0.2f ns after a clk_pcs edge, then %0d credit%s",
                          width, offset, credits, plural);
    case_errors = 0;
    credits_given = 0;
    commands_sent.delete();
    commands_formed.delete();

    @(posedge clk_pcs);
    #(offset);
    rst_pcs_n = 1'b0;
    #(width);
    rst_pcs_n = 1'b1;
    repeat (2) @(posedge clk_pcs);
    give_credits(credits);

    port_training = 1'b1;
    expect_write(ADDR_PORT_CTRL, CTRL_START, "after the pulse");
    wait_commands_formed(credits + 2);
    repeat (COMMAND_WAIT_CYCLES) @(posedge clk_pcs);
    check_commands_sent(credits, "after the first credits");

    @(posedge clk_pcs);
    give_credits(MORE_CREDITS);
    wait_commands_formed(credits + MORE_CREDITS + 2);
    repeat (COMMAND_WAIT_CYCLES) @(posedge clk_pcs);
    check_commands_sent(credits + MORE_CREDITS, "after further credits");

    expect_write(ADDR_PORT_CTRL, CTRL_DISABLE, "at the end of the case");
    repeat (COMMAND_WAIT_CYCLES) @(posedge clk_pcs);
    if (port_status != '0)
      fail($sformatf("port_status %064h after DISABLE", port_status));
    if (commands_sent.size() != credits + MORE_CREDITS)
      fail($sformatf("%0d commands sent after DISABLE, expected %0d", commands_sent.size(), credits + MORE_CREDITS));
    port_training = 1'b0;

    if (case_errors == 0)
      $display("%s: %0d commands formed, the first %0d sent in order, %0d before further credits",
               case_name, commands_formed.size(), commands_sent.size(), credits);
    else
      pcs_recover();
  endtask

  // rst_core_n pulse, timed from the event
  real  core_pulse_delay;
  real  core_pulse_width;
  bit   core_pulse_done;
  event core_pulse_start;

  initial begin
    forever begin
      @(core_pulse_start);
      #(core_pulse_delay);
      rst_core_n = 1'b0;
      #(core_pulse_width);
      rst_core_n = 1'b1;
      core_pulse_done = 1'b1;
    end
  end

  // short rst_core_n around a write of NFTS
  // Both halves of the write are taken at one clk_cfg edge. With a lead of 0
  // that is the first edge after rst_core_n falls. With a lead of 1 it is the
  // edge before, and the slave passes the write to the core at the first one.
  task automatic core_case(input real offset, input real width, input int lead, input bit [7:0] value);
    int    writes;
    int    reads;
    int    errors;
    bit    taken;
    real   cfg_period;
    string edge_name;

    edge_name = lead == 0 ? "that takes the write" : "after the one that takes the write";
    case_name = $sformatf("rst_core_n low %0.1f ns from %0.1f ns before the clk_cfg edge %s", width, offset, edge_name);
    case_errors = 0;
    cfg_period = 2.0 * core_period;
    wait_all_ready();
    writes = b_okay + b_error;
    reads = r_okay + r_error;
    errors = b_error;

    next_cfg_edge();
    s_axi_awaddr = ADDR_NFTS;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = {24'd0, value};
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    core_pulse_delay = (lead + 1) * cfg_period - 0.1 - offset;
    core_pulse_width = width;
    core_pulse_done = 1'b0;
    -> core_pulse_start;
    @(cfg_sample);
    taken = s_axi_awready && s_axi_wready;
    next_cfg_edge();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    if (!taken)
      fail("the write was not taken at the clk_cfg edge after it was presented");

    wait (core_pulse_done);
    wait_all_ready();
    repeat (40) @(cfg_sample);
    if (b_okay + b_error != writes + 1 || b_error != errors + 1)
      fail($sformatf("%0d OKAY and %0d SLVERR B responses, expected one SLVERR",
                     b_okay + b_error - writes - (b_error - errors), b_error - errors));
    if (r_okay + r_error != reads)
      fail($sformatf("%0d R responses without a read", r_okay + r_error - reads));

    expect_read(ADDR_NFTS, NFTS_RESET, "after the sweep");
    expect_write(ADDR_NFTS, {24'd0, ~value}, "after the sweep");
    expect_read(ADDR_NFTS, {24'd0, ~value}, "after a normal write");
    expect_read(ADDR_ID, ID_VALUE, "after a normal write");

    if (case_errors == 0)
      $display("%s: the write answered SLVERR once, NFTS back at its reset value", case_name);
  endtask

  // first transfer after a short rst_cfg_n or rst_core_n
  // A write and a read of one register are offered from the first clk_cfg
  // edge at which the port is high again and held until taken, so each is
  // taken in the first cycle in which its ready signal allows it. Taken in
  // one cycle, the write goes first. Ready must stay 0 until the slave is out
  // of its own reset after rst_cfg_n, and until the sweep ends after
  // rst_core_n, with the release at least eight cycles after the assertion
  // and at least one cycle after the rise. A window write taken some cycles
  // before a rst_cfg_n pulse may be in flight when it falls.
  task automatic first_transfer_case(input bit core_reset, input real offset, input real width,
                                     input int flight_lead, input int index);
    bit [15:0] address;
    bit [31:0] mask;
    bit [31:0] previous;
    bit [31:0] value;
    bit [31:0] kept;
    bit [31:0] expected;
    bit [31:0] data;
    bit [31:0] flight_previous;
    bit [31:0] flight_value;
    bit        flight_answered;
    bit        flight_okay;
    int        writes;
    int        okay_writes;
    int        reads;
    int        okay_reads;
    int        edges;
    int        rise_edge;
    int        first_ready;
    int        aw_edge;
    int        w_edge;
    int        ar_edge;
    bit        ready;
    bit        ready_fell;
    bit        port_high;
    bit        presented;
    bit        early_seen;
    real       fall_time;
    real       earliest;
    string     port_name;

    address = index % 2 == 0 ? ADDR_NFTS : SPARE_WORD;
    mask = address == ADDR_NFTS ? 32'h0000_00FF : 32'hFFFF_FFFF;
    value = {8'(index), 8'h5A, 8'(index), 8'hC3 ^ 8'(index)} & mask;
    previous = ~value & mask;
    kept = core_reset ? 32'h0 : previous;
    flight_previous = {16'hF100, 16'(index)};
    flight_value = ~flight_previous;

    port_name = core_reset ? "rst_core_n" : "rst_cfg_n";
    case_name = $sformatf("%s low %0.1f ns from %0.1f ns after a clk_cfg edge, first transfer to %s",
                          port_name, width, offset, register_name(address));
    if (flight_lead > 0)
      case_name = $sformatf("%s, window write taken %0d clk_cfg cycles ahead", case_name, flight_lead);
    case_errors = 0;
    expect_write(address, previous, "before the pulse");
    if (flight_lead > 0)
      expect_write(FLIGHT_WORD, flight_previous, "before the pulse");
    wait_all_ready();

    // window write left in flight
    // Records of lane 0 stream from 100 clk_pcs cycles ahead, so the write
    // waits behind them for its issue slot, about 24 clk_cfg cycles to its
    // response. Leads of 15 and 16 cycles put its issue just before the link
    // reset reaches the core side.
    flight_answered = 1'b0;
    flight_okay = 1'b0;
    if (flight_lead > 0) begin
      for (int r = 0; r < FLIGHT_RECORDS; r++)
        rx_queue.push_back(make_ts1(OWNED_LANE, 8'(index), 8'(r)));
      repeat (RECORDS_BEFORE_CYCLES) @(posedge clk_pcs);
      writes = b_okay + b_error;
      okay_writes = b_okay;
      next_cfg_edge();
      s_axi_awaddr = FLIGHT_WORD;
      s_axi_awvalid = 1'b1;
      s_axi_wdata = flight_value;
      s_axi_wstrb = 4'hF;
      s_axi_wvalid = 1'b1;
      @(cfg_sample);
      if (!(s_axi_awready && s_axi_wready))
        fail("the window write was not taken by the idle slave");
      next_cfg_edge();
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      repeat (flight_lead - 1) @(posedge clk_cfg);
    end

    // pulse
    @(posedge clk_cfg);
    #(offset);
    fall_time = $realtime;
    if (core_reset)
      rst_core_n = 1'b0;
    else
      rst_cfg_n = 1'b0;
    earliest = fall_time + HOLD_CYCLES * core_period;
    if (fall_time + width + core_period > earliest)
      earliest = fall_time + width + core_period;
    earliest += SWEEP_CYCLES * core_period;

    edges = 0;
    rise_edge = 0;
    first_ready = 0;
    ready_fell = 1'b0;
    aw_edge = 0;
    w_edge = 0;
    ar_edge = 0;
    presented = 1'b0;
    early_seen = 1'b0;
    fork
      begin
        #0.01;
        if (!core_reset && (s_axi_awready || s_axi_wready || s_axi_arready))
          fail("ready 10 ps after the assertion");
        #(width - 0.01);
        if (core_reset)
          rst_core_n = 1'b1;
        else
          rst_cfg_n = 1'b1;
      end
      while (aw_edge == 0 || w_edge == 0 || ar_edge == 0) begin
        @(cfg_sample);
        edges++;
        port_high = core_reset ? rst_core_n : rst_cfg_n;
        if (port_high && rise_edge == 0)
          rise_edge = edges;

        // ready signals
        ready = s_axi_awready || s_axi_wready || s_axi_arready;
        if (!ready)
          ready_fell = 1'b1;
        else if (ready_fell && first_ready == 0)
          first_ready = edges;
        if (ready && !early_seen) begin
          if (core_reset ? edges >= 2 && $realtime < earliest
                         : rise_edge == 0 || edges <= HOLD_CYCLES || edges <= rise_edge + 1) begin
            early_seen = 1'b1;
            fail($sformatf("ready at clk_cfg edge %0d after the assertion (awready %0b wready %0b arready %0b), port high from edge %0d",
                           edges, s_axi_awready, s_axi_wready, s_axi_arready, rise_edge));
          end
        end

        // handshakes
        if (s_axi_awvalid && s_axi_awready)
          aw_edge = edges;
        if (s_axi_wvalid && s_axi_wready)
          w_edge = edges;
        if (s_axi_arvalid && s_axi_arready)
          ar_edge = edges;

        next_cfg_edge();
        if (aw_edge != 0)
          s_axi_awvalid = 1'b0;
        if (w_edge != 0)
          s_axi_wvalid = 1'b0;
        if (ar_edge != 0)
          s_axi_arvalid = 1'b0;

        // a response of the window write is given by the first edge or never
        if (edges == 1) begin
          if (flight_lead > 0) begin
            flight_answered = b_okay + b_error > writes;
            flight_okay = b_okay > okay_writes;
          end
          writes = b_okay + b_error;
          okay_writes = b_okay;
          reads = r_okay + r_error;
          okay_reads = r_okay;
        end

        if (port_high && !presented) begin
          presented = 1'b1;
          s_axi_awaddr = address;
          s_axi_awvalid = 1'b1;
          s_axi_wdata = value;
          s_axi_wstrb = 4'hF;
          s_axi_wvalid = 1'b1;
          s_axi_araddr = address;
          s_axi_arvalid = 1'b1;
        end

        if (edges > WAIT_LIMIT) begin
          fail("the write and the read were not taken");
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
          break;
        end
      end
    join

    // one response each
    wait_responses(writes + 1, reads + 1);
    repeat (40) @(cfg_sample);
    if (b_okay - okay_writes != 1 || b_okay + b_error - writes != 1)
      fail($sformatf("%0d OKAY and %0d SLVERR B responses, expected one OKAY",
                     b_okay - okay_writes, b_okay + b_error - writes - (b_okay - okay_writes)));
    if (r_okay - okay_reads != 1 || r_okay + r_error - reads != 1)
      fail($sformatf("%0d OKAY and %0d SLVERR R responses, expected one OKAY",
                     r_okay - okay_reads, r_okay + r_error - reads - (r_okay - okay_reads)));
    expected = ar_edge >= aw_edge && ar_edge >= w_edge ? value : kept;
    if (r_okay + r_error - reads == 1 && last_rdata != expected)
      fail($sformatf("the read taken at edge %0d returned %08h, expected %08h (write taken at edges %0d and %0d)",
                     ar_edge, last_rdata, expected, aw_edge, w_edge));
    expect_read(address, value, "after the case");

    // the window write in flight is applied in full or not at all
    if (flight_lead > 0) begin
      read_okay(FLIGHT_WORD, data);
      if (flight_okay && data != flight_value)
        fail($sformatf("%s reads %08h after an OKAY, expected %08h", register_name(FLIGHT_WORD), data, flight_value));
      else if (data != flight_value && data != flight_previous)
        fail($sformatf("%s reads %08h, expected %08h or %08h", register_name(FLIGHT_WORD), data,
                       flight_previous, flight_value));
      if (flight_answered && !flight_okay)
        fail("the window write answered SLVERR before the pulse");
      wait_rx_idle();
    end

    if (case_errors == 0)
      $display("%s: ready from edge %0d, write and read taken at edges %0d, %0d and %0d, OKAY, read %08h%s",
               case_name, first_ready, aw_edge, w_edge, ar_edge, expected,
               flight_lead == 0 ? "" : flight_answered ? ", window write answered before the pulse"
                                                       : $sformatf(", window word %08h", data));
  endtask

  localparam real PCS_WIDTHS [3] = '{0.3, 1.0, 2.5};
  localparam real CREDIT_WIDTHS [3] = '{1.0, 1.5, 3.0};
  localparam real CORE_WIDTHS [4] = '{0.2, 0.5, 1.0, 2.0};
  localparam real FIRST_WIDTHS [4] = '{1.0, 2.5, 6.0, 20.0};
  localparam int FLIGHT_LEADS [7] = '{0, 1, 12, 15, 16, 18, 30};

  initial begin
    int index;

    // power-on reset
    release_resets();
    wait_all_ready();
    wait_rx_idle();
    expect_read(ADDR_ID, ID_VALUE, "after power-on");
    expect_write(ADDR_PORT_CFG, PORT_0_X1, "after power-on");

    // rst_pcs_n, pulse start swept over one clk_pcs period
    index = 0;
    foreach (PCS_WIDTHS[w]) begin
      for (int step = 0; step < 10; step++) begin
        pcs_case(index, 0.15 + 0.2 * step, PCS_WIDTHS[w]);
        index++;
      end
    end

    // rst_pcs_n, then one to five transmit credits
    // A short timer tick keeps the training port busy. A long pulse at the
    // end clears the commands that the port formed beyond its credits.
    case_name = "before the credit cases";
    expect_write(ADDR_FINE_TICK, 32'd16, "before the credit cases");
    credits_by_case = 1'b1;
    foreach (CREDIT_WIDTHS[w]) begin
      for (int step = 0; step < 10; step++)
        credit_case(0.15 + 0.2 * step, CREDIT_WIDTHS[w], 1 + step % 5);
    end
    credits_by_case = 1'b0;
    pcs_recover();

    // rst_core_n, pulse start swept over one clk_cfg period
    case_name = "before the core cases";
    expect_write(ADDR_NFTS, 32'h0000_0033, "before the core cases");
    index = 0;
    for (int lead = 0; lead < 2; lead++) begin
      foreach (CORE_WIDTHS[w]) begin
        for (int step = 0; step < 11; step++) begin
          core_case(0.1 + 0.2 * step, CORE_WIDTHS[w], lead, 8'h41 + 8'(index));
          index++;
        end
      end
    end

    // first transfer after rst_cfg_n, pulse start swept over one clk_cfg period
    case_name = "before the first transfer cases";
    expect_write(ADDR_PORT_CFG, PORT_0_X1, "after the core cases");
    index = 0;
    foreach (FIRST_WIDTHS[w]) begin
      for (int step = 0; step < 11; step++) begin
        first_transfer_case(1'b0, 0.1 + 0.2 * step, FIRST_WIDTHS[w], FLIGHT_LEADS[(step + w) % 7], index);
        index++;
      end
    end

    // first transfer after rst_core_n
    foreach (FIRST_WIDTHS[w]) begin
      for (int step = 0; step < 11; step++) begin
        first_transfer_case(1'b1, 0.1 + 0.2 * step, FIRST_WIDTHS[w], 0, index);
        index++;
      end
    end

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
