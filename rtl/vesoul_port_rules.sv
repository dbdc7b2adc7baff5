module vesoul_port_rules
  import vesoul_pkg::*;
(
  input  operation_t               operation,
  input  port_context_t            port_in,
  input  logic [SUMMARY_WIDTH-1:0] consensus,
  input  logic                     attempt_legal,
  input  logic [2:0]               attempt_count,
  input  logic [TIMERS-1:0][9:0]   timer_target,
  output port_context_t            port_out,
  output command_request_t         command,
  output logic                     arm,
  output logic                     arm_wheel,
  output logic [7:0]               arm_slot,
  output logic                     timeout_applied,
  output logic                     state_changed
);

  logic [4:0] state;
  logic       record;
  logic       ts_record;
  logic       set_record;
  logic       report;
  logic       sent_report;
  logic       idle_report;
  logic       answered;
  logic       handshake;
  logic       found;
  logic       agreed;
  logic       reported;
  logic       timeout_hit;

  assign state = port_in.state;
  assign record = operation.kind == OP_RECORD;
  assign ts_record = record && (operation.record_kind == KIND_TS1 || operation.record_kind == KIND_TS2);
  assign set_record = record && operation.record_kind != KIND_REPORT;
  assign report = record && operation.record_kind == KIND_REPORT;
  assign sent_report = report && operation.symbols[7:0] == REPORT_TS2_SENT;
  assign idle_report = report && operation.symbols[7:0] == REPORT_EIDLE;
  assign handshake = state == STATE_POLL_CONFIG || state == STATE_CFG_COMPLETE || state == STATE_REC_RCVRCFG;
  assign timeout_hit = operation.kind == OP_TIMEOUT && port_in.timer_armed && port_in.timer_wheel == operation.wheel && port_in.timer_slot == operation.index && port_in.timer_generation == operation.generation;

  // a TS2 SENT report counts only with the tag of the latest request, since a report of an earlier visit can still be on its way
  assign answered = sent_report && handshake && port_in.ts2_requested && operation.symbols[8] == port_in.ts2_tag;

  // consensus of the current state
  logic qualified;

  always_comb begin
    case (state)
      STATE_POLL_ACTIVE: qualified = consensus[QUAL_POLL_ACTIVE];
      STATE_POLL_CONFIG: qualified = consensus[QUAL_POLL_CONFIG];
      STATE_CFG_LINKWIDTH: qualified = consensus[QUAL_CFG_LINKWIDTH];
      STATE_CFG_LANENUM: qualified = consensus[QUAL_CFG_LANENUM];
      STATE_CFG_COMPLETE: qualified = consensus[QUAL_CFG_COMPLETE];
      STATE_REC_RCVRLOCK: qualified = consensus[QUAL_REC_RCVRLOCK];
      STATE_REC_RCVRCFG: qualified = consensus[QUAL_REC_RCVRCFG];
      STATE_REC_EQ1: qualified = consensus[QUAL_REC_EQ1];
      STATE_REC_EQ2: qualified = consensus[QUAL_REC_EQ2];
      STATE_REC_EQ3: qualified = consensus[QUAL_REC_EQ3];
      default: qualified = 1'b0;
    endcase
  end

  assign found = qualified && (set_record || answered);

  // the handshake states keep a consensus once found, and leave when the TS2 SENT report is in too
  assign reported = port_in.ts2_reported || answered;

  always_comb begin
    if (handshake) begin
      agreed = (found || port_in.handshake_agreed) && reported && (set_record || answered);
    end else begin
      agreed = found;
    end
  end

  // speed change target
  logic [4:0] common_rates;
  logic [4:0] allowed_rates;
  logic [2:0] target_rate;
  logic       speed_change;

  logic       speed_asked;

  assign common_rates = found ? consensus[SUMMARY_RATES_LSB +: 5] : port_in.common_rates;
  assign speed_asked = found ? consensus[SUMMARY_SPEED_BIT] : port_in.speed_asked;

  always_comb begin
    case (operation.cfg.max_rate)
      RATE_2G5: allowed_rates = common_rates & 5'b00001;
      RATE_5G: allowed_rates = common_rates & 5'b00011;
      RATE_8G: allowed_rates = common_rates & 5'b00111;
      RATE_16G: allowed_rates = common_rates & 5'b01111;
      default: allowed_rates = common_rates;
    endcase
    if (allowed_rates[4]) begin
      target_rate = RATE_32G;
    end else if (allowed_rates[3]) begin
      target_rate = RATE_16G;
    end else if (allowed_rates[2]) begin
      target_rate = RATE_8G;
    end else if (allowed_rates[1]) begin
      target_rate = RATE_5G;
    end else begin
      target_rate = RATE_2G5;
    end
  end

  assign speed_change = port_in.speed_pending && speed_asked && allowed_rates != 5'd0 && target_rate > port_in.rate;

  // equalization state of the current rate
  logic rate_equalized;

  always_comb begin
    case (port_in.rate)
      RATE_8G: rate_equalized = port_in.eq_done[0];
      RATE_16G: rate_equalized = port_in.eq_done[1];
      RATE_32G: rate_equalized = port_in.eq_done[2];
      default: rate_equalized = 1'b1;
    endcase
  end

  // transition table
  logic       transition;
  logic [4:0] next_state;
  logic       send;
  logic [2:0] opcode;
  logic [1:0] ec;
  logic [3:0] preset;
  logic       coeff;
  logic       arm_timer;
  logic [2:0] timer;
  logic       cancel;
  logic       take_speed;
  logic       set_pending;
  logic       equalized;
  logic       applied;
  logic       request;

  always_comb begin
    transition = 1'b0;
    next_state = state;
    send = 1'b0;
    opcode = OPCODE_TS1;
    ec = 2'd0;
    preset = 4'd0;
    coeff = 1'b0;
    arm_timer = 1'b0;
    timer = 3'(TIMER_DETECT);
    cancel = 1'b0;
    take_speed = 1'b0;
    set_pending = 1'b0;
    equalized = 1'b0;
    applied = 1'b0;
    request = 1'b0;

    case (operation.kind)
      OP_RECORD: begin
        case (state)
          STATE_DETECT: begin
            if (ts_record) begin
              transition = 1'b1;
              next_state = STATE_POLL_ACTIVE;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_POLL);
            end
          end
          STATE_POLL_ACTIVE: begin
            if (agreed) begin
              transition = 1'b1;
              next_state = STATE_POLL_CONFIG;
              send = 1'b1;
              opcode = OPCODE_TS2;
              arm_timer = 1'b1;
              timer = 3'(TIMER_POLL);
            end
          end
          STATE_POLL_CONFIG: begin
            if (agreed) begin
              transition = 1'b1;
              next_state = STATE_CFG_LINKWIDTH;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_CFG);
            end else if (ts_record && operation.record_kind == KIND_TS2 && !port_in.ts2_requested) begin
              transition = 1'b1;
              send = 1'b1;
              opcode = OPCODE_TS2;
              request = 1'b1;
            end
          end
          STATE_CFG_LINKWIDTH: begin
            if (agreed) begin
              transition = 1'b1;
              next_state = STATE_CFG_LANENUM;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_CFG);
            end
          end
          STATE_CFG_LANENUM: begin
            if (agreed) begin
              transition = 1'b1;
              next_state = STATE_CFG_COMPLETE;
              send = 1'b1;
              opcode = OPCODE_TS2;
              arm_timer = 1'b1;
              timer = 3'(TIMER_CFG);
            end
          end
          STATE_CFG_COMPLETE: begin
            if (agreed) begin
              transition = 1'b1;
              next_state = STATE_L0;
              send = 1'b1;
              opcode = OPCODE_IDLE;
              cancel = 1'b1;
            end else if (ts_record && operation.record_kind == KIND_TS2 && !port_in.ts2_requested) begin
              transition = 1'b1;
              send = 1'b1;
              opcode = OPCODE_TS2;
              request = 1'b1;
            end
          end
          STATE_L0: begin
            if (idle_report && port_in.l1_accept) begin
              transition = 1'b1;
              next_state = STATE_L1;
              send = 1'b1;
              opcode = OPCODE_EIOS;
              cancel = 1'b1;
            end else if ((record && operation.record_kind == KIND_TS1) || idle_report) begin
              transition = 1'b1;
              next_state = STATE_REC_RCVRLOCK;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_REC);
            end
          end
          STATE_REC_RCVRLOCK: begin
            if (agreed) begin
              transition = 1'b1;
              next_state = STATE_REC_RCVRCFG;
              send = 1'b1;
              opcode = OPCODE_TS2;
              arm_timer = 1'b1;
              timer = 3'(TIMER_REC);
            end
          end
          STATE_REC_RCVRCFG: begin
            if (agreed && speed_change) begin
              transition = 1'b1;
              next_state = STATE_REC_SPEED;
              send = 1'b1;
              opcode = OPCODE_RATE;
              arm_timer = 1'b1;
              timer = 3'(TIMER_SPEED);
              take_speed = 1'b1;
            end else if (agreed) begin
              transition = 1'b1;
              next_state = STATE_L0;
              send = 1'b1;
              opcode = OPCODE_IDLE;
              cancel = 1'b1;
            end else if (ts_record && operation.record_kind == KIND_TS2 && !port_in.ts2_requested) begin
              transition = 1'b1;
              send = 1'b1;
              opcode = OPCODE_TS2;
              request = 1'b1;
            end
          end
          STATE_REC_EQ1: begin
            if (agreed) begin
              transition = 1'b1;
              next_state = STATE_REC_EQ2;
              send = 1'b1;
              ec = 2'd2;
              arm_timer = 1'b1;
              timer = 3'(TIMER_EQ);
            end
          end
          STATE_REC_EQ2: begin
            if (agreed) begin
              transition = 1'b1;
              next_state = STATE_REC_EQ3;
              send = 1'b1;
              ec = 2'd3;
              arm_timer = 1'b1;
              timer = 3'(TIMER_EQ);
            end else if (attempt_legal) begin
              transition = 1'b1;
              send = 1'b1;
              opcode = OPCODE_COEFF;
              preset = {1'b0, attempt_count};
              coeff = 1'b1;
            end
          end
          STATE_REC_EQ3: begin
            if (agreed) begin
              transition = 1'b1;
              next_state = STATE_REC_RCVRLOCK;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_REC);
              equalized = 1'b1;
            end
          end
          STATE_L1_ENTRY: begin
            if (idle_report) begin
              transition = 1'b1;
              next_state = STATE_L1;
              cancel = 1'b1;
            end else if (operation.record_kind == KIND_TS1) begin
              transition = 1'b1;
              next_state = STATE_REC_RCVRLOCK;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_REC);
            end
          end
          STATE_L1: begin
            if (operation.record_kind == KIND_TS1 || operation.record_kind == KIND_EIEOS) begin
              transition = 1'b1;
              next_state = STATE_REC_RCVRLOCK;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_REC);
            end
          end
          default: begin
          end
        endcase
      end

      OP_TIMEOUT: begin
        if (timeout_hit) begin
          case (state)
            STATE_DETECT: begin
              applied = 1'b1;
              transition = 1'b1;
              next_state = STATE_POLL_ACTIVE;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_POLL);
            end
            STATE_REC_SPEED: begin
              applied = 1'b1;
              transition = 1'b1;
              send = 1'b1;
              arm_timer = 1'b1;
              if (!rate_equalized) begin
                next_state = STATE_REC_EQ1;
                ec = 2'd1;
                timer = 3'(TIMER_EQ);
              end else begin
                next_state = STATE_REC_RCVRLOCK;
                timer = 3'(TIMER_REC);
              end
            end
            STATE_L1_ENTRY: begin
              applied = 1'b1;
              transition = 1'b1;
              next_state = STATE_REC_RCVRLOCK;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_REC);
            end
            STATE_POLL_ACTIVE, STATE_POLL_CONFIG, STATE_CFG_LINKWIDTH, STATE_CFG_LANENUM, STATE_CFG_COMPLETE,
            STATE_REC_RCVRLOCK, STATE_REC_RCVRCFG, STATE_REC_EQ1, STATE_REC_EQ2, STATE_REC_EQ3: begin
              applied = 1'b1;
              transition = 1'b1;
              next_state = STATE_DETECT;
              send = 1'b1;
              opcode = OPCODE_EIOS;
              arm_timer = 1'b1;
              timer = 3'(TIMER_DETECT);
            end
            default: begin
            end
          endcase
        end
      end

      OP_CONTROL: begin
        case (operation.action)
          ACTION_DISABLE: begin
            if (state != STATE_DISABLED) begin
              transition = 1'b1;
              next_state = STATE_DISABLED;
              send = 1'b1;
              opcode = OPCODE_EIOS;
              cancel = 1'b1;
            end
          end
          ACTION_START: begin
            if (state == STATE_DISABLED && operation.cfg.enable) begin
              transition = 1'b1;
              next_state = STATE_DETECT;
              arm_timer = 1'b1;
              timer = 3'(TIMER_DETECT);
            end
          end
          ACTION_SPEED, ACTION_RETRAIN: begin
            set_pending = operation.action == ACTION_SPEED && state != STATE_DISABLED;
            if (state == STATE_L0) begin
              transition = 1'b1;
              next_state = STATE_REC_RCVRLOCK;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_REC);
            end
          end
          ACTION_L1_ENTER: begin
            if (state == STATE_L0) begin
              transition = 1'b1;
              next_state = STATE_L1_ENTRY;
              send = 1'b1;
              opcode = OPCODE_EIOS;
              arm_timer = 1'b1;
              timer = 3'(TIMER_L1);
            end
          end
          ACTION_L1_EXIT: begin
            if (state == STATE_L1) begin
              transition = 1'b1;
              next_state = STATE_REC_RCVRLOCK;
              send = 1'b1;
              arm_timer = 1'b1;
              timer = 3'(TIMER_REC);
            end
          end
          default: begin
          end
        endcase
      end

      default: begin
      end
    endcase
  end

  // next port context
  logic        training_reset;
  logic        rate_reset;
  logic [9:0]  target;
  logic [159:0] words;
  logic [159:0] merged;

  assign training_reset = transition && (next_state == STATE_DETECT || next_state == STATE_DISABLED);
  assign rate_reset = training_reset || (transition && state == STATE_CFG_COMPLETE && next_state == STATE_L0);
  assign state_changed = transition && next_state != state;
  assign target = timer_target[timer];

  assign words = {{(32*5-PORT_CONTEXT_WIDTH){1'b0}}, port_in[PORT_CONTEXT_WIDTH-1:0]};

  always_comb begin
    for (int word = 0; word < 5; word++) begin
      if (operation.word == 3'(word)) begin
        merged[32*word +: 32] = merge_word(words[32*word +: 32], operation.write_data, operation.strobe);
      end else begin
        merged[32*word +: 32] = words[32*word +: 32];
      end
    end
  end

  always_comb begin
    port_out = port_in;
    if (operation.kind == OP_WINDOW) begin
      if (operation.write) begin
        port_out = {port_in.timer_generation, merged[PORT_CONTEXT_WIDTH-1:0]};
      end
    end else begin
      if (applied) begin
        port_out.timer_armed = 1'b0;
        if (port_in.timeouts != 8'd255) begin
          port_out.timeouts = port_in.timeouts + 8'd1;
        end
      end
      if (transition) begin
        port_out.state = next_state;
        port_out.transitions = port_in.transitions + 16'd1;
      end
      if (arm_timer) begin
        port_out.timer_armed = 1'b1;
        port_out.timer_wheel = target[8];
        port_out.timer_slot = target[7:0];
        port_out.timer_generation = target[9];
      end
      if (cancel) begin
        port_out.timer_armed = 1'b0;
      end
      if (set_pending) begin
        port_out.speed_pending = 1'b1;
      end
      if (found && state == STATE_REC_RCVRCFG) begin
        port_out.common_rates = common_rates;
        port_out.speed_asked = consensus[SUMMARY_SPEED_BIT];
      end
      if (found && handshake) begin
        port_out.handshake_agreed = 1'b1;
      end
      if (answered) begin
        port_out.ts2_reported = 1'b1;
      end
      if (request) begin
        port_out.ts2_requested = 1'b1;
        port_out.ts2_tag = !port_in.ts2_tag;
      end
      if (state_changed) begin
        port_out.ts2_requested = 1'b0;
        port_out.ts2_reported = 1'b0;
        port_out.handshake_agreed = 1'b0;
        port_out.speed_asked = 1'b0;
        port_out.l1_accept = 1'b0;
      end
      if (take_speed) begin
        port_out.speed_pending = 1'b0;
        port_out.speed_rate = target_rate;
        port_out.rate = target_rate;
      end
      if (equalized) begin
        case (port_in.rate)
          RATE_8G: port_out.eq_done[0] = 1'b1;
          RATE_16G: port_out.eq_done[1] = 1'b1;
          RATE_32G: port_out.eq_done[2] = 1'b1;
          default: begin
          end
        endcase
      end
      if (rate_reset) begin
        port_out.rate = RATE_2G5;
      end
      if (training_reset) begin
        port_out.speed_pending = 1'b0;
        port_out.eq_done = 3'd0;
      end
    end
  end

  assign arm = arm_timer;
  assign arm_wheel = target[8];
  assign arm_slot = target[7:0];
  assign timeout_applied = applied;

  // command to the generator
  always_comb begin
    command.valid = send;
    command.opcode = opcode;
    command.port = operation.port;
    command.lane = coeff ? operation.lane : operation.cfg.first_lane;
    command.width = operation.cfg.width;
    command.rate = port_out.rate;
    command.ec = ec;
    command.preset = preset;
    command.send_link = next_state != STATE_POLL_ACTIVE && next_state != STATE_POLL_CONFIG;
    command.send_lane = next_state != STATE_POLL_ACTIVE && next_state != STATE_POLL_CONFIG && next_state != STATE_CFG_LINKWIDTH;
    command.link = operation.cfg.link;
    command.max_rate = operation.cfg.max_rate;
    command.speed_pending = port_out.speed_pending;
    command.report = request;
    command.tag = request && port_out.ts2_tag;
    command.from_record = record;
    command.latency = operation.latency;
  end

endmodule
