package vesoul_ref_pkg;

  localparam int LANES = 64;
  localparam int PORTS = 32;
  localparam longint NEVER = 64'h3fff_ffff_ffff_ffff;

  // port states
  localparam bit [4:0] DISABLED      = 5'd0;
  localparam bit [4:0] DETECT        = 5'd1;
  localparam bit [4:0] POLL_ACTIVE   = 5'd2;
  localparam bit [4:0] POLL_CONFIG   = 5'd3;
  localparam bit [4:0] CFG_LINKWIDTH = 5'd4;
  localparam bit [4:0] CFG_LANENUM   = 5'd5;
  localparam bit [4:0] CFG_COMPLETE  = 5'd6;
  localparam bit [4:0] L0            = 5'd7;
  localparam bit [4:0] REC_RCVRLOCK  = 5'd8;
  localparam bit [4:0] REC_RCVRCFG   = 5'd9;
  localparam bit [4:0] REC_SPEED     = 5'd10;
  localparam bit [4:0] REC_EQ1       = 5'd11;
  localparam bit [4:0] REC_EQ2       = 5'd12;
  localparam bit [4:0] REC_EQ3       = 5'd13;
  localparam bit [4:0] L1_ENTRY      = 5'd14;
  localparam bit [4:0] L1            = 5'd15;

  // command opcodes
  localparam int OP_NONE  = -1;
  localparam int OP_TS1   = 0;
  localparam int OP_TS2   = 1;
  localparam int OP_IDLE  = 2;
  localparam int OP_EIOS  = 3;
  localparam int OP_RATE  = 4;
  localparam int OP_COEFF = 5;

  // record kinds
  localparam bit [1:0] KIND_TS1   = 2'd0;
  localparam bit [1:0] KIND_TS2   = 2'd1;
  localparam bit [1:0] KIND_EIEOS = 2'd2;
  localparam bit [1:0] KIND_REPORT = 2'd3;

  // report codes
  localparam bit [7:0] REPORT_TS2_SENT = 8'h01;
  localparam bit [7:0] REPORT_EIDLE    = 8'h02;

  // port context bits of the TS2 SENT handshake
  localparam int TS2_REQUESTED   = 54;
  localparam int TS2_RECEIVED    = 55;
  localparam int CONSENSUS_HELD  = 56;
  localparam int SPEED_REQUESTED = 57;
  localparam int REQUEST_TAG     = 58;
  localparam int L1_ACCEPT       = 64;

  // timer registers, in address order from 0020h
  localparam int T_DETECT = 0;
  localparam int T_POLL   = 1;
  localparam int T_CFG    = 2;
  localparam int T_REC    = 3;
  localparam int T_EQ     = 4;
  localparam int T_SPEED  = 5;
  localparam int T_L1     = 6;
  localparam int TIMER_CANCEL    = -1;
  localparam int TIMER_UNCHANGED = -2;

  // PORT_CTRL bits
  localparam int CTRL_START    = 0;
  localparam int CTRL_RETRAIN  = 1;
  localparam int CTRL_SPEED    = 2;
  localparam int CTRL_L1_ENTER = 3;
  localparam int CTRL_L1_EXIT  = 4;
  localparam int CTRL_DISABLE  = 5;

  localparam bit [7:0] PAD = 8'hF7;

  // register addresses
  localparam bit [15:0] ADDR_ID          = 16'h0000;
  localparam bit [15:0] ADDR_FINE_TICK   = 16'h0004;
  localparam bit [15:0] ADDR_NFTS        = 16'h0008;
  localparam bit [15:0] ADDR_EQ_FS_LF    = 16'h000C;
  localparam bit [15:0] ADDR_FOM_TARGET  = 16'h0010;
  localparam bit [15:0] ADDR_T_DETECT    = 16'h0020;
  localparam bit [15:0] ADDR_REC_COUNT   = 16'h0040;
  localparam bit [15:0] ADDR_MALFORMED   = 16'h0044;
  localparam bit [15:0] ADDR_UNOWNED     = 16'h0048;
  localparam bit [15:0] ADDR_DROP_COUNT  = 16'h004C;
  localparam bit [15:0] ADDR_LATENCY_MAX = 16'h0050;
  localparam bit [15:0] ADDR_TIMEOUTS    = 16'h0054;
  localparam bit [15:0] ADDR_PORT_CFG    = 16'h0100;
  localparam bit [15:0] ADDR_PORT_CTRL   = 16'h0180;
  localparam bit [15:0] ADDR_LANE_WINDOW = 16'h8000;
  localparam bit [15:0] ADDR_PORT_WINDOW = 16'h8800;
  localparam bit [15:0] ADDR_FINE_WHEEL  = 16'h9000;
  localparam bit [15:0] ADDR_COARSE_WHEEL = 16'h9400;
  localparam bit [15:0] ADDR_EQ_LOG      = 16'h9800;
  localparam bit [31:0] ID_VALUE         = 32'h56534C31;

  // the four counters that a write clears
  localparam int COUNT_RECORDS   = 0;
  localparam int COUNT_MALFORMED = 1;
  localparam int COUNT_UNOWNED   = 2;
  localparam int COUNT_TIMEOUTS  = 3;

  localparam bit [1:0] RESP_OKAY   = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  typedef struct packed {
    bit [1:0] kind;
    bit [7:0] repeats;
    bit       link_pad;
    bit       link_equal;
    bit       lane_pad;
    bit       lane_equal;
    bit [1:0] ec;
    bit [4:0] rates;
    bit       speed;
    bit       done;
  } lane_summary_t;

  // commands that a reset may have lost, of which the oldest or the newest can survive
  localparam int KEEP_OLDEST = 1;
  localparam int KEEP_NEWEST = 2;

  class expected_command;
    bit [127:0] data;
    longint     seq;
    string      cause;
    int         maybe_lost;
  endclass

  // the outcome of a register read that the bench compares
  class read_expectation;
    bit [31:0] data;
    bit [31:0] care;
    bit [1:0]  resp;
    bit        any_resp;
    longint    low;
    longint    high;
    bit        ranged;
  endclass

  function automatic string state_name(bit [4:0] state);
    case (state)
      DISABLED:      return "DISABLED";
      DETECT:        return "DETECT";
      POLL_ACTIVE:   return "POLL_ACTIVE";
      POLL_CONFIG:   return "POLL_CONFIG";
      CFG_LINKWIDTH: return "CFG_LINKWIDTH";
      CFG_LANENUM:   return "CFG_LANENUM";
      CFG_COMPLETE:  return "CFG_COMPLETE";
      L0:            return "L0";
      REC_RCVRLOCK:  return "REC_RCVRLOCK";
      REC_RCVRCFG:   return "REC_RCVRCFG";
      REC_SPEED:     return "REC_SPEED";
      REC_EQ1:       return "REC_EQ1";
      REC_EQ2:       return "REC_EQ2";
      REC_EQ3:       return "REC_EQ3";
      L1_ENTRY:      return "L1_ENTRY";
      L1:            return "L1";
      default:       return $sformatf("state%0d", state);
    endcase
  endfunction

  function automatic string command_text(bit [127:0] c);
    string names[6] = '{"TS1", "TS2", "IDLE", "EIOS", "RATE", "COEFF"};
    string name;
    name = c[122:120] < 6 ? names[c[122:120]] : $sformatf("op%0d", c[122:120]);
    return $sformatf("port %0d %s lane %0d width %0d rate %0d symbols %026h",
                     c[127:123], name, c[119:114], c[113:109], c[108:106], c[103:0]);
  endfunction

  function automatic bit [31:0] merge_bytes(bit [31:0] old_value, bit [31:0] new_value, bit [3:0] strobe);
    bit [31:0] result;
    result = old_value;
    for (int b = 0; b < 4; b++)
      if (strobe[b])
        result[8*b +: 8] = new_value[8*b +: 8];
    return result;
  endfunction

  class vesoul_ref_model;

    // registers
    bit [15:0] fine_tick;
    bit [7:0]  nfts;
    bit [13:0] eq_fs_lf;
    bit [7:0]  fom_target;
    bit [8:0]  timer_delay[7];
    bit [20:0] port_cfg[PORTS];
    longint    rec_count;
    longint    rec_count_slack;
    longint    malformed_count;
    longint    unowned_count;
    longint    timeout_count;
    longint    cleared[4];
    longint    count_early[4];
    longint    count_late[4];
    bit        count_settling[4];
    longint    drop_low;
    longint    drop_high;
    bit        latency_zero;

    // contexts
    bit [255:0]    lane_ctx[LANES];
    bit [137:0]    port_ctx[PORTS];
    bit [63:0]     eq_log[256];
    lane_summary_t summary[LANES];
    bit            entered[LANES];

    // fields that the bench can only bound
    bit lane_counts_unknown[LANES];
    bit lane_last_unknown[LANES];
    bit summary_unknown[LANES];
    bit timer_wheel_known[PORTS];
    bit timer_slot_known[PORTS];

    // timing of the armed timer, in core cycles
    int     timer_slots[PORTS];
    longint timer_slot_cycles[PORTS];
    longint timer_low[PORTS];
    longint timer_high[PORTS];
    longint timer_tag[PORTS];

    // expected outputs, in order, per port
    expected_command commands[PORTS][$];
    bit [7:0]        statuses[PORTS][$];
    bit              status_optional[PORTS][$];
    longint          status_time[PORTS][$];

    // set by the bench before each operation
    longint op_low;
    longint op_high;
    longint op_tag;
    longint op_seq;
    string  op_cause;
    string  warnings[$];

    bit [7:0] status_before;

    function new();
      reset_core();
      reset_pcs();
    endfunction

    function vesoul_ref_model copy();
      vesoul_ref_model other;
      other = new();
      other.fine_tick = fine_tick;
      other.nfts = nfts;
      other.eq_fs_lf = eq_fs_lf;
      other.fom_target = fom_target;
      other.timer_delay = timer_delay;
      other.port_cfg = port_cfg;
      other.rec_count = rec_count;
      other.rec_count_slack = rec_count_slack;
      other.malformed_count = malformed_count;
      other.unowned_count = unowned_count;
      other.timeout_count = timeout_count;
      other.cleared = cleared;
      other.count_early = count_early;
      other.count_late = count_late;
      other.count_settling = count_settling;
      other.drop_low = drop_low;
      other.drop_high = drop_high;
      other.latency_zero = latency_zero;
      other.lane_ctx = lane_ctx;
      other.port_ctx = port_ctx;
      other.eq_log = eq_log;
      other.summary = summary;
      other.entered = entered;
      other.lane_counts_unknown = lane_counts_unknown;
      other.lane_last_unknown = lane_last_unknown;
      other.summary_unknown = summary_unknown;
      other.timer_wheel_known = timer_wheel_known;
      other.timer_slot_known = timer_slot_known;
      other.timer_slots = timer_slots;
      other.timer_slot_cycles = timer_slot_cycles;
      other.timer_low = timer_low;
      other.timer_high = timer_high;
      other.timer_tag = timer_tag;
      for (int p = 0; p < PORTS; p++) begin
        other.commands[p] = commands[p];
        other.statuses[p] = statuses[p];
        other.status_optional[p] = status_optional[p];
        other.status_time[p] = status_time[p];
      end
      return other;
    endfunction

    function void reset_core();
      fine_tick = 16'd64;
      nfts = 8'd0;
      eq_fs_lf = 14'd0;
      fom_target = 8'd255;
      foreach (timer_delay[t])
        timer_delay[t] = 9'h001;
      rec_count = 0;
      rec_count_slack = 0;
      malformed_count = 0;
      unowned_count = 0;
      timeout_count = 0;
      foreach (cleared[c]) begin
        cleared[c] = 0;
        count_early[c] = 0;
        count_late[c] = 0;
        count_settling[c] = 1'b0;
      end
      latency_zero = 1'b1;
      for (int l = 0; l < LANES; l++) begin
        lane_ctx[l] = '0;
        summary[l] = '0;
        entered[l] = 1'b0;
        lane_counts_unknown[l] = 1'b0;
        lane_last_unknown[l] = 1'b0;
        summary_unknown[l] = 1'b0;
      end
      for (int p = 0; p < PORTS; p++) begin
        port_cfg[p] = '0;
        port_ctx[p] = '0;
        timer_wheel_known[p] = 1'b1;
        timer_slot_known[p] = 1'b1;
        timer_slots[p] = 0;
        timer_slot_cycles[p] = 0;
        timer_low[p] = 0;
        timer_high[p] = NEVER;
        timer_tag[p] = -1;
        commands[p].delete();
        statuses[p].delete();
        status_optional[p].delete();
        status_time[p].delete();
      end
      foreach (eq_log[i])
        eq_log[i] = '0;
    endfunction

    function void reset_pcs();
      drop_low = 0;
      drop_high = 0;
    endfunction

    // port configuration fields
    function int first_lane(int p);
      return port_cfg[p][5:0];
    endfunction

    function int port_width(int p);
      return port_cfg[p][8:6] <= 4 ? (1 << port_cfg[p][8:6]) : 0;
    endfunction

    function bit [7:0] link_number(int p);
      return port_cfg[p][16:9];
    endfunction

    function bit [2:0] max_rate(int p);
      return port_cfg[p][19:17];
    endfunction

    function bit port_enabled(int p);
      return port_cfg[p][20];
    endfunction

    function bit [4:0] state_of(int p);
      return port_ctx[p][4:0];
    endfunction

    function bit [2:0] rate_of(int p);
      return port_ctx[p][7:5];
    endfunction

    function bit [7:0] status_of(int p);
      return port_ctx[p][7:0];
    endfunction

    function int owner(int lane);
      for (int p = 0; p < PORTS; p++) begin
        int width;
        int first;
        if (!port_cfg[p][20] || port_cfg[p][8:6] > 4)
          continue;
        width = 1 << port_cfg[p][8:6];
        first = port_cfg[p][5:0];
        if (first + width > LANES)
          continue;
        if (lane >= first && lane < first + width)
          return p;
      end
      return -1;
    endfunction

    function bit malformed(bit [143:0] data);
      bit [1:0] kind;
      bit [7:0] identifier;
      bit [7:0] ts_identifier;
      kind = data[137:136];
      if (data[135:128] == 8'd0)
        return 1'b1;
      if (kind == KIND_REPORT)
        return data[7:0] != REPORT_TS2_SENT && data[7:0] != REPORT_EIDLE;
      if (kind == KIND_EIEOS) begin
        for (int k = 0; k < 16; k++)
          if (data[8*k +: 8] != ((k % 2) ? 8'hFF : 8'h00))
            return 1'b1;
        return 1'b0;
      end
      identifier = kind == KIND_TS1 ? 8'h1E : 8'h2D;
      ts_identifier = kind == KIND_TS1 ? 8'h4A : 8'h45;
      if (data[7:0] != identifier)
        return 1'b1;
      for (int k = 10; k <= 13; k++)
        if (data[8*k +: 8] != ts_identifier)
          return 1'b1;
      if (!data[8*4 + 1])
        return 1'b1;
      if (data[8*2 +: 8] != PAD && data[8*2 +: 8] >= 8'd16)
        return 1'b1;
      if (data[8*6 + 3 +: 4] > 4'd10)
        return 1'b1;
      return 1'b0;
    endfunction

    function bit qualifies(bit [4:0] state, lane_summary_t s);
      bit ts;
      bit run8;
      bit run2;
      bit match;
      ts = s.kind == KIND_TS1 || s.kind == KIND_TS2;
      run8 = s.repeats >= 8;
      run2 = s.repeats >= 2;
      match = s.link_equal && s.lane_equal;
      case (state)
        POLL_ACTIVE:   return ts && run8;
        POLL_CONFIG:   return s.kind == KIND_TS2 && run8;
        CFG_LINKWIDTH: return s.kind == KIND_TS1 && run2 && s.link_equal && (s.lane_pad || s.lane_equal);
        CFG_LANENUM:   return ts && run2 && match;
        CFG_COMPLETE:  return s.kind == KIND_TS2 && run8 && match;
        REC_RCVRLOCK:  return ((s.kind == KIND_TS1 && s.ec == 2'd0) || s.kind == KIND_TS2) && run8 && match;
        REC_RCVRCFG:   return s.kind == KIND_TS2 && run8 && match;
        REC_EQ1:       return s.kind == KIND_TS1 && run2 && (s.ec == 2'd1 || s.ec == 2'd2);
        REC_EQ2:       return s.done || (s.kind == KIND_TS1 && run2 && s.ec == 2'd3);
        REC_EQ3:       return s.kind == KIND_TS1 && run2 && (s.ec == 2'd3 || s.ec == 2'd0);
        default:       return 1'b0;
      endcase
    endfunction

    function bit consensus(int p);
      int first;
      first = first_lane(p);
      for (int l = first; l < first + port_width(p); l++) begin
        if (lane_last_unknown[l])
          warnings.push_back($sformatf("consensus of port %0d reads lane %0d, whose last record is uncertain", p, l));
        if (summary_unknown[l])
          warnings.push_back($sformatf("consensus of port %0d reads lane %0d, written while no port owned it", p, l));
        if (!entered[l] || !qualifies(state_of(p), summary[l]))
          return 1'b0;
      end
      return 1'b1;
    endfunction

    function bit [7:0] saturated(bit [7:0] count);
      return count == 8'hFF ? count : count + 8'd1;
    endfunction

    // the summary follows the lane context, whoever wrote it, and the owner's configuration
    function void refresh_summary(int lane);
      int p;
      bit [255:0] ctx;
      lane_summary_t s;
      p = owner(lane);
      summary_unknown[lane] = p < 0;
      if (p < 0)
        return;
      ctx = lane_ctx[lane];
      s.kind = ctx[1:0];
      s.repeats = ctx[9:2];
      s.link_pad = ctx[17:10] == PAD;
      s.link_equal = ctx[17:10] == link_number(p);
      s.lane_pad = ctx[25:18] == PAD;
      s.lane_equal = ctx[25:18] == 8'(lane - first_lane(p));
      s.rates = ctx[39:35];
      s.speed = ctx[41];
      s.ec = ctx[51:50];
      s.done = ctx[127];
      summary[lane] = s;
    endfunction

    // operation bookkeeping
    function void begin_op(int p);
      status_before = status_of(p);
    endfunction

    function void end_op(int p);
      if (status_of(p) != status_before)
        push_status(p, status_of(p), 1'b0);
    endfunction

    function void push_status(int p, bit [7:0] value, bit optional);
      statuses[p].push_back(value);
      status_optional[p].push_back(optional);
      status_time[p].push_back(op_low);
    endfunction

    function void pop_status(int p);
      void'(statuses[p].pop_front());
      void'(status_optional[p].pop_front());
      void'(status_time[p].pop_front());
    endfunction

    function void clear_statuses(int p);
      statuses[p].delete();
      status_optional[p].delete();
      status_time[p].delete();
    endfunction

    // the bits of one PORT_CTRL write may show their intermediate states
    function void end_steps(int p, bit [7:0] steps[$]);
      bit [7:0] last;
      last = status_before;
      foreach (steps[i])
        if (steps[i] != last) begin
          push_status(p, steps[i], i != steps.size() - 1 || steps[i] == status_before);
          last = steps[i];
        end
    endfunction

    function bit [127:0] form_command(int p, int opcode, bit [1:0] ec, bit [3:0] preset, int lane,
                                      bit report = 1'b0);
      bit [127:0] c;
      bit [4:0] state;
      bit [7:0] symbols[1:13];
      state = state_of(p);
      c = '0;
      c[127:123] = p;
      c[122:120] = opcode;
      c[119:114] = opcode == OP_COEFF ? lane : first_lane(p);
      c[113:109] = port_width(p);
      c[108:106] = rate_of(p);
      c[105] = report && port_ctx[p][REQUEST_TAG];
      c[104] = report;
      for (int k = 1; k <= 13; k++)
        symbols[k] = 8'h00;
      if (opcode == OP_TS1 || opcode == OP_TS2) begin
        symbols[1] = (state == POLL_ACTIVE || state == POLL_CONFIG) ? PAD : link_number(p);
        symbols[2] = (state == POLL_ACTIVE || state == POLL_CONFIG || state == CFG_LINKWIDTH) ? PAD : 8'h00;
        symbols[3] = nfts;
        symbols[4] = 8'(((1 << (max_rate(p) + 1)) - 1) << 1);
        symbols[4][7] = port_ctx[p][21];
        symbols[6] = {1'b0, preset, 1'b0, ec};
        if (ec == 2'd1) begin
          symbols[7] = {2'b00, eq_fs_lf[5:0]};
          symbols[8] = {2'b00, eq_fs_lf[13:8]};
        end
        for (int k = 10; k <= 13; k++)
          symbols[k] = opcode == OP_TS1 ? 8'h4A : 8'h45;
      end
      if (opcode == OP_COEFF)
        symbols[6] = {1'b0, preset, 3'b000};
      for (int k = 1; k <= 13; k++)
        c[8*k - 8 +: 8] = symbols[k];
      return c;
    endfunction

    function void arm(int p, int register);
      bit [8:0] delay;
      delay = timer_delay[register];
      port_ctx[p][11] = 1'b1;
      port_ctx[p][12] = delay[8];
      timer_wheel_known[p] = 1'b1;
      timer_slot_known[p] = 1'b0;
      timer_slots[p] = delay[7:0];
      timer_slot_cycles[p] = delay[8] ? 256 * longint'(fine_tick) : longint'(fine_tick);
      timer_low[p] = op_low;
      timer_high[p] = op_high;
      timer_tag[p] = op_tag;
    endfunction

    function void cancel(int p);
      port_ctx[p][11] = 1'b0;
      timer_tag[p] = -1;
    endfunction

    // one transition of the port table
    function void go(int p, bit [4:0] next, int opcode, int timer,
                     bit [1:0] ec = 2'd0, bit [3:0] preset = 4'd0, int lane = 0, bit report = 1'b0);
      expected_command command;
      if (next != state_of(p)) begin
        port_ctx[p][57:54] = 4'b0000;
        port_ctx[p][L1_ACCEPT] = 1'b0;
        for (int l = first_lane(p); l < first_lane(p) + port_width(p); l++)
          entered[l] = 1'b0;
      end
      port_ctx[p][4:0] = next;
      port_ctx[p][53:38] = port_ctx[p][53:38] + 16'd1;
      if (next == DETECT || next == DISABLED) begin
        port_ctx[p][21] = 1'b0;
        port_ctx[p][24:22] = 3'b000;
      end
      if (timer == TIMER_CANCEL)
        cancel(p);
      else if (timer >= 0)
        arm(p, timer);
      if (opcode != OP_NONE) begin
        command = new();
        command.data = form_command(p, opcode, ec, preset, lane, report);
        command.seq = op_seq;
        command.cause = op_cause;
        command.maybe_lost = 0;
        commands[p].push_back(command);
        if (op_seq >= 0)
          latency_zero = 1'b0;
      end
    endfunction

    function void to_detect(int p);
      port_ctx[p][7:5] = 3'd0;
      go(p, DETECT, OP_EIOS, T_DETECT);
    endfunction

    // a receive record, in the order the evaluator sees it
    function void record(bit [143:0] data, longint seq, longint low, longint high);
      int lane;
      int p;
      bit [1:0] kind;
      bit [7:0] repeats;
      bit [7:0] symbol[16];
      bit [255:0] ctx;
      bit [4:0] state;
      bit ts;
      bit attempt;
      int attempts_after;

      if (malformed(data)) begin
        malformed_count++;
        return;
      end
      lane = data[143:138];
      p = owner(lane);
      if (p < 0) begin
        unowned_count++;
        return;
      end
      rec_count++;
      op_seq = seq;
      op_low = low;
      op_high = high;
      op_tag = seq;
      op_cause = $sformatf("record %0d lane %0d", seq, lane);
      begin_op(p);
      if (data[137:136] == KIND_REPORT) begin
        report(p, data[7:0], data[8]);
        end_op(p);
        return;
      end

      kind = data[137:136];
      repeats = data[135:128];
      for (int k = 0; k < 16; k++)
        symbol[k] = data[8*k +: 8];
      ts = kind != KIND_EIEOS;
      state = state_of(p);

      // lane context
      ctx = lane_ctx[lane];
      ctx[1:0] = kind;
      ctx[9:2] = repeats;
      if (ts)
        ctx[81:10] = data[79:8];
      else if (ctx[89:82] != 8'hFF)
        ctx[89:82] = ctx[89:82] + 8'd1;
      ctx[97:90] = ctx[97:90] + 8'd1;
      lane_last_unknown[lane] = 1'b0;
      entered[lane] = 1'b1;

      // lane rules that read the port state
      if (ts && state >= CFG_LANENUM && state <= L1 && symbol[1] != PAD && symbol[1] != link_number(p))
        ctx[147:140] = saturated(ctx[147:140]);
      if (state == REC_EQ1 && kind == KIND_TS1 && symbol[6][1:0] == 2'd1) begin
        ctx[133:128] = symbol[7][5:0];
        ctx[139:134] = symbol[8][5:0];
      end
      if (state == REC_EQ1 && kind == KIND_TS1 && (symbol[6][1:0] == 2'd1 || symbol[6][1:0] == 2'd2)) begin
        ctx[100:98] = 3'd0;
        ctx[108:101] = 8'd0;
        ctx[126:109] = 18'd0;
        ctx[127] = 1'b0;
      end
      attempt = 1'b0;
      attempts_after = 0;
      if (state == REC_EQ2 && kind == KIND_TS1 && symbol[6][1:0] == 2'd2 && !ctx[127]) begin
        int pre;
        int cursor;
        int post;
        int fs;
        int lf;
        bit [2:0] number;
        pre = symbol[7][5:0];
        cursor = symbol[8][5:0];
        post = symbol[9][5:0];
        fs = ctx[133:128];
        lf = ctx[139:134];
        if (pre + cursor + post == fs && cursor - pre - post >= lf) begin
          number = ctx[100:98];
          eq_log[4*lane + number] = {31'd0, 1'b1, number, rate_of(p), symbol[14],
                                     6'(post), 6'(cursor), 6'(pre)};
          ctx[100:98] = number + 3'd1;
          if (symbol[14] > ctx[108:101]) begin
            ctx[108:101] = symbol[14];
            ctx[114:109] = 6'(pre);
            ctx[120:115] = 6'(cursor);
            ctx[126:121] = 6'(post);
          end
          if (symbol[14] >= fom_target || number + 1 == 4)
            ctx[127] = 1'b1;
          attempt = 1'b1;
          attempts_after = number + 1;
        end else
          ctx[147:140] = saturated(ctx[147:140]);
      end
      lane_ctx[lane] = ctx;
      refresh_summary(lane);

      // port rules
      case (state)
        DETECT:
          if (ts)
            go(p, POLL_ACTIVE, OP_TS1, T_POLL);
        POLL_ACTIVE:
          if (consensus(p))
            go(p, POLL_CONFIG, OP_TS2, T_POLL);
        POLL_CONFIG, CFG_COMPLETE, REC_RCVRCFG:
          if (!handshake_done(p))
            request_report(p, kind);
        CFG_LINKWIDTH:
          if (consensus(p))
            go(p, CFG_LANENUM, OP_TS1, T_CFG);
        CFG_LANENUM:
          if (consensus(p))
            go(p, CFG_COMPLETE, OP_TS2, T_CFG);

        L0:
          if (kind == KIND_TS1)
            go(p, REC_RCVRLOCK, OP_TS1, T_REC);
        REC_RCVRLOCK:
          if (consensus(p))
            go(p, REC_RCVRCFG, OP_TS2, T_REC);

        REC_EQ1:
          if (consensus(p))
            go(p, REC_EQ2, OP_TS1, T_EQ, 2'd2, 4'd0);
        REC_EQ2:
          if (consensus(p))
            go(p, REC_EQ3, OP_TS1, T_EQ, 2'd3, 4'd0);
          else if (attempt)
            go(p, REC_EQ2, OP_COEFF, TIMER_UNCHANGED, 2'd0, 4'(attempts_after), lane);
        REC_EQ3:
          if (consensus(p)) begin
            if (rate_of(p) >= 2 && rate_of(p) <= 4)
              port_ctx[p][22 + rate_of(p) - 2] = 1'b1;
            go(p, REC_RCVRLOCK, OP_TS1, T_REC);
          end
        L1_ENTRY:
          if (kind == KIND_TS1)
            go(p, REC_RCVRLOCK, OP_TS1, T_REC);
        L1:
          if (kind == KIND_TS1 || kind == KIND_EIEOS)
            go(p, REC_RCVRLOCK, OP_TS1, T_REC);
        default: ;
      endcase
      end_op(p);
    endfunction

    // Consensus is kept once reached, and the port leaves when the TS2 SENT report is also in.
    function bit handshake_done(int p);
      if (consensus(p)) begin
        port_ctx[p][CONSENSUS_HELD] = 1'b1;
        if (state_of(p) == REC_RCVRCFG)
          store_common(p);
      end
      if (!port_ctx[p][CONSENSUS_HELD] || !port_ctx[p][TS2_RECEIVED])
        return 1'b0;
      case (state_of(p))
        POLL_CONFIG:
          go(p, CFG_LINKWIDTH, OP_TS1, T_CFG);
        CFG_COMPLETE: begin
          port_ctx[p][7:5] = 3'd0;
          go(p, L0, OP_IDLE, TIMER_CANCEL);
        end
        default:
          receiver_config_done(p);
      endcase
      return 1'b1;
    endfunction

    // the first TS2 in a handshake state forms the state's TS2 again, asking for a report
    function void request_report(int p, bit [1:0] kind);
      if (kind != KIND_TS2 || port_ctx[p][TS2_REQUESTED])
        return;
      port_ctx[p][TS2_REQUESTED] = 1'b1;
      port_ctx[p][REQUEST_TAG] = !port_ctx[p][REQUEST_TAG];
      go(p, state_of(p), OP_TS2, TIMER_UNCHANGED, 2'd0, 4'd0, 0, 1'b1);
    endfunction

    // Only a TS2 SENT report that answers the latest request judges consensus, with every lane
    // as it stood. Any other TS2 SENT report changes nothing.
    function void report(int p, bit [7:0] code, bit tag);
      bit [4:0] state;
      state = state_of(p);
      if (code == REPORT_TS2_SENT) begin
        if (state inside {POLL_CONFIG, CFG_COMPLETE, REC_RCVRCFG} && port_ctx[p][TS2_REQUESTED]
            && tag == port_ctx[p][REQUEST_TAG]) begin
          port_ctx[p][TS2_RECEIVED] = 1'b1;
          void'(handshake_done(p));
        end
        return;
      end
      if (code == REPORT_EIDLE && state == L0 && port_ctx[p][L1_ACCEPT])
        go(p, L1, OP_EIOS, TIMER_CANCEL);
      else if (code == REPORT_EIDLE && state == L0)
        go(p, REC_RCVRLOCK, OP_TS1, T_REC);
      else if (code == REPORT_EIDLE && state == L1_ENTRY)
        go(p, L1, OP_NONE, TIMER_CANCEL);
    endfunction

    function void store_common(int p);
      bit [4:0] common;
      bit all_speed;
      common = 5'b11111;
      all_speed = 1'b1;
      for (int l = first_lane(p); l < first_lane(p) + port_width(p); l++) begin
        common &= summary[l].rates;
        all_speed &= summary[l].speed;
      end
      port_ctx[p][29:25] = common;
      port_ctx[p][SPEED_REQUESTED] = all_speed;
    endfunction

    function void receiver_config_done(int p);
      int highest;
      highest = -1;
      for (int rate = 0; rate <= 4; rate++)
        if (port_ctx[p][25 + rate] && rate <= max_rate(p))
          highest = rate;
      if (port_ctx[p][21] && port_ctx[p][SPEED_REQUESTED] && highest > int'(rate_of(p))) begin
        port_ctx[p][21] = 1'b0;
        port_ctx[p][10:8] = 3'(highest);
        port_ctx[p][7:5] = 3'(highest);
        go(p, REC_SPEED, OP_RATE, T_SPEED);
      end else
        go(p, L0, OP_IDLE, TIMER_CANCEL);
    endfunction

    // a lane-only record that may or may not have been evaluated
    function void record_uncertain(bit [143:0] data);
      int lane;
      int p;
      if (malformed(data))
        return;
      lane = data[143:138];
      p = owner(lane);
      if (p < 0)
        return;
      if (data[137:136] == KIND_REPORT) begin
        warnings.push_back($sformatf("report of lane %0d may or may not have been evaluated", lane));
        return;
      end
      lane_counts_unknown[lane] = 1'b1;
      lane_last_unknown[lane] = 1'b1;
      rec_count++;
      rec_count_slack++;
    endfunction

    // timeouts
    function bit timeout_allowed(int p, longint now);
      if (!port_ctx[p][11])
        return 1'b0;
      if (timer_slots[p] == 0)
        return 1'b1;
      return now >= timer_low[p] + longint'(timer_slots[p] - 1) * timer_slot_cycles[p];
    endfunction

    function longint timer_deadline(int p, longint margin);
      longint slots;
      if (!port_ctx[p][11] || timer_high[p] == NEVER || timer_slots[p] == 0)
        return NEVER;
      slots = timer_slots[p];
      return timer_high[p] + slots * timer_slot_cycles[p] + margin;
    endfunction

    // a timeout in a state that the table does not name for it changes nothing
    function void timeout(int p, longint now);
      bit [2:0] rate;
      if (!port_ctx[p][11] || state_of(p) inside {DISABLED, L0, L1} || state_of(p) > L1)
        return;
      op_seq = -1;
      op_low = now;
      op_high = now;
      op_tag = -1;
      op_cause = $sformatf("timeout of port %0d", p);
      begin_op(p);
      port_ctx[p][11] = 1'b0;
      port_ctx[p][37:30] = saturated(port_ctx[p][37:30]);
      timeout_count++;
      case (state_of(p))
        DETECT:
          go(p, POLL_ACTIVE, OP_TS1, T_POLL);
        REC_SPEED: begin
          rate = rate_of(p);
          if (rate >= 2 && rate <= 4 && !port_ctx[p][22 + rate - 2])
            go(p, REC_EQ1, OP_TS1, T_EQ, 2'd1, 4'd0);
          else
            go(p, REC_RCVRLOCK, OP_TS1, T_REC);
        end
        L1_ENTRY:
          go(p, REC_RCVRLOCK, OP_TS1, T_REC);
        default:
          to_detect(p);
      endcase
      end_op(p);
    endfunction

    function void note_departure(longint tag, longint high);
      for (int p = 0; p < PORTS; p++)
        if (port_ctx[p][11] && timer_tag[p] == tag)
          timer_high[p] = high;
    endfunction

    // PORT_CTRL
    function void port_control(int p, bit [5:0] bits, longint low, longint tag);
      bit [7:0] steps[$];
      op_seq = -1;
      op_low = low;
      op_high = NEVER;
      op_tag = tag;
      op_cause = $sformatf("PORT_CTRL[%0d] %06b", p, bits);
      begin_op(p);
      if (bits[CTRL_DISABLE] && state_of(p) != DISABLED) begin
        port_ctx[p][7:5] = 3'd0;
        go(p, DISABLED, OP_EIOS, TIMER_CANCEL);
        steps.push_back(status_of(p));
      end
      if (bits[CTRL_START] && state_of(p) == DISABLED && port_enabled(p)) begin
        go(p, DETECT, OP_NONE, T_DETECT);
        steps.push_back(status_of(p));
      end
      if (bits[CTRL_SPEED] && state_of(p) != DISABLED) begin
        port_ctx[p][21] = 1'b1;
        if (state_of(p) == L0) begin
          go(p, REC_RCVRLOCK, OP_TS1, T_REC);
          steps.push_back(status_of(p));
        end
      end
      if (bits[CTRL_RETRAIN] && state_of(p) == L0) begin
        go(p, REC_RCVRLOCK, OP_TS1, T_REC);
        steps.push_back(status_of(p));
      end
      if (bits[CTRL_L1_ENTER] && state_of(p) == L0) begin
        go(p, L1_ENTRY, OP_EIOS, T_L1);
        steps.push_back(status_of(p));
      end
      if (bits[CTRL_L1_EXIT] && state_of(p) == L1) begin
        go(p, REC_RCVRLOCK, OP_TS1, T_REC);
        steps.push_back(status_of(p));
      end
      end_steps(p, steps);
    endfunction

    // counter access by index
    function int counter_index(bit [15:0] address);
      case (address)
        ADDR_REC_COUNT: return COUNT_RECORDS;
        ADDR_MALFORMED: return COUNT_MALFORMED;
        ADDR_UNOWNED:   return COUNT_UNOWNED;
        ADDR_TIMEOUTS:  return COUNT_TIMEOUTS;
        default:        return -1;
      endcase
    endfunction

    function longint count_of(int c);
      case (c)
        COUNT_RECORDS:   return rec_count;
        COUNT_MALFORMED: return malformed_count;
        COUNT_UNOWNED:   return unowned_count;
        default:         return timeout_count;
      endcase
    endfunction

    function void set_count(int c, longint value);
      case (c)
        COUNT_RECORDS:   rec_count = value;
        COUNT_MALFORMED: malformed_count = value;
        COUNT_UNOWNED:   unowned_count = value;
        default:         timeout_count = value;
      endcase
    endfunction

    // events since the last core reset, clears or not
    function longint events_of(int c);
      return cleared[c] + count_of(c);
    endfunction

    // The model takes an event a few cycles away from the block, so the bench widens the
    // reading around a clear: count_late holds events taken just before it, and while
    // count_settling is set every event taken since may still precede it in the block.
    function void clear_counter(int c);
      cleared[c] += count_of(c);
      set_count(c, 0);
      if (c == COUNT_RECORDS)
        rec_count_slack = 0;
      count_early[c] = 0;
      count_late[c] = 0;
      count_settling[c] = 1'b0;
    endfunction

    function read_expectation counter_read(int c);
      read_expectation expectation;
      longint low;
      longint high;
      expectation = new();
      expectation.care = '1;
      expectation.resp = RESP_OKAY;
      expectation.any_resp = 1'b0;
      high = count_of(c) + count_late[c];
      low = count_settling[c] ? 0 : count_of(c) - count_early[c];
      if (c == COUNT_RECORDS)
        low -= rec_count_slack;
      if (low < 0)
        low = 0;
      if (high > 64'hFFFF_FFFF)
        high = 64'hFFFF_FFFF;
      if (low > 64'hFFFF_FFFF)
        low = 64'hFFFF_FFFF;
      expectation.data = 32'(high);
      expectation.ranged = low != high;
      expectation.low = low;
      expectation.high = high;
      return expectation;
    endfunction

    // register writes, true when the address is mapped
    function bit write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, longint now, longint tag,
                       output bit any_response);
      int index;
      bit [31:0] word;
      any_response = 1'b0;
      if (address[1:0] != 2'b00)
        return 1'b0;
      if (address == ADDR_ID) begin
        any_response = 1'b1;
        return 1'b1;
      end
      if (address == ADDR_DROP_COUNT)
        return 1'b1;
      if (counter_index(address) >= 0) begin
        clear_counter(counter_index(address));
        return 1'b1;
      end
      case (address)
        ADDR_FINE_TICK: begin
          fine_tick = merge_bytes({16'd0, fine_tick}, data, strobe) & 32'hFFFF;
          return 1'b1;
        end
        ADDR_NFTS: begin
          nfts = merge_bytes({24'd0, nfts}, data, strobe) & 32'hFF;
          return 1'b1;
        end
        ADDR_EQ_FS_LF: begin
          eq_fs_lf = merge_bytes({18'd0, eq_fs_lf}, data, strobe) & 32'h3F3F;
          return 1'b1;
        end
        ADDR_FOM_TARGET: begin
          fom_target = merge_bytes({24'd0, fom_target}, data, strobe) & 32'hFF;
          return 1'b1;
        end
        ADDR_LATENCY_MAX: begin
          latency_zero = 1'b1;
          return 1'b1;
        end
        default: ;
      endcase
      if (address >= ADDR_T_DETECT && address <= ADDR_T_DETECT + 16'h18) begin
        index = (address - ADDR_T_DETECT) / 4;
        timer_delay[index] = merge_bytes({23'd0, timer_delay[index]}, data, strobe) & 32'h1FF;
        return 1'b1;
      end
      if (address >= ADDR_PORT_CFG && address < ADDR_PORT_CTRL) begin
        index = (address - ADDR_PORT_CFG) / 4;
        port_cfg[index] = merge_bytes({11'd0, port_cfg[index]}, data, strobe) & 32'h1FFFFF;
        return 1'b1;
      end
      if (address >= ADDR_PORT_CTRL && address < ADDR_PORT_CTRL + 16'h80) begin
        index = (address - ADDR_PORT_CTRL) / 4;
        port_control(index, strobe[0] ? data[5:0] : 6'd0, now, tag);
        return 1'b1;
      end
      if (address >= ADDR_LANE_WINDOW && address < ADDR_LANE_WINDOW + 16'h800) begin
        int lane;
        int k;
        lane = (address - ADDR_LANE_WINDOW) / 32;
        k = ((address - ADDR_LANE_WINDOW) % 32) / 4;
        word = merge_bytes(lane_ctx[lane][32*k +: 32], data, strobe);
        lane_ctx[lane][32*k +: 32] = word;
        refresh_summary(lane);
        return 1'b1;
      end
      if (address >= ADDR_PORT_WINDOW && address < ADDR_PORT_WINDOW + 16'h400) begin
        int p;
        int k;
        p = (address - ADDR_PORT_WINDOW) / 32;
        k = ((address - ADDR_PORT_WINDOW) % 32) / 4;
        if (k > 4)
          return 1'b0;
        begin_op(p);
        if (k < 4) begin
          word = merge_bytes(port_ctx[p][32*k +: 32], data, strobe);
          port_ctx[p][32*k +: 32] = word;
        end else begin
          word = merge_bytes({22'd0, port_ctx[p][137:128]}, data, strobe);
          port_ctx[p][137:128] = word[9:0];
        end
        // bytes 1 and 2 hold the armed timer, which keeps its bookkeeping while they are not written
        if (k == 0 && (strobe[1] || strobe[2])) begin
          timer_wheel_known[p] = timer_wheel_known[p] || strobe[1];
          timer_slot_known[p] = timer_slot_known[p] || (strobe[1] && strobe[2]);
          timer_slots[p] = 0;
          timer_low[p] = 0;
          timer_high[p] = NEVER;
          timer_tag[p] = -1;
        end
        end_op(p);
        return 1'b1;
      end
      if (address >= ADDR_FINE_WHEEL && address < ADDR_EQ_LOG)
        return 1'b1;
      if (address >= ADDR_EQ_LOG && address <= 16'h9FFC) begin
        int entry;
        int k;
        entry = (address - ADDR_EQ_LOG) / 8;
        k = ((address - ADDR_EQ_LOG) % 8) / 4;
        eq_log[entry][32*k +: 32] = merge_bytes(eq_log[entry][32*k +: 32], data, strobe);
        return 1'b1;
      end
      return 1'b0;
    endfunction

    function read_expectation read(bit [15:0] address);
      read_expectation expectation;
      int index;
      expectation = new();
      expectation.data = '0;
      expectation.care = '1;
      expectation.resp = RESP_OKAY;
      expectation.any_resp = 1'b0;
      expectation.ranged = 1'b0;
      if (address[1:0] != 2'b00) begin
        expectation.resp = RESP_SLVERR;
        expectation.care = '0;
        return expectation;
      end
      case (address)
        ADDR_ID:          begin expectation.data = ID_VALUE; return expectation; end
        ADDR_FINE_TICK:   begin expectation.data = fine_tick; return expectation; end
        ADDR_NFTS:        begin expectation.data = nfts; return expectation; end
        ADDR_EQ_FS_LF:    begin expectation.data = eq_fs_lf; return expectation; end
        ADDR_FOM_TARGET:  begin expectation.data = fom_target; return expectation; end
        ADDR_REC_COUNT, ADDR_MALFORMED, ADDR_UNOWNED, ADDR_TIMEOUTS:
          return counter_read(counter_index(address));
        ADDR_DROP_COUNT: begin
          expectation.ranged = 1'b1;
          expectation.low = drop_low > 65535 ? 65535 : drop_low;
          expectation.high = drop_high > 65535 ? 65535 : drop_high;
          return expectation;
        end
        ADDR_LATENCY_MAX: begin
          expectation.data = 0;
          expectation.care = latency_zero ? 32'hFFFF_FFFF : 32'hFFFF_FF00;
          return expectation;
        end
        default: ;
      endcase
      if (address >= ADDR_T_DETECT && address <= ADDR_T_DETECT + 16'h18) begin
        expectation.data = timer_delay[(address - ADDR_T_DETECT) / 4];
        return expectation;
      end
      if (address >= ADDR_PORT_CFG && address < ADDR_PORT_CTRL) begin
        expectation.data = port_cfg[(address - ADDR_PORT_CFG) / 4];
        return expectation;
      end
      if (address >= ADDR_PORT_CTRL && address < ADDR_PORT_CTRL + 16'h80)
        return expectation;
      if (address >= ADDR_LANE_WINDOW && address < ADDR_LANE_WINDOW + 16'h800) begin
        int lane;
        int k;
        bit [255:0] mask;
        lane = (address - ADDR_LANE_WINDOW) / 32;
        k = ((address - ADDR_LANE_WINDOW) % 32) / 4;
        mask = '1;
        if (lane_counts_unknown[lane])
          mask[97:82] = '0;
        if (lane_last_unknown[lane])
          mask[81:0] = '0;
        expectation.data = lane_ctx[lane][32*k +: 32];
        expectation.care = mask[32*k +: 32];
        return expectation;
      end
      if (address >= ADDR_PORT_WINDOW && address < ADDR_PORT_WINDOW + 16'h400) begin
        int p;
        int k;
        bit [159:0] value;
        bit [159:0] mask;
        p = (address - ADDR_PORT_WINDOW) / 32;
        k = ((address - ADDR_PORT_WINDOW) % 32) / 4;
        if (k > 4) begin
          expectation.resp = RESP_SLVERR;
          expectation.care = '0;
          return expectation;
        end
        value = {22'd0, port_ctx[p]};
        mask = '1;
        if (!timer_slot_known[p])
          mask[20:13] = '0;
        if (!timer_wheel_known[p])
          mask[12] = 1'b0;
        expectation.data = value[32*k +: 32];
        expectation.care = mask[32*k +: 32];
        return expectation;
      end
      if (address >= ADDR_FINE_WHEEL && address < ADDR_EQ_LOG) begin
        expectation.care = '0;
        return expectation;
      end
      if (address >= ADDR_EQ_LOG && address <= 16'h9FFC) begin
        expectation.data = eq_log[(address - ADDR_EQ_LOG) / 8][32*(((address - ADDR_EQ_LOG) % 8) / 4) +: 32];
        return expectation;
      end
      expectation.resp = RESP_SLVERR;
      expectation.care = '0;
      return expectation;
    endfunction

    // a timer slot read back through the port window becomes known
    function void learn_timer(int p, bit [31:0] word0);
      if (port_ctx[p][11] && !timer_slot_known[p]) begin
        port_ctx[p][20:13] = word0[20:13];
        timer_slot_known[p] = 1'b1;
      end
    endfunction

  endclass

endpackage
