`timescale 1ns/1ps

module vesoul_ltssm_tb;
  import vesoul_ref_pkg::*;

  // clocks and resets
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic clk_pcs = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;
  logic rst_pcs_n = 1'b0;

  // receive records
  logic [143:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  logic         rx_credit;

  // transmit commands
  logic [127:0] tx_data;
  logic         tx_valid;
  logic         tx_credit = 1'b0;

  logic [255:0] port_status;

  // configuration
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

  // inputs that the sequences set reach the pins through this process, because a
  // write from a class method does not wake the block's combinational logic
  logic        core_reset_n = 1'b0;
  logic        scan_select = 1'b0;
  logic        scan_clock = 1'b0;
  logic        cfg_reset_n = 1'b0;
  logic        pcs_reset_n = 1'b0;
  logic [15:0] m_axi_awaddr = '0;
  logic        m_axi_awvalid = 1'b0;
  logic [31:0] m_axi_wdata = '0;
  logic [3:0]  m_axi_wstrb = '0;
  logic        m_axi_wvalid = 1'b0;
  logic        m_axi_bready = 1'b0;
  logic [15:0] m_axi_araddr = '0;
  logic        m_axi_arvalid = 1'b0;
  logic        m_axi_rready = 1'b0;

  initial
    forever begin
      @(core_reset_n or scan_select or scan_clock or cfg_reset_n or pcs_reset_n or m_axi_awaddr or m_axi_awvalid or m_axi_wdata
        or m_axi_wstrb or m_axi_wvalid or m_axi_bready or m_axi_araddr or m_axi_arvalid or m_axi_rready);
      rst_core_n = core_reset_n;
      scan_mode = scan_select;
      clk_scan = scan_clock;
      rst_cfg_n = cfg_reset_n;
      rst_pcs_n = pcs_reset_n;
      s_axi_awaddr = m_axi_awaddr;
      s_axi_awvalid = m_axi_awvalid;
      s_axi_wdata = m_axi_wdata;
      s_axi_wstrb = m_axi_wstrb;
      s_axi_wvalid = m_axi_wvalid;
      s_axi_bready = m_axi_bready;
      s_axi_araddr = m_axi_araddr;
      s_axi_arvalid = m_axi_arvalid;
      s_axi_rready = m_axi_rready;
    end

  // test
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

  vesoul_ref_model model;
  vesoul_ref_model alternative;

  string  test_name;
  string  then_name;
  real    core_period = 1.111;
  longint core_cycle = 0;
  longint pcs_cycle = 0;
  longint cfg_cycle = 0;
  int     error_count = 0;
  bit     verbose = 1'b0;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (error_count >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // clk_cfg toggles on every clk_core rising edge, so their rising edges stay aligned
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

  // the 0.3 ns offset keeps clk_pcs edges off clk_core edges for the first microseconds
  initial begin
    #0.3;
    forever begin
      clk_pcs = 1'b1;
      #1.0;
      clk_pcs = 1'b0;
      #1.0;
    end
  end

  // reset bookkeeping
  longint core_reset_at = 0;
  longint core_release_at = NEVER;
  int     core_reset_count = 0;
  bit     rx_hold_for_sweep = 1'b0;
  longint cfg_reset_at = 0;
  longint cfg_release_at = NEVER;
  int     cfg_reset_count = 0;
  longint pcs_reset_at = 0;
  longint pcs_release_at = NEVER;

  // aggregator side of the receive bus
  typedef struct packed {
    bit [143:0] data;
    longint     seq;
    longint     sent;
    int         port;
    bit         lost;
  } sent_record_t;

  bit [143:0]   rx_pending[$];
  sent_record_t rx_outstanding[$];
  int           rx_outstanding_by_port[PORTS];
  int           rx_held = 0;
  int           rx_owed = 128;
  longint       rx_seq = 0;
  longint       rx_credits_total = 0;
  bit           rx_stop = 1'b0;
  bit           backpressure = 1'b0;
  int           rx_held_min = 128;

  // transmit side
  localparam int TX_FREE = 0;
  localparam int TX_WITHHOLD = 1;
  localparam int TX_RANDOM = 2;
  localparam int TX_BUDGET = 3;
  localparam int TX_SCARCE = 4;
  int     tx_mode = TX_FREE;
  int     tx_budget = 0;
  longint tx_given = 0;
  longint tx_used = 0;
  longint tx_commands_total = 0;

  // observed outputs waiting for the model
  bit [7:0]   status_seen[PORTS];
  longint     status_change_time[PORTS];
  bit [7:0]   observed_status[PORTS][$];
  longint     observed_status_time[PORTS][$];
  bit [127:0] observed_command[PORTS][$];
  longint     observed_command_time[PORTS][$];
  longint     observed_command_index[PORTS][$];
  longint     command_arrivals = 0;
  longint     record_seq_by_arrival[longint];
  bit         capture[PORTS];
  bit         overdue_check = 1'b1;
  // a timeout may wait 2,400 cycles for its slot under register traffic
  longint     lateness_margin = 2600;

  typedef struct packed {
    longint   at;
    longint   credits;
    int       port;
    bit [7:0] value;
  } status_event_t;
  int            status_changes[PORTS];
  bit            log_status = 1'b0;
  status_event_t status_log[$];

  // model events of the four counters over the last core cycles, to bound a clear
  localparam int CLEAR_WINDOW = 64;
  longint event_history[4][$];
  int     clear_generation[4];

  // pin timing of the latency run
  longint last_rx_sent_ps = 0;
  longint last_tx_seen_ps = 0;

  // link partners
  localparam int PARTNER_SILENT = 0;
  localparam int PARTNER_TRAIN = 1;
  localparam int PHASE_NONE = 0;
  localparam int PHASE_LANENUM = 1;
  localparam int PHASE_COMPLETE = 2;
  int       partner_mode[PORTS];
  int       partner_phase[PORTS];
  bit [7:0] partner_rates[PORTS];
  bit       partner_speed[PORTS];
  bit       partner_burst[PORTS];
  bit [5:0] partner_fs[PORTS];
  bit [5:0] partner_lf[PORTS];
  int       partner_attempt[LANES];
  bit       partner_lane_done[LANES];
  int       partner_target = 192;

  // AXI master state
  bit     axi_busy = 1'b0;
  int     axi_completed = 0;
  int     axi_writes_open = 0;
  int     axi_reads_open = 0;
  longint axi_tag = -1000;

  // record construction
  function automatic bit [143:0] make_ts(int lane, bit [1:0] kind, bit [7:0] repeats, bit [7:0] link,
                                         bit [7:0] lane_number, bit [7:0] rates = 8'h02,
                                         bit [7:0] eq = 8'h00, bit [7:0] s7 = 8'h00, bit [7:0] s8 = 8'h00,
                                         bit [7:0] s9 = 8'h00, bit [7:0] fom = 8'h00);
    bit [143:0] result;
    result[143:138] = 6'(lane);
    result[137:136] = kind;
    result[135:128] = repeats;
    result[7:0] = kind == KIND_TS1 ? 8'h1E : 8'h2D;
    result[15:8] = link;
    result[23:16] = lane_number;
    result[31:24] = 8'h18;
    result[39:32] = rates;
    result[47:40] = 8'($urandom);
    result[55:48] = eq;
    result[63:56] = s7;
    result[71:64] = s8;
    result[79:72] = s9;
    for (int k = 10; k <= 13; k++)
      result[8*k +: 8] = kind == KIND_TS1 ? 8'h4A : 8'h45;
    result[119:112] = fom;
    result[127:120] = 8'($urandom);
    return result;
  endfunction

  function automatic bit [143:0] make_eieos(int lane, bit [7:0] repeats);
    bit [143:0] result;
    result[143:138] = 6'(lane);
    result[137:136] = KIND_EIEOS;
    result[135:128] = repeats;
    for (int k = 0; k < 16; k++)
      result[8*k +: 8] = (k % 2) ? 8'hFF : 8'h00;
    return result;
  endfunction

  function automatic void send(bit [143:0] data);
    rx_pending.push_back(data);
  endfunction

  function automatic bit [143:0] make_report(int lane, bit [7:0] code, bit tag = 1'b0);
    bit [143:0] result;
    result = '0;
    result[143:138] = 6'(lane);
    result[137:136] = KIND_REPORT;
    result[135:128] = code == REPORT_TS2_SENT ? 8'd16 : 8'd1;
    result[7:0] = code;
    result[8] = code == REPORT_TS2_SENT && tag;
    return result;
  endfunction

  // records for every lane of a port
  function automatic void send_port(int p, bit [1:0] kind, bit [7:0] link, bit matched_lanes,
                                    bit [7:0] rates, bit [7:0] eq, bit [7:0] s7, bit [7:0] s8,
                                    int repeat_list[$]);
    int first;
    int width;
    first = model.first_lane(p);
    width = model.port_width(p);
    foreach (repeat_list[i])
      for (int k = 0; k < width; k++) begin
        int offset;
        offset = (p % 2) ? width - 1 - k : k;
        send(make_ts(first + offset, kind, 8'(repeat_list[i]), link,
                     matched_lanes ? 8'(offset) : PAD, rates, eq, s7, s8));
      end
  endfunction

  // partner equalization attempts
  function automatic void attempt_values(int lane, int index, bit [5:0] fs, output bit legal,
                                         output bit [7:0] pre, output bit [7:0] cursor,
                                         output bit [7:0] post, output bit [7:0] fom);
    int pattern;
    pattern = lane % 4;
    pre = 8'(2 + index);
    post = 8'(3 + lane % 3);
    cursor = 8'(fs) - pre - post;
    legal = 1'b1;
    case (pattern)
      0: fom = index == 0 ? 8'd60 : index == 1 ? 8'd150 : 8'd210;
      1: fom = index == 0 ? 8'd80 : index == 1 ? 8'd70 : index == 2 ? 8'd90 : 8'd101;
      2: begin
        if (index == 0) begin
          legal = 1'b0;
          cursor = cursor + 8'd1;
        end
        fom = 8'd200;
      end
      default: fom = 8'd250;
    endcase
  endfunction

  function automatic void send_attempt(int p, int lane);
    bit legal;
    bit [7:0] pre;
    bit [7:0] cursor;
    bit [7:0] post;
    bit [7:0] fom;
    int offset;
    offset = lane - model.first_lane(p);
    while (!partner_lane_done[lane]) begin
      attempt_values(lane, partner_attempt[lane], partner_fs[p], legal, pre, cursor, post, fom);
      send(make_ts(lane, KIND_TS1, 8'd1, model.link_number(p), 8'(offset), partner_rates[p],
                   {1'b0, 4'(partner_attempt[lane] % 11), 3'd2}, pre, cursor, post, fom));
      partner_attempt[lane]++;
      if (legal) begin
        if (fom >= partner_target || partner_attempt[lane] >= 4 + (lane % 4 == 2 ? 1 : 0))
          partner_lane_done[lane] = 1'b1;
        if (!partner_burst[p])
          break;
      end
    end
  endfunction

  // link partner responses
  function automatic void partner_react(int p, bit [127:0] c);
    bit [2:0] opcode;
    bit [7:0] symbol[1:13];
    bit [7:0] rates;
    bit [7:0] link;
    int first;
    int width;
    if (partner_mode[p] != PARTNER_TRAIN)
      return;
    opcode = c[122:120];
    for (int k = 1; k <= 13; k++)
      symbol[k] = c[8*k - 8 +: 8];
    link = model.link_number(p);
    first = model.first_lane(p);
    width = model.port_width(p);
    rates = partner_rates[p];
    if (partner_speed[p] && symbol[4][7])
      rates[7] = 1'b1;
    case (opcode)
      3'd0: begin
        case (symbol[6][1:0])
          2'd1: send_port(p, KIND_TS1, link, 1'b1, partner_rates[p], 8'h01,
                          {2'b00, partner_fs[p]}, {2'b00, partner_lf[p]}, '{1, 2});
          2'd2:
            for (int l = first; l < first + width; l++) begin
              partner_attempt[l] = 0;
              partner_lane_done[l] = 1'b0;
              send_attempt(p, l);
            end
          2'd3: send_port(p, KIND_TS1, link, 1'b1, partner_rates[p], 8'h03, 8'h00, 8'h00, '{1, 2});
          default:
            if (symbol[1] == PAD)
              send_port(p, KIND_TS1, PAD, 1'b0, partner_rates[p], 8'h00, 8'h00, 8'h00, '{1, 2, 8});
            else if (symbol[2] == PAD) begin
              send_port(p, KIND_TS1, link, 1'b0, partner_rates[p], 8'h00, 8'h00, 8'h00, '{1, 2});
              partner_phase[p] = PHASE_LANENUM;
            end else if (partner_phase[p] == PHASE_LANENUM) begin
              send_port(p, KIND_TS1, link, 1'b1, partner_rates[p], 8'h00, 8'h00, 8'h00, '{1, 2});
              partner_phase[p] = PHASE_COMPLETE;
            end else
              send_port(p, KIND_TS1, link, 1'b1, rates, 8'h00, 8'h00, 8'h00, '{1, 2, 8});
        endcase
      end
      3'd1: begin
        // the partner's TS2 run goes on, and the aggregator reports 16 TS2 sent
        if (c[104])
          send(make_report(first, REPORT_TS2_SENT, c[105]));
        else if (symbol[1] == PAD)
          send_port(p, KIND_TS2, PAD, 1'b0, partner_rates[p], 8'h00, 8'h00, 8'h00, '{1, 2, 8});
        else if (partner_phase[p] == PHASE_COMPLETE)
          send_port(p, KIND_TS2, link, 1'b1, partner_rates[p], 8'h00, 8'h00, 8'h00, '{1, 2, 8});
        else
          send_port(p, KIND_TS2, link, 1'b1, rates, 8'h00, 8'h00, 8'h00, '{1, 2, 8});
      end
      3'd2: partner_phase[p] = PHASE_NONE;
      3'd3:
        for (int l = first; l < first + width; l++)
          send(make_report(l, REPORT_EIDLE));
      3'd5: send_attempt(p, c[119:114]);
      default: ;
    endcase
  endfunction

  // receive credits: the first 128 after rst_pcs_n fill the aggregator, the rest
  // each stand for the oldest record that has left the receive FIFO
  function automatic void take_rx_credit();
    sent_record_t entry;
    rx_credits_total++;
    if (rx_owed > 0) begin
      rx_owed--;
      rx_held++;
    end else if (rx_outstanding.size() > 0) begin
      entry = rx_outstanding.pop_front();
      rx_held++;
      if (entry.port >= 0)
        rx_outstanding_by_port[entry.port]--;
      if (!entry.lost) begin
        model.record(entry.data, entry.seq, entry.sent, backpressure ? NEVER : core_cycle + 40);
        if (alternative != null)
          alternative.record(entry.data, entry.seq, entry.sent, backpressure ? NEVER : core_cycle + 40);
      end
    end else
      fail("rx_credit returned with 128 credits already held by the aggregator");
    if (rx_held + rx_outstanding.size() + rx_owed > 128)
      fail($sformatf("more than 128 receive credits outstanding (%0d held)", rx_held));
  endfunction

  function automatic bit core_in_reset();
    return core_cycle >= core_reset_at && (core_release_at == NEVER || core_cycle <= core_release_at + 258);
  endfunction

  function automatic bit core_dropping();
    return !rst_core_n || (core_release_at != NEVER && core_cycle <= core_release_at + 258 + 4) || rx_hold_for_sweep;
  endfunction

  // inputs change 0.1 ns after the edge and outputs are sampled at 0.5 ns
  initial begin
    int tx_credits;
    forever begin
      @(posedge clk_pcs);
      pcs_cycle++;
      #0.1;
      rx_valid = 1'b0;
      rx_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      if (rst_pcs_n && !rx_stop && rx_held > 0 && rx_pending.size() > 0
          && !(rx_hold_for_sweep && core_release_at != NEVER && core_cycle >= core_release_at + 240)) begin
        sent_record_t entry;
        entry.data = rx_pending.pop_front();
        entry.seq = rx_seq++;
        entry.sent = core_cycle;
        entry.port = model.owner(entry.data[143:138]);
        entry.lost = 1'b0;
        if (model.malformed(entry.data))
          entry.port = -1;
        if (core_dropping()) begin
          entry.lost = 1'b1;
          model.drop_high++;
          if (core_cycle >= core_reset_at + 10 && (core_release_at == NEVER || core_cycle < core_release_at + 240))
            model.drop_low++;
        end
        if (entry.port >= 0)
          rx_outstanding_by_port[entry.port]++;
        rx_outstanding.push_back(entry);
        rx_data = entry.data;
        rx_valid = 1'b1;
        rx_held--;
        last_rx_sent_ps = longint'($realtime * 1000.0);
      end
      if (rx_held < rx_held_min)
        rx_held_min = rx_held;
      tx_credits = int'(tx_given - tx_used);
      case (tx_mode)
        TX_FREE:     tx_credit = tx_credits < 250;
        TX_RANDOM:   tx_credit = tx_credits < 250 && ($urandom % 3 == 0);
        TX_BUDGET:   tx_credit = tx_budget > 0;
        TX_SCARCE:   tx_credit = tx_credits < 3 && ($urandom % 2 == 0);
        default:     tx_credit = 1'b0;
      endcase
      if (!rst_pcs_n || (pcs_release_at != NEVER && pcs_cycle <= pcs_release_at + 3))
        tx_credit = 1'b0;
      if (tx_credit && tx_mode == TX_BUDGET)
        tx_budget--;

      #0.4;
      if (!rst_pcs_n || (pcs_release_at != NEVER && pcs_cycle <= pcs_release_at + 2 && pcs_cycle >= pcs_reset_at + 3)) begin
        if (pcs_cycle >= pcs_reset_at + 3 && (rx_credit || tx_valid))
          fail($sformatf("rx_credit %0b tx_valid %0b during rst_pcs_n", rx_credit, tx_valid));
      end else begin
        if (rx_credit) begin
          take_rx_credit();
          if (rx_hold_for_sweep && core_release_at != NEVER && core_cycle >= core_release_at + 250)
            rx_hold_for_sweep = 1'b0;
        end
        if (tx_valid) begin
          int p;
          if (tx_given - tx_used <= 0)
            fail($sformatf("tx_valid without a transmit credit: %s", command_text(tx_data)));
          tx_used++;
          tx_commands_total++;
          p = tx_data[127:123];
          if (verbose)
            note($sformatf("command %s", command_text(tx_data)));
          last_tx_seen_ps = longint'($realtime * 1000.0);
          observed_command[p].push_back(tx_data);
          observed_command_time[p].push_back(core_cycle);
          observed_command_index[p].push_back(command_arrivals++);
          partner_react(p, tx_data);
        end
      end
      if (tx_credit)
        tx_given++;
    end
  end

  // outputs against the model
  function automatic void match_outputs();
    for (int p = 0; p < PORTS; p++)
      if (!capture[p])
        match_port(p, 1'b0);
  endfunction

  // A status change waits for records of its port sent before it. A register write
  // settles the port first, so that the model takes the change before the write.
  function automatic void match_port(int p, bit settle);
    while (observed_status[p].size() > 0) begin
      longint seen_at;
      seen_at = observed_status_time[p][0];
      while (model.statuses[p].size() > 1 && model.status_optional[p][0]
             && model.statuses[p][0] != observed_status[p][0])
        model.pop_status(p);
      if (model.statuses[p].size() > 0) begin
        bit [7:0] expected;
        bit [7:0] seen;
        expected = model.statuses[p][0];
        model.pop_status(p);
        seen = observed_status[p].pop_front();
        void'(observed_status_time[p].pop_front());
        if (seen != expected)
          fail($sformatf("port %0d status %s rate %0d, expected %s rate %0d", p,
                         state_name(seen[4:0]), seen[7:5], state_name(expected[4:0]), expected[7:5]));
      end else if (!settle && record_sent_before(p, seen_at) && core_cycle - seen_at < 4000)
        break;
      else if (model.timeout_allowed(p, seen_at))
        model.timeout(p, seen_at);
      else begin
        fail($sformatf("port %0d status changed to %s rate %0d with no cause (model in %s, timer armed %0b)",
                       p, state_name(observed_status[p][0][4:0]), observed_status[p][0][7:5],
                       state_name(model.state_of(p)), model.port_ctx[p][11]));
        void'(observed_status[p].pop_front());
        void'(observed_status_time[p].pop_front());
      end
    end
    while (observed_command[p].size() > 0 && observed_status[p].size() == 0) begin
      if (model.commands[p].size() > 0 && model.commands[p][0].maybe_lost != 0) begin
        if (!match_survivor(p))
          break;
      end else if (model.commands[p].size() > 0) begin
        expected_command item;
        item = model.commands[p][0];
        if (item.data == observed_command[p][0]) begin
          if (item.seq >= 0)
            record_seq_by_arrival[observed_command_index[p][0]] = item.seq;
          void'(model.commands[p].pop_front());
          void'(observed_command[p].pop_front());
          void'(observed_command_time[p].pop_front());
          void'(observed_command_index[p].pop_front());
        end else begin
          fail($sformatf("command %s, expected %s (from %s)", command_text(observed_command[p][0]),
                         command_text(item.data), item.cause));
          void'(model.commands[p].pop_front());
          void'(observed_command[p].pop_front());
          void'(observed_command_time[p].pop_front());
          void'(observed_command_index[p].pop_front());
        end
      end else if (core_cycle - observed_command_time[p][0] > 600) begin
        fail($sformatf("command %s with no cause", command_text(observed_command[p][0])));
        void'(observed_command[p].pop_front());
        void'(observed_command_time[p].pop_front());
        void'(observed_command_index[p].pop_front());
      end else
        break;
    end
  endfunction

  // after a reset the commands formed before it are lost, except the oldest
  // (past the FIFO at a core reset) or the newest (held before issue at rst_pcs_n)
  function automatic bit match_survivor(int p);
    int unsure;
    int chosen;
    unsure = 0;
    while (unsure < model.commands[p].size() && model.commands[p][unsure].maybe_lost != 0)
      unsure++;
    chosen = -1;
    if (unsure < model.commands[p].size() && model.commands[p][unsure].data == observed_command[p][0])
      chosen = unsure;
    else
      for (int i = 0; i < unsure; i++)
        if (model.commands[p][i].data == observed_command[p][0]
            && (chosen < 0 || model.commands[p][i].maybe_lost == KEEP_NEWEST))
          chosen = i;
    if (chosen < 0) begin
      if (unsure < model.commands[p].size() || core_cycle - observed_command_time[p][0] > 600) begin
        fail($sformatf("command %s after a reset matches no command expected", command_text(observed_command[p][0])));
        void'(observed_command[p].pop_front());
        void'(observed_command_time[p].pop_front());
        void'(observed_command_index[p].pop_front());
        return 1'b1;
      end
      return 1'b0;
    end
    repeat (chosen)
      void'(model.commands[p].pop_front());
    if (model.commands[p][0].seq >= 0 && model.commands[p][0].maybe_lost == 0)
      record_seq_by_arrival[observed_command_index[p][0]] = model.commands[p][0].seq;
    void'(model.commands[p].pop_front());
    void'(observed_command[p].pop_front());
    void'(observed_command_time[p].pop_front());
    void'(observed_command_index[p].pop_front());
    return 1'b1;
  endfunction

  function automatic bit record_sent_before(int p, longint at);
    if (rx_outstanding_by_port[p] == 0)
      return 1'b0;
    foreach (rx_outstanding[i])
      if (rx_outstanding[i].sent > at)
        return 1'b0;
      else if (rx_outstanding[i].port == p)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void purge_maybe_lost();
    for (int p = 0; p < PORTS; p++)
      while (model.commands[p].size() > 0 && model.commands[p][0].maybe_lost != 0)
        void'(model.commands[p].pop_front());
  endfunction

  initial begin
    forever begin
      @(posedge clk_core);
      core_cycle++;
      #0.5;
      // scan_out carries the chains in scan mode once the layout has stitched them
      if (core_cycle > 3 && !scan_mode && scan_out != 16'h0000)
        fail($sformatf("scan_out %04h with scan_mode 0", scan_out));
      if (core_cycle >= core_reset_at && (core_release_at == NEVER || core_cycle <= core_release_at + 256)) begin
        if (core_cycle >= core_reset_at + 3 && port_status != '0)
          fail("port_status is not 0 during the core reset or sweep");
        if (core_cycle >= core_reset_at + 8 && (s_axi_awready || s_axi_arready))
          fail("AXI ready during the core reset or sweep");
        for (int p = 0; p < PORTS; p++)
          status_seen[p] = 8'h00;
        continue;
      end
      if (core_release_at != NEVER && core_cycle == core_release_at + 260)
        purge_maybe_lost();
      if (rx_hold_for_sweep && core_release_at != NEVER && core_cycle >= core_release_at + 300)
        rx_hold_for_sweep = 1'b0;
      for (int p = 0; p < PORTS; p++) begin
        bit [7:0] value;
        value = port_status[8*p +: 8];
        if (value != status_seen[p]) begin
          status_event_t event_entry;
          if (verbose)
            note($sformatf("port %0d status %s rate %0d", p, state_name(value[4:0]), value[7:5]));
          observed_status[p].push_back(value);
          observed_status_time[p].push_back(core_cycle);
          status_seen[p] = value;
          status_change_time[p] = core_cycle;
          status_changes[p]++;
          if (log_status) begin
            event_entry.at = core_cycle;
            event_entry.credits = rx_credits_total;
            event_entry.port = p;
            event_entry.value = value;
            status_log.push_back(event_entry);
          end
        end
      end
      match_outputs();
      for (int c = 0; c < 4; c++) begin
        event_history[c].push_back(model.events_of(c));
        if (event_history[c].size() > CLEAR_WINDOW)
          void'(event_history[c].pop_front());
      end
      for (int p = 0; p < PORTS; p++)
        while (model.statuses[p].size() > 0 && model.status_optional[p][0]
               && core_cycle - model.status_time[p][0] > 300)
          model.pop_status(p);
      if (overdue_check && core_cycle % 64 == 0)
        for (int p = 0; p < PORTS; p++)
          if (!capture[p] && core_cycle > model.timer_deadline(p, lateness_margin)) begin
            fail($sformatf("timeout of port %0d in %s is overdue", p, state_name(model.state_of(p))));
            model.timer_high[p] = NEVER;
          end
      while (model.warnings.size() > 0)
        fail($sformatf("model: %s", model.warnings.pop_front()));
    end
  end

  // AXI protocol seen from the master side
  initial begin
    bit        b_waiting = 1'b0;
    bit [1:0]  b_last;
    bit        r_waiting = 1'b0;
    bit [33:0] r_last;
    int        cfg_resets_seen = 0;
    forever begin
      @(posedge clk_cfg);
      cfg_cycle++;
      #0.5;
      if (cfg_reset_count != cfg_resets_seen || !rst_cfg_n) begin
        cfg_resets_seen = cfg_reset_count;
        b_waiting = 1'b0;
        r_waiting = 1'b0;
      end
      if (cfg_cycle >= cfg_reset_at + 3 && (cfg_release_at == NEVER || cfg_cycle <= cfg_release_at + 1)) begin
        if (s_axi_awready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
          fail("AXI ready or valid during rst_cfg_n");
        continue;
      end
      if (!rst_cfg_n)
        continue;
      if (s_axi_bvalid && axi_writes_open == 0)
        fail("BVALID with no write outstanding");
      if (b_waiting && !s_axi_bvalid)
        fail("BVALID dropped before BREADY");
      if (b_waiting && s_axi_bvalid && s_axi_bresp != b_last)
        fail("BRESP changed while BVALID waited");
      b_waiting = s_axi_bvalid && !s_axi_bready;
      b_last = s_axi_bresp;
      if (s_axi_rvalid && axi_reads_open == 0)
        fail("RVALID with no read outstanding");
      if (r_waiting && !s_axi_rvalid)
        fail("RVALID dropped before RREADY");
      if (r_waiting && s_axi_rvalid && {s_axi_rresp, s_axi_rdata} != r_last)
        fail("RDATA or RRESP changed while RVALID waited");
      r_waiting = s_axi_rvalid && !s_axi_rready;
      r_last = {s_axi_rresp, s_axi_rdata};
    end
  end

  // the sequences live in a class because a module task is inlined at every call,
  // which makes one coroutine that takes many minutes to compile
  class vesoul_sequences;

    function new();
      for (int p = 0; p < PORTS; p++) begin
        loop_port[p] = 1'b0;
        held[p] = 1'b0;
      end
    endfunction

    task automatic axi_lock();
      while (axi_busy)
        @(posedge clk_cfg);
      axi_busy = 1'b1;
    endtask

    // the model takes a write when the slave accepts it
    task automatic axi_write_full(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                  input int w_delay, output bit [1:0] resp, output bit aborted);
      bit aw_done;
      bit w_done;
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      bit mapped;
      bit any_resp;
      bit refused;
      int resets_at_start;
      int core_resets_at_accept;
      int cycles;
      int ready_delay;
      longint accepted_at;
      longint tag;

      axi_lock();
      aborted = 1'b0;
      resp = 2'b11;
      @(posedge clk_cfg);
      #0.1;
      while (!rst_cfg_n) begin
        @(posedge clk_cfg);
        #0.1;
      end
      resets_at_start = cfg_reset_count;
      m_axi_awaddr = address;
      m_axi_awvalid = 1'b1;
      if (w_delay == 0) begin
        m_axi_wdata = data;
        m_axi_wstrb = strobe;
        m_axi_wvalid = 1'b1;
      end
      aw_done = 1'b0;
      w_done = 1'b0;
      cycles = 0;
      while (!(aw_done && w_done)) begin
        #0.4;
        aw_fire = m_axi_awvalid && s_axi_awready;
        w_fire = m_axi_wvalid && s_axi_wready;
        @(posedge clk_cfg);
        #0.1;
        cycles++;
        if (cfg_reset_count != resets_at_start) begin
          aborted = 1'b1;
          axi_busy = 1'b0;
          return;
        end
        if (aw_fire) begin
          m_axi_awvalid = 1'b0;
          m_axi_awaddr = 16'($urandom);
          aw_done = 1'b1;
        end
        if (w_fire) begin
          m_axi_wvalid = 1'b0;
          m_axi_wdata = $urandom;
          w_done = 1'b1;
        end
        if (!w_done && !m_axi_wvalid && cycles >= w_delay) begin
          m_axi_wdata = data;
          m_axi_wstrb = strobe;
          m_axi_wvalid = 1'b1;
        end
        if (cycles > 4000) begin
          fail($sformatf("AXI write to %04h not accepted", address));
          m_axi_awvalid = 1'b0;
          m_axi_wvalid = 1'b0;
          axi_busy = 1'b0;
          return;
        end
      end

      axi_writes_open++;
      accepted_at = core_cycle;
      core_resets_at_accept = core_reset_count;
      refused = core_in_reset();
      tag = axi_tag--;
      if (address >= ADDR_PORT_CTRL && address < ADDR_PORT_CTRL + 16'h80)
        match_port((address - ADDR_PORT_CTRL) / 4, 1'b1);
      if (address >= ADDR_PORT_WINDOW && address < ADDR_PORT_WINDOW + 16'h400)
        match_port((address - ADDR_PORT_WINDOW) / 32, 1'b1);
      if (!refused) begin
        mapped = model.write(address, data, strobe, core_cycle, tag, any_resp);
        if (model.counter_index(address) >= 0)
          open_clear_window(model.counter_index(address));
      end

      ready_delay = $urandom_range(0, 2);
      m_axi_bready = ready_delay == 0;
      cycles = 0;
      forever begin
        #0.4;
        b_fire = s_axi_bvalid && m_axi_bready;
        resp = s_axi_bresp;
        @(posedge clk_cfg);
        #0.1;
        cycles++;
        if (cfg_reset_count != resets_at_start) begin
          m_axi_bready = 1'b0;
          aborted = 1'b1;
          axi_busy = 1'b0;
          return;
        end
        if (b_fire)
          break;
        if (cycles >= ready_delay)
          m_axi_bready = 1'b1;
        if (cycles > 8000) begin
          fail($sformatf("AXI write to %04h got no response", address));
          axi_writes_open--;
          m_axi_bready = 1'b0;
          axi_busy = 1'b0;
          return;
        end
      end
      m_axi_bready = 1'b0;
      axi_writes_open--;
      axi_completed++;
      model.note_departure(tag, core_cycle + 4);
      if (refused) begin
        if (resp != RESP_SLVERR)
          fail($sformatf("write to %04h accepted during a core reset answered %0d, expected SLVERR", address, resp));
      end else if (core_reset_count != core_resets_at_accept) begin
        if (core_cycle > core_reset_at + 8 && resp != RESP_SLVERR)
          fail($sformatf("write to %04h cut off by a core reset answered %0d, expected SLVERR", address, resp));
      end else if (!any_resp && resp != (mapped ? RESP_OKAY : RESP_SLVERR))
        fail($sformatf("write to %04h answered %0d, expected %0d", address, resp, mapped ? RESP_OKAY : RESP_SLVERR));
      axi_busy = 1'b0;
    endtask

    // Events that the model took in the window before a clear may still be counted after it,
    // and those taken in the window after it may already have been counted before it.
    task automatic open_clear_window(input int c);
      int generation;
      int resets;
      longint oldest;
      oldest = event_history[c].size() > 0 ? event_history[c][0] : 0;
      model.count_late[c] = model.events_of(c) > oldest ? model.events_of(c) - oldest : 0;
      model.count_settling[c] = 1'b1;
      generation = ++clear_generation[c];
      resets = core_reset_count;
      fork
        begin
          wait_core(CLEAR_WINDOW);
          if (clear_generation[c] == generation && core_reset_count == resets) begin
            model.count_early[c] = model.count_of(c);
            model.count_settling[c] = 1'b0;
          end
        end
      join_none
    endtask

    task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
      bit [1:0] resp;
      bit aborted;
      axi_write_full(address, data, strobe, $urandom_range(0, 3) == 0 ? 1 : 0, resp, aborted);
    endtask

    // the expectation of a read is formed when its data returns
    task automatic axi_read_full(input bit [15:0] address, output bit [31:0] data, output bit [1:0] resp,
                                 output bit aborted, input bit check = 1'b1);
      bit ar_fire;
      bit r_fire;
      bit refused;
      int resets_at_start;
      int core_resets_at_accept;
      int cycles;
      int ready_delay;
      read_expectation expectation;

      axi_lock();
      aborted = 1'b0;
      data = '0;
      resp = 2'b11;
      @(posedge clk_cfg);
      #0.1;
      while (!rst_cfg_n) begin
        @(posedge clk_cfg);
        #0.1;
      end
      resets_at_start = cfg_reset_count;
      m_axi_araddr = address;
      m_axi_arvalid = 1'b1;
      cycles = 0;
      forever begin
        #0.4;
        ar_fire = m_axi_arvalid && s_axi_arready;
        @(posedge clk_cfg);
        #0.1;
        cycles++;
        if (cfg_reset_count != resets_at_start) begin
          aborted = 1'b1;
          axi_busy = 1'b0;
          return;
        end
        if (ar_fire)
          break;
        if (cycles > 4000) begin
          fail($sformatf("AXI read of %04h not accepted", address));
          m_axi_arvalid = 1'b0;
          axi_busy = 1'b0;
          return;
        end
      end
      m_axi_arvalid = 1'b0;
      m_axi_araddr = 16'($urandom);
      axi_reads_open++;
      core_resets_at_accept = core_reset_count;
      refused = core_in_reset();

      ready_delay = $urandom_range(0, 2);
      m_axi_rready = ready_delay == 0;
      cycles = 0;
      forever begin
        #0.4;
        r_fire = s_axi_rvalid && m_axi_rready;
        data = s_axi_rdata;
        resp = s_axi_rresp;
        @(posedge clk_cfg);
        #0.1;
        cycles++;
        if (cfg_reset_count != resets_at_start) begin
          m_axi_rready = 1'b0;
          aborted = 1'b1;
          axi_busy = 1'b0;
          return;
        end
        if (r_fire)
          break;
        if (cycles >= ready_delay)
          m_axi_rready = 1'b1;
        if (cycles > 8000) begin
          fail($sformatf("AXI read of %04h got no response", address));
          axi_reads_open--;
          m_axi_rready = 1'b0;
          axi_busy = 1'b0;
          return;
        end
      end
      m_axi_rready = 1'b0;
      axi_reads_open--;
      axi_completed++;
      axi_busy = 1'b0;
      if (refused) begin
        if (resp != RESP_SLVERR)
          fail($sformatf("read of %04h accepted during a core reset answered %0d, expected SLVERR", address, resp));
        return;
      end
      if (core_reset_count != core_resets_at_accept) begin
        if (core_cycle > core_reset_at + 8 && resp != RESP_SLVERR)
          fail($sformatf("read of %04h cut off by a core reset answered %0d, expected SLVERR", address, resp));
        return;
      end
      if (!check)
        return;
      expectation = model.read(address);
      if (resp != expectation.resp)
        fail($sformatf("read of %04h answered %0d, expected %0d", address, resp, expectation.resp));
      else if (expectation.ranged) begin
        if (longint'(data) < expectation.low || longint'(data) > expectation.high)
          fail($sformatf("read of %04h returned %0d, expected %0d to %0d", address, data, expectation.low, expectation.high));
      end else if (((data ^ expectation.data) & expectation.care) != 0)
        fail($sformatf("read of %04h returned %08h, expected %08h (mask %08h)", address, data, expectation.data, expectation.care));
      if (address >= ADDR_PORT_WINDOW && address < ADDR_PORT_WINDOW + 16'h400 && address[4:0] == 5'd0)
        model.learn_timer((address - ADDR_PORT_WINDOW) / 32, data);
    endtask

    task automatic axi_read(input bit [15:0] address, output bit [31:0] data);
      bit [1:0] resp;
      bit aborted;
      axi_read_full(address, data, resp, aborted);
    endtask

    task automatic check_read(input bit [15:0] address);
      bit [31:0] data;
      axi_read(address, data);
    endtask

    // a write and a read presented in the same cycle
    task automatic axi_write_and_read(input bit [15:0] write_address, input bit [31:0] data,
                                      input bit [15:0] read_address);
      bit aw_fire;
      bit w_fire;
      bit ar_fire;
      bit any_resp;
      bit mapped;
      longint aw_at;
      longint ar_at;
      int cycles;
      bit [31:0] read_data;
      bit [1:0] bresp;
      bit [1:0] rresp;
      bit b_done;
      bit r_done;
      read_expectation expectation;

      axi_lock();
      @(posedge clk_cfg);
      #0.1;
      m_axi_awaddr = write_address;
      m_axi_awvalid = 1'b1;
      m_axi_wdata = data;
      m_axi_wstrb = 4'hF;
      m_axi_wvalid = 1'b1;
      m_axi_araddr = read_address;
      m_axi_arvalid = 1'b1;
      m_axi_bready = 1'b1;
      m_axi_rready = 1'b1;
      aw_at = -1;
      ar_at = -1;
      b_done = 1'b0;
      r_done = 1'b0;
      cycles = 0;
      while (!(b_done && r_done) && cycles < 8000) begin
        bit b_fire;
        bit r_fire;
        #0.4;
        aw_fire = m_axi_awvalid && s_axi_awready;
        w_fire = m_axi_wvalid && s_axi_wready;
        ar_fire = m_axi_arvalid && s_axi_arready;
        b_fire = s_axi_bvalid && m_axi_bready;
        r_fire = s_axi_rvalid && m_axi_rready;
        if (b_fire)
          bresp = s_axi_bresp;
        if (r_fire) begin
          read_data = s_axi_rdata;
          rresp = s_axi_rresp;
        end
        @(posedge clk_cfg);
        #0.1;
        cycles++;
        if (aw_fire) begin
          m_axi_awvalid = 1'b0;
          aw_at = cycles;
        end
        if (w_fire)
          m_axi_wvalid = 1'b0;
        if (ar_fire) begin
          m_axi_arvalid = 1'b0;
          ar_at = cycles;
          axi_reads_open++;
        end
        if ((aw_fire || w_fire) && !m_axi_awvalid && !m_axi_wvalid && aw_at >= 0 && (aw_fire || w_fire)) begin
          axi_writes_open++;
          mapped = model.write(write_address, data, 4'hF, core_cycle, axi_tag--, any_resp);
        end
        if (b_fire) begin
          b_done = 1'b1;
          axi_writes_open--;
          m_axi_bready = 1'b0;
        end
        if (r_fire) begin
          r_done = 1'b1;
          axi_reads_open--;
          m_axi_rready = 1'b0;
          expectation = model.read(read_address);
          if (rresp != expectation.resp || ((read_data ^ expectation.data) & expectation.care) != 0)
            fail($sformatf("read of %04h beside a write returned %08h, expected %08h", read_address, read_data, expectation.data));
        end
      end
      if (!(b_done && r_done))
        fail("write and read in the same cycle did not complete");
      if (aw_at < 0 || ar_at < 0 || ar_at < aw_at)
        fail($sformatf("read accepted in cycle %0d before the write in cycle %0d", ar_at, aw_at));
      if (bresp != RESP_OKAY)
        fail("write beside a read was not answered OKAY");
      m_axi_bready = 1'b0;
      m_axi_rready = 1'b0;
      axi_busy = 1'b0;
    endtask

    // resets, released away from the clock edge
    task automatic core_reset_assert();
      @(posedge clk_core);
      #0.3;
      core_reset_n = 1'b0;
      core_reset_at = core_cycle;
      core_release_at = NEVER;
      foreach (loop_tag_known[p])
        loop_tag_known[p] = 1'b0;
      core_reset_count++;
      axi_completed = 0;
      rx_hold_for_sweep = 1'b1;
      foreach (rx_outstanding[i]) begin
        if (!rx_outstanding[i].lost && rx_outstanding[i].sent >= core_cycle - 8)
          model.drop_high++;
        rx_outstanding[i].lost = 1'b1;
        if (rx_outstanding[i].port >= 0)
          rx_outstanding_by_port[rx_outstanding[i].port]--;
        rx_outstanding[i].port = -1;
      end
      begin
        longint drop_low;
        longint drop_high;
        expected_command saved[PORTS][$];
        drop_low = model.drop_low;
        drop_high = model.drop_high;
        for (int p = 0; p < PORTS; p++) begin
          saved[p] = model.commands[p];
          foreach (saved[p][i])
            saved[p][i].maybe_lost = KEEP_OLDEST;
          observed_status[p].delete();
          observed_status_time[p].delete();
        end
        model.reset_core();
        model.drop_low = drop_low;
        model.drop_high = drop_high;
        for (int p = 0; p < PORTS; p++)
          model.commands[p] = saved[p];
      end
    endtask

    task automatic core_reset_release();
      @(posedge clk_core);
      #0.4;
      core_reset_n = 1'b1;
      core_release_at = core_cycle;
    endtask

    task automatic cfg_reset_assert();
      @(posedge clk_cfg);
      #0.3;
      cfg_reset_n = 1'b0;
      m_axi_awvalid = 1'b0;
      m_axi_wvalid = 1'b0;
      m_axi_arvalid = 1'b0;
      m_axi_bready = 1'b0;
      m_axi_rready = 1'b0;
      cfg_reset_at = cfg_cycle;
      cfg_release_at = NEVER;
      cfg_reset_count++;
      axi_completed = 0;
      axi_writes_open = 0;
      axi_reads_open = 0;
    endtask

    task automatic cfg_reset_release();
      @(posedge clk_cfg);
      #0.4;
      cfg_reset_n = 1'b1;
      cfg_release_at = cfg_cycle;
    endtask

    // With uncertain set, records in flight may or may not be evaluated. The bench then
    // sends only records that change lane context, and the model marks those lanes.
    task automatic pcs_reset_assert(input bit uncertain = 1'b0, input bit immediate = 1'b0);
      if (!immediate) begin
        @(posedge clk_pcs);
        #0.3;
      end
      pcs_reset_n = 1'b0;
      pcs_reset_at = pcs_cycle;
      pcs_release_at = NEVER;
      foreach (rx_outstanding[i]) begin
        if (uncertain && !rx_outstanding[i].lost)
          model.record_uncertain(rx_outstanding[i].data);
        if (rx_outstanding[i].port >= 0)
          rx_outstanding_by_port[rx_outstanding[i].port]--;
      end
      rx_outstanding.delete();
      rx_held = 0;
      rx_owed = 128;
      tx_given = 0;
      tx_used = 0;
      model.reset_pcs();
      for (int p = 0; p < PORTS; p++)
        foreach (model.commands[p][i])
          model.commands[p][i].maybe_lost = KEEP_NEWEST;
    endtask

    task automatic pcs_reset_release();
      @(posedge clk_pcs);
      #0.35;
      pcs_reset_n = 1'b1;
      pcs_release_at = pcs_cycle;
    endtask

    task automatic wait_core(input int cycles);
      repeat (cycles) @(posedge clk_core);
    endtask

    task automatic wait_rx_idle(input int limit = 40000);
      int waited;
      waited = 0;
      while (rx_pending.size() > 0 || rx_outstanding.size() > 0 || rx_owed > 0) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("receive side not idle: %0d pending, %0d outstanding, %0d held",
                         rx_pending.size(), rx_outstanding.size(), rx_held));
          return;
        end
      end
    endtask

    task automatic wait_status(input int p, input bit [4:0] state, input int limit = 20000);
      int waited;
      waited = 0;
      while (status_seen[p][4:0] != state) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("port %0d stays in %s, expected %s", p, state_name(status_seen[p][4:0]), state_name(state)));
          return;
        end
      end
    endtask

    // everything sent has been evaluated and every expected output seen
    task automatic drain(input int settle = 200);
      int quiet;
      int waited;
      longint commands_seen;
      wait_rx_idle();
      wait_core(settle);
      quiet = 0;
      waited = 0;
      commands_seen = tx_commands_total;
      while ((quiet < 100 || expected_outputs() > 0) && waited < 20000) begin
        @(posedge clk_core);
        waited++;
        quiet = tx_commands_total == commands_seen ? quiet + 1 : 0;
        commands_seen = tx_commands_total;
      end
      purge_maybe_lost();
      for (int p = 0; p < PORTS; p++) begin
        if (capture[p])
          continue;
        while (model.statuses[p].size() > 0 && model.status_optional[p][0])
          model.pop_status(p);
        if (model.statuses[p].size() > 0)
          fail($sformatf("port %0d never showed status %s", p, state_name(model.statuses[p][0][4:0])));
        if (model.commands[p].size() > 0)
          fail($sformatf("command not sent: %s (from %s)", command_text(model.commands[p][0].data),
                         model.commands[p][0].cause));
        if (observed_command[p].size() > 0)
          fail($sformatf("command %s not matched", command_text(observed_command[p][0])));
        if (observed_status[p].size() == 0 && status_seen[p] != model.status_of(p))
          fail($sformatf("port %0d shows %s rate %0d, model %s rate %0d", p, state_name(status_seen[p][4:0]),
                         status_seen[p][7:5], state_name(model.state_of(p)), model.rate_of(p)));
        model.clear_statuses(p);
        model.commands[p].delete();
      end
      check_command_order();
    endtask

    function automatic int expected_outputs();
      int count;
      count = 0;
      for (int p = 0; p < PORTS; p++)
        if (!capture[p])
          count += model.commands[p].size() + observed_command[p].size() + observed_status[p].size();
      return count;
    endfunction

    function automatic void check_command_order();
      longint last;
      last = -1;
      foreach (record_seq_by_arrival[index]) begin
        if (record_seq_by_arrival[index] < last)
          fail($sformatf("command of record %0d sent after that of record %0d", record_seq_by_arrival[index], last));
        last = record_seq_by_arrival[index];
      end
      record_seq_by_arrival.delete();
    endfunction

    // register access
    task automatic configure_port(input int p, input int first, input int width_code, input bit [7:0] link,
                                  input int rate, input bit enable = 1'b1);
      axi_write(ADDR_PORT_CFG + 16'(4 * p), {11'd0, enable, 3'(rate), link, 3'(width_code), 6'(first)});
    endtask

    task automatic port_control(input int p, input bit [5:0] bits);
      axi_write(ADDR_PORT_CTRL + 16'(4 * p), {26'd0, bits});
    endtask

    task automatic set_timer(input int index, input int slots, input bit coarse);
      axi_write(ADDR_T_DETECT + 16'(4 * index), {23'd0, coarse, 8'(slots)});
    endtask

    task automatic set_all_timers(input int slots, input bit coarse);
      for (int t = 0; t < 7; t++)
        set_timer(t, slots, coarse);
    endtask

    function automatic bit [15:0] port_word(int p, int k);
      return ADDR_PORT_WINDOW + 16'(32 * p + 4 * k);
    endfunction

    function automatic bit [15:0] lane_word(int lane, int k);
      return ADDR_LANE_WINDOW + 16'(32 * lane + 4 * k);
    endfunction

    function automatic bit [15:0] eq_word(int lane, int attempt, int k);
      return ADDR_EQ_LOG + 16'(32 * lane + 8 * attempt + 4 * k);
    endfunction

    // port state through the window, no timer armed
    task automatic set_port_state(input int p, input bit [4:0] state, input bit [2:0] rate = 3'd0,
                                  input bit pending = 1'b0, input bit [2:0] equalized = 3'd0);
      bit [31:0] word;
      word = '0;
      word[4:0] = state;
      word[7:5] = rate;
      word[10:8] = rate;
      word[21] = pending;
      word[24:22] = equalized;
      axi_write(port_word(p, 0), word);
    endtask

    task automatic check_port_context(input int p);
      for (int k = 0; k < 5; k++)
        check_read(port_word(p, k));
    endtask

    task automatic check_lane_context(input int lane);
      for (int k = 0; k < 5; k++)
        check_read(lane_word(lane, k));
    endtask

    task automatic check_counters();
      check_read(ADDR_REC_COUNT);
      check_read(ADDR_MALFORMED);
      check_read(ADDR_UNOWNED);
      check_read(ADDR_DROP_COUNT);
      check_read(ADDR_TIMEOUTS);
    endtask

    task automatic check_register_file();
      check_read(ADDR_ID);
      check_read(ADDR_FINE_TICK);
      check_read(ADDR_NFTS);
      check_read(ADDR_EQ_FS_LF);
      check_read(ADDR_FOM_TARGET);
      for (int t = 0; t < 7; t++)
        check_read(ADDR_T_DETECT + 16'(4 * t));
      check_read(ADDR_LATENCY_MAX);
      check_counters();
    endtask

    task automatic power_on();
      core_reset_n = 1'b0;
      cfg_reset_n = 1'b0;
      pcs_reset_n = 1'b0;
      pcs_reset_at = 0;
      cfg_reset_at = 0;
      core_reset_at = 0;
      rx_hold_for_sweep = 1'b1;
      repeat (6) @(posedge clk_pcs);
      pcs_reset_release();
      repeat (3) @(posedge clk_cfg);
      cfg_reset_release();
      repeat (2) @(posedge clk_core);
      core_reset_release();
      wait_rx_idle(2000);
    endtask

    // partner training
    task automatic start_ports(input int ports[$]);
      foreach (ports[i]) begin
        partner_mode[ports[i]] = PARTNER_TRAIN;
        partner_phase[ports[i]] = PHASE_NONE;
        port_control(ports[i], 6'b000001);
      end
    endtask

    task automatic wait_ports(input int ports[$], input bit [4:0] state, input int limit = 30000);
      foreach (ports[i])
        wait_status(ports[i], state, limit);
    endtask

    // background traffic
    localparam int TRAFFIC_NONE = 0;
    localparam int TRAFFIC_WORKLOAD = 1;
    localparam int TRAFFIC_EIEOS = 2;
    localparam int TRAFFIC_LANE_ONLY = 3;
    int         traffic_kind = TRAFFIC_NONE;
    int         traffic_lanes = 64;
    int         traffic_lane = 0;
    longint     traffic_count = 0;
    bit         loop_port[PORTS];
    bit [143:0] loop_script[PORTS][$];

    bit loop_tag[PORTS];
    bit loop_tag_known[PORTS];

    // the TS2 SENT report that answers the port's latest request, once its records are evaluated
    task automatic report_sent(input int p);
      wait_rx_idle();
      wait_core(60);
      send(make_report(model.first_lane(p), REPORT_TS2_SENT, model.port_ctx[p][REQUEST_TAG]));
    endtask

    // one recovery loop of a port in L0
    function automatic void queue_loop(int p);
      int first;
      int width;
      bit [7:0] link;
      first = model.first_lane(p);
      width = model.port_width(p);
      link = model.link_number(p);
      loop_script[p].push_back(make_ts(first, KIND_TS1, 8'd1, link, 8'd0));
      for (int r = 0; r < 2; r++)
        for (int k = 0; k < width; k++)
          loop_script[p].push_back(make_ts(first + k, KIND_TS1, r == 0 ? 8'd2 : 8'd8, link, 8'(k)));
      for (int r = 0; r < 3; r++)
        for (int k = 0; k < width; k++)
          loop_script[p].push_back(make_ts(first + k, KIND_TS2, r == 0 ? 8'd1 : r == 1 ? 8'd2 : 8'd8, link, 8'(k)));
      // each loop makes one request in REC_RCVRCFG, so its report carries the next tag
      if (!loop_tag_known[p]) begin
        loop_tag[p] = model.port_ctx[p][REQUEST_TAG];
        loop_tag_known[p] = 1'b1;
      end
      loop_tag[p] = !loop_tag[p];
      loop_script[p].push_back(make_report(first, REPORT_TS2_SENT, loop_tag[p]));
    endfunction

    function automatic bit [143:0] lane_only_record(int lane);
      int p;
      bit [7:0] repeats;
      p = model.owner(lane);
      repeats = 8'(16 << ($urandom % 4));
      if (p < 0 || $urandom % 3 == 0)
        return make_eieos(lane, repeats);
      return make_ts(lane, KIND_TS2, repeats, model.link_number(p), 8'(lane - model.first_lane(p)));
    endfunction

    function automatic bit [143:0] next_traffic_record();
      int lane;
      int p;
      lane = traffic_lane;
      traffic_lane = (traffic_lane + 1) % traffic_lanes;
      traffic_count++;
      if (traffic_kind == TRAFFIC_EIEOS)
        return make_eieos(lane, 8'(1 + traffic_count % 250));
      p = model.owner(lane);
      if (traffic_kind == TRAFFIC_WORKLOAD && p >= 0 && loop_port[p]) begin
        if (loop_script[p].size() == 0)
          queue_loop(p);
        return loop_script[p].pop_front();
      end
      return lane_only_record(lane);
    endfunction

    task automatic traffic();
      while (traffic_kind != TRAFFIC_NONE) begin
        while (rx_pending.size() < 96)
          send(next_traffic_record());
        @(posedge clk_pcs);
      end
    endtask

    task automatic start_traffic(input int kind, input int lanes = 64);
      traffic_kind = kind;
      traffic_lanes = lanes;
      fork
        traffic();
      join_none
    endtask

    task automatic stop_traffic();
      traffic_kind = TRAFFIC_NONE;
      @(posedge clk_pcs);
      @(posedge clk_pcs);
    endtask

    // a race between a record and a timeout, decided by what the block sent
    function automatic bit outcome_matches(vesoul_ref_model m, int p);
      if (m.statuses[p].size() != observed_status[p].size() || m.commands[p].size() != observed_command[p].size())
        return 1'b0;
      foreach (m.statuses[p][i])
        if (m.statuses[p][i] != observed_status[p][i])
          return 1'b0;
      foreach (m.commands[p][i])
        if (m.commands[p][i].data != observed_command[p][i])
          return 1'b0;
      return 1'b1;
    endfunction

    function automatic int resolve_race(int p);
      int chosen;
      chosen = 0;
      if (outcome_matches(model, p))
        chosen = 1;
      else if (alternative != null && outcome_matches(alternative, p)) begin
        model = alternative;
        chosen = 2;
      end else begin
        string seen;
        seen = "";
        foreach (observed_status[p][i])
          seen = {seen, " ", state_name(observed_status[p][i][4:0])};
        fail($sformatf("port %0d outcome of a record and timeout race matches neither order: statuses%s, %0d commands (record first expects %0d statuses, timeout first %0d)",
                       p, seen, observed_command[p].size(), model.statuses[p].size(),
                       alternative == null ? -1 : alternative.statuses[p].size()));
      end
      model.clear_statuses(p);
      model.commands[p].delete();
      observed_status[p].delete();
      observed_status_time[p].delete();
      observed_command[p].delete();
      observed_command_time[p].delete();
      observed_command_index[p].delete();
      alternative = null;
      capture[p] = 1'b0;
      return chosen;
    endfunction

    // registers, windows and PORT_CTRL in every state
    task automatic test_registers();
      bit [31:0] value;
      bit [15:0] address;
      bit [15:0] addresses[$];
      bit [3:0]  strobe;
      bit [5:0]  actions[$];
      int        base;
      longint    started;
      int        fine_slot;
      int        coarse_slot;
      bit [31:0] written[int];
      int        sample_lanes[$] = '{0, 21, 42, 63};
      int        sample_ports[$] = '{0, 13, 31};
      int        sample_entries[$] = '{0, 1, 130, 255};

      // reset values
      check_register_file();
      for (int p = 0; p < PORTS; p++) begin
        check_read(ADDR_PORT_CFG + 16'(4 * p));
        check_read(ADDR_PORT_CTRL + 16'(4 * p));
      end

      // byte strobes
      addresses = '{ADDR_FINE_TICK, ADDR_NFTS, ADDR_EQ_FS_LF, ADDR_FOM_TARGET,
                    ADDR_PORT_CFG, ADDR_PORT_CFG + 16'd68, ADDR_PORT_CFG + 16'd124};
      for (int t = 0; t < 7; t++)
        addresses.push_back(ADDR_T_DETECT + 16'(4 * t));
      foreach (addresses[i])
        for (int s = 0; s < 16; s++) begin
          value = $urandom;
          if (addresses[i] == ADDR_FINE_TICK)
            value[4] = 1'b1;
          axi_write(addresses[i], value, 4'(s));
          check_read(addresses[i]);
        end
      axi_write(ADDR_FINE_TICK, 32'd64);

      // ID and DROP_COUNT ignore writes, and a write clears a counter
      addresses = '{ADDR_ID, ADDR_REC_COUNT, ADDR_MALFORMED, ADDR_UNOWNED, ADDR_DROP_COUNT, ADDR_TIMEOUTS};
      foreach (addresses[i]) begin
        axi_write(addresses[i], $urandom, 4'($urandom));
        check_read(addresses[i]);
      end
      axi_write(ADDR_LATENCY_MAX, 32'hFFFF_FFFF);
      check_read(ADDR_LATENCY_MAX);

      // unmapped addresses
      addresses = '{16'h0014, 16'h0018, 16'h001C, 16'h003C, 16'h0058, 16'h00FC, 16'h0200, 16'h4000,
                    16'h7FFC, 16'h8814, 16'h8818, 16'h881C, 16'h8BFC, 16'h8C00, 16'h8FFC, 16'hA000, 16'hFFFC};
      foreach (addresses[i]) begin
        check_read(addresses[i]);
        axi_write(addresses[i], $urandom, 4'hF);
      end
      check_register_file();
      for (int p = 0; p < PORTS; p += 7)
        check_read(ADDR_PORT_CFG + 16'(4 * p));

      // same-cycle write and read
      axi_write_and_read(ADDR_NFTS, 32'h0000_005A, ADDR_NFTS);
      axi_write_and_read(ADDR_FOM_TARGET, 32'h0000_0033, ADDR_FOM_TARGET);

      // context windows with byte strobes
      foreach (sample_lanes[i]) begin
        int lane;
        lane = sample_lanes[i];
        for (int k = 0; k < 8; k++) begin
          axi_write(lane_word(lane, k), $urandom);
          axi_write(lane_word(lane, k), $urandom, 4'($urandom_range(1, 14)));
          check_read(lane_word(lane, k));
        end
      end
      foreach (sample_ports[i]) begin
        int p;
        p = sample_ports[i];
        for (int k = 0; k < 5; k++) begin
          value = $urandom;
          if (k == 0) begin
            value[4] = 1'b0;
            value[11] = 1'b0;
          end
          axi_write(port_word(p, k), value);
          value = $urandom;
          if (k == 0) begin
            value[4] = 1'b0;
            value[11] = 1'b0;
          end
          axi_write(port_word(p, k), value, 4'($urandom_range(1, 14)));
          check_read(port_word(p, k));
        end
        for (int k = 0; k < 5; k++)
          axi_write(port_word(p, k), 32'd0);
      end
      foreach (sample_entries[i]) begin
        int entry;
        entry = sample_entries[i];
        for (int k = 0; k < 2; k++) begin
          axi_write(eq_word(entry / 4, entry % 4, k), $urandom);
          axi_write(eq_word(entry / 4, entry % 4, k), $urandom, 4'($urandom_range(1, 14)));
          check_read(eq_word(entry / 4, entry % 4, k));
        end
      end

      // PORT_CTRL in every state, timers too long to fire
      set_all_timers(255, 1'b1);
      configure_port(5, 8, 2, 8'h33, 4);
      actions = '{6'b000001, 6'b000010, 6'b000100, 6'b001000, 6'b010000, 6'b100000,
                  6'b100001, 6'b000110, 6'b011000, 6'b001100, 6'b111111, 6'b000000};
      for (int state = 0; state < 16; state++)
        foreach (actions[a]) begin
          bit [2:0] rate;
          rate = state == 0 ? 3'd0 : 3'($urandom_range(0, 4));
          set_port_state(5, 5'(state), rate, 1'($urandom), 3'($urandom));
          port_control(5, actions[a]);
          check_read(port_word(5, 0));
          if (a % 4 == 0)
            check_read(port_word(5, 1));
        end
      configure_port(5, 8, 2, 8'h33, 4, 1'b0);
      set_port_state(5, DISABLED);
      port_control(5, 6'b000001);
      check_read(port_word(5, 0));
      configure_port(5, 8, 2, 8'h33, 4);
      set_port_state(5, L0, 3'd1);
      axi_write(ADDR_PORT_CTRL + 16'd20, 32'h0000_0002, 4'b1110);
      check_read(port_word(5, 0));
      port_control(5, 6'b100000);
      drain();

      // timers armed through the window
      axi_write(ADDR_FINE_TICK, 32'd16);
      for (int p = 6; p <= 9; p++)
        configure_port(p, 14 + p, 0, 8'(p), 2);
      set_timer(T_DETECT, 4, 1'b0);
      port_control(6, 6'b000001);
      axi_read(port_word(6, 0), value);
      base = value[20:13];
      value = '0;
      value[4:0] = POLL_ACTIVE;
      value[11] = 1'b1;
      value[20:13] = 8'(base + 40);
      axi_write(port_word(7, 0), value);
      axi_write(ADDR_FINE_WHEEL + 16'(4 * ((base + 40) % 256)), 32'h0000_0080);
      value = '0;
      value[4:0] = REC_SPEED;
      value[7:5] = 3'd2;
      value[10:8] = 3'd2;
      value[11] = 1'b1;
      value[20:13] = 8'(base + 44);
      value[22] = 1'b1;
      axi_write(port_word(8, 0), value);
      axi_write(ADDR_FINE_WHEEL + 16'(4 * ((base + 44) % 256)), 32'h0000_0100);
      value = '0;
      value[4:0] = POLL_ACTIVE;
      value[11] = 1'b1;
      value[20:13] = 8'(base + 48);
      axi_write(port_word(9, 0), value);
      axi_write(ADDR_FINE_WHEEL + 16'(4 * ((base + 46) % 256)), 32'h0000_0200);
      started = core_cycle;
      wait_status(7, DETECT, 2000);
      if (core_cycle - started < 100)
        fail($sformatf("timer armed through the window fired after %0d cycles", core_cycle - started));
      wait_status(8, REC_RCVRLOCK, 2000);
      wait_core(60 * 16);
      if (status_seen[9][4:0] != POLL_ACTIVE)
        fail("a timeout whose slot differs from the armed slot was applied");
      axi_write(port_word(9, 0), 32'd0);
      for (int p = 6; p <= 8; p++)
        port_control(p, 6'b100000);
      drain();

      // a stale timeout must not fire a later timer on its slot
      configure_port(12, 26, 0, 8'h0C, 0);
      set_timer(T_DETECT, 20, 1'b0);
      started = core_cycle;
      port_control(12, 6'b000001);
      axi_read(port_word(12, 0), value);
      base = value[20:13];
      port_control(12, 6'b100000);
      while (core_cycle < started + 420)
        @(posedge clk_core);
      value = '0;
      value[4:0] = DETECT;
      value[11] = 1'b1;
      value[20:13] = 8'(base);
      axi_write(port_word(12, 0), value);
      axi_write(ADDR_FINE_WHEEL + 16'(4 * base), 32'h0000_1000);
      wait_status(12, POLL_ACTIVE, 6000);
      if (core_cycle < started + 3600 || core_cycle > started + 4800)
        fail($sformatf("timer on the slot of a stale timeout fired %0d cycles after the stale one was armed",
                       core_cycle - started));
      port_control(12, 6'b100000);
      drain();

      // wheel windows, with the fine wheel slowed down to stand still
      axi_write(ADDR_FINE_TICK, 32'h0000_FFFF);
      configure_port(10, 24, 0, 8'h0A, 0);
      configure_port(11, 25, 0, 8'h0B, 0);
      set_timer(T_DETECT, 5, 1'b0);
      port_control(10, 6'b000001);
      axi_read(port_word(10, 0), value);
      fine_slot = value[20:13];
      set_timer(T_DETECT, 5, 1'b1);
      port_control(11, 6'b000001);
      axi_read(port_word(11, 0), value);
      coarse_slot = value[20:13];
      if (value[12] != 1'b1)
        fail("coarse timer recorded on the fine wheel");
      axi_read(ADDR_FINE_WHEEL + 16'(4 * fine_slot), value);
      if (!value[10])
        fail($sformatf("fine wheel slot %0d lacks port 10: %08h", fine_slot, value));
      axi_read(ADDR_COARSE_WHEEL + 16'(4 * coarse_slot), value);
      if (!value[11])
        fail($sformatf("coarse wheel slot %0d lacks port 11: %08h", coarse_slot, value));
      for (int n = 0; n < 24; n++) begin
        int slot;
        int reference;
        bit [31:0] first_value;
        bit [31:0] second_value;
        reference = n < 12 ? fine_slot : coarse_slot;
        do
          slot = $urandom_range(0, 255);
        while (((slot - reference + 256) % 256) >= 249 || slot == reference || written.exists(n < 12 ? slot : 256 + slot));
        written[n < 12 ? slot : 256 + slot] = 1;
        address = (n < 12 ? ADDR_FINE_WHEEL : ADDR_COARSE_WHEEL) + 16'(4 * slot);
        first_value = $urandom;
        second_value = $urandom;
        strobe = 4'($urandom_range(1, 14));
        axi_write(address, first_value);
        axi_write(address, second_value, strobe);
        axi_read(address, value);
        if (value != merge_bytes(first_value, second_value, strobe))
          fail($sformatf("wheel word %04h reads %08h, expected %08h", address, value,
                         merge_bytes(first_value, second_value, strobe)));
      end
      foreach (written[key])
        axi_write((key < 256 ? ADDR_FINE_WHEEL : ADDR_COARSE_WHEEL) + 16'(4 * (key % 256)), 32'd0);
      port_control(10, 6'b100000);
      port_control(11, 6'b100000);
      lane_window_training();
      unnamed_timeouts();
      check_counters();
    endtask

    // the table names no timeout in DISABLED, L0 or L1, so one that finds its slot armed there changes nothing
    task automatic unnamed_timeouts();
      bit [4:0] states[3] = '{DISABLED, L0, L1};
      bit [31:0] value;
      set_timer(T_DETECT, 12, 1'b0);
      foreach (states[i]) begin
        set_port_state(13, DISABLED);
        port_control(13, 6'b000001);
        axi_read(port_word(13, 0), value);
        value[4:0] = states[i];
        axi_write(port_word(13, 0), value);
        wait_core(16 * 14);
        check_port_context(13);
        check_read(ADDR_TIMEOUTS);
      end
      set_port_state(13, DISABLED);
    endtask

    // a record stored in a lane context through the window, with the counts left as they are
    task automatic write_last_record(input bit [143:0] data);
      bit [255:0] stored;
      int lane;
      lane = data[143:138];
      stored = model.lane_ctx[lane];
      stored[1:0] = data[137:136];
      stored[9:2] = data[135:128];
      stored[81:10] = data[79:8];
      for (int k = 0; k < 3; k++)
        axi_write(lane_word(lane, k), stored[32*k +: 32]);
    endtask

    function automatic bit [143:0] for_lane(bit [143:0] data, int p, int offset);
      data[143:138] = 6'(model.first_lane(p) + offset);
      if (data[23:16] != PAD)
        data[23:16] = 8'(offset);
      return data;
    endfunction

    // an EIEOS on each lane sets its entry flag, which a window write leaves as it is
    task automatic enter_lanes(input int p, input int first, input int last);
      for (int k = first; k <= last; k++)
        send(make_eieos(model.first_lane(p) + k, 8'd1));
      wait_rx_idle();
      wait_core(60);
    endtask

    // Every lane but the last takes the record through the window after an EIEOS of its own, and
    // the last one receives it. The handshake states also need the TS2 SENT report.
    task automatic window_step(input int p, input bit [143:0] data, input bit [4:0] next);
      int width;
      bit handshake;
      width = model.port_width(p);
      handshake = model.state_of(p) inside {POLL_CONFIG, CFG_COMPLETE, REC_RCVRCFG};
      enter_lanes(p, 0, width - 2);
      for (int k = 0; k < width - 1; k++)
        write_last_record(for_lane(data, p, k));
      send(for_lane(data, p, width - 1));
      if (handshake) begin
        wait_rx_idle();
        wait_core(60);
        report_sent(p);
      end
      wait_status(p, next, 3000);
    endtask

    task automatic lane_window_training();
      int p = 20;
      bit [7:0] link = 8'h5A;
      bit [31:0] value;

      // the strobe checks left random configurations in ports 0, 17 and 31
      axi_write(ADDR_PORT_CFG, 32'd0);
      axi_write(ADDR_PORT_CFG + 16'd68, 32'd0);
      axi_write(ADDR_PORT_CFG + 16'd124, 32'd0);
      axi_write(ADDR_FINE_TICK, 32'd16);
      axi_write(ADDR_FOM_TARGET, 32'd200);
      set_all_timers(255, 1'b1);
      set_timer(T_SPEED, 2, 1'b0);
      configure_port(p, 36, 2, link, 2);

      // Polling and Configuration
      set_port_state(p, POLL_ACTIVE);
      window_step(p, make_ts(0, KIND_TS1, 8'd8, PAD, PAD), POLL_CONFIG);
      window_step(p, make_ts(0, KIND_TS2, 8'd8, PAD, PAD), CFG_LINKWIDTH);
      window_step(p, make_ts(0, KIND_TS1, 8'd2, link, PAD), CFG_LANENUM);
      window_step(p, make_ts(0, KIND_TS1, 8'd2, link, 8'd0), CFG_COMPLETE);
      window_step(p, make_ts(0, KIND_TS2, 8'd8, link, 8'd0), L0);

      // counters one short of saturation
      value = model.lane_ctx[37][95:64];
      value[25:18] = 8'hFE;
      axi_write(lane_word(37, 2), value);
      value = model.lane_ctx[37][159:128];
      value[19:12] = 8'hFE;
      axi_write(lane_word(37, 4), value);
      value = model.port_ctx[p][31:0];
      value[31:30] = 2'b11;
      axi_write(port_word(p, 0), value, 4'b1000);
      value = model.port_ctx[p][63:32];
      value[5:0] = 6'h3F;
      axi_write(port_word(p, 1), value, 4'b0001);
      for (int n = 0; n < 2; n++) begin
        send(make_eieos(37, 8'd1));
        send(make_ts(37, KIND_TS2, 8'd8, 8'h77, 8'd1));
      end
      drain();
      check_lane_context(37);

      // a lane written short of run8 holds the consensus back
      send(make_ts(36, KIND_TS1, 8'd1, link, 8'd0));
      wait_status(p, REC_RCVRLOCK, 3000);
      enter_lanes(p, 0, 2);
      for (int k = 0; k < 3; k++)
        write_last_record(for_lane(make_ts(0, KIND_TS1, k == 1 ? 8'd1 : 8'd8, link, 8'd0), p, k));
      send(for_lane(make_ts(0, KIND_TS1, 8'd8, link, 8'd0), p, 3));
      wait_rx_idle();
      wait_core(100);
      if (status_seen[p][4:0] != REC_RCVRLOCK)
        fail("a lane context written with a repeat of 1 still let the port reach consensus");
      write_last_record(for_lane(make_ts(0, KIND_TS1, 8'd8, link, 8'd0), p, 1));
      send(for_lane(make_ts(0, KIND_TS1, 8'd16, link, 8'd0), p, 3));
      wait_status(p, REC_RCVRCFG, 3000);

      // speed change and equalization with the rates and EC values written
      port_control(p, 6'b000100);
      window_step(p, make_ts(0, KIND_TS2, 8'd8, link, 8'd0, 8'h8E), REC_SPEED);
      wait_status(p, REC_EQ1, 3000);
      window_step(p, make_ts(0, KIND_TS1, 8'd2, link, 8'd0, 8'h0E, 8'h01, 8'd40, 8'd10), REC_EQ2);
      enter_lanes(p, 0, 2);
      for (int lane = 36; lane <= 37; lane++)
        axi_write(lane_word(lane, 3), model.lane_ctx[lane][127:96] | 32'h8000_0000);
      send(make_ts(39, KIND_TS1, 8'd1, link, 8'd3, 8'h0E, 8'h1A, 8'd4, 8'd31, 8'd5, 8'hFF));
      wait_rx_idle();
      wait_core(100);
      if (status_seen[p][4:0] != REC_EQ2)
        fail("REC_EQ2 ended with one lane not done");
      axi_write(lane_word(38, 3), model.lane_ctx[38][127:96] | 32'h8000_0000);
      send(make_eieos(36, 8'd2));
      wait_status(p, REC_EQ3, 3000);
      window_step(p, make_ts(0, KIND_TS1, 8'd2, link, 8'd0, 8'h0E, 8'h03), REC_RCVRLOCK);
      window_step(p, make_ts(0, KIND_TS1, 8'd8, link, 8'd0, 8'h0E), REC_RCVRCFG);
      window_step(p, make_ts(0, KIND_TS2, 8'd8, link, 8'd0, 8'h0E), L0);
      drain();
      check_port_context(p);
      for (int lane = 36; lane < 40; lane++)
        check_lane_context(lane);
      check_read(eq_word(39, 0, 0));
      check_read(eq_word(39, 0, 1));
      port_control(p, 6'b100000);

      // every port finishes Configuration on a lane written through the window
      for (int q = 0; q < PORTS; q++) begin
        configure_port(q, 2 * q, 1, 8'h40 + 8'(q), 0);
        set_port_state(q, CFG_COMPLETE);
        window_step(q, make_ts(0, KIND_TS2, 8'd8, 8'h40 + 8'(q), 8'd0), L0);
      end

      // In CFG_COMPLETE the TS2 SENT report arrives on the first lane, the one written through the
      // window, and recomputes its summary as a record. The summary that the window write left is
      // therefore judged in CFG_LANENUM, where the record of the other lane decides the consensus.
      for (int q = 0; q < PORTS; q++) begin
        set_port_state(q, CFG_LANENUM);
        window_step(q, make_ts(0, KIND_TS1, 8'd2, 8'h40 + 8'(q), 8'd0), CFG_COMPLETE);
      end
      drain();
    endtask

    // every rule of the malformed list, on one lane
    function automatic void send_malformed(int lane);
      bit [143:0] ts1;
      bit [143:0] ts2;
      bit [143:0] eieos;
      bit [143:0] variant;
      int lane_numbers[$] = '{16, 17, 8'h80, 8'hF6, 8'hF8, 8'hFF};
      ts1 = make_ts(lane, KIND_TS1, 8'd1, PAD, PAD);
      ts2 = make_ts(lane, KIND_TS2, 8'd1, PAD, PAD);
      eieos = make_eieos(lane, 8'd1);

      variant = ts1; variant[137:136] = 2'd3; send(variant);
      variant = eieos; variant[137:136] = 2'd3; send(variant);
      variant = make_report(lane, 8'h03); send(variant);
      variant = make_report(lane, 8'h00); send(variant);
      variant = make_report(lane, REPORT_EIDLE); variant[135:128] = 8'd0; send(variant);
      variant = ts1; variant[135:128] = 8'd0; send(variant);
      variant = ts2; variant[135:128] = 8'd0; send(variant);
      variant = eieos; variant[135:128] = 8'd0; send(variant);
      variant = ts1; variant[7:0] = 8'h2D; send(variant);
      variant = ts2; variant[7:0] = 8'h1E; send(variant);
      variant = ts1; variant[7:0] = 8'h00; send(variant);
      for (int k = 10; k <= 13; k++) begin
        variant = ts1; variant[8*k +: 8] = 8'h45; send(variant);
        variant = ts2; variant[8*k +: 8] = 8'h4A; send(variant);
      end
      variant = ts1; variant[39:32] = 8'hFC; send(variant);
      variant = ts2; variant[39:32] = 8'h00; send(variant);
      variant = ts1; variant[39:32] = 8'h3D; send(variant);
      foreach (lane_numbers[i]) begin
        variant = ts1;
        variant[23:16] = 8'(lane_numbers[i]);
        send(variant);
      end
      for (int preset = 11; preset <= 15; preset += 2) begin
        variant = ts2;
        variant[54:51] = 4'(preset);
        send(variant);
      end
      variant = ts1; variant[54:51] = 4'd12; send(variant);
      for (int k = 0; k < 16; k++) begin
        variant = eieos;
        variant[8*k + (k % 8)] = ~variant[8*k + (k % 8)];
        send(variant);
      end
    endfunction

    task automatic test_malformed();
      int owned[$] = '{0, 3, 8, 9, 20, 22};
      int unowned[$] = '{12, 16, 17, 40, 56, 60, 63};
      int checked[$] = '{0, 1, 2, 3, 8, 9, 12, 16, 17, 20, 21, 22, 23, 40, 56, 60, 63};
      int started[$] = '{0, 1, 5, 6};
      bit [143:0] variant;

      set_all_timers(255, 1'b1);
      configure_port(0, 0, 2, 8'h11, 4);
      configure_port(1, 8, 1, 8'h12, 4);
      configure_port(2, 12, 0, 8'h13, 4, 1'b0);
      configure_port(3, 16, 5, 8'h14, 4);
      configure_port(4, 56, 4, 8'h15, 4);
      configure_port(5, 20, 1, 8'h16, 4);
      configure_port(6, 20, 2, 8'h17, 4);
      foreach (started[i])
        port_control(started[i], 6'b000001);

      // malformed records on owned lanes
      foreach (owned[i])
        send_malformed(owned[i]);
      drain();
      check_counters();
      foreach (checked[i])
        check_lane_context(checked[i]);

      // unowned lanes
      foreach (unowned[i]) begin
        send_malformed(unowned[i]);
        send(make_ts(unowned[i], KIND_TS1, 8'd1, PAD, PAD));
        send(make_ts(unowned[i], KIND_TS2, 8'd8, 8'h13, 8'd0));
        send(make_eieos(unowned[i], 8'd2));
      end
      drain();
      check_counters();

      // well-formed limits
      send(make_ts(8, KIND_TS1, 8'd1, PAD, 8'd15));
      variant = make_ts(9, KIND_TS2, 8'd1, PAD, PAD); variant[54:51] = 4'd11; send(variant);
      variant = make_ts(9, KIND_TS2, 8'd2, PAD, PAD); variant[54:51] = 4'd10; send(variant);
      send(make_ts(0, KIND_TS2, 8'd255, PAD, PAD, 8'h02));
      variant = make_ts(1, KIND_TS1, 8'd1, PAD, 8'h10); send(variant);
      send(make_ts(21, KIND_TS1, 8'd3, PAD, PAD));
      send(make_eieos(22, 8'd255));
      variant = make_eieos(20, 8'd1); variant[8] = 1'b1; send(variant);
      send(make_ts(23, KIND_TS2, 8'd1, PAD, PAD, 8'h3E));
      drain();
      check_counters();
      foreach (checked[i])
        check_lane_context(checked[i]);

      // a disabled port owns no lane
      configure_port(1, 8, 1, 8'h12, 4, 1'b0);
      send(make_ts(8, KIND_TS1, 8'd2, PAD, PAD));
      send(make_eieos(9, 8'd8));
      drain();
      configure_port(1, 8, 1, 8'h12, 4);
      send(make_eieos(8, 8'd16));
      drain();
      check_lane_context(8);
      check_lane_context(9);
      check_counters();
      for (int p = 0; p <= 6; p++)
        check_port_context(p);
    endtask

    // counter clears
    bit [15:0] counter_address[4] = '{ADDR_REC_COUNT, ADDR_MALFORMED, ADDR_UNOWNED, ADDR_TIMEOUTS};
    int        timeout_ports[$] = '{8, 9, 10, 11};
    bit        counter_traffic_on = 1'b0;
    bit        timeouts_on = 1'b0;
    int        counter_lane = 0;
    longint    counter_record_count = 0;
    bit [31:0] last_clear_read;

    // owned lanes 0 to 31 count in REC_COUNT, lanes 32 to 47 in UNOWNED_COUNT, a zero repeat in MALFORMED_COUNT
    function automatic bit [143:0] counter_record(int kind, int lane);
      bit [143:0] data;
      case (kind)
        COUNT_RECORDS:   return lane_only_record(lane % 32);
        COUNT_UNOWNED:   return make_eieos(32 + lane % 16, 8'(1 + $urandom % 200));
        default: begin
          data = make_ts(lane % 48, KIND_TS1, 8'd1, PAD, PAD);
          data[135:128] = 8'd0;
          return data;
        end
      endcase
    endfunction

    task automatic counter_traffic();
      while (counter_traffic_on) begin
        while (rx_pending.size() < 64) begin
          int kind;
          counter_record_count++;
          kind = counter_record_count % 5 == 0 ? COUNT_MALFORMED : counter_record_count % 3 == 0 ? COUNT_UNOWNED : COUNT_RECORDS;
          send(counter_record(kind, counter_lane++));
        end
        @(posedge clk_pcs);
      end
    endtask

    // one timeout per restart, because T_POLL is too long to fire
    int restart_changes[PORTS];

    task automatic restart_timeout(input int p);
      restart_changes[p] = status_changes[p];
      port_control(p, 6'b100001);
    endtask

    // restarted from POLL_ACTIVE, the port shows DETECT and then POLL_ACTIVE again
    task automatic wait_timeout(input int p);
      int waited;
      waited = 0;
      while (status_changes[p] < restart_changes[p] + 2 || status_seen[p][4:0] != POLL_ACTIVE) begin
        @(posedge clk_core);
        if (++waited > 2000) begin
          fail($sformatf("port %0d restarted in DETECT shows no timeout", p));
          return;
        end
      end
    endtask

    task automatic timeout_traffic();
      while (timeouts_on) begin
        foreach (timeout_ports[i])
          restart_timeout(timeout_ports[i]);
        foreach (timeout_ports[i])
          wait_timeout(timeout_ports[i]);
      end
    endtask

    task automatic counter_setup();
      axi_write(ADDR_FINE_TICK, 32'd16);
      axi_write(ADDR_NFTS, 32'h0000_00A7);
      axi_write(ADDR_EQ_FS_LF, 32'h0000_1525);
      axi_write(ADDR_FOM_TARGET, 32'h0000_00C8);
      set_all_timers(255, 1'b1);
      set_timer(T_DETECT, 2, 1'b0);
      for (int p = 0; p < 4; p++)
        configure_port(p, 8 * p, 3, 8'h20 + 8'(p), 2);
      foreach (timeout_ports[i])
        configure_port(timeout_ports[i], 48 + 4 * i, 2, 8'h30 + 8'(i), 2);
    endtask

    // some events of every counter, then quiet
    task automatic counter_events();
      for (int n = 0; n < 9; n++)
        send(counter_record(n % 3, $urandom_range(0, 47)));
      restart_timeout(timeout_ports[0]);
      wait_timeout(timeout_ports[0]);
      drain();
    endtask

    // A clear, and a read presented in the first cycle after its write response. The read is
    // judged against the model with allowance more events, for a read taken under traffic.
    task automatic clear_then_read(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                                   input bit [15:0] read_address, input longint allowance);
      bit aw_fire;
      bit w_fire;
      bit b_fire;
      bit ar_fire;
      bit r_fire;
      bit any_resp;
      bit [1:0] bresp;
      bit [1:0] rresp;
      bit [31:0] value;
      int cycles;
      read_expectation expectation;

      axi_lock();
      @(posedge clk_cfg);
      #0.1;
      m_axi_awaddr = address;
      m_axi_awvalid = 1'b1;
      m_axi_wdata = data;
      m_axi_wstrb = strobe;
      m_axi_wvalid = 1'b1;
      cycles = 0;
      while (m_axi_awvalid || m_axi_wvalid) begin
        #0.4;
        aw_fire = m_axi_awvalid && s_axi_awready;
        w_fire = m_axi_wvalid && s_axi_wready;
        @(posedge clk_cfg);
        #0.1;
        if (aw_fire)
          m_axi_awvalid = 1'b0;
        if (w_fire)
          m_axi_wvalid = 1'b0;
        if (++cycles > 4000) begin
          fail($sformatf("clear of %04h not accepted", address));
          m_axi_awvalid = 1'b0;
          m_axi_wvalid = 1'b0;
          axi_busy = 1'b0;
          return;
        end
      end
      axi_writes_open++;
      void'(model.write(address, data, strobe, core_cycle, axi_tag--, any_resp));
      if (model.counter_index(address) >= 0)
        open_clear_window(model.counter_index(address));

      // response
      m_axi_bready = 1'b1;
      cycles = 0;
      do begin
        #0.4;
        b_fire = s_axi_bvalid;
        bresp = s_axi_bresp;
        @(posedge clk_cfg);
        #0.1;
        if (++cycles > 8000) begin
          fail($sformatf("clear of %04h got no response", address));
          axi_busy = 1'b0;
          return;
        end
      end while (!b_fire);
      m_axi_bready = 1'b0;
      axi_writes_open--;
      axi_completed++;
      if (bresp != RESP_OKAY)
        fail($sformatf("clear of %04h answered %0d", address, bresp));

      // read in the next cycle
      m_axi_araddr = read_address;
      m_axi_arvalid = 1'b1;
      cycles = 0;
      do begin
        #0.4;
        ar_fire = s_axi_arready;
        @(posedge clk_cfg);
        #0.1;
        if (++cycles > 4000) begin
          fail($sformatf("read of %04h after a clear not accepted", read_address));
          m_axi_arvalid = 1'b0;
          axi_busy = 1'b0;
          return;
        end
      end while (!ar_fire);
      m_axi_arvalid = 1'b0;
      axi_reads_open++;
      m_axi_rready = 1'b1;
      cycles = 0;
      do begin
        #0.4;
        r_fire = s_axi_rvalid;
        value = s_axi_rdata;
        rresp = s_axi_rresp;
        @(posedge clk_cfg);
        #0.1;
        if (++cycles > 8000) begin
          fail($sformatf("read of %04h after a clear got no data", read_address));
          axi_busy = 1'b0;
          return;
        end
      end while (!r_fire);
      m_axi_rready = 1'b0;
      axi_reads_open--;
      axi_completed++;
      axi_busy = 1'b0;

      expectation = model.read(read_address);
      if (allowance > 0) begin
        expectation.low = expectation.ranged ? expectation.low : longint'(expectation.data);
        expectation.high = (expectation.ranged ? expectation.high : longint'(expectation.data)) + allowance;
        expectation.ranged = 1'b1;
      end
      if (rresp != RESP_OKAY)
        fail($sformatf("read of %04h after a clear answered %0d", read_address, rresp));
      else if (expectation.ranged && (longint'(value) < expectation.low || longint'(value) > expectation.high))
        fail($sformatf("read of %04h in the first cycle after a clear of %04h returned %0d, expected %0d to %0d",
                       read_address, address, value, expectation.low, expectation.high));
      else if (!expectation.ranged && value != expectation.data)
        fail($sformatf("read of %04h in the first cycle after a clear of %04h returned %0d, expected %0d",
                       read_address, address, value, expectation.data));
      last_clear_read = value;
    endtask

    function automatic bit [3:0] any_strobe(int n);
      return n % 4 == 0 ? 4'h0 : 4'($urandom);
    endfunction

    task automatic check_all_counters();
      foreach (counter_address[c])
        check_read(counter_address[c]);
      check_read(ADDR_DROP_COUNT);
    endtask

    // One event placed at stepped distances from a clear, several times over, so that some trial
    // lands in its core cycle. A timeout falls on a slot boundary, so the fine tick is made odd to
    // move the boundaries across both phases of clk_cfg.
    task automatic clear_meets_event(input int c);
      int seen[2];
      int outcome[$];
      int trials;
      bit [31:0] value;
      seen = '{0, 0};
      trials = c == COUNT_TIMEOUTS ? 40 : 32;
      if (c == COUNT_TIMEOUTS)
        axi_write(ADDR_FINE_TICK, 32'd17);
      for (int trial = 0; trial < trials; trial++) begin
        int shift;
        shift = trial % 16 - 4;
        if (c == COUNT_TIMEOUTS) begin
          restart_timeout(timeout_ports[1]);
          wait_core(14 + trial % 20);
          clear_then_read(counter_address[c], $urandom, any_strobe(trial), counter_address[c], 0);
          wait_timeout(timeout_ports[1]);
        end else if (shift < 0) begin
          fork
            clear_then_read(counter_address[c], $urandom, any_strobe(trial), counter_address[c], 0);
          join_none
          wait_core(-shift);
          send(counter_record(c, $urandom_range(0, 47)));
        end else begin
          send(counter_record(c, $urandom_range(0, 47)));
          while (rx_pending.size() > 0)
            @(posedge clk_core);
          wait_core(shift);
          clear_then_read(counter_address[c], $urandom, any_strobe(trial), counter_address[c], 0);
        end
        while (axi_busy)
          @(posedge clk_cfg);
        wait_core(60);
        axi_read(counter_address[c], value);
        if (value > 1)
          fail($sformatf("a clear meeting one event of %04h left %0d", counter_address[c], value));
        else
          seen[value]++;
        outcome.push_back(int'(value));
      end
      if (c == COUNT_TIMEOUTS)
        axi_write(ADDR_FINE_TICK, 32'd16);
      note($sformatf("counts of %04h after a clear and one event, by trial: %p", counter_address[c], outcome));
      if (seen[0] == 0 || seen[1] == 0)
        fail($sformatf("the clears of %04h did not straddle the event", counter_address[c]));
    endtask

    task automatic run_test(input string name);
      case (name)
        "workload":     test_workload();
        "latency":      test_latency();
        "training":     test_training();
        "malformed":    test_malformed();
        "resets":       test_resets();
        "collisions":   test_collisions();
        "storm":        test_storm();
        "backpressure": test_backpressure();
        "registers":    test_registers();
        "random":       test_random();
        "timers":       test_timers();
        "handshake":    test_handshake();
        "counters":     test_counters();
        default:        fail($sformatf("unknown test %s", name));
      endcase
    endtask

    task automatic test_counters();
      bit [1:0] resp;
      bit aborted;
      bit [31:0] value;

      // the run may follow another test, so it starts from a core reset
      tx_mode = TX_FREE;
      core_reset_assert();
      wait_core(20);
      core_reset_release();
      wait_rx_idle(4000);
      counter_setup();

      // each counter cleared in mid-traffic, several times, and read at once
      counter_traffic_on = 1'b1;
      timeouts_on = 1'b1;
      fork
        counter_traffic();
        timeout_traffic();
      join_none
      wait_core(1500);
      for (int round = 0; round < 3; round++)
        foreach (counter_address[c]) begin
          wait_core($urandom_range(100, 400));
          clear_then_read(counter_address[c], $urandom, any_strobe(round + c), counter_address[c],
                          c == COUNT_TIMEOUTS ? timeout_ports.size() : 24);
        end
      wait_core(600);
      counter_traffic_on = 1'b0;
      timeouts_on = 1'b0;
      while (axi_busy)
        @(posedge clk_cfg);
      drain();
      check_all_counters();

      // quiet clears with no strobe or any strobe, each leaving the other counters alone
      for (int n = 0; n < 8; n++) begin
        counter_events();
        clear_then_read(counter_address[n % 4], $urandom, any_strobe(n), counter_address[n % 4], 0);
        check_all_counters();
      end

      // a write to DROP_COUNT changes nothing
      counter_events();
      axi_write(ADDR_DROP_COUNT, $urandom, 4'($urandom));
      check_all_counters();

      // A clear and an event in one core cycle. The evaluator issues on alternate core cycles
      // from the end of the sweep, so the sweeps run after a core reset released on each phase.
      for (int phase = 0; phase < 2; phase++) begin
        drain();
        core_reset_assert();
        wait_core(20);
        while ((core_cycle + 1) % 2 != phase)
          @(posedge clk_core);
        core_reset_release();
        wait_rx_idle(4000);
        counter_setup();
        for (int c = 0; c < 4; c++)
          clear_meets_event(c);
      end

      // The block cannot be driven to FFFFFFFFh in a simulation, and the bench does not reach
      // inside it, so a clear from saturation is not exercised.
      note("a clear of a saturated counter is not exercised");

      // a clear cut off by rst_cfg_n is applied whole or not at all
      for (int delay = 0; delay < 4; delay++) begin
        int c;
        longint kept;
        longint cleared;
        c = delay;
        counter_events();
        axi_read(counter_address[c], value);
        kept = value;
        cleared = model.events_of(c) - kept;
        fork
          axi_write_full(counter_address[c], $urandom, 4'($urandom), 0, resp, aborted);
        join_none
        wait (axi_writes_open == 1);
        repeat (delay)
          @(posedge clk_cfg);
        cfg_reset_assert();
        repeat (3)
          @(posedge clk_cfg);
        cfg_reset_release();
        while (axi_busy)
          @(posedge clk_cfg);
        axi_read_full(counter_address[c], value, resp, aborted, 1'b0);
        if (value == kept) begin
          clear_generation[c]++;
          model.set_count(c, kept);
          model.cleared[c] = cleared;
          model.count_late[c] = 0;
          model.count_early[c] = 0;
          model.count_settling[c] = 1'b0;
        end else if (value != 0)
          fail($sformatf("clear of %04h cut off by rst_cfg_n left %0d, neither %0d nor 0", counter_address[c], value, kept));
        check_all_counters();
      end

      // a clear in the first cycle after rst_cfg_n ends
      foreach (counter_address[c]) begin
        counter_events();
        cfg_reset_assert();
        repeat (4)
          @(posedge clk_cfg);
        cfg_reset_release();
        clear_then_read(counter_address[c], $urandom, any_strobe(c), counter_address[c], 0);
        check_all_counters();
      end

      // a clear in the first cycle after rst_pcs_n ends
      foreach (counter_address[c]) begin
        counter_events();
        pcs_reset_assert();
        repeat (8)
          @(posedge clk_pcs);
        pcs_reset_release();
        repeat (2)
          @(posedge clk_pcs);
        clear_then_read(counter_address[c], $urandom, any_strobe(c + 1), counter_address[c], 0);
        check_all_counters();
        counter_events();
        check_all_counters();
      end
      check_register_file();

      // a clear in the first cycle after the sweep that follows rst_core_n, with records dropped
      foreach (counter_address[c]) begin
        counter_events();
        core_reset_assert();
        wait_core(12);
        for (int n = 0; n < 6; n++)
          send(make_eieos(40 + n, 8'd1));
        fork
          clear_then_read(counter_address[c], $urandom, any_strobe(c + 2), counter_address[c], 0);
        join_none
        wait_core(30);
        core_reset_release();
        while (axi_busy)
          @(posedge clk_cfg);
        wait_rx_idle(4000);
        check_all_counters();
        axi_write(ADDR_DROP_COUNT, $urandom);
        check_read(ADDR_DROP_COUNT);
        counter_setup();
        counter_events();
        check_all_counters();
      end

      // other registers after the clears
      foreach (counter_address[c])
        clear_then_read(counter_address[c], $urandom, any_strobe(c), ADDR_DROP_COUNT, 0);
      check_register_file();
      for (int p = 0; p < 12; p++)
        check_read(ADDR_PORT_CFG + 16'(4 * p));
      foreach (timeout_ports[i])
        check_port_context(timeout_ports[i]);
    endtask

    task automatic wait_status_value(input int p, input bit [7:0] value, input int limit = 30000);
      int waited;
      waited = 0;
      while (status_seen[p] != value) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("port %0d stays in %s rate %0d, expected %s rate %0d", p, state_name(status_seen[p][4:0]),
                         status_seen[p][7:5], state_name(value[4:0]), value[7:5]));
          return;
        end
      end
    endtask

    // wait for a port to leave its state and come back to it
    task automatic wait_round_trip(input int p, input int changes_before, input bit [7:0] value, input int limit = 30000);
      int waited;
      waited = 0;
      while (status_changes[p] < changes_before + 2 || status_seen[p] != value) begin
        @(posedge clk_core);
        waited++;
        if (waited > limit) begin
          fail($sformatf("port %0d did not retrain back to %s", p, state_name(value[4:0])));
          return;
        end
      end
    endtask

    task automatic test_training();
      int ports[$]        = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9};
      int firsts[$]       = '{0, 16, 24, 28, 30, 31, 32, 40, 44, 48};
      int widths[$]       = '{4, 3, 2, 1, 0, 0, 3, 2, 1, 4};
      int max_rates[$]    = '{4, 2, 3, 1, 4, 0, 3, 2, 4, 2};
      bit [7:0] rates[$]  = '{8'h0E, 8'h3E, 8'h3E, 8'h06, 8'h1E, 8'h3E, 8'h0E, 8'h3E, 8'h3E, 8'h0E};
      int speed_ports[$]  = '{0, 1, 2, 3, 4, 6, 8, 9};
      int speed_rates[$]  = '{2, 2, 3, 1, 3, 2, 4, 2};
      int eq_lanes[$]     = '{0, 1, 2, 3, 16, 17, 24, 25, 26, 27, 44, 45, 48, 49, 50, 51};
      int l1_ports[$]     = '{0, 3, 4, 7};
      int earlier_changes[PORTS];

      axi_write(ADDR_FINE_TICK, 32'd16);
      axi_write(ADDR_NFTS, 32'h0000_001C);
      axi_write(ADDR_EQ_FS_LF, 32'h0000_0B2A);
      axi_write(ADDR_FOM_TARGET, partner_target);
      set_all_timers(255, 1'b1);
      set_timer(T_DETECT, 4, 1'b0);
      set_timer(T_SPEED, 6, 1'b0);
      set_timer(T_L1, 5, 1'b0);
      foreach (ports[i]) begin
        configure_port(ports[i], firsts[i], widths[i], 8'h20 + 8'(ports[i]), max_rates[i]);
        partner_rates[ports[i]] = rates[i];
        partner_speed[ports[i]] = 1'b1;
        partner_burst[ports[i]] = ports[i] == 2 || ports[i] == 9;
      end

      // Polling and Configuration
      start_ports(ports);
      wait_ports(ports, L0);
      foreach (ports[i])
        check_port_context(ports[i]);

      // speed change and equalization
      foreach (speed_ports[i])
        port_control(speed_ports[i], 6'b000100);
      foreach (speed_ports[i])
        wait_status_value(speed_ports[i], {3'(speed_rates[i]), L0});
      partner_rates[0] = 8'h1E;
      port_control(0, 6'b000100);
      wait_status_value(0, {3'd3, L0});

      // speed request with no higher common rate
      earlier_changes[1] = status_changes[1];
      earlier_changes[5] = status_changes[5];
      port_control(1, 6'b000100);
      port_control(5, 6'b000100);
      wait_round_trip(1, earlier_changes[1], {3'd2, L0});
      wait_round_trip(5, earlier_changes[5], {3'd0, L0});
      drain();
      foreach (ports[i])
        check_port_context(ports[i]);
      foreach (eq_lanes[i]) begin
        for (int a = 0; a < 4; a++)
          for (int k = 0; k < 2; k++)
            check_read(eq_word(eq_lanes[i], a, k));
        check_lane_context(eq_lanes[i]);
      end

      // L1 entry, then exit by L1_EXIT, TS1 and EIEOS but not TS2
      foreach (l1_ports[i])
        port_control(l1_ports[i], 6'b001000);
      foreach (l1_ports[i])
        wait_status(l1_ports[i], L1);
      port_control(0, 6'b010000);
      send(make_ts(28, KIND_TS1, 8'd1, 8'h23, 8'd0, partner_rates[3]));
      send(make_eieos(30, 8'd1));
      send(make_ts(40, KIND_TS2, 8'd1, 8'h27, 8'd0, partner_rates[7]));
      wait_core(300);
      if (status_seen[7][4:0] != L1)
        fail("a TS2 record woke port 7 from L1");
      port_control(7, 6'b010000);
      wait_status_value(0, {3'd3, L0});
      wait_status_value(3, {3'd1, L0});
      wait_status_value(4, {3'd3, L0});
      wait_status_value(7, {3'd0, L0});

      // recovery by partner TS1, RETRAIN and foreign link number
      earlier_changes[6] = status_changes[6];
      earlier_changes[8] = status_changes[8];
      earlier_changes[9] = status_changes[9];
      send(make_ts(33, KIND_TS1, 8'd1, 8'h26, 8'd1, partner_rates[6]));
      port_control(8, 6'b000010);
      send(make_ts(50, KIND_TS2, 8'd16, 8'h77, 8'd2, partner_rates[9]));
      send(make_ts(52, KIND_TS1, 8'd1, 8'h77, 8'd4, partner_rates[9]));
      wait_round_trip(6, earlier_changes[6], {3'd2, L0});
      wait_round_trip(8, earlier_changes[8], {3'd4, L0});
      wait_round_trip(9, earlier_changes[9], {3'd2, L0});
      drain();
      check_lane_context(50);
      check_lane_context(52);

      foreach (ports[i])
        port_control(ports[i], 6'b100000);
      drain();
      foreach (ports[i])
        check_port_context(ports[i]);
      check_counters();
    endtask

    // Polling to L0 and a recovery, with every record back to back
    task automatic burst_training(input int p);
      bit [7:0] link;
      link = model.link_number(p);
      send_port(p, KIND_TS1, PAD, 1'b0, 8'h02, 8'h00, 8'h00, 8'h00, '{1, 2, 8});
      send_port(p, KIND_TS2, PAD, 1'b0, 8'h02, 8'h00, 8'h00, 8'h00, '{1, 2, 8});
      send_port(p, KIND_TS1, link, 1'b0, 8'h02, 8'h00, 8'h00, 8'h00, '{1, 2});
      send_port(p, KIND_TS1, link, 1'b1, 8'h02, 8'h00, 8'h00, 8'h00, '{1, 2});
      send_port(p, KIND_TS2, link, 1'b1, 8'h02, 8'h00, 8'h00, 8'h00, '{1, 2, 8});
      send_port(p, KIND_TS1, link, 1'b1, 8'h02, 8'h00, 8'h00, 8'h00, '{1, 2, 8});
      send_port(p, KIND_TS2, link, 1'b1, 8'h02, 8'h00, 8'h00, 8'h00, '{1, 2, 8});
    endtask

    task automatic test_collisions();
      int last_lanes[$] = '{3, 11, 0, 15, 7, 8};
      int eq_ports[$] = '{12, 13, 14};
      int outcomes[3] = '{0, 0, 0};
      bit [31:0] value;
      bit [1:0] resp;
      bit aborted;
      longint t1;
      longint period;
      longint record_latency;
      longint target;
      bit [7:0] link;

      axi_write(ADDR_FINE_TICK, 32'd16);
      set_all_timers(255, 1'b1);

      // one lane, and one x16 port, with records in consecutive slots
      configure_port(0, 0, 0, 8'h30, 2);
      configure_port(1, 16, 4, 8'h31, 2);
      set_port_state(0, POLL_ACTIVE);
      set_port_state(1, POLL_ACTIVE);
      burst_training(0);
      burst_training(1);
      drain();
      check_port_context(0);
      check_port_context(1);

      // upper lanes of a x16 port disagree, then lower lanes
      link = 8'h31;
      for (int half = 0; half < 2; half++) begin
        int agree_first;
        int disagree_first;
        agree_first = half == 0 ? 16 : 24;
        disagree_first = half == 0 ? 24 : 16;
        set_port_state(1, POLL_CONFIG);
        send_port(1, KIND_TS1, PAD, 1'b0, 8'h02, 8'h00, 8'h00, 8'h00, '{1});
        for (int k = 0; k < 8; k++)
          send(make_ts(agree_first + k, KIND_TS2, 8'd8, PAD, PAD, 8'h82));
        for (int k = 0; k < 8; k++)
          send(make_ts(disagree_first + k, KIND_TS1, 8'd8, PAD, PAD));
        for (int k = 0; k < 7; k++)
          send(make_ts(disagree_first + k, KIND_TS2, 8'd8, PAD, PAD, 8'h82));
        wait_rx_idle();
        wait_core(60);
        if (status_seen[1][4:0] != POLL_CONFIG)
          fail("x16 port left POLL_CONFIG without every lane agreeing");
        send(make_ts(disagree_first + 7, KIND_TS2, 8'd8, PAD, PAD, 8'h82));
        wait_rx_idle();
        wait_core(60);
        if (status_seen[1][4:0] != POLL_CONFIG)
          fail("x16 port left POLL_CONFIG before its TS2 SENT report");

        // every lane asks for a speed change, which only a consensus in REC_RCVRCFG stores
        check_read(port_word(1, 1));
        report_sent(1);
        wait_status(1, CFG_LINKWIDTH, 2000);
        drain();
      end

      // the last lane to agree at every position of the consensus passes
      foreach (last_lanes[i]) begin
        set_port_state(1, REC_RCVRLOCK, 3'd2);
        send_port(1, KIND_TS1, link, 1'b1, 8'h0E, 8'h00, 8'h00, 8'h00, '{1});
        for (int k = 0; k < 16; k++)
          if (k != last_lanes[i])
            send(make_ts(16 + k, KIND_TS1, 8'd8, link, 8'(k), 8'h0E));
        send(make_ts(16 + last_lanes[i], KIND_TS1, 8'd8, link, 8'(last_lanes[i]), 8'h0E));
        wait_status(1, REC_RCVRCFG, 2000);
        drain();
      end

      // a record that re-arms the timer just before the old timeout falls due
      configure_port(2, 2, 0, 8'h32, 2);
      set_timer(T_DETECT, 3, 1'b0);
      set_timer(T_POLL, 6, 1'b0);
      port_control(2, 6'b000001);
      period = 96;
      record_latency = 20;
      for (int iteration = 0; iteration < 44; iteration++) begin
        int offset;
        wait_status(2, DETECT, 4000);
        wait_status(2, POLL_ACTIVE, 4000);
        t1 = status_change_time[2];
        send(make_ts(2, KIND_TS1, 8'd1, PAD, PAD));
        send(make_ts(2, KIND_TS1, 8'd2, PAD, PAD));
        if (iteration == 0) begin
          wait_core(30);
          target = core_cycle;
          send(make_ts(2, KIND_TS1, 8'd8, PAD, PAD));
          wait_status(2, POLL_CONFIG, 400);
          record_latency = status_change_time[2] - target;
          continue;
        end
        if (iteration == 1) begin
          wait_status(2, DETECT, 400);
          period = status_change_time[2] - t1;
          note($sformatf("record to status %0d cycles, timer period %0d cycles", record_latency, period));
          continue;
        end
        offset = iteration - 20;
        target = t1 + period - record_latency - offset;
        if (target <= core_cycle + 1) begin
          fail("race sweep cannot reach its target time");
          continue;
        end
        while (core_cycle < target - 1)
          @(posedge clk_core);
        capture[2] = 1'b1;
        alternative = model.copy();
        alternative.timeout(2, core_cycle);
        send(make_ts(2, KIND_TS1, 8'd8, PAD, PAD));
        while (core_cycle < t1 + period + 80)
          @(posedge clk_core);
        outcomes[resolve_race(2)]++;
      end
      note($sformatf("race sweep: record first %0d times, timeout first %0d times", outcomes[1], outcomes[2]));
      if (outcomes[1] == 0 || outcomes[2] == 0)
        fail("race sweep did not produce both orders");
      set_timer(T_DETECT, 255, 1'b1);
      wait_status(2, DETECT, 4000);
      port_control(2, 6'b100000);

      // window writes to contexts that records in flight will write back
      configure_port(3, 32, 4, 8'h33, 0);
      set_port_state(3, L0);
      for (int n = 0; n < 400; n++)
        send(make_ts(32 + n % 16, KIND_TS2, 8'd16, 8'h33, 8'(n % 16)));
      wait_core(20);
      for (int n = 0; n < 3; n++) begin
        axi_write(port_word(3, 2), $urandom);
        axi_write(port_word(3, 3), $urandom);
        axi_write(port_word(3, 4), $urandom);
        axi_write(port_word(3, 1), $urandom, 4'b1000);
        axi_write(lane_word(32 + n, 5), $urandom);
        axi_write(lane_word(40 + n, 7), $urandom);
        axi_write(lane_word(47 - n, 4), $urandom, 4'b1000);
      end
      drain();
      check_port_context(3);
      for (int n = 0; n < 3; n++) begin
        check_read(lane_word(32 + n, 5));
        check_read(lane_word(40 + n, 7));
        check_read(lane_word(47 - n, 4));
        check_read(lane_word(47 - n, 3));
      end

      // window writes beside records of the same lane in consecutive slots
      configure_port(13, 62, 0, 8'h4D, 0);
      set_port_state(13, L0);
      for (int n = 0; n < 300; n++)
        send(n % 3 == 0 ? make_eieos(62, 8'(n)) : make_ts(62, KIND_TS2, 8'(16 + n % 200), 8'h4D, 8'd0));
      wait_core(20);
      for (int n = 0; n < 2; n++) begin
        axi_read_full(lane_word(62, 3), value, resp, aborted, 1'b0);
        axi_write(lane_word(62, 5), $urandom);
        axi_read_full(port_word(13, 1), value, resp, aborted, 1'b0);
        axi_write(port_word(13, 2), $urandom);
        axi_read_full(lane_word(62, 2), value, resp, aborted, 1'b0);
        axi_write(lane_word(62, 7), $urandom, 4'b0110);
        axi_write(port_word(13, 1), $urandom, 4'b1000);
        axi_write(lane_word(62, 4), $urandom, 4'b1000);
        axi_write(port_word(13, 3), $urandom, 4'b0101);
      end
      drain();
      check_port_context(13);
      for (int k = 0; k < 8; k++)
        check_read(lane_word(62, k));

      // timers armed at every phase of the fine wheel tick
      set_timer(T_DETECT, 255, 1'b1);
      set_timer(T_POLL, 2, 1'b0);
      for (int p = 4; p < 12; p++) begin
        configure_port(p, 44 + p, 0, 8'h40 + 8'(p), 0);
        port_control(p, 6'b000001);
      end
      log_status = 1'b1;
      for (int round = 0; round < 4; round++) begin
        int changes[PORTS];
        status_log.delete();
        changes = status_changes;
        for (int p = 4; p < 12; p++) begin
          repeat ((p * 3 + round * 5) % 9 + 1)
            @(posedge clk_pcs);
          send(make_ts(44 + p, KIND_TS1, 8'd1, PAD, PAD));
        end
        for (int p = 4; p < 12; p++)
          wait_round_trip(p, changes[p], {3'd0, DETECT}, 2000);
        for (int p = 4; p < 12; p++) begin
          longint entered;
          entered = -1;
          foreach (status_log[e])
            if (status_log[e].port == p) begin
              if (status_log[e].value[4:0] == POLL_ACTIVE)
                entered = status_log[e].at;
              else if (status_log[e].value[4:0] == DETECT && entered >= 0
                       && (status_log[e].at - entered < 14 || status_log[e].at - entered > 62))
                fail($sformatf("port %0d timer of 2 slots fired %0d cycles after it was armed", p,
                               status_log[e].at - entered));
            end
        end
      end
      log_status = 1'b0;

      // one-slot timers, of which an arm in the last cycles of a slot may fire a revolution later
      set_timer(T_POLL, 1, 1'b0);
      for (int round = 0; round < 3; round++) begin
        int changes[PORTS];
        changes = status_changes;
        for (int p = 4; p < 12; p++) begin
          repeat ((p * 5 + round * 3) % 11 + 1)
            @(posedge clk_pcs);
          send(make_ts(44 + p, KIND_TS1, 8'd1, PAD, PAD));
        end
        for (int p = 4; p < 12; p++)
          wait_round_trip(p, changes[p], {3'd0, DETECT}, 6000);
      end

      // attempts of one lane in consecutive slots during equalization
      foreach (eq_ports[i]) begin
        int p;
        p = eq_ports[i];
        configure_port(p, p == 12 ? 56 : p == 13 ? 60 : 61, p == 12 ? 2 : 0, 8'h41 + 8'(i), 2);
        partner_mode[p] = PARTNER_TRAIN;
        partner_burst[p] = 1'b1;
        partner_rates[p] = 8'h0E;
        set_port_state(p, REC_EQ1, 3'd2);
      end
      axi_write(ADDR_FOM_TARGET, partner_target);
      foreach (eq_ports[i])
        send_port(eq_ports[i], KIND_TS1, model.link_number(eq_ports[i]), 1'b1, 8'h0E, 8'h01,
                  {2'b00, partner_fs[eq_ports[i]]}, {2'b00, partner_lf[eq_ports[i]]}, '{1, 2});
      foreach (eq_ports[i])
        wait_status_value(eq_ports[i], {3'd2, L0});
      drain();
      for (int lane = 56; lane <= 61; lane++) begin
        for (int a = 0; a < 4; a++)
          for (int k = 0; k < 2; k++)
            check_read(eq_word(lane, a, k));
        check_lane_context(lane);
      end
      foreach (eq_ports[i])
        check_port_context(eq_ports[i]);
      window_arm_race();
      check_counters();
    endtask

    // Port p's window write arms slot S at times around the wheel reaching S, and q's timeout on S
    // marks where the timeouts of S fall in the order. A write two slots or more ahead of q's
    // timeout must see p's timeout applied, one two slots or more behind it must not.
    task automatic window_arm_race();
      int r = 26;
      int writers[$];
      int markers[$];
      int targets[$];
      bit [31:0] value;
      bit [31:0] mask;
      bit [1:0] resp;
      bit aborted;
      int base_slot;
      longint base_cycle;
      longint first_start;
      longint first_delta;

      writers.push_back(2);
      markers.push_back(0);
      targets.push_back(0);
      for (int p = 0; p < PORTS; p++) begin
        writers.push_back(p);
        markers.push_back(p == 0 ? 1 : 0);
        targets.push_back(p % 8 == 3 ? 6 : -18);
      end
      for (int p = 0; p < PORTS; p += 8) begin
        writers.push_back(p + 3);
        markers.push_back(0);
        targets.push_back(-18);
      end

      // a partner would answer the TS1 of an applied timeout and move the port on before it is seen
      for (int p = 0; p < PORTS; p++) begin
        partner_mode[p] = PARTNER_SILENT;
        set_port_state(p, L1);
      end

      // where the fine wheel stands
      configure_port(r, 52, 0, 8'h1A, 0);
      set_timer(T_DETECT, 40, 1'b0);
      set_port_state(r, DISABLED);
      port_control(r, 6'b000001);
      axi_read(port_word(r, 0), value);
      base_slot = (value[20:13] - 40) & 255;
      base_cycle = status_change_time[r];
      port_control(r, 6'b100000);
      set_port_state(r, L1);

      foreach (writers[j]) begin
        int p;
        int q;
        bit [7:0] slot;
        longint start;
        longint written_at;
        longint fired_at;
        longint delta;
        bit applied;
        p = writers[j];
        q = markers[j];

        // p and q on the slot, q armed, both taking the generation from the slot's place ahead of the wheel
        slot = 8'(base_slot + 32 + 40 * j);
        value = '0;
        value[4:0] = L1_ENTRY;
        value[11] = 1'b1;
        value[20:13] = slot;
        axi_write(port_word(q, 0), value);
        axi_read(ADDR_FINE_WHEEL + 16'(4 * slot), mask);
        axi_write(ADDR_FINE_WHEEL + 16'(4 * slot), mask | (32'd1 << p) | (32'd1 << q));

        // the write that arms p, timed from the first round
        if (j == 0)
          start = base_cycle + 16 * 32 - 40;
        else
          start = first_start + 640 * j + targets[j] - first_delta;
        if (core_cycle >= start) begin
          fail($sformatf("window arm race round %0d cannot start in time", j));
          continue;
        end
        while (core_cycle < start)
          @(posedge clk_core);
        status_log.delete();
        log_status = 1'b1;
        axi_write_full(port_word(p, 0), value, 4'hF, 0, resp, aborted);
        wait_status(q, REC_RCVRLOCK, 2000);
        wait_core(80);
        log_status = 1'b0;
        written_at = -1;
        fired_at = -1;
        foreach (status_log[e])
          if (status_log[e].port == p && status_log[e].value[4:0] == L1_ENTRY)
            written_at = status_log[e].at;
          else if (status_log[e].port == q && status_log[e].value[4:0] == REC_RCVRLOCK)
            fired_at = status_log[e].at;
        if (written_at < 0 || fired_at < 0) begin
          fail($sformatf("window arm race round %0d: no status for the write or the timeout", j));
          continue;
        end
        delta = written_at - fired_at;
        if (j == 0) begin
          first_start = start;
          first_delta = delta;
        end
        applied = status_seen[p][4:0] == REC_RCVRLOCK;
        if (verbose)
          note($sformatf("window arm race round %0d: port %0d written %0d cycles from the timeout of port %0d, applied %0b",
                         j, p, delta, q, applied));
        // a timeout is decided up to 8 cycles after it fires, and a write issued in that time may go either way
        if (delta <= -12 && !applied)
          fail($sformatf("timeout of port %0d on slot %0d dropped although the window write that armed it came %0d cycles earlier",
                         p, slot, -delta));
        if (delta >= 4 && applied)
          fail($sformatf("timeout of port %0d on slot %0d applied although the window write that armed it came %0d cycles later",
                         p, slot, delta));
        set_port_state(p, L1);
      end
    endtask

    // fine wheel position, from the last timer read back through the port window
    int     wheel_slot_ref = 0;
    int     wheel_revolution = 0;
    longint wheel_cycle_ref = 0;
    longint arm_lead = 60;

    function automatic bit [7:0] armed_slot(bit [31:0] word0);
      return word0[20:13];
    endfunction

    // fine slots counted from the end of the sweep, which starts both wheels at generation 0
    function automatic longint fine_count_at(longint at);
      return longint'(wheel_revolution) * 256 + wheel_slot_ref + (at - wheel_cycle_ref) / 16;
    endfunction

    function automatic int fine_slot_at(longint at);
      return int'((longint'(wheel_slot_ref) + (at - wheel_cycle_ref) / 16) % 256);
    endfunction

    // first cycle after 'after' at which the fine wheel reaches slot
    function automatic longint fine_slot_time(int slot, longint after);
      longint at;
      at = wheel_cycle_ref + longint'((slot - wheel_slot_ref) & 255) * 16;
      while (at < after)
        at += 4096;
      return at;
    endfunction

    // DISABLE and START in one write, then the armed slot read back
    task automatic arm_detect(input int p, input int slots, input bit coarse, output bit [7:0] slot);
      bit [31:0] value;
      port_control(p, 6'b100001);
      axi_read(port_word(p, 0), value);
      slot = armed_slot(value);
      if (value[4:0] != DETECT || !value[11] || value[12] != coarse)
        fail($sformatf("port %0d context %08h after START, expected DETECT with wheel %0d armed", p, value, coarse));
      if (!coarse) begin
        longint estimate;
        int current;
        current = (int'(slot) - slots) & 255;
        estimate = fine_count_at(status_change_time[p] - 12) - current;
        wheel_revolution = int'((estimate + 128) / 256);
        wheel_slot_ref = current;
        wheel_cycle_ref = status_change_time[p] - 12;
      end
      if (verbose)
        note($sformatf("port %0d armed on wheel %0d slot %0d, %0d slots, entered DETECT at %0d",
                       p, coarse, slot, slots, status_change_time[p]));
    endtask

    // The arm lands a slot or two either side of the aim, because PORT_CTRL waits for one slot in 16.
    // Each miss corrects the aim, and the port is disabled again before the next try.
    task automatic arm_fine_on(input int p, input bit [7:0] target, input int fewest, output bit [7:0] slot,
                               output int slots);
      int tries;
      int correction;
      longint called;
      correction = 0;
      tries = 0;
      slot = target + 8'd1;
      while (slot != target && tries < 24) begin
        if (tries > 0)
          port_control(p, 6'b100000);
        called = core_cycle;
        slots = (int'(target) - fine_slot_at(called + arm_lead - 12) - correction) & 255;
        if (slots < fewest)
          return;
        set_timer(T_DETECT, slots, 1'b0);
        arm_detect(p, slots, 1'b0, slot);
        arm_lead = status_change_time[p] - called;
        correction += (int'(slot) - int'(target) + 384) % 256 - 128;
        tries++;
      end
      if (verbose)
        note($sformatf("port %0d armed on fine slot %0d after %0d tries", p, slot, tries));
    endtask

    task automatic plant(input bit coarse, input int slot, input int p);
      bit [31:0] mask;
      bit [15:0] address;
      address = (coarse ? ADDR_COARSE_WHEEL : ADDR_FINE_WHEEL) + 16'(4 * slot);
      axi_read(address, mask);
      axi_write(address, mask | (32'd1 << p));
    endtask

    task automatic expect_state(input int p, input bit [4:0] state, input string when);
      if (status_seen[p][4:0] != state)
        fail($sformatf("port %0d in %s %s, expected %s", p, state_name(status_seen[p][4:0]), when, state_name(state)));
    endtask

    // A stale fine timeout fires while the port's records fill every slot, and the same slot is
    // armed again one revolution later. The stale timeout must be gone by then, so the new timer
    // runs its full delay.
    task automatic held_fine_timeout(input int p);
      bit [7:0] target;
      bit [7:0] slot;
      int slots;
      longint armed_at;
      longint fired_at;

      set_timer(T_DETECT, 40, 1'b0);
      arm_detect(p, 40, 1'b0, target);
      port_control(p, 6'b100000);
      fired_at = fine_slot_time(target, core_cycle);
      while (core_cycle < fired_at + 3 * 16)
        @(posedge clk_core);

      arm_fine_on(p, target, 64, slot, slots);
      if (slot != target) begin
        fail($sformatf("port %0d could not be armed on fine slot %0d again", p, target));
        return;
      end
      armed_at = status_change_time[p];
      note($sformatf("port %0d armed on fine slot %0d again, %0d slots ahead", p, target, slots));

      wait_core(600);
      expect_state(p, DETECT, "600 cycles after its timer was armed on a slot that fired stale");
      wait_status(p, POLL_ACTIVE, slots * 16 + 400);
      if (status_change_time[p] < armed_at + (slots - 1) * 16)
        fail($sformatf("timeout of port %0d applied %0d cycles after its arm, %0d slots of 16 cycles were armed",
                       p, status_change_time[p] - armed_at, slots));
    endtask

    // stale fine timeouts held before a coarse timeout of the same port, and the reverse
    task automatic coarse_behind_fine(input int p);
      bit [7:0] slot;
      longint move;
      int slots;

      // fine slots 254, 255 and 0 stale, coarse timer due when the fine wheel reaches 0
      set_timer(T_DETECT, 1, 1'b1);
      move = fine_slot_time(0, core_cycle + 1200);
      while (core_cycle < move - 4096 + 200)
        @(posedge clk_core);
      arm_detect(p, 1, 1'b1, slot);
      plant(1'b0, 254, p);
      plant(1'b0, 255, p);
      plant(1'b0, 0, p);
      if (core_cycle > move - 300)
        fail("coarse timer armed too late for its slot");
      while (core_cycle < move + 300)
        @(posedge clk_core);
      expect_state(p, POLL_ACTIVE, "300 cycles after its coarse slot, behind stale fine timeouts");

      // coarse slot stale, fine timer due two slots after the coarse wheel moves
      move = fine_slot_time(0, core_cycle + 1200);
      while (core_cycle < move - 4096 + 400)
        @(posedge clk_core);
      set_timer(T_DETECT, 1, 1'b1);
      arm_detect(p, 1, 1'b1, slot);
      port_control(p, 6'b100000);
      plant(1'b1, slot, p);
      arm_fine_on(p, 8'd2, 1, slot, slots);
      if (slot != 8'd2)
        fail($sformatf("fine timer of port %0d armed on slot %0d, expected just after slot 0", p, slot));
      move = fine_slot_time(slot, core_cycle);
      while (core_cycle < move + 300)
        @(posedge clk_core);
      expect_state(p, POLL_ACTIVE, "300 cycles after its fine slot, behind a stale coarse timeout");
    endtask

    // A stale coarse timeout fires while the port's records fill every slot, and the port is armed
    // 255 coarse slots ahead, which wraps onto the same slot.
    task automatic held_coarse_timeout(input int p, input bit full_revolution);
      bit [7:0] target;
      bit [7:0] slot;
      longint move;
      longint armed_at;

      move = fine_slot_time(0, core_cycle + 1200);
      while (core_cycle < move - 4096 + 200)
        @(posedge clk_core);
      set_timer(T_DETECT, 1, 1'b1);
      arm_detect(p, 1, 1'b1, target);
      port_control(p, 6'b100000);

      // the coarse wheel reaches the target, then moves on by one
      while (core_cycle < move + 4096 + 300)
        @(posedge clk_core);
      set_timer(T_DETECT, 255, 1'b1);
      arm_detect(p, 255, 1'b1, slot);
      if (slot != target) begin
        fail($sformatf("port %0d armed 255 coarse slots ahead on slot %0d, expected %0d", p, slot, target));
        return;
      end
      armed_at = status_change_time[p];
      wait_core(1500);
      expect_state(p, DETECT, "1500 cycles after its timer was armed 255 coarse slots ahead");
      if (!full_revolution)
        return;

      // the other ports join on the same wrapped slot
      for (int q = 0; q < PORTS; q++)
        if (q != p)
          port_control(q, 6'b100001);
      if (core_cycle > move + 2 * 4096)
        fail("ports armed in different coarse slots");
      stop_traffic();
      wait_rx_idle();
      wait_status(p, POLL_ACTIVE, 255 * 4096 + 8000);
      for (int q = 0; q < PORTS; q++)
        wait_status(q, POLL_ACTIVE, 2000);
      if (status_change_time[p] < armed_at + 254 * 4096)
        fail($sformatf("coarse timeout of port %0d applied %0d cycles after its arm, 255 coarse slots were armed",
                       p, status_change_time[p] - armed_at));
    endtask

    // one-slot timers armed at every phase of the tick, some after their slot has been reached
    task automatic one_slot_timers(input int p);
      set_timer(T_DETECT, 1, 1'b0);
      for (int round = 0; round < 24; round++) begin
        wait_core($urandom_range(0, 15));
        port_control(p, 6'b100001);
        wait_status(p, POLL_ACTIVE, 16 + 300);
      end
    endtask

    // every port armed on its own fine slot, one after another
    task automatic distinct_slots();
      set_timer(T_DETECT, 24, 1'b0);
      for (int q = 0; q < PORTS; q++)
        port_control(q, 6'b100001);
      for (int q = 0; q < PORTS; q++)
        wait_status(q, POLL_ACTIVE, 24 * 16 + 600);
    endtask

    // Every port holds a matching fine timeout from slot 255, queued behind the records of port 0,
    // when a stale coarse timeout of every port fires one slot later.
    task automatic held_behind_stale(input int p);
      longint last_fine;
      longint count;
      bit [31:0] value;

      // every write must fall in the revolution whose slot 255 fires, because each takes its generation
      last_fine = fine_slot_time(255, core_cycle + 40);
      if (last_fine - core_cycle < 2400) begin
        while (core_cycle < last_fine + 16)
          @(posedge clk_core);
        last_fine = fine_slot_time(255, core_cycle + 40);
      end
      count = fine_count_at(last_fine);
      for (int q = 0; q < PORTS; q++) begin
        value = '0;
        value[4:0] = DETECT;
        value[11] = 1'b1;
        value[20:13] = 8'd255;
        axi_write(port_word(q, 0), value, 4'b0111);
      end
      axi_write(ADDR_FINE_WHEEL + 16'(4 * 255), 32'hFFFF_FFFF);
      axi_write(ADDR_COARSE_WHEEL + 16'(4 * (((count / 256) + 1) % 256)), 32'hFFFF_FFFF);
      if (core_cycle > last_fine - 40)
        fail("fine slot 255 reached before every port was armed on it");
      if (verbose)
        note($sformatf("every port armed on fine slot 255 of revolution %0d, due at cycle %0d", count / 256, last_fine));
      while (core_cycle < last_fine + 2000)
        @(posedge clk_core);
      for (int q = 0; q < PORTS; q++)
        expect_state(q, POLL_ACTIVE, "after a matching fine timeout held across a stale coarse one");

    endtask

    // timeouts of one port while its own records fill every slot
    task automatic test_timers();
      int p = 0;
      bit [7:0] slot;
      set_all_timers(255, 1'b1);
      for (int q = 0; q < PORTS; q++)
        configure_port(q, q, 0, 8'h21 + 8'(q), 0);
      first_coarse_move(p);
      axi_write(ADDR_FINE_TICK, 32'd16);

      // wheel position with the block idle
      set_timer(T_DETECT, 60, 1'b0);
      arm_detect(p, 60, 1'b0, slot);
      port_control(p, 6'b100000);
      distinct_slots();

      start_traffic(TRAFFIC_EIEOS, 1);
      held_fine_timeout(p);
      coarse_behind_fine(p);
      one_slot_timers(p);
      held_behind_stale(p);
      held_coarse_timeout(p, 1'b1);
      start_traffic(TRAFFIC_EIEOS, 1);
      timeout_under_reads(p);
      round_robin_bound();
      timer_rules();
      stop_traffic();
      drain();
      check_counters();
      check_port_context(p);
    endtask

    bit reading = 1'b0;
    int reads_done = 0;

    // After the sweep the coarse wheel first moves when the fine wheel goes from 255 to 0, so a
    // coarse timer of one slot armed early waits for most of 256 fine slots of 64 cycles.
    task automatic first_coarse_move(input int p);
      longint armed_at;
      set_timer(T_DETECT, 1, 1'b1);
      port_control(p, 6'b000001);
      wait_status(p, DETECT, 2000);
      armed_at = status_change_time[p];
      wait_status(p, POLL_ACTIVE, 256 * 64 + 2000);
      if (status_change_time[p] - armed_at < 192 * 64)
        fail($sformatf("coarse timer of one slot armed after the sweep fired %0d cycles later, before 256 fine moves",
                       status_change_time[p] - armed_at));
      port_control(p, 6'b100000);
      wait_status(p, DISABLED, 2000);
    endtask

    // back-to-back window reads, so a register request waits at every shared slot
    task automatic read_loop();
      bit [31:0] value;
      reading = 1'b1;
      // a cycle between reads lets a write of the test take the bus
      fork
        while (reading) begin
          axi_read(port_word(5, 1), value);
          reads_done++;
          @(posedge clk_cfg);
        end
      join_none
    endtask

    task automatic stop_reads();
      reading = 1'b0;
      wait_core(100);
    endtask

    // A timeout of port p fires while window reads wait at every shared slot for more than one
    // revolution of the fine wheel and the port's own records keep coming. Register requests and
    // timeouts take turns, so the timeout is applied within 2,400 cycles of its fire and never
    // waits until a later arm could record its identifier again.
    task automatic timeout_under_reads(input int p);
      longint armed_at;
      longint applied_at;
      axi_write(ADDR_FINE_TICK, 32'd64);
      set_timer(T_POLL, 255, 1'b1);
      set_timer(T_DETECT, 20, 1'b0);
      wait_core(200);
      read_loop();
      port_control(p, 6'b100001);
      wait_status(p, DETECT, 2000);
      armed_at = status_change_time[p];
      wait_status(p, POLL_ACTIVE, 20 * 64 + 64 * 256 + 2000);
      applied_at = status_change_time[p];
      if (applied_at - armed_at > 20 * 64 + 2400 + 100)
        fail($sformatf("timeout of port %0d applied %0d cycles after its arm of 20 slots of 64 cycles, while window reads waited",
                       p, applied_at - armed_at));
      while (core_cycle < armed_at + 64 * 256 + 2000)
        @(posedge clk_core);
      stop_reads();
      expect_state(p, POLL_ACTIVE, "after a read loop longer than one revolution");
    endtask

    // Every port times out from one slot while window reads wait at every shared slot. Timeouts
    // are served round robin within 2,400 cycles, and the port served last has its armed timer
    // written again with the same identifier after the decision, which makes its timeout stale.
    task automatic round_robin_bound();
      bit [31:0] value;
      bit [31:0] mask;
      bit [7:0] slot;
      int victim;
      int reads_start;
      int reads_end;
      longint first_at;
      longint last_at;
      status_event_t events[$];

      axi_write(ADDR_FINE_TICK, 32'd4000);
      set_timer(T_DETECT, 2, 1'b0);
      wait_core(300);
      port_control(1, 6'b100001);
      axi_read(port_word(1, 0), value);
      slot = value[20:13];
      value = '0;
      value[4:0] = DETECT;
      value[11] = 1'b1;
      value[20:13] = slot;
      for (int q = 0; q < PORTS; q++)
        axi_write(port_word(q, 0), value, 4'b0111);
      axi_read(ADDR_FINE_WHEEL + 16'(4 * slot), mask);
      axi_write(ADDR_FINE_WHEEL + 16'(4 * slot), 32'hFFFF_FFFF);

      status_log.delete();
      log_status = 1'b1;
      read_loop();
      wait_status_log(1, 4000 * 3);
      if (status_log.size() == 0) begin
        log_status = 1'b0;
        stop_reads();
        return;
      end
      victim = (status_log[0].port + PORTS - 1) % PORTS;
      axi_write(port_word(victim, 0), value, 4'b0110);
      reads_start = reads_done;
      wait_core(3000);
      reads_end = reads_done;
      stop_reads();
      log_status = 1'b0;
      events = status_log;

      first_at = events[0].at;
      last_at = first_at;
      foreach (events[k]) begin
        if (events[k].port == victim)
          fail($sformatf("stale timeout of port %0d applied after its armed timer was written again", victim));
        // a read takes every other shared slot, which comes once in 16 slots of two cycles
        if (k > 0 && (events[k].at - events[k - 1].at < 62 || events[k].at - events[k - 1].at > 66))
          fail($sformatf("timeout of port %0d applied %0d cycles after the one before it, not two shared slots while reads waited",
                         events[k].port, events[k].at - events[k - 1].at));
        last_at = events[k].at;
      end
      if (reads_end - reads_start < (last_at - first_at) / 64 - 2)
        fail($sformatf("%0d window reads completed while %0d timeouts took their turns", reads_end - reads_start, events.size()));
      if (events.size() != PORTS - 1)
        fail($sformatf("%0d of %0d timeouts applied from one slot under window reads", events.size(), PORTS - 1));
      if (last_at - first_at > 2400)
        fail($sformatf("timeouts of one slot applied over %0d cycles while window reads waited", last_at - first_at));
      note($sformatf("%0d timeouts applied over %0d cycles under window reads, port %0d left stale",
                     events.size(), last_at - first_at, victim));
      for (int q = 0; q < PORTS; q++)
        expect_state(q, q == victim ? DETECT : POLL_ACTIVE, "after one slot's timeouts under window reads");
    endtask

    task automatic wait_status_log(input int count, input int limit);
      int waited;
      waited = 0;
      while (status_log.size() < count && waited < limit) begin
        @(posedge clk_core);
        waited++;
      end
      if (status_log.size() < count)
        fail($sformatf("%0d status changes seen, expected %0d", status_log.size(), count));
    endtask

    // fine wheel grid of the timer rule cases, from the first timeout seen after a known slot fired
    int     tick_cycles = 16;
    int     grid_slot = 0;
    longint grid_at = 0;
    int     served_last = -1;

    task automatic set_tick(input int cycles);
      axi_write(ADDR_FINE_TICK, 32'(cycles));
      tick_cycles = cycles;
    endtask

    // the wheel stands still between ticks, so an arm of known length gives its slot
    task automatic fine_position(input int p, output int slot);
      bit [31:0] value;
      set_timer(T_DETECT, 128, 1'b0);
      port_control(p, 6'b100001);
      axi_read(port_word(p, 0), value);
      slot = (int'(value[20:13]) - 128) & 255;
      port_control(p, 6'b100000);
    endtask

    // the first fine slot whose timeouts show at least 'needed' cycles from now
    function automatic bit [7:0] slot_after(longint needed, output longint due);
      longint steps;
      steps = (core_cycle + needed - grid_at) / tick_cycles + 1;
      due = grid_at + steps * tick_cycles;
      return 8'(grid_slot + steps);
    endfunction

    // ports armed on one fine slot through the window, and the slot's mask written
    task automatic gather(input bit [7:0] slot, input bit [31:0] ports, input bit [4:0] state = DETECT);
      bit [31:0] value;
      value = '0;
      value[4:0] = state;
      value[11] = 1'b1;
      value[20:13] = slot;
      for (int q = 0; q < PORTS; q++)
        if (ports[q])
          axi_write(port_word(q, 0), value, 4'b0111);
      axi_write(ADDR_FINE_WHEEL + 16'(4 * slot), ports);
    endtask

    task automatic wait_until(input longint at);
      while (core_cycle < at)
        @(posedge clk_core);
    endtask

    function automatic int count_port(status_event_t events[$], int p);
      int count;
      count = 0;
      foreach (events[k])
        if (events[k].port == p)
          count++;
      return count;
    endfunction

    // Every port times out from one slot with nothing else to issue. The timeouts take consecutive
    // slots in round-robin order, from the port after the one served last.
    task automatic order_when_idle(input bit [7:0] slot, input longint due);
      status_event_t events[$];
      int first;

      status_log.delete();
      log_status = 1'b1;
      gather(slot, 32'hFFFF_FFFF);
      if (core_cycle > due - 100)
        fail($sformatf("fine slot %0d reached before every port was armed on it", slot));
      wait_until(due + 200);
      log_status = 1'b0;
      foreach (status_log[e])
        if (status_log[e].value[4:0] == POLL_ACTIVE)
          events.push_back(status_log[e]);
      if (events.size() != PORTS) begin
        fail($sformatf("%0d of %0d timeouts applied from fine slot %0d with nothing else waiting", events.size(), PORTS, slot));
        return;
      end
      first = (served_last + 1) % PORTS;
      foreach (events[k]) begin
        if (events[k].port != (first + k) % PORTS)
          fail($sformatf("timeout of port %0d applied in position %0d of a slot's timeouts, port %0d was served last",
                         events[k].port, k, served_last));
        if (k > 0 && events[k].at - events[k - 1].at != 2)
          fail($sformatf("timeout of port %0d applied %0d cycles after the one before it, with nothing else waiting",
                         events[k].port, events[k].at - events[k - 1].at));
      end
      grid_slot = slot;
      grid_at = events[0].at;
      served_last = events[PORTS - 1].port;
    endtask

    // A window write of port p's word 0 that keeps its timer lands one to three slots ahead of p's
    // timeout, which was decided long before. The timeout goes on without effect. Each round
    // moves the write two cycles earlier, and the slot left empty between the timeouts of
    // p - 1 and p + 1 shows how far ahead it came.
    task automatic rewrite_ahead();
      bit [31:0] value;
      bit [31:0] timeouts_start;
      bit [31:0] timeouts_end;
      bit [1:0] resp;
      bit aborted;
      bit [2:0] reached;
      longint latency;

      // write latency, from the call to the status
      value = '0;
      value[4:0] = L1;
      axi_write_full(port_word(3, 0), value, 4'b0001, 0, resp, aborted);
      wait_core(40);
      latency = core_cycle;
      value[4:0] = DETECT;
      axi_write_full(port_word(3, 0), value, 4'b0001, 0, resp, aborted);
      latency = status_change_time[3] - latency;

      reached = '0;
      for (int round = 0; round < 6; round++) begin
        bit [7:0] slot;
        longint due;
        longint start;
        longint written_at;
        longint hole;
        string place;
        int p;
        int distance;
        int applied;
        status_event_t events[$];

        slot = slot_after(1800, due);
        axi_read(ADDR_TIMEOUTS, timeouts_start);
        status_log.delete();
        log_status = 1'b1;
        gather(slot, 32'hFFFF_FFFF);
        p = (served_last + 1 + 24) % PORTS;
        value = '0;
        value[4:0] = L1_ENTRY;
        value[11] = 1'b1;
        value[20:13] = slot;

        // without the write, the timeout of p shows 48 cycles after the first of the slot
        start = due + 50 - latency - 2 * round;
        if (core_cycle >= start) begin
          fail($sformatf("rewrite round %0d cannot start in time", round));
          log_status = 1'b0;
          continue;
        end
        // the model cannot order a write against a timeout that races it
        capture[p] = 1'b1;
        wait_until(start);
        axi_write_full(port_word(p, 0), value, 4'b0111, 0, resp, aborted);
        wait_until(due + 200);
        log_status = 1'b0;
        foreach (observed_status[p][k])
          if (observed_status[p][k][4:0] == POLL_ACTIVE) begin
            model.timeout_count++;
            model.port_ctx[p][37:30] = model.saturated(model.port_ctx[p][37:30]);
            model.port_ctx[p][53:38] = model.port_ctx[p][53:38] + 16'd1;
          end
        axi_read(ADDR_TIMEOUTS, timeouts_end);
        observed_status[p].delete();
        observed_status_time[p].delete();
        observed_command[p].delete();
        observed_command_time[p].delete();
        observed_command_index[p].delete();
        model.clear_statuses(p);
        model.commands[p].delete();
        capture[p] = 1'b0;

        written_at = -1;
        applied = 0;
        foreach (status_log[e])
          if (status_log[e].port == p) begin
            if (status_log[e].value[4:0] == L1_ENTRY)
              written_at = status_log[e].at;
            else if (written_at >= 0)
              fail($sformatf("port %0d went to %s after a window write ahead of its decided timeout kept its timer",
                             p, state_name(status_log[e].value[4:0])));
            else if (status_log[e].value[4:0] == POLL_ACTIVE)
              applied = 1;
          end else if (status_log[e].value[4:0] == POLL_ACTIVE)
            events.push_back(status_log[e]);
        if (written_at < 0 || events.size() != PORTS - 1) begin
          fail($sformatf("rewrite round %0d: write seen %0b, %0d timeouts of other ports", round, written_at >= 0, events.size()));
          continue;
        end
        if (timeouts_end - timeouts_start != 32'(PORTS - 1 + applied))
          fail($sformatf("TIMEOUT_COUNT rose by %0d in rewrite round %0d, expected %0d", timeouts_end - timeouts_start, round, PORTS - 1 + applied));

        // an empty slot between the timeouts is the one that the dropped timeout took
        hole = -1;
        for (int k = 1; k < events.size(); k++)
          for (longint at = events[k - 1].at + 2; at < events[k].at; at += 2)
            if (at != written_at)
              hole = at;
        distance = applied ? 0 : hole < 0 ? 4 : int'((hole - written_at) / 2);
        if (distance >= 1 && distance <= 3)
          reached[distance - 1] = 1'b1;
        case (distance)
          0: place = "behind its timeout";
          1: place = "one slot ahead of its timeout";
          2: place = "two slots ahead of its timeout";
          3: place = "three slots ahead of its timeout";
          default: place = "more than three slots ahead of its timeout";
        endcase
        note($sformatf("rewrite round %0d: port %0d written %0d cycles after the first timeout of slot %0d, %s",
                       round, p, written_at - events[0].at, slot, place));
        grid_slot = slot;
        grid_at = events[0].at;
        served_last = events[PORTS - 2].port;
      end
      if (reached != 3'b111)
        fail($sformatf("window writes one to three slots ahead of a decided timeout not all reached (%03b)", reached));
    endtask

    bit dropped_ports[PORTS];

    // Every port times out from one slot while records take 15 of every 16 slots. After the first
    // timeout, the ports served last have their timers written again with the same identifier, or
    // are disabled and then written back to DETECT with it. The write comes after the decision and
    // ahead of the timeout, which is dropped. The ports left alone are served next time round.
    task automatic rewrite_after_decision(input int rewrites, input bit cancel_first);
      string how;
      bit [31:0] value;
      bit [31:0] timeouts_start;
      bit [31:0] timeouts_end;
      bit [7:0] slot;
      bit rewritten[PORTS];
      longint due;
      int first;
      int waited;
      status_event_t events[$];

      how = cancel_first ? "cancelled and written back" : "written again";
      slot = slot_after(3200, due);
      axi_read(ADDR_TIMEOUTS, timeouts_start);
      status_log.delete();
      log_status = 1'b1;
      gather(slot, 32'hFFFF_FFFF);
      if (core_cycle > due - 100)
        fail($sformatf("fine slot %0d reached before every port was armed on it under records", slot));
      waited = 0;
      first = -1;
      while (first < 0 && waited < 3 * tick_cycles) begin
        @(posedge clk_core);
        waited++;
        foreach (status_log[e])
          if (first < 0 && status_log[e].value[4:0] == POLL_ACTIVE)
            first = status_log[e].port;
      end
      if (first < 0) begin
        fail($sformatf("no timeout from fine slot %0d under records", slot));
        log_status = 1'b0;
        return;
      end

      value = '0;
      value[4:0] = DETECT;
      value[11] = 1'b1;
      value[20:13] = slot;
      for (int q = 0; q < PORTS; q++)
        rewritten[q] = 1'b0;
      for (int k = PORTS - 1; k >= PORTS - rewrites; k--) begin
        int q;
        q = (first + k) % PORTS;
        rewritten[q] = 1'b1;
        if (cancel_first) begin
          port_control(q, 6'b100000);
          axi_write(port_word(q, 0), value, 4'b0111);
        end else
          axi_write(port_word(q, 0), value, 4'b0110);
      end
      wait_until(due + 64 * PORTS + 600);
      log_status = 1'b0;
      axi_read(ADDR_TIMEOUTS, timeouts_end);

      foreach (status_log[e])
        if (status_log[e].value[4:0] == POLL_ACTIVE)
          events.push_back(status_log[e]);
      for (int q = 0; q < PORTS; q++)
        if (rewritten[q] && count_port(events, q) != 0)
          fail($sformatf("timeout of port %0d applied although its timer was %s after the decision", q, how));
        else if (!rewritten[q] && count_port(events, q) != 1)
          fail($sformatf("timeout of port %0d applied %0d times from one slot under records", q, count_port(events, q)));
      if (timeouts_end - timeouts_start != 32'(PORTS - rewrites))
        fail($sformatf("TIMEOUT_COUNT rose by %0d, expected %0d with %0d timeouts dropped", timeouts_end - timeouts_start,
                       PORTS - rewrites, rewrites));
      for (int q = 0; q < PORTS; q++)
        expect_state(q, rewritten[q] ? DETECT : POLL_ACTIVE, "after one slot's timeouts under records");
      if (events.size() > 0)
        served_last = events[events.size() - 1].port;
      for (int q = 0; q < PORTS; q++)
        if (rewritten[q])
          dropped_ports[q] = 1'b1;
      note($sformatf("%0d timeouts applied from fine slot %0d under records, %0d dropped after their timers were %s",
                     events.size(), slot, rewrites, how));
    endtask

    // An arm of 200 fine slots made while the wheel stands at slot 100 records slot 44 of the next
    // generation. It must not fire when its bit is set, although the wheel passed slot 44 earlier,
    // and it fires after 200 moves of the wheel.
    task automatic arm_across_wrap(input int p);
      bit [31:0] value;
      int position;
      int tries;
      int lead;
      longint released;
      longint fired;

      // run the wheel at 16 cycles a slot and park it on slot 100, learning how far it overshoots
      set_tick(60000);
      fine_position(p, position);
      tries = 0;
      lead = 60;
      while (position != 100 && tries < 6) begin
        int moves;
        moves = (100 - position) & 255;
        if (moves < 8)
          moves += 256;
        set_tick(16);
        wait_core(moves * 16 - lead);
        set_tick(60000);
        fine_position(p, position);
        lead += ((((position - 100) & 255) + 128) % 256 - 128) * 16;
        tries++;
      end
      if (position != 100) begin
        fail($sformatf("fine wheel parked at slot %0d, not 100", position));
        return;
      end

      // the model times a fine slot by the tick at the arm, which changes under it here
      capture[p] = 1'b1;
      set_timer(T_DETECT, 200, 1'b0);
      port_control(p, 6'b100001);
      axi_read(port_word(p, 0), value);
      if (value[4:0] != DETECT || !value[11] || value[12] || value[20:13] != 8'd44)
        fail($sformatf("arm of 200 fine slots from slot 100 left word 0 at %08h, expected DETECT armed on fine slot 44", value));
      wait_core(200);
      expect_state(p, DETECT, "200 cycles after an arm of 200 slots from slot 100");
      released = core_cycle;
      set_tick(16);
      wait_status(p, POLL_ACTIVE, 200 * 16 + 600);
      fired = status_change_time[p];
      if (status_seen[p][4:0] == POLL_ACTIVE) begin
        if (fired - released < 199 * 16)
          fail($sformatf("arm of 200 fine slots from slot 100 fired %0d cycles after the wheel was released", fired - released));
        note($sformatf("arm of 200 fine slots from slot 100 fired %0d cycles after the wheel was released", fired - released));
      end

      // the model takes the timeout as seen, once its command has come
      wait_core(300);
      if (status_seen[p][4:0] == POLL_ACTIVE)
        model.timeout(p, fired);
      observed_status[p].delete();
      observed_status_time[p].delete();
      observed_command[p].delete();
      observed_command_time[p].delete();
      observed_command_index[p].delete();
      model.clear_statuses(p);
      model.commands[p].delete();
      capture[p] = 1'b0;
    endtask

    // Port p has its bit on slot X with no timer armed, and a window write arms X on it at times
    // around the fire. The slot's first timeout, from ports 8 to 11 and due on the grid of earlier
    // fires, marks the fire. A write issued before the fire is still in flight when p's timeout
    // would be decided, so the timeout is kept and applied. A write issued after the decision
    // comes too late.
    task automatic window_write_at_decision(input int p);
      bit [31:0] value;
      bit [31:0] markers;
      bit [1:0] resp;
      bit aborted;
      longint latency;
      bit seen_applied;
      bit seen_dropped;
      int offsets[$] = '{-24, -16, -12, -6, 0, 10, 14};

      markers = 32'h0000_0F00;
      value = '0;
      value[4:0] = L1;
      axi_write_full(port_word(p, 0), value, 4'b0111, 0, resp, aborted);
      wait_core(40);
      latency = core_cycle;
      value[4:0] = DETECT;
      axi_write_full(port_word(p, 0), value, 4'b0111, 0, resp, aborted);
      latency = status_change_time[p] - latency;

      seen_applied = 1'b0;
      seen_dropped = 1'b0;
      foreach (offsets[round]) begin
        bit [7:0] slot;
        longint due;
        longint start;
        longint written_at;
        longint delta;
        bit applied;

        slot = slot_after(1000, due);
        value = '0;
        value[4:0] = L1;
        axi_write(port_word(p, 0), value, 4'b0111);
        gather(slot, markers);
        axi_write(ADDR_FINE_WHEEL + 16'(4 * slot), markers | (32'd1 << p));
        value[4:0] = L1_ENTRY;
        value[11] = 1'b1;
        value[20:13] = slot;
        start = due - latency + offsets[round];
        if (core_cycle >= start) begin
          fail($sformatf("window write round %0d cannot start in time", round));
          continue;
        end
        status_log.delete();
        log_status = 1'b1;
        wait_until(start);
        axi_write_full(port_word(p, 0), value, 4'b0111, 0, resp, aborted);
        wait_until(due + 100);
        log_status = 1'b0;
        written_at = -1;
        applied = 1'b0;
        foreach (status_log[e])
          if (status_log[e].port == p && status_log[e].value[4:0] == L1_ENTRY)
            written_at = status_log[e].at;
          else if (status_log[e].port == p && status_log[e].value[4:0] == REC_RCVRLOCK)
            applied = 1'b1;
        if (written_at < 0) begin
          fail($sformatf("window write round %0d: no status for the write", round));
          continue;
        end
        delta = written_at - due;
        if (applied)
          seen_applied = 1'b1;
        else
          seen_dropped = 1'b1;
        note($sformatf("window write round %0d: port %0d armed on fine slot %0d %0d cycles from the first timeout, %s",
                       round, p, slot, delta, applied ? "applied" : "dropped"));
        // the decision may fall up to 8 cycles after the fire, and a write issued meanwhile goes either way
        if (delta <= -12 && !applied)
          fail($sformatf("timeout of port %0d dropped although the window write that armed it came %0d cycles before the first timeout",
                         p, -delta));
        if (delta >= 10 && applied)
          fail($sformatf("timeout of port %0d applied although the window write that armed it came %0d cycles after the first timeout",
                         p, delta));
        grid_slot = slot;
        grid_at = due;
      end
      if (!seen_applied || !seen_dropped)
        fail("window writes around the decision did not reach both outcomes");
      value = '0;
      value[4:0] = DETECT;
      axi_write(port_word(p, 0), value, 4'b0111);
    endtask

    // A window write of a wheel slot replaces its mask, so it removes an arm of that slot issued
    // before it, and the port keeps an armed timer that never fires. Bits written into the slot
    // that the wheel stands at fire nothing until the next revolution.
    task automatic wheel_writes(input int p, input int q);
      bit [31:0] value;
      bit [31:0] mask;
      bit [7:0] slot;
      bit [7:0] current;
      longint due;

      // an arm, then a write of its slot without the port
      set_timer(T_DETECT, 1, 1'b0);
      slot = slot_after(400, due);
      wait_until(due - tick_cycles + 100);
      port_control(p, 6'b100001);
      axi_read(port_word(p, 0), value);
      if (value[20:13] != slot || !value[11])
        fail($sformatf("port %0d armed one fine slot ahead on word 0 %08h, expected slot %0d", p, value, slot));
      axi_read(ADDR_FINE_WHEEL + 16'(4 * slot), mask);
      if (!mask[p])
        fail($sformatf("fine slot %0d mask %08h lacks port %0d after its arm", slot, mask, p));
      axi_write(ADDR_FINE_WHEEL + 16'(4 * slot), mask & ~(32'd1 << p));
      model.timer_high[p] = NEVER;
      if (core_cycle > due - 50)
        fail("the arm and the write did not both come before the slot");

      // q on the slot that the wheel stands at, armed through the window, then its bit written there
      wait_until(due + 20);
      current = slot;
      value = '0;
      value[4:0] = DETECT;
      value[11] = 1'b1;
      value[20:13] = current;
      axi_write(port_word(q, 0), value, 4'b0111);
      axi_read(ADDR_FINE_WHEEL + 16'(4 * current), mask);
      axi_write(ADDR_FINE_WHEEL + 16'(4 * current), mask | (32'd1 << q));
      wait_until(due + tick_cycles - 100);
      expect_state(p, DETECT, "after its slot was written without it");
      axi_read(port_word(p, 0), value);
      if (value[4:0] != DETECT || !value[11] || value[20:13] != slot)
        fail($sformatf("port %0d word 0 %08h after its slot was written without it, expected DETECT armed on slot %0d",
                       p, value, slot));
      expect_state(q, DETECT, "after its bit was written into the slot that the wheel stands at");
      axi_read(ADDR_FINE_WHEEL + 16'(4 * current), mask);
      if (!mask[q])
        fail($sformatf("fine slot %0d mask %08h lost the bit of port %0d written after its sweep", current, mask, q));
      axi_write(ADDR_FINE_WHEEL + 16'(4 * current), mask & ~(32'd1 << q));
      set_port_state(p, DISABLED);
      set_port_state(q, DISABLED);
    endtask

    // timer rules of the issue stage and the calendar, on a fine tick of 3,000 cycles
    task automatic timer_rules();
      int position;
      longint due;
      bit [7:0] slot;

      stop_traffic();
      wait_rx_idle();
      set_tick(3000);
      fine_position(9, position);
      slot = 8'(position + 2);

      // port 9 alone, so that the round robin starts at port 10
      gather(slot, 32'd1 << 9);
      wait_status(9, POLL_ACTIVE, 2 * 3000 + 400);
      grid_slot = slot;
      grid_at = status_change_time[9];
      served_last = 9;

      slot = slot_after(1800, due);
      order_when_idle(slot, due);
      rewrite_ahead();
      window_write_at_decision(20);
      wheel_writes(4, 6);

      // three rounds of 14 reach every port, because each starts after the last port applied
      start_traffic(TRAFFIC_EIEOS, 1);
      for (int q = 0; q < PORTS; q++)
        dropped_ports[q] = 1'b0;
      for (int round = 0; round < 3; round++)
        rewrite_after_decision(14, 1'b0);
      for (int q = 0; q < PORTS; q++)
        if (!dropped_ports[q])
          fail($sformatf("no timeout of port %0d was written again after its decision", q));
      rewrite_after_decision(6, 1'b1);
      stop_traffic();
      wait_rx_idle();
      arm_across_wrap(7);
      drain();
    endtask

    // records for lanes first to last of a port, each at its own offset
    task automatic send_lanes(input int p, input int first, input int last, input bit [1:0] kind,
                              input bit [7:0] repeats, input bit [7:0] link, input bit lane_numbers);
      for (int k = first; k <= last; k++)
        send(make_ts(model.first_lane(p) + k, kind, repeats, link, lane_numbers ? 8'(k) : PAD));
    endtask

    task automatic settle_in(input int p, input bit [4:0] state, input string when);
      wait_rx_idle();
      wait_core(150);
      expect_state(p, state, when);
    endtask

    // TS2 SENT handshakes, entry to a state, EIDLE in L0 and both-sided L1 entry
    task automatic test_handshake();
      int p = 2;
      int q = 9;
      bit [7:0] link = 8'h42;

      set_all_timers(255, 1'b1);
      configure_port(p, 8, 2, link, 2);
      configure_port(q, 20, 0, 8'h49, 0);

      // POLL_CONFIG waits for the report although every lane has sent TS2
      set_port_state(p, POLL_ACTIVE);
      send_lanes(p, 0, 3, KIND_TS1, 8'd8, PAD, 1'b0);
      wait_status(p, POLL_CONFIG, 2000);
      send_lanes(p, 0, 3, KIND_TS2, 8'd1, PAD, 1'b0);
      send_lanes(p, 0, 3, KIND_TS2, 8'd8, PAD, 1'b0);
      send_lanes(p, 0, 3, KIND_TS2, 8'd16, PAD, 1'b0);
      settle_in(p, POLL_CONFIG, "with TS2 on every lane and no TS2 SENT report");
      check_port_context(p);
      report_sent(2);
      wait_status(p, CFG_LINKWIDTH, 2000);

      // an early report in CFG_COMPLETE is ignored, and a report before the last lane qualifies waits for it
      send_lanes(p, 0, 3, KIND_TS1, 8'd2, link, 1'b0);
      wait_status(p, CFG_LANENUM, 2000);
      send_lanes(p, 0, 3, KIND_TS1, 8'd2, link, 1'b1);
      wait_status(p, CFG_COMPLETE, 2000);
      send(make_report(8, REPORT_TS2_SENT));
      send_lanes(p, 0, 2, KIND_TS2, 8'd8, link, 1'b1);
      settle_in(p, CFG_COMPLETE, "after a TS2 SENT report that came before its request");
      report_sent(2);
      settle_in(p, CFG_COMPLETE, "with one lane not qualified at the TS2 SENT report");
      check_port_context(p);
      send_lanes(p, 3, 3, KIND_TS2, 8'd8, link, 1'b1);
      wait_status(p, L0, 2000);

      // records from before the entry to REC_RCVRLOCK do not count
      send_lanes(p, 0, 0, KIND_TS1, 8'd1, link, 1'b1);
      wait_status(p, REC_RCVRLOCK, 2000);
      send_lanes(p, 0, 0, KIND_TS1, 8'd8, link, 1'b1);
      settle_in(p, REC_RCVRLOCK, "with three lanes qualified only by records from L0");

      // a run that reached 255 before the entry gets no record after it, so only new content counts
      send_lanes(p, 1, 3, KIND_TS2, 8'd255, link, 1'b1);
      wait_status(p, REC_RCVRCFG, 2000);
      send_lanes(p, 0, 0, KIND_TS2, 8'd8, link, 1'b1);
      send_lanes(p, 0, 0, KIND_TS2, 8'd16, link, 1'b1);
      settle_in(p, REC_RCVRCFG, "without a TS2 SENT report");
      report_sent(2);
      settle_in(p, REC_RCVRCFG, "with three lanes whose runs reached 255 before the entry");
      check_port_context(p);
      send_lanes(p, 1, 3, KIND_TS2, 8'd1, link, 1'b1);
      send_lanes(p, 1, 3, KIND_TS2, 8'd8, link, 1'b1);
      wait_status(p, L0, 2000);

      // consensus is kept when the partner moves on to TS1 before the report
      send_lanes(p, 0, 0, KIND_TS1, 8'd1, link, 1'b1);
      wait_status(p, REC_RCVRLOCK, 2000);
      send_lanes(p, 0, 3, KIND_TS1, 8'd8, link, 1'b1);
      wait_status(p, REC_RCVRCFG, 2000);
      send_lanes(p, 0, 3, KIND_TS2, 8'd8, link, 1'b1);
      send_lanes(p, 0, 3, KIND_TS1, 8'd1, link, 1'b1);
      settle_in(p, REC_RCVRCFG, "with consensus and no TS2 SENT report");
      report_sent(2);
      wait_status(p, L0, 2000);

      // a partner that retrains at 2.5 GT/s is seen through electrical idle
      set_port_state(p, L0, 3'd2);
      send_lanes(p, 0, 3, KIND_TS2, 8'd32, link, 1'b1);
      send(make_report(10, REPORT_EIDLE));
      wait_status(p, REC_RCVRLOCK, 2000);
      drain();

      // L1 when both sides have sent EIOS, else recovery by TS1 or T_L1
      set_port_state(p, L0, 3'd2);
      port_control(p, 6'b001000);
      wait_status(p, L1_ENTRY, 2000);
      send_lanes(p, 0, 3, KIND_TS2, 8'd8, link, 1'b1);
      settle_in(p, L1_ENTRY, "with TS2 from the partner");
      send(make_report(9, REPORT_EIDLE));
      wait_status(p, L1, 2000);
      send(make_report(11, REPORT_EIDLE));
      send_lanes(p, 0, 0, KIND_TS2, 8'd1, link, 1'b1);
      settle_in(p, L1, "after EIDLE and TS2");
      send(make_eieos(11, 8'd1));
      wait_status(p, REC_RCVRLOCK, 2000);

      set_port_state(p, L0, 3'd2);
      port_control(p, 6'b001000);
      wait_status(p, L1_ENTRY, 2000);
      send_lanes(p, 2, 2, KIND_TS1, 8'd1, link, 1'b1);
      wait_status(p, REC_RCVRLOCK, 2000);

      set_port_state(p, L0, 3'd2);
      set_timer(T_L1, 6, 1'b0);
      port_control(p, 6'b001000);
      wait_status(p, L1_ENTRY, 2000);
      wait_status(p, REC_RCVRLOCK, 64 * 8 + 400);
      drain();

      // a x1 port needs a record after the entry, and a report alone is not one
      set_port_state(q, POLL_ACTIVE);
      send(make_ts(20, KIND_TS2, 8'd8, PAD, PAD));
      wait_status(q, POLL_CONFIG, 2000);
      send(make_report(20, REPORT_TS2_SENT));
      settle_in(q, POLL_CONFIG, "after a TS2 SENT report that no TS2 command asked for");
      send(make_ts(20, KIND_TS2, 8'd16, PAD, PAD));
      settle_in(q, POLL_CONFIG, "after its first TS2 in POLL_CONFIG");
      report_sent(9);
      wait_status(q, CFG_LINKWIDTH, 2000);

      // reports of an unowned lane, and a report after the handshake
      send(make_report(60, REPORT_TS2_SENT));
      send(make_report(61, REPORT_EIDLE));
      send(make_report(20, REPORT_TS2_SENT));
      drain();
      check_counters();
      check_port_context(p);
      check_port_context(q);
      for (int l = 8; l < 12; l++)
        check_lane_context(l);

      handshake_counterexamples();
      stale_report(q, 1'b0);
      stale_report(q, 1'b1);
      x1_run_at_255(q);
      stale_recovery_report();
      speed_not_requested(q);
      l1_accept();
      reports_elsewhere();
      drain();
      check_counters();
      check_port_context(4);
      for (int l = 24; l < 26; l++)
        check_lane_context(l);
      equalization_partner_ahead();
    endtask

    int milestones[8] = '{1, 2, 8, 16, 32, 64, 128, 255};

    // cases of the TS exchange model, on an x2 port
    task automatic handshake_counterexamples();
      int r = 4;
      bit [7:0] link = 8'h44;

      configure_port(r, 24, 1, link, 2);

      // a queued repeat-16 milestone of one lane finds the other lane not yet entered
      set_port_state(r, POLL_ACTIVE);
      send_lanes(r, 0, 0, KIND_TS2, 8'd1, PAD, 1'b0);
      send_lanes(r, 0, 0, KIND_TS2, 8'd2, PAD, 1'b0);
      send_lanes(r, 0, 0, KIND_TS2, 8'd8, PAD, 1'b0);
      send_lanes(r, 1, 1, KIND_TS2, 8'd1, PAD, 1'b0);
      send_lanes(r, 1, 1, KIND_TS2, 8'd2, PAD, 1'b0);
      send_lanes(r, 1, 1, KIND_TS2, 8'd8, PAD, 1'b0);
      send_lanes(r, 0, 0, KIND_TS2, 8'd16, PAD, 1'b0);
      settle_in(r, POLL_CONFIG, "after a repeat-16 TS2 of one lane only");
      report_sent(4);
      settle_in(r, POLL_CONFIG, "after the TS2 SENT report with one lane not entered");
      check_port_context(r);
      send_lanes(r, 1, 1, KIND_TS2, 8'd16, PAD, 1'b0);
      wait_status(r, CFG_LINKWIDTH, 2000);

      // a run at 255 before POLL_CONFIG holds the port there until T_POLL
      set_timer(T_POLL, 40, 1'b0);
      port_control(r, 6'b100001);
      wait_status(r, DETECT, 2000);
      send_lanes(r, 0, 0, KIND_TS1, 8'd1, PAD, 1'b0);
      wait_status(r, POLL_ACTIVE, 2000);
      foreach (milestones[i])
        send_lanes(r, 0, 0, KIND_TS2, 8'(milestones[i]), PAD, 1'b0);
      send_lanes(r, 1, 1, KIND_TS2, 8'd8, PAD, 1'b0);
      wait_status(r, POLL_CONFIG, 2000);
      send_lanes(r, 1, 1, KIND_TS2, 8'd16, PAD, 1'b0);
      report_sent(4);
      settle_in(r, POLL_CONFIG, "with lane 0 at repeat 255 from before the entry");
      wait_status(r, DETECT, 64 * 40 + 2000);
      set_timer(T_POLL, 255, 1'b1);

      // consensus kept when the partner's TS1 replaces the TS2 before the report
      send_lanes(r, 0, 0, KIND_TS1, 8'd1, PAD, 1'b0);
      wait_status(r, POLL_ACTIVE, 2000);
      send_lanes(r, 0, 1, KIND_TS1, 8'd8, PAD, 1'b0);
      wait_status(r, POLL_CONFIG, 2000);
      send_lanes(r, 0, 1, KIND_TS2, 8'd8, PAD, 1'b0);
      send_lanes(r, 0, 0, KIND_TS1, 8'd1, link, 1'b0);
      settle_in(r, POLL_CONFIG, "with consensus kept and no TS2 SENT report");
      check_port_context(r);
      report_sent(4);
      wait_status(r, CFG_LINKWIDTH, 2000);

      // CFG_LINKWIDTH takes lane numbers equal to the offset, and CFG_LANENUM takes TS2
      send_lanes(r, 0, 1, KIND_TS1, 8'd2, link, 1'b1);
      wait_status(r, CFG_LANENUM, 2000);
      send_lanes(r, 0, 1, KIND_TS2, 8'd2, link, 1'b1);
      wait_status(r, CFG_COMPLETE, 2000);

      // a run at 255 from before a RETRAIN does not count in REC_RCVRLOCK
      send_lanes(r, 0, 1, KIND_TS2, 8'd8, link, 1'b1);
      report_sent(4);
      wait_status(r, L0, 2000);
      foreach (milestones[i])
        if (milestones[i] > 8)
          send_lanes(r, 0, 1, KIND_TS2, 8'(milestones[i]), link, 1'b1);
      settle_in(r, L0, "with TS2 from the partner");
      port_control(r, 6'b000010);
      wait_status(r, REC_RCVRLOCK, 2000);
      settle_in(r, REC_RCVRLOCK, "with both runs at 255 from L0");
      send_lanes(r, 0, 1, KIND_TS1, 8'd8, link, 1'b1);
      wait_status(r, REC_RCVRCFG, 2000);
      send_lanes(r, 0, 1, KIND_TS2, 8'd8, link, 1'b1);
      report_sent(4);
      wait_status(r, L0, 2000);
    endtask

    // A TS2 SENT report formed for an earlier visit of POLL_CONFIG, which T_POLL or DISABLE and
    // START ended, waits behind the records of the next visit and must not answer its request.
    task automatic stale_report(input int q, input bit by_disable);
      int lane;
      bit stale_tag;
      lane = model.first_lane(q);
      set_timer(T_POLL, by_disable ? 255 : 20, by_disable);
      port_control(q, 6'b100001);
      wait_status(q, DETECT, 2000);
      send(make_ts(lane, KIND_TS1, 8'd1, PAD, PAD));
      wait_status(q, POLL_ACTIVE, 2000);
      send(make_ts(lane, KIND_TS1, 8'd8, PAD, PAD));
      wait_status(q, POLL_CONFIG, 2000);
      send(make_ts(lane, KIND_TS2, 8'd1, PAD, PAD));
      wait_rx_idle();
      wait_core(60);
      stale_tag = model.port_ctx[q][REQUEST_TAG];
      set_timer(T_POLL, 255, 1'b1);
      if (by_disable)
        port_control(q, 6'b100001);
      wait_status(q, DETECT, 20 * 64 + 2000);
      send(make_ts(lane, KIND_TS2, 8'd1, PAD, PAD));
      wait_status(q, POLL_ACTIVE, 2000);
      send(make_ts(lane, KIND_TS2, 8'd8, PAD, PAD));
      wait_status(q, POLL_CONFIG, 2000);
      send(make_ts(lane, KIND_TS2, 8'd16, PAD, PAD));
      send(make_report(lane, REPORT_TS2_SENT, stale_tag));
      settle_in(q, POLL_CONFIG, "after a TS2 SENT report of the earlier visit");
      check_port_context(q);
      report_sent(q);
      wait_status(q, CFG_LINKWIDTH, 2000);
    endtask

    // SPEED pending and every lane but the first asking for it: the rate stays, as the first
    // lane's stored summary is read when the last lane completes the consensus
    task automatic speed_not_requested(input int q);
      int lane;
      bit [7:0] link;
      lane = model.first_lane(q);
      link = model.link_number(q);
      speed_refused(q, lane, 2, 0);

      // the refusing lane is not the report's lane, so its stored summary decides
      speed_refused(q, lane & ~7, 3, lane % 8);
      configure_port(q, lane, 0, link, 0);
    endtask

    // SPEED in L0 with every lane but one asking for the speed change
    task automatic speed_refused(input int q, input int first, input int width_code, input int quiet);
      bit [7:0] link;
      link = model.link_number(q);
      configure_port(q, first, width_code, link, 1);
      set_port_state(q, L0);
      port_control(q, 6'b000100);
      wait_status(q, REC_RCVRLOCK, 2000);
      for (int k = 0; k < 1 << width_code; k++)
        send(make_ts(first + k, KIND_TS1, 8'd8, link, 8'(k), k == quiet ? 8'h06 : 8'h86));
      wait_status(q, REC_RCVRCFG, 2000);
      for (int k = 0; k < 1 << width_code; k++)
        send(make_ts(first + k, KIND_TS2, 8'd8, link, 8'(k), k == quiet ? 8'h06 : 8'h86));
      report_sent(q);
      wait_status(q, L0, 2000);
      drain();
      check_port_context(q);
    endtask

    // a x1 lane whose run reaches 255 as the port enters POLL_CONFIG makes no request
    task automatic x1_run_at_255(input int q);
      int lane;
      lane = model.first_lane(q);
      set_timer(T_POLL, 20, 1'b0);
      port_control(q, 6'b100001);
      wait_status(q, DETECT, 2000);
      send(make_ts(lane, KIND_TS2, 8'd128, PAD, PAD));
      wait_status(q, POLL_ACTIVE, 2000);
      send(make_ts(lane, KIND_TS2, 8'd255, PAD, PAD));
      wait_status(q, POLL_CONFIG, 2000);
      set_timer(T_POLL, 255, 1'b1);
      settle_in(q, POLL_CONFIG, "with its only lane at repeat 255");
      check_port_context(q);
      wait_status(q, DETECT, 20 * 64 + 2000);
      drain();
    endtask

    // a report of an earlier REC_RCVRCFG visit, which T_REC ended at 16 GT/s, in the next visit
    task automatic stale_recovery_report();
      int r = 4;
      bit [7:0] link = 8'h44;
      bit stale_tag;
      set_timer(T_REC, 20, 1'b0);
      set_port_state(r, L0, 3'd3);
      send(make_ts(24, KIND_TS1, 8'd1, link, 8'd0));
      wait_status(r, REC_RCVRLOCK, 2000);
      send_lanes(r, 0, 1, KIND_TS1, 8'd8, link, 1'b1);
      wait_status(r, REC_RCVRCFG, 2000);
      send_lanes(r, 0, 0, KIND_TS2, 8'd1, link, 1'b1);
      wait_rx_idle();
      wait_core(60);
      stale_tag = model.port_ctx[r][REQUEST_TAG];
      set_timer(T_REC, 255, 1'b1);
      wait_status(r, DETECT, 20 * 64 + 2000);
      set_port_state(r, L0);
      send(make_ts(24, KIND_TS1, 8'd1, link, 8'd0));
      wait_status(r, REC_RCVRLOCK, 2000);
      send_lanes(r, 0, 1, KIND_TS1, 8'd8, link, 1'b1);
      wait_status(r, REC_RCVRCFG, 2000);
      send_lanes(r, 0, 1, KIND_TS2, 8'd8, link, 1'b1);
      send(make_report(24, REPORT_TS2_SENT, stale_tag));
      settle_in(r, REC_RCVRCFG, "after a TS2 SENT report of the visit that T_REC ended");
      check_port_context(r);
      report_sent(r);
      wait_status(r, L0, 2000);
      drain();
    endtask

    task automatic set_l1_accept(input int p, input bit value);
      axi_write(port_word(p, 2), {31'd0, value}, 4'b0001);
    endtask

    // L1 entry that the partner starts, through the L1 accept bit
    task automatic l1_accept();
      int r = 4;
      bit [7:0] link = 8'h44;

      set_timer(T_L1, 255, 1'b1);
      set_port_state(r, L0, 3'd2);
      set_l1_accept(r, 1'b1);
      check_port_context(r);
      send(make_report(24, REPORT_EIDLE));
      wait_status(r, L1, 2000);
      drain();
      check_port_context(r);

      // EIDLE before the accept write, then accept with TS1, with a write of 0, and with L1_ENTER
      set_port_state(r, L0, 3'd2);
      send(make_report(25, REPORT_EIDLE));
      wait_status(r, REC_RCVRLOCK, 2000);
      set_port_state(r, L0, 3'd2);
      set_l1_accept(r, 1'b1);
      send(make_ts(24, KIND_TS1, 8'd1, link, 8'd0));
      wait_status(r, REC_RCVRLOCK, 2000);
      drain();
      check_port_context(r);
      set_port_state(r, L0, 3'd2);
      set_l1_accept(r, 1'b1);
      set_l1_accept(r, 1'b0);
      send(make_report(24, REPORT_EIDLE));
      wait_status(r, REC_RCVRLOCK, 2000);
      set_port_state(r, L0, 3'd2);
      set_l1_accept(r, 1'b1);
      port_control(r, 6'b001000);
      wait_status(r, L1_ENTRY, 2000);
      drain();
      check_port_context(r);
      send(make_report(24, REPORT_EIDLE));
      wait_status(r, L1, 2000);

      // DISABLE at 8 GT/s sends EIOS at rate 0
      set_port_state(r, L0, 3'd2);
      port_control(r, 6'b100000);
      wait_status(r, DISABLED, 2000);
      drain();
    endtask

    // EIDLE outside L0 and L1_ENTRY, and a window-written received bit
    task automatic reports_elsewhere();
      int r = 4;
      bit [7:0] link = 8'h44;
      bit [31:0] word1;

      set_port_state(r, POLL_ACTIVE);
      send(make_report(24, REPORT_EIDLE));
      settle_in(r, POLL_ACTIVE, "after an EIDLE report");

      // EIDLE in REC_RCVRCFG keeps the consensus
      set_port_state(r, L0);
      send(make_ts(24, KIND_TS1, 8'd1, link, 8'd0));
      wait_status(r, REC_RCVRLOCK, 2000);
      send_lanes(r, 0, 1, KIND_TS1, 8'd8, link, 1'b1);
      wait_status(r, REC_RCVRCFG, 2000);
      send_lanes(r, 0, 1, KIND_TS2, 8'd8, link, 1'b1);
      send(make_report(25, REPORT_EIDLE));
      settle_in(r, REC_RCVRCFG, "after an EIDLE report with consensus kept");
      check_port_context(r);
      report_sent(r);
      wait_status(r, L0, 2000);

      // POLL_CONFIG written with the received bit set: a TS2 without consensus requests, the next with it leaves
      set_port_state(r, POLL_CONFIG);
      word1 = model.port_ctx[r][63:32];
      word1[TS2_RECEIVED - 32] = 1'b1;
      axi_write(port_word(r, 1), word1, 4'b0100);
      send(make_eieos(25, 8'd1));
      send(make_ts(24, KIND_TS2, 8'd16, PAD, PAD));
      settle_in(r, POLL_CONFIG, "after a TS2 without consensus and the received bit written");
      check_port_context(r);
      send(make_ts(25, KIND_TS2, 8'd8, PAD, PAD));
      wait_status(r, CFG_LINKWIDTH, 2000);
      drain();
      check_port_context(r);
    endtask

    // a partner one phase ahead in every equalization state, and its phase 3 TS1 in REC_RCVRLOCK
    task automatic equalization_partner_ahead();
      int r = 4;
      bit [7:0] link = 8'h44;

      set_timer(T_SPEED, 2, 1'b0);
      set_timer(T_EQ, 30, 1'b0);
      set_port_state(r, L0);
      port_control(r, 6'b000100);
      wait_status(r, REC_RCVRLOCK, 2000);
      for (int k = 0; k < 2; k++)
        send(make_ts(24 + k, KIND_TS1, 8'd8, link, 8'(k), 8'h8E));
      wait_status(r, REC_RCVRCFG, 2000);
      for (int k = 0; k < 2; k++)
        send(make_ts(24 + k, KIND_TS2, 8'd8, link, 8'(k), 8'h8E));
      report_sent(4);
      wait_status(r, REC_EQ1, 64 * 2 + 2000);

      // phase 2 TS1 in REC_EQ1
      for (int n = 1; n <= 2; n++)
        for (int k = 0; k < 2; k++)
          send(make_ts(24 + k, KIND_TS1, 8'(n), link, 8'(k), 8'h0E, 8'h02));
      settle_in(r, REC_EQ2, "with TS1 EC 2 on every lane in REC_EQ1");
      for (int k = 0; k < 2; k++)
        check_lane_context(24 + k);

      // phase 3 TS1 in REC_EQ2, with no lane done
      for (int n = 1; n <= 2; n++)
        for (int k = 0; k < 2; k++)
          send(make_ts(24 + k, KIND_TS1, 8'(n), link, 8'(k), 8'h0E, 8'h03));
      settle_in(r, REC_EQ3, "with TS1 EC 3 on every lane in REC_EQ2");

      // phase 3 TS1 do not end REC_RCVRLOCK, and TS1 with EC 0 do
      for (int n = 1; n <= 2; n++)
        for (int k = 0; k < 2; k++)
          send(make_ts(24 + k, KIND_TS1, 8'(n), link, 8'(k), 8'h0E));
      settle_in(r, REC_RCVRLOCK, "with TS1 EC 0 on every lane in REC_EQ3");
      for (int k = 0; k < 2; k++)
        send(make_ts(24 + k, KIND_TS1, 8'd8, link, 8'(k), 8'h0E, 8'h03));
      settle_in(r, REC_RCVRLOCK, "with TS1 EC 3 of eight or more on every lane");
      for (int k = 0; k < 2; k++)
        send(make_ts(24 + k, KIND_TS1, 8'd8, link, 8'(k), 8'h0E));
      settle_in(r, REC_RCVRCFG, "with TS1 EC 0 of eight or more on every lane");
      for (int k = 0; k < 2; k++)
        send(make_ts(24 + k, KIND_TS2, 8'd8, link, 8'(k), 8'h0E));
      report_sent(r);
      wait_status(r, L0, 2000);
      drain();
      check_port_context(r);
    endtask

    // 32 ports time out in one coarse slot while records fill every other slot
    task automatic test_storm();
      int last_served;
      longint t0;
      longint first;
      longint previous;
      status_event_t events[$];

      axi_write(ADDR_FINE_TICK, 32'd16);
      set_all_timers(255, 1'b1);
      set_timer(T_DETECT, 1, 1'b1);
      set_timer(T_POLL, 1, 1'b1);
      for (int p = 0; p < PORTS; p++)
        configure_port(p, 2 * p, 1, 8'(p), 0);
      start_traffic(TRAFFIC_EIEOS);

      // a coarse tick has just passed when port 0 enters POLL_ACTIVE
      port_control(0, 6'b000001);
      wait_status(0, POLL_ACTIVE, 20000);
      t0 = status_change_time[0];
      for (int p = 1; p < PORTS; p++)
        port_control(p, 6'b000001);
      if (core_cycle - t0 > 3500)
        fail($sformatf("starting 31 ports took %0d cycles, longer than a coarse slot", core_cycle - t0));
      wait_core(100);
      status_log.delete();
      log_status = 1'b1;

      for (int storm = 0; storm < 3; storm++) begin
        int waited;
        longint records;
        waited = 0;
        while (status_log.size() < PORTS && waited < 12000) begin
          @(posedge clk_core);
          waited++;
        end
        wait_core(4);
        events = status_log;
        status_log.delete();
        if (events.size() != PORTS) begin
          fail($sformatf("storm %0d changed %0d ports, expected %0d", storm, events.size(), PORTS));
          continue;
        end
        // round robin, from the port after the one served last
        if (storm > 0 && events[0].port != (last_served + 1) % PORTS)
          fail($sformatf("storm %0d started at port %0d after port %0d was served last", storm, events[0].port, last_served));
        first = events[0].at;
        previous = first;
        foreach (events[k]) begin
          if (events[k].port != (events[0].port + k) % PORTS)
            fail($sformatf("storm %0d applied the timeout of port %0d in position %0d", storm, events[k].port, k));
          if (k > 0 && (events[k].at - previous < 31 || events[k].at - previous > 33))
            fail($sformatf("storm %0d: timeout of port %0d applied %0d cycles after the one before, not one slot in 16",
                           storm, events[k].port, events[k].at - previous));
          previous = events[k].at;
        end
        last_served = events[PORTS - 1].port;
        records = events[PORTS - 1].credits - events[0].credits;
        note($sformatf("storm %0d: 32 timeouts applied in %0d cycles, %0d records evaluated meanwhile",
                       storm, previous - first, records));
        if (records * 32 < (previous - first) * 15 - 64)
          fail($sformatf("records got fewer than 15 of 16 slots during storm %0d", storm));
      end
      log_status = 1'b0;

      // stop between storms, leaving stale timeouts on the coarse wheel
      stop_traffic();
      for (int p = 0; p < PORTS; p++)
        port_control(p, 6'b100000);
      drain();
      wait_core(4600);
      check_counters();
      for (int p = 0; p < PORTS; p += 5)
        check_port_context(p);
      stale_slots(1'b0);
      stale_slots(1'b1);
    endtask

    // Every port leaves a stale bit on one slot and has its timer written onto that slot through
    // the window after the wheel has passed it. The stale timeout was dropped long before, and the
    // wheel holds no bit for the new timer, so no timeout may follow.
    task automatic stale_slots(input bit coarse);
      bit [31:0] value;
      bit [7:0] slots[PORTS];
      longint started;

      set_timer(T_DETECT, coarse ? 2 : 20, coarse);
      started = core_cycle;
      for (int p = 0; p < PORTS; p++) begin
        port_control(p, 6'b000001);
        axi_read(port_word(p, 0), value);
        slots[p] = value[20:13];
        port_control(p, 6'b100000);
      end

      // the last slot is at most three coarse slots of 4096 cycles, or 20 fine slots, away
      if (coarse)
        while (core_cycle < started + 3 * 4096 + 400)
          @(posedge clk_core);
      else
        wait_core(21 * 16);

      for (int p = 0; p < PORTS; p++) begin
        value = '0;
        value[4:0] = DETECT;
        value[11] = 1'b1;
        value[12] = coarse;
        value[20:13] = slots[p];
        axi_write(port_word(p, 0), value);
      end
      wait_core(200);
      for (int p = 0; p < PORTS; p++) begin
        if (status_seen[p][4:0] != DETECT)
          fail($sformatf("port %0d left DETECT on a timer written onto a slot that wheel %0d had passed",
                         p, coarse));
        set_port_state(p, DISABLED);
      end
      drain();
    endtask

    task automatic wait_receive_full(input int hold_cycles);
      int waited;
      int full_for;
      waited = 0;
      full_for = 0;
      while (full_for < hold_cycles) begin
        @(posedge clk_core);
        waited++;
        full_for = rx_held == 0 ? full_for + 1 : 0;
        if (waited > 60000) begin
          fail("receive FIFO never filled");
          return;
        end
      end
    endtask

    task automatic queue_loops(input int first_port, input int last_port, input int loops);
      for (int n = 0; n < loops; n++)
        for (int p = first_port; p <= last_port; p++) begin
          queue_loop(p);
          while (loop_script[p].size() > 0)
            send(loop_script[p].pop_front());
        end
    endtask

    // Every record forms a command, so the transmit FIFO stays full while credits trickle in
    // and the room check alone keeps it from overflowing. The block may still hold up to 250
    // credits when the stream starts, which the first commands use up.
    task automatic command_stream();
      bit [31:0] records_before;
      bit [31:0] records_after;
      bit [31:0] timeouts_before;
      bit [31:0] timeouts_after;
      bit [1:0] resp;
      bit aborted;
      longint sent_before;
      longint waiting;

      for (int p = 0; p < 16; p++) begin
        port_control(p, 6'b100000);
        configure_port(p, 4 * p, 0, 8'h50 + 8'(p), 0);
        set_port_state(p, L0);
      end
      drain();
      axi_read_full(ADDR_REC_COUNT, records_before, resp, aborted, 1'b0);
      axi_read_full(ADDR_TIMEOUTS, timeouts_before, resp, aborted, 1'b0);
      sent_before = tx_used;
      overdue_check = 1'b0;
      backpressure = 1'b1;
      tx_mode = TX_WITHHOLD;
      // each group of four rounds makes one request, whose tag the report echoes
      for (int round = 0; round < 48; round++)
        for (int p = 0; p < 16; p++)
          if (round % 4 == 3)
            send(make_report(4 * p, REPORT_TS2_SENT, model.port_ctx[p][REQUEST_TAG] ^ ((round / 4 + 1) % 2)));
          else
            send(make_ts(4 * p, round % 4 == 2 ? KIND_TS2 : KIND_TS1, 8'd8, 8'h50 + 8'(p), 8'd0));
      wait_receive_full(300);

      // the stalled block holds exactly one full transmit FIFO of commands that have not been sent
      axi_read_full(ADDR_REC_COUNT, records_after, resp, aborted, 1'b0);
      axi_read_full(ADDR_TIMEOUTS, timeouts_after, resp, aborted, 1'b0);
      waiting = longint'(records_after - records_before) + longint'(timeouts_after - timeouts_before)
                - (tx_used - sent_before);
      note($sformatf("transmit FIFO stalled with %0d commands waiting", waiting));
      if (waiting != 128)
        fail($sformatf("%0d commands wait in the stalled transmit FIFO, its depth is 128", waiting));

      tx_mode = TX_SCARCE;
      wait_rx_idle(200000);
      tx_mode = TX_FREE;
      drain();
      backpressure = 1'b0;
      overdue_check = 1'b1;
      for (int p = 0; p < 16; p++)
        check_port_context(p);
    endtask

    task automatic test_backpressure();
      longint used_before;

      axi_write(ADDR_FINE_TICK, 32'd16);
      set_all_timers(255, 1'b1);
      for (int p = 0; p < 16; p++) begin
        configure_port(p, 4 * p, 2, 8'h50 + 8'(p), 0);
        set_port_state(p, L0);
      end

      // no transmit credit until the receive FIFO fills
      overdue_check = 1'b0;
      backpressure = 1'b1;
      tx_mode = TX_WITHHOLD;
      queue_loops(0, 15, 12);
      wait_receive_full(1000);
      if (tx_used != 0)
        fail("commands sent without credits");

      // exactly 255 credits at once
      used_before = tx_used;
      tx_budget = 255;
      tx_mode = TX_BUDGET;
      while (tx_budget > 0)
        @(posedge clk_pcs);
      wait_core(1500);
      if (tx_used - used_before != 255)
        fail($sformatf("%0d commands sent for 255 credits", tx_used - used_before));
      tx_mode = TX_RANDOM;
      wait_rx_idle(200000);
      tx_mode = TX_FREE;
      drain();
      for (int p = 0; p < 16; p++)
        check_port_context(p);

      // rst_pcs_n alone while commands wait
      tx_mode = TX_WITHHOLD;
      queue_loops(0, 15, 14);
      wait_receive_full(400);
      if (tx_used != tx_given)
        fail($sformatf("%0d transmit credits unused while commands wait", tx_given - tx_used));
      note($sformatf("rst_pcs_n with %0d records sent, %0d outstanding, %0d commands received",
                     rx_seq, rx_outstanding.size(), tx_commands_total));
      pcs_reset_assert();
      repeat (10)
        @(posedge clk_pcs);
      pcs_reset_release();
      tx_mode = TX_FREE;
      wait_rx_idle(200000);
      drain(400);
      backpressure = 1'b0;
      overdue_check = 1'b1;
      for (int p = 0; p < 16; p++)
        check_port_context(p);
      for (int lane = 0; lane < 64; lane++)
        check_lane_context(lane);
      check_counters();
      command_stream();
    endtask

    task automatic post_reset_training();
      int ports[$] = '{8, 9};
      axi_write(ADDR_FINE_TICK, 32'd16);
      axi_write(ADDR_FOM_TARGET, partner_target);
      set_all_timers(255, 1'b1);
      set_timer(T_DETECT, 3, 1'b0);
      set_timer(T_SPEED, 4, 1'b0);
      configure_port(8, 16, 2, 8'h48, 2);
      configure_port(9, 20, 0, 8'h49, 3);
      partner_rates[8] = 8'h0E;
      partner_rates[9] = 8'h1E;
      partner_speed[8] = 1'b1;
      partner_speed[9] = 1'b1;
      start_ports(ports);
      wait_ports(ports, L0);
      port_control(8, 6'b000100);
      port_control(9, 6'b000100);
      wait_status_value(8, {3'd2, L0});
      wait_status_value(9, {3'd3, L0});
      port_control(8, 6'b100000);
      port_control(9, 6'b100000);
      partner_mode[8] = PARTNER_SILENT;
      partner_mode[9] = PARTNER_SILENT;
      drain();
      check_port_context(8);
      check_port_context(9);
      check_lane_context(17);
      check_counters();
    endtask

    task automatic setup_reset_ports();
      axi_write(ADDR_FINE_TICK, 32'd16);
      set_all_timers(255, 1'b1);
      for (int p = 0; p < 8; p++) begin
        configure_port(p, p, 0, 8'h40 + 8'(p), 1);
        set_port_state(p, L0, 3'd1);
      end
    endtask

    // complete transactions until the count since the last reset has the wanted parity
    task automatic axi_parity(input bit odd);
      if (axi_completed % 2 != odd)
        check_read(ADDR_ID);
    endtask

    // In scan mode every domain runs on clk_scan. The switch is made while all three functional
    // clocks are low, and with the block idle, so the one clk_scan edge reaches no transfer.
    task automatic scan_mode_reset();
      wait_rx_idle();
      while (axi_busy)
        @(posedge clk_cfg);
      wait_core(20);
      if (port_status == '0)
        fail("no port status to clear before the reset in scan mode");
      while (clk_core || clk_cfg || clk_pcs)
        #0.05;
      scan_select = 1'b1;
      core_reset_assert();
      #0.2;
      if (port_status == '0)
        fail("port_status cleared in scan mode before any clk_scan edge");
      scan_clock = 1'b1;
      #0.1;
      if (port_status != '0)
        fail("port_status not cleared at the first rising clk_scan edge with rst_core_n low in scan mode");
      #0.4;
      scan_clock = 1'b0;
      #0.1;
      while (clk_core || clk_cfg || clk_pcs)
        #0.05;
      scan_select = 1'b0;
      wait_core(40);
      core_reset_release();
      wait_core(300);
    endtask

    task automatic test_resets();
      int holds[$] = '{128, 127, 1, 0};
      bit [31:0] value;
      bit [31:0] old_value;
      bit [31:0] new_value;
      bit [1:0] resp;
      bit aborted;

      setup_reset_ports();
      scan_mode_reset();

      // core reset with the aggregator holding 128, 127, 1 and 0 credits
      setup_reset_ports();
      foreach (holds[i]) begin
        axi_write(eq_word(63, 3, 0), 32'hA5A5_1234);
        axi_write(eq_word(63, 3, 1), 32'h0000_0001);
        wait_rx_idle();
        core_reset_assert();
        for (int n = 0; n < 128 - holds[i]; n++)
          send(make_eieos(n % 64, 8'd1));
        fork
          check_read(eq_word(63, 3, 0));
        join_none
        wait_core(40);
        core_reset_release();
        send(make_ts(5, KIND_TS1, 8'd1, PAD, PAD));
        wait_rx_idle(4000);
        while (axi_busy)
          @(posedge clk_cfg);
        check_read(eq_word(63, 3, 1));
        check_read(ADDR_DROP_COUNT);
        if (i == 0) begin
          check_register_file();
          for (int p = 0; p < PORTS; p += 3)
            check_read(ADDR_PORT_CFG + 16'(4 * p));
          for (int p = 0; p < 8; p++)
            check_port_context(p);
        end
      end

      // after a core reset, no transmit credit until the receive FIFO fills
      setup_reset_ports();
      overdue_check = 1'b0;
      backpressure = 1'b1;
      tx_mode = TX_WITHHOLD;
      queue_loops(0, 7, 24);
      wait_receive_full(300);
      tx_mode = TX_FREE;
      wait_rx_idle(200000);
      drain();
      backpressure = 1'b0;
      overdue_check = 1'b1;
      for (int p = 0; p < 8; p++)
        check_port_context(p);

      // core reset in mid-traffic
      for (int kind = 0; kind < 4; kind++) begin
        setup_reset_ports();
        start_traffic(TRAFFIC_LANE_ONLY, 8);
        wait_core(100);
        case (kind)
          0: axi_parity(1'b1);
          1: axi_parity(1'b0);
          2: begin
            fork
              axi_write_full(port_word(1, 2), 32'h1234_5678, 4'hF, 0, resp, aborted);
            join_none
            wait (axi_writes_open == 1);
            wait_core(6);
          end
          default: begin
            fork
              axi_read_full(lane_word(2, 1), value, resp, aborted);
            join_none
            wait (axi_reads_open == 1);
            wait_core(6);
          end
        endcase
        core_reset_assert();
        wait_core(30);
        core_reset_release();
        while (axi_busy)
          @(posedge clk_cfg);
        fork
          check_read(eq_word(63, 3, 0));
        join_none
        wait_core(400);
        stop_traffic();
        wait_rx_idle();
        while (axi_busy)
          @(posedge clk_cfg);
        check_read(ADDR_NFTS);
        check_read(ADDR_DROP_COUNT);
      end

      // core reset in the cycles around the acceptance of a write
      for (int delay = 0; delay < 4; delay++) begin
        setup_reset_ports();
        fork
          axi_write_full(ADDR_NFTS, 32'h0000_0011, 4'hF, 0, resp, aborted);
        join_none
        wait (s_axi_awvalid);
        repeat (delay)
          @(posedge clk_core);
        core_reset_assert();
        wait_core(20);
        core_reset_release();
        while (axi_busy)
          @(posedge clk_cfg);
        check_read(ADDR_NFTS);
      end

      // and around the acceptance of a read
      for (int delay = 0; delay < 4; delay++) begin
        setup_reset_ports();
        axi_write(ADDR_NFTS, 32'h0000_0022);
        fork
          axi_read_full(ADDR_NFTS, value, resp, aborted);
        join_none
        wait (s_axi_arvalid);
        repeat (delay)
          @(posedge clk_core);
        core_reset_assert();
        wait_core(20);
        core_reset_release();
        while (axi_busy)
          @(posedge clk_cfg);
        check_read(ADDR_NFTS);
      end

      // training after the resets
      post_reset_training();

      // rst_cfg_n alone in mid-traffic
      setup_reset_ports();
      axi_write(ADDR_NFTS, 32'h0000_0042);
      axi_write(port_word(2, 2), 32'h2222_0002);
      axi_write(port_word(3, 2), 32'h3333_0003);
      start_traffic(TRAFFIC_LANE_ONLY, 8);
      for (int kind = 0; kind < 4; kind++) begin
        wait_core(100);
        case (kind)
          0: axi_parity(1'b1);
          1: axi_parity(1'b0);
          2: begin
            old_value = model.port_ctx[1][95:64];
            new_value = $urandom;
            fork
              axi_write_full(port_word(1, 2), new_value, 4'hF, 0, resp, aborted);
            join_none
            wait (axi_writes_open == 1);
            repeat (2)
              @(posedge clk_cfg);
          end
          default: begin
            fork
              axi_read_full(port_word(2, 2), value, resp, aborted);
            join_none
            wait (axi_reads_open == 1);
            repeat (2)
              @(posedge clk_cfg);
          end
        endcase
        cfg_reset_assert();
        repeat (5)
          @(posedge clk_cfg);
        cfg_reset_release();
        if (kind == 3)
          check_read(port_word(3, 2));
        else
          check_read(ADDR_NFTS);
        if (kind == 2) begin
          axi_read_full(port_word(1, 2), value, resp, aborted, 1'b0);
          if (value == old_value)
            model.port_ctx[1][95:64] = old_value;
          else if (value != new_value)
            fail($sformatf("write cut off by rst_cfg_n left %08h, neither the old %08h nor the new %08h",
                           value, old_value, new_value));
        end
      end
      // rst_cfg_n at every point of a window access
      for (int delay = 0; delay < 24; delay++) begin
        bit write_access;
        write_access = delay % 2;
        wait_core(40);
        if (write_access) begin
          old_value = model.port_ctx[4][95:64];
          new_value = $urandom;
          fork
            axi_write_full(port_word(4, 2), new_value, 4'hF, 0, resp, aborted);
          join_none
          wait (axi_writes_open == 1);
        end else begin
          fork
            axi_read_full(port_word(2, 2), value, resp, aborted);
          join_none
          wait (axi_reads_open == 1);
        end
        repeat (delay / 2)
          @(posedge clk_cfg);
        cfg_reset_assert();
        repeat (3)
          @(posedge clk_cfg);
        cfg_reset_release();
        check_read(port_word(3, 2));
        if (write_access) begin
          axi_read_full(port_word(4, 2), value, resp, aborted, 1'b0);
          if (value == old_value)
            model.port_ctx[4][95:64] = old_value;
          else if (value != new_value)
            fail($sformatf("write cut off by rst_cfg_n left %08h, neither the old %08h nor the new %08h",
                           value, old_value, new_value));
        end
      end
      axi_write(ADDR_NFTS, 32'h0000_0043);
      check_read(ADDR_NFTS);
      stop_traffic();
      drain();
      check_register_file();
      for (int p = 0; p < 8; p++)
        check_port_context(p);

      // rst_pcs_n alone in mid-traffic
      start_traffic(TRAFFIC_LANE_ONLY, 8);
      wait_core(300);
      pcs_reset_assert(1'b1);
      repeat (10)
        @(posedge clk_pcs);
      pcs_reset_release();
      wait_core(600);
      stop_traffic();
      drain();
      check_counters();
      for (int lane = 0; lane < 8; lane++)
        check_lane_context(lane);
      for (int p = 0; p < 8; p++)
        check_port_context(p);
      requests_across_pcs_reset();
      pcs_reset_at_command_write();
    endtask

    // rst_pcs_n lands in the second half of a core cycle, at every delay after a RETRAIN that forms a
    // TS1 command. A command written in that cycle must still be sent whole after the reset, so each
    // trial carries its own NFTS to tell it from whatever the transmit FIFO held before.
    task automatic pcs_reset_at_command_write();
      int p = 12;
      int kept = 0;
      int lost = 0;
      realtime pcs_origin;
      realtime pcs_period;
      realtime phase;
      realtime offset;

      @(posedge clk_pcs);
      pcs_origin = $realtime;
      @(posedge clk_pcs);
      pcs_period = $realtime - pcs_origin;
      set_timer(T_REC, 255, 1'b1);
      configure_port(p, 48, 1, 8'h6C, 0);
      tx_mode = TX_FREE;

      for (int delay = 0; delay < 32; delay++) begin
        axi_write(ADDR_NFTS, 32'h80 + 32'(delay));
        set_port_state(p, L0);
        drain(20);
        fork
          port_control(p, 6'b000010);
        join_none
        wait (axi_writes_open == 1);
        repeat (delay)
          @(posedge clk_core);

        // clear of the edges at which the bench drives and samples clk_pcs signals
        @(negedge clk_core);
        offset = 0.0;
        do begin
          #(core_period / 20.0);
          offset += core_period / 20.0;
          phase = $realtime - pcs_origin;
          phase -= pcs_period * $floor(phase / pcs_period);
        end while ((phase < 0.15 || (phase > 0.45 && phase < 0.55) || phase > pcs_period - 0.05)
                   && offset < core_period * 0.4);
        if (clk_core != 1'b0)
          fail("rst_pcs_n trial left the low phase of clk_core");
        pcs_reset_assert(1'b0, 1'b1);
        repeat (10)
          @(posedge clk_pcs);
        pcs_reset_release();
        while (axi_busy)
          @(posedge clk_cfg);
        wait_core(300);

        if (observed_command[p].size() > 0) begin
          fail($sformatf("after rst_pcs_n %0d core cycles after a RETRAIN, command %s matches no command formed",
                         delay, command_text(observed_command[p][0])));
          observed_command[p].delete();
          observed_command_time[p].delete();
          observed_command_index[p].delete();
        end
        if (model.commands[p].size() > 0)
          lost++;
        else
          kept++;
        purge_maybe_lost();
        drain(20);
      end
      note($sformatf("rst_pcs_n after a RETRAIN: command sent %0d times, lost in the FIFO %0d times", kept, lost));
      if (kept == 0 || lost == 0)
        fail("the rst_pcs_n trials did not reach both sides of the transmit FIFO write");
      port_control(p, 6'b100000);
      drain();
    endtask

    // A request made before rst_pcs_n whose report never comes: the port makes no new request
    // and leaves each handshake state by its timer.
    task automatic requests_across_pcs_reset();
      bit [4:0] states[3] = '{POLL_CONFIG, CFG_COMPLETE, REC_RCVRCFG};
      bit [7:0] link;
      set_timer(T_REC, 255, 1'b0);
      set_timer(T_DETECT, 255, 1'b1);
      for (int k = 0; k < 3; k++) begin
        link = 8'h40 + 8'(k);
        // RETRAIN arms T_REC, and a write of byte 0 alone moves the state and keeps the timer
        set_port_state(k, L0);
        port_control(k, 6'b000010);
        axi_write(port_word(k, 0), {27'd0, states[k]}, 4'b0001);
      end
      for (int k = 0; k < 3; k++)
        send(make_ts(k, KIND_TS2, 8'd1, k == 0 ? PAD : 8'h40 + 8'(k), k == 0 ? PAD : 8'd0));
      drain();
      pcs_reset_assert();
      repeat (10)
        @(posedge clk_pcs);
      pcs_reset_release();
      for (int k = 0; k < 3; k++) begin
        send(make_ts(k, KIND_TS2, 8'd8, k == 0 ? PAD : 8'h40 + 8'(k), k == 0 ? PAD : 8'd0));
        send(make_ts(k, KIND_TS2, 8'd16, k == 0 ? PAD : 8'h40 + 8'(k), k == 0 ? PAD : 8'd0));
      end
      wait_rx_idle();
      wait_core(150);
      for (int k = 0; k < 3; k++)
        expect_state(k, states[k], "with consensus and its request lost to rst_pcs_n");
      for (int k = 0; k < 3; k++)
        wait_status(k, DETECT, 255 * 16 + 2000);
      drain();
      for (int k = 0; k < 3; k++)
        check_port_context(k);
    endtask

    // random records and PORT_CTRL writes on ports left in random states
    bit random_ctrl_on = 1'b0;
    bit held[PORTS];

    function automatic bit [143:0] random_record(int p);
      int first;
      int offset;
      int lane;
      int choice;
      int fs;
      bit [1:0] kind;
      bit [7:0] link;
      bit [7:0] lane_number;
      bit [7:0] rates;
      bit [7:0] eq;
      bit [7:0] pre;
      bit [7:0] cursor;
      bit [7:0] post;
      int repeat_counts[$] = '{1, 2, 7, 8, 9, 16, 255};
      first = model.first_lane(p);
      offset = $urandom_range(0, model.port_width(p) - 1);
      lane = first + offset;
      if ($urandom_range(0, 1) == 0)
        return qualifying_record(p, lane, offset);
      choice = $urandom_range(0, 19);
      if (choice < 2)
        return make_eieos(lane, 8'(repeat_counts[$urandom_range(0, 6)]));
      kind = choice < 11 ? KIND_TS1 : KIND_TS2;
      choice = $urandom_range(0, 9);
      link = choice < 6 ? model.link_number(p) : choice < 9 ? PAD : 8'h55;
      choice = $urandom_range(0, 9);
      lane_number = choice < 6 ? 8'(offset) : choice < 9 ? PAD : 8'(offset ^ 1);
      rates = 8'h02 | (8'($urandom) & 8'hBC);
      eq = {1'b0, 4'($urandom_range(0, 10)), 1'b0, 2'($urandom)};
      pre = 8'($urandom_range(0, 6));
      post = 8'($urandom_range(0, 6));
      if (eq[1:0] == 2'd1) begin
        fs = $urandom_range(12, 63);
        return make_ts(lane, kind, 8'(repeat_counts[$urandom_range(0, 6)]), link, lane_number, rates, eq,
                       8'(fs), 8'($urandom_range(0, fs / 3)), 8'($urandom), 8'($urandom));
      end
      fs = model.lane_ctx[lane][133:128];
      cursor = $urandom_range(0, 3) != 0 && fs >= pre + post ? 8'(fs) - pre - post : 8'($urandom_range(0, 63));
      return make_ts(lane, kind, 8'(repeat_counts[$urandom_range(0, 6)]), link, lane_number, rates, eq,
                     pre, cursor, post, 8'($urandom));
    endfunction

    function automatic bit pending_for_port(int p);
      foreach (rx_pending[i])
        if (model.owner(rx_pending[i][143:138]) == p)
          return 1'b1;
      return 1'b0;
    endfunction

    // a record that lets its lane qualify for the port state the model holds now
    function automatic bit [143:0] qualifying_record(int p, int lane, int offset);
      bit [7:0] link;
      bit [7:0] rates;
      bit [7:0] run8;
      bit [7:0] run2;
      int fs;
      int pre;
      int post;
      link = model.link_number(p);
      rates = 8'h02 | (8'($urandom) & 8'hBC);
      run8 = 8'($urandom_range(8, 40));
      run2 = 8'($urandom_range(2, 9));
      case (model.state_of(p))
        DETECT:        return make_ts(lane, KIND_TS1, 8'd1, PAD, PAD, rates);
        POLL_ACTIVE:   return make_ts(lane, 2'($urandom_range(0, 1)), run8, PAD, PAD, rates);
        POLL_CONFIG:   return make_ts(lane, KIND_TS2, run8, PAD, PAD, rates);
        CFG_LINKWIDTH: return make_ts(lane, KIND_TS1, run2, link, PAD, rates);
        CFG_LANENUM:   return make_ts(lane, KIND_TS1, run2, link, 8'(offset), rates);
        CFG_COMPLETE:  return make_ts(lane, KIND_TS2, run8, link, 8'(offset), rates);
        REC_RCVRLOCK:  return make_ts(lane, 2'($urandom_range(0, 1)), run8, link, 8'(offset), rates);
        REC_RCVRCFG:   return make_ts(lane, KIND_TS2, run8, link, 8'(offset), rates);
        REC_EQ1: begin
          fs = $urandom_range(20, 63);
          return make_ts(lane, KIND_TS1, run2, link, 8'(offset), rates, 8'h01, 8'(fs), 8'($urandom_range(0, fs / 3)));
        end
        REC_EQ2: begin
          fs = model.lane_ctx[lane][133:128];
          pre = $urandom_range(0, 4);
          post = $urandom_range(0, 4);
          return make_ts(lane, KIND_TS1, 8'd1, link, 8'(offset), rates, {1'b0, 4'($urandom_range(0, 10)), 3'd2},
                         8'(pre), 8'(fs - pre - post), 8'(post), 8'($urandom));
        end
        REC_EQ3:       return make_ts(lane, KIND_TS1, run2, link, 8'(offset), rates, 8'h03);
        L1:            return $urandom_range(0, 1) ? make_eieos(lane, 8'd1) : make_ts(lane, KIND_TS1, 8'd1, link, 8'(offset), rates);
        default:       return make_ts(lane, 2'($urandom_range(0, 1)), run8, link, 8'(offset), rates);
      endcase
    endfunction

    task automatic random_control(input int ports[$]);
      while (random_ctrl_on) begin
        int p;
        wait_core($urandom_range(100, 400));
        p = ports[$urandom_range(0, ports.size() - 1)];
        held[p] = 1'b1;
        while (rx_outstanding_by_port[p] > 0 || pending_for_port(p))
          @(posedge clk_core);
        wait_core(30);
        if ($urandom_range(0, 2) == 0)
          set_port_state(p, $urandom_range(0, 1) ? 5'($urandom_range(REC_EQ1, REC_EQ3)) : 5'($urandom_range(1, 15)),
                         3'($urandom_range(0, 4)), 1'($urandom), 3'($urandom));
        else
          port_control(p, 6'($urandom));
        held[p] = 1'b0;
      end
    endtask

    task automatic test_random();
      int ports[$]  = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11};
      int firsts[$] = '{0, 16, 24, 28, 30, 31, 32, 40, 44, 46, 48, 56};
      int widths[$] = '{4, 3, 2, 1, 0, 0, 3, 2, 1, 1, 3, 3};

      axi_write(ADDR_FINE_TICK, 32'd16);
      axi_write(ADDR_NFTS, $urandom);
      axi_write(ADDR_EQ_FS_LF, $urandom);
      axi_write(ADDR_FOM_TARGET, $urandom_range(100, 250));
      set_all_timers(255, 1'b1);
      foreach (ports[i]) begin
        configure_port(ports[i], firsts[i], widths[i], 8'h80 + 8'(ports[i]), $urandom_range(0, 4));
        set_port_state(ports[i], 5'($urandom_range(1, 15)), 3'($urandom_range(0, 4)), 1'($urandom), 3'($urandom));
      end
      random_ctrl_on = 1'b1;
      fork
        random_control(ports);
      join_none
      for (int n = 0; n < 24000; n++) begin
        int p;
        while (rx_pending.size() > 48)
          @(posedge clk_pcs);
        do
          p = ports[$urandom_range(0, ports.size() - 1)];
        while (held[p]);
        send(random_record(p));
      end
      random_ctrl_on = 1'b0;
      while (axi_busy)
        @(posedge clk_cfg);
      drain();
      foreach (ports[i])
        check_port_context(ports[i]);
      for (int lane = 0; lane < 64; lane++)
        check_lane_context(lane);
      for (int lane = 0; lane < 64; lane += 5)
        for (int a = 0; a < 4; a++)
          for (int k = 0; k < 2; k++)
            check_read(eq_word(lane, a, k));
      check_counters();
    endtask

    bit register_traffic_on = 1'b0;

    task automatic register_traffic();
      while (register_traffic_on) begin
        wait_core(1200);
        check_read(ADDR_ID);
        axi_write(ADDR_FOM_TARGET, $urandom_range(100, 255));
        check_read(ADDR_FOM_TARGET);
        check_read(port_word($urandom_range(10, 15), 1));
        check_read(eq_word($urandom_range(0, 63), $urandom_range(0, 3), 0));
      end
    endtask

    task automatic test_workload();
      longint window_start;
      longint credits_start;
      longint credits;
      longint cycles;
      bit [31:0] count_start;
      bit [31:0] count_end;
      bit [1:0] resp;
      bit aborted;
      int figure;

      axi_write(ADDR_FINE_TICK, 32'd16);
      axi_write(ADDR_NFTS, 32'h0000_0020);
      set_all_timers(255, 1'b1);
      set_timer(T_DETECT, 200, 1'b0);
      set_timer(T_POLL, 200, 1'b0);
      for (int p = 0; p < 16; p++)
        configure_port(p, 2 * p, 1, 8'h60 + 8'(p), 0);
      for (int p = 16; p < 24; p++)
        configure_port(p, 32 + 4 * (p - 16), 2, 8'h60 + 8'(p), 0);
      for (int p = 0; p < 24; p++)
        set_port_state(p, L0);

      // ports without lanes, moved by timeouts only
      for (int p = 24; p < 28; p++) begin
        configure_port(p, p - 24, 0, 8'h60 + 8'(p), 0);
        port_control(p, 6'b000001);
      end

      // stale timeouts of idle ports fall due during the measurement and must take no slot
      for (int p = 28; p < 32; p++) begin
        configure_port(p, p - 24, 0, 8'h60 + 8'(p), 0);
        port_control(p, 6'b000001);
        port_control(p, 6'b100000);
      end
      loop_port[3] = 1'b1;
      loop_port[9] = 1'b1;
      loop_port[18] = 1'b1;
      loop_port[21] = 1'b1;
      rx_held_min = 128;
      start_traffic(TRAFFIC_WORKLOAD);
      register_traffic_on = 1'b1;
      fork
        register_traffic();
      join_none

      while (rx_held_min > 0)
        @(posedge clk_core);
      wait_core(200);
      window_start = core_cycle;
      credits_start = rx_credits_total;
      axi_read_full(ADDR_REC_COUNT, count_start, resp, aborted, 1'b0);
      while (core_cycle < window_start + 8000)
        @(posedge clk_core);
      credits = rx_credits_total - credits_start;
      cycles = core_cycle - window_start;
      axi_read_full(ADDR_REC_COUNT, count_end, resp, aborted, 1'b0);
      figure = int'(credits * 1000 / cycles);
      $display("FIGURE records_per_kcycle %0d", figure);
      note($sformatf("%0d records in %0d core cycles, REC_COUNT advanced by %0d", credits, cycles, count_end - count_start));
      if (figure < 495)
        fail($sformatf("%0d records per 1000 core cycles, the specification's floor is 495", figure));
      if (longint'(count_end - count_start) < credits - 300 || longint'(count_end - count_start) > credits + 300)
        fail("REC_COUNT does not follow the records evaluated");

      // long timers for the rest of the run
      set_timer(T_DETECT, 255, 1'b1);
      set_timer(T_POLL, 255, 1'b1);
      wait_core(3600);
      register_traffic_on = 1'b0;
      stop_traffic();
      drain();
      check_counters();
      for (int p = 0; p < 28; p += 3)
        check_port_context(p);
      for (int lane = 0; lane < 64; lane += 7)
        check_lane_context(lane);
    endtask

    task automatic test_latency();
      longint worst_ps;
      longint best_ps;
      longint commands_seen;
      longint pin_ps;
      bit [31:0] value;
      int latency;
      int waited;

      set_all_timers(255, 1'b1);
      for (int p = 0; p < 16; p++) begin
        configure_port(p, p, 0, 8'h70 + 8'(p), 0);
        port_control(p, 6'b000001);
      end
      axi_write(ADDR_LATENCY_MAX, 32'd0);
      check_read(ADDR_LATENCY_MAX);
      worst_ps = 0;
      best_ps = NEVER;
      for (int i = 0; i < 16; i++) begin
        wait_rx_idle();
        wait_core(40 + i % 3);
        repeat (i % 5)
          @(posedge clk_pcs);
        commands_seen = tx_commands_total;
        send(make_ts(i, KIND_TS1, 8'd1, PAD, PAD));
        waited = 0;
        while (tx_commands_total == commands_seen && waited < 500) begin
          @(posedge clk_core);
          waited++;
        end
        if (tx_commands_total == commands_seen) begin
          fail($sformatf("no command for the record of lane %0d", i));
          continue;
        end
        pin_ps = last_tx_seen_ps - last_rx_sent_ps;
        if (pin_ps > worst_ps)
          worst_ps = pin_ps;
        if (pin_ps < best_ps)
          best_ps = pin_ps;
      end
      axi_read(ADDR_LATENCY_MAX, value);
      latency = value[7:0];
      $display("FIGURE rx_to_tx_cycles %0d", latency);
      note($sformatf("pin to pin %0.3f to %0.3f ns", best_ps / 1000.0, worst_ps / 1000.0));
      if (latency < 1 || latency > 12)
        fail($sformatf("LATENCY_MAX %0d, the specification's limit is 12", latency));
      if (real'(worst_ps) < latency * core_period * 1000.0 || real'(worst_ps) > latency * core_period * 1000.0 + 24000.0)
        fail($sformatf("pin to pin %0d ps does not fit LATENCY_MAX %0d", worst_ps, latency));
      axi_write(ADDR_LATENCY_MAX, 32'hFFFF_FFFF);
      check_read(ADDR_LATENCY_MAX);
    endtask

  endclass

  vesoul_sequences sequences;

  initial begin
    int seed;
    model = new();
    alternative = null;
    for (int p = 0; p < PORTS; p++) begin
      rx_outstanding_by_port[p] = 0;
      status_seen[p] = 8'h00;
      status_change_time[p] = 0;
      status_changes[p] = 0;
      capture[p] = 1'b0;
      partner_mode[p] = PARTNER_SILENT;
      partner_phase[p] = PHASE_NONE;
      partner_rates[p] = 8'h02;
      partner_speed[p] = 1'b0;
      partner_burst[p] = 1'b0;
      partner_fs[p] = 6'd40;
      partner_lf[p] = 6'd10;
    end
    for (int l = 0; l < LANES; l++) begin
      partner_attempt[l] = 0;
      partner_lane_done[l] = 1'b0;
    end
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("test %s, clk_core period %0.3f ns", test_name, core_period));
    sequences = new();
    case (test_name)
      "backpressure":                                 tx_mode = TX_WITHHOLD;
      "training", "malformed", "registers", "random": tx_mode = TX_SCARCE;
      default:                                        tx_mode = TX_FREE;
    endcase
    sequences.power_on();
    sequences.run_test(test_name);
    // a second test in the same run keeps the bench within its number of runs
    if ($value$plusargs("then=%s", then_name)) begin
      sequences.drain();
      note($sformatf("test %s", then_name));
      sequences.run_test(then_name);
    end
    sequences.drain();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

  // watchdog
  // the timers run waits for a whole revolution of the coarse wheel
  initial begin
    #400us;
    if (test_name == "timers")
      #1000us;
    $display("BENCH FAIL: watchdog expired in test %s", test_name);
    $finish;
  end

endmodule
