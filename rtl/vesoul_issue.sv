module vesoul_issue
  import vesoul_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              core_ready,
  input  logic [PORTS*PORT_CFG_WIDTH-1:0] port_cfg,
  input  logic              record_valid,
  input  logic [5:0]        record_lane,
  input  logic [4:0]        record_port,
  input  logic [1:0]        record_kind,
  input  logic [7:0]        record_repeat,
  input  logic [71:0]       record_symbols,
  input  logic [7:0]        record_fom,
  input  logic [7:0]        record_age,
  output logic              record_taken,
  input  logic              op_valid,
  output logic              op_ready,
  input  logic [1:0]        op_kind,
  input  logic [15:0]       op_addr,
  input  logic [31:0]       op_wdata,
  input  logic [3:0]        op_wstrb,
  input  logic              op_cancel,
  input  logic              response_valid,
  input  logic [7:0]        tx_free,
  input  logic              tx_ready,
  input  logic [1:0]        fire_valid,
  input  logic [1:0][7:0]   fire_slot,
  input  logic [1:0]        fire_generation,
  input  logic [1:0][31:0]  fire_mask,
  input  logic              armed_update,
  input  logic [4:0]        armed_port,
  input  logic              armed_valid,
  input  logic              armed_wheel,
  input  logic [7:0]        armed_slot,
  input  logic              armed_generation,
  input  logic              armed_written,
  input  logic              sweep_hold,
  output operation_t        operation,
  output logic              record_issued
);

  // issue on alternate cycles keeps SRAM reads (E1) and writes (E6) apart
  logic issue_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n || !core_ready) begin
      issue_cycle <= 1'b0;
    end else begin
      issue_cycle <= !issue_cycle;
    end
  end

  operation_t operation_next;
  logic       port_window_write;

  // operations in flight between E0 and the generator
  logic [2:0]       flight_window;
  logic [3:0]       flight_command;
  logic [2:0][4:0]  flight_port;
  logic [31:0]      window_ports;
  logic [2:0]       commands_in_flight;
  logic             tx_room;

  always_comb begin
    window_ports = 32'd0;
    for (int stage = 0; stage < 3; stage++) begin
      if (flight_window[stage]) begin
        window_ports[flight_port[stage]] = 1'b1;
      end
    end
  end

  // the room is checked in the cycle before issue and also counts the oldest operation, whose command is written in that cycle and is not yet in tx_free
  assign commands_in_flight = {2'b00, flight_command[0]} + {2'b00, flight_command[1]} + {2'b00, flight_command[2]} + {2'b00, flight_command[3]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_room <= 1'b0;
    end else begin
      tx_room <= tx_ready && tx_free > {5'd0, commands_in_flight};
    end
  end

  // armed timer copy
  logic [31:0]      copy_armed;
  logic [31:0]      copy_wheel;
  logic [31:0]      copy_generation;
  logic [7:0]       copy_slot [PORTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_armed <= 32'd0;
    end else if (armed_update) begin
      copy_armed[armed_port] <= armed_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (armed_update) begin
      copy_wheel[armed_port] <= armed_wheel;
      copy_slot[armed_port] <= armed_slot;
      copy_generation[armed_port] <= armed_generation;
    end
  end

  // an arm whose slot was already reached fires in the cycle of its own port write, so a fire is also compared with that write
  logic [1:0] update_match;

  assign update_match[0] = armed_valid && !armed_wheel && armed_slot == fire_slot[0] && armed_generation == fire_generation[0];
  assign update_match[1] = armed_valid && armed_wheel && armed_slot == fire_slot[1] && armed_generation == fire_generation[1];

  // pending timeouts
  localparam logic [2:0] SETTLE_CYCLES = 3'd6;

  logic [31:0]      pending;
  logic [31:0]      decided;
  logic [31:0]      rewritten;
  logic [31:0]      pending_wheel;
  logic [31:0]      pending_generation;
  logic [7:0]       pending_slot [PORTS];
  logic [2:0]       pending_wait [PORTS];
  logic [31:0]      pending_match;
  logic [31:0]      eligible;
  logic [31:0]      eligible_ready;
  logic [31:0]      eligible_later;
  logic [31:0]      later_next;
  logic             later_any;
  logic [31:0]      later_ports;
  logic [4:0]       timeout_last;
  logic [31:0]      stale;
  logic [31:0]      timeout_clear;
  logic [31:0]      timeout_capture;
  logic [5:0]       timeout_choice;

  for (genvar port = 0; port < PORTS; port++) begin : g_timeout
    logic fine_fire;
    logic coarse_fire;
    logic updated;
    logic fine_match;
    logic coarse_match;
    logic settled;
    logic held;
    logic held_match;
    logic take_fine;
    logic take_coarse;

    assign fine_fire = fire_valid[0] && fire_mask[0][port];
    assign coarse_fire = fire_valid[1] && fire_mask[1][port];
    assign updated = armed_update && armed_port == 5'(port);
    assign fine_match = updated ? update_match[0] : copy_armed[port] && !copy_wheel[port] && copy_slot[port] == fire_slot[0] && copy_generation[port] == fire_generation[0];
    assign coarse_match = updated ? update_match[1] : copy_armed[port] && copy_wheel[port] && copy_slot[port] == fire_slot[1] && copy_generation[port] == fire_generation[1];
    assign pending_match[port] = copy_armed[port] && copy_wheel[port] == pending_wheel[port] && copy_slot[port] == pending_slot[port] && copy_generation[port] == pending_generation[port];

    // decided once every operation issued up to the fire has written the copy
    // a window write of the port context in flight may still arm the identifier, so the decision waits for it
    // after the decision any write of the timer fields drops the timeout, even one that records the same identifier
    assign settled = pending_wait[port] == 3'd0 && (decided[port] || !window_ports[port]);
    assign eligible[port] = pending[port] && settled && pending_match[port] && !(decided[port] && rewritten[port]);
    assign stale[port] = pending[port] && settled && (!pending_match[port] || (decided[port] && rewritten[port]));

    // one timeout per port, a new one is dropped only when it fails the copy and the held one passes
    assign held = pending[port] && !timeout_clear[port];
    assign held_match = held && pending_match[port];
    assign take_fine = fine_fire && (fine_match || (!(coarse_fire && coarse_match) && !held_match));
    assign take_coarse = coarse_fire && !take_fine && (coarse_match || !held_match);
    assign timeout_capture[port] = take_fine || take_coarse;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[port] <= 1'b0;
        decided[port] <= 1'b0;
        rewritten[port] <= 1'b0;
        pending_wait[port] <= 3'd0;
      end else begin
        pending[port] <= timeout_capture[port] || held;
        decided[port] <= !timeout_capture[port] && held && settled;
        rewritten[port] <= updated && armed_written;
        if (timeout_capture[port]) begin
          pending_wait[port] <= SETTLE_CYCLES;
        end else if (!settled) begin
          pending_wait[port] <= pending_wait[port] - 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_fine) begin
        pending_wheel[port] <= 1'b0;
        pending_slot[port] <= fire_slot[0];
        pending_generation[port] <= fire_generation[0];
      end else if (take_coarse) begin
        pending_wheel[port] <= 1'b1;
        pending_slot[port] <= fire_slot[1];
        pending_generation[port] <= fire_generation[1];
      end
    end
  end

  // the choice uses the eligible ports of the previous cycle, which is safe because issue skips a cycle and E5 checks the timer again
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      later_ports[port] = 5'(port) > timeout_last;
    end
  end

  assign later_next = eligible & ~timeout_clear & ~timeout_capture & later_ports;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_ready <= 32'd0;
      eligible_later <= 32'd0;
      later_any <= 1'b0;
    end else begin
      eligible_ready <= eligible & ~timeout_clear & ~timeout_capture;
      eligible_later <= later_next;
      later_any <= later_next != 32'd0;
    end
  end

  // round robin over ports, starting after the last port served
  assign timeout_choice = later_any ? lowest_port(eligible_later) : lowest_port(eligible_ready);

  // register requests
  logic             request_busy;
  logic             request_ready;
  logic             request_window;
  logic [5:0]       control_bits;
  logic [5:0]       control_remaining;
  logic [4:0]       control_port;
  logic [5:0]       control_pick;
  logic [2:0]       control_action;

  assign request_ready = op_valid && !op_cancel && !request_busy;
  assign request_window = op_kind != REQUEST_PORT_CTRL;
  assign control_bits = control_remaining != 6'd0 ? control_remaining : op_wdata[5:0] & {6{op_wstrb[0]}};

  // actions in the order DISABLE, START, SPEED, RETRAIN, L1_ENTER, L1_EXIT
  always_comb begin
    control_pick = 6'd0;
    control_action = ACTION_NONE;
    if (control_bits[CTRL_DISABLE]) begin
      control_pick[CTRL_DISABLE] = 1'b1;
      control_action = ACTION_DISABLE;
    end else if (control_bits[CTRL_START]) begin
      control_pick[CTRL_START] = 1'b1;
      control_action = ACTION_START;
    end else if (control_bits[CTRL_SPEED]) begin
      control_pick[CTRL_SPEED] = 1'b1;
      control_action = ACTION_SPEED;
    end else if (control_bits[CTRL_RETRAIN]) begin
      control_pick[CTRL_RETRAIN] = 1'b1;
      control_action = ACTION_RETRAIN;
    end else if (control_bits[CTRL_L1_ENTER]) begin
      control_pick[CTRL_L1_ENTER] = 1'b1;
      control_action = ACTION_L1_ENTER;
    end else if (control_bits[CTRL_L1_EXIT]) begin
      control_pick[CTRL_L1_EXIT] = 1'b1;
      control_action = ACTION_L1_EXIT;
    end
  end

  // slot arbitration
  logic       others_waiting;
  logic [3:0] share_count;
  logic       others_first;
  logic       timeout_turn;
  logic       record_go;
  logic       request_go;
  logic       timeout_go;
  logic       continue_go;
  logic       issue_continue;
  logic       issue_request;
  logic       issue_timeout;
  logic       issue_record;
  logic       issue_any;
  logic       skip_owed;
  logic       skip_slot;

  assign others_waiting = request_ready || timeout_choice[5];
  assign others_first = share_count == 4'd15 || !record_go;
  assign record_go = record_valid && tx_room;
  assign request_go = request_ready && (request_window || tx_room);
  assign timeout_go = timeout_choice[5] && tx_room;
  assign continue_go = control_remaining != 6'd0 && tx_room;

  // a wheel sweep held off by arms gets one slot left empty, counted as a record slot
  // the shared slot and further PORT_CTRL actions still go first, to keep the timeout bound
  assign skip_slot = (skip_owed || sweep_hold) && !continue_go && !(share_count == 4'd15 && others_waiting);

  assign issue_continue = issue_cycle && continue_go;
  // register requests and timeouts take turns at the shared slot
  assign issue_request = issue_cycle && !skip_slot && request_go && others_first && !(timeout_turn && timeout_go);
  assign issue_timeout = issue_cycle && !skip_slot && timeout_go && others_first && !continue_go && (timeout_turn || !request_go);
  assign issue_record = issue_cycle && !skip_slot && record_go && !issue_request && !issue_timeout && !continue_go;
  assign issue_any = issue_continue || issue_request || issue_timeout || issue_record;

  assign record_taken = issue_record;
  assign op_ready = issue_request;

  always_comb begin
    timeout_clear = stale;
    if (issue_timeout) begin
      timeout_clear[timeout_choice[4:0]] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      share_count <= 4'd0;
      skip_owed <= 1'b0;
      timeout_turn <= 1'b0;
      timeout_last <= 5'd31;
      request_busy <= 1'b0;
      control_remaining <= 6'd0;
      flight_window <= 3'd0;
      flight_command <= 4'd0;
      record_issued <= 1'b0;
    end else begin
      record_issued <= issue_record;
      if (issue_cycle) begin
        if (!others_waiting || issue_request || issue_timeout) begin
          share_count <= 4'd0;
        end else if (issue_record || skip_slot) begin
          share_count <= share_count + 4'd1;
        end
      end
      skip_owed <= (skip_owed || sweep_hold) && !(issue_cycle && skip_slot);
      if (issue_request) begin
        timeout_turn <= 1'b1;
      end else if (issue_timeout) begin
        timeout_turn <= 1'b0;
      end
      if (issue_timeout) begin
        timeout_last <= timeout_choice[4:0];
      end
      if (issue_request) begin
        request_busy <= 1'b1;
      end else if (response_valid) begin
        request_busy <= 1'b0;
      end
      if (issue_request && !request_window) begin
        control_remaining <= control_bits & ~control_pick;
      end else if (issue_continue) begin
        control_remaining <= control_bits & ~control_pick;
      end
      if (issue_cycle) begin
        flight_window <= {flight_window[1:0], port_window_write};
        flight_command <= {flight_command[2:0], issue_any && !(issue_request && request_window)};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_cycle) begin
      flight_port <= {flight_port[1:0], operation_next.port};
    end
    if (issue_request && !request_window) begin
      control_port <= op_addr[6:2];
    end
  end

  // lane window owner
  logic [5:0] window_owner;

  assign window_owner = lane_owner(port_cfg, op_addr[10:5]);

  // E0 register

  assign port_window_write = operation_next.valid && operation_next.kind == OP_WINDOW && operation_next.target == TARGET_PORT && operation_next.write;

  always_comb begin
    operation_next = '0;
    operation_next.valid = issue_any;
    operation_next.latency = 8'd255;
    if (issue_record) begin
      operation_next.kind = OP_RECORD;
      operation_next.lane = record_lane;
      operation_next.port = record_port;
      operation_next.record_kind = record_kind;
      operation_next.repeat_count = record_repeat;
      operation_next.symbols = record_symbols;
      operation_next.fom = record_fom;
      if (record_age < 8'd248) begin
        operation_next.latency = record_age + 8'd7;
      end
    end else if (issue_timeout) begin
      operation_next.kind = OP_TIMEOUT;
      // an operation three slots ahead writes the port's timer in this cycle, so the timeout goes on as a control operation without an action
      if (armed_update && armed_written && armed_port == timeout_choice[4:0]) begin
        operation_next.kind = OP_CONTROL;
      end
      operation_next.port = timeout_choice[4:0];
      operation_next.wheel = pending_wheel[timeout_choice[4:0]];
      operation_next.generation = pending_generation[timeout_choice[4:0]];
      operation_next.index = pending_slot[timeout_choice[4:0]];
    end else if (issue_continue || (issue_request && !request_window)) begin
      operation_next.kind = OP_CONTROL;
      operation_next.port = issue_continue ? control_port : op_addr[6:2];
      operation_next.action = control_action;
      operation_next.last = (control_bits & ~control_pick) == 6'd0;
    end else if (issue_request) begin
      operation_next.kind = OP_WINDOW;
      operation_next.write = op_kind == REQUEST_WINDOW_WRITE;
      operation_next.write_data = op_wdata;
      operation_next.strobe = op_wstrb;
      operation_next.lane = op_addr[10:5];
      operation_next.port = op_addr[9:5];
      operation_next.word = op_addr[4:2];
      if (!op_addr[12] && !op_addr[11]) begin
        operation_next.target = TARGET_LANE;
        operation_next.port = window_owner[4:0];
      end else if (!op_addr[12]) begin
        operation_next.target = TARGET_PORT;
        end else if (op_addr[11]) begin
        operation_next.target = TARGET_EQ_LOG;
        operation_next.index = op_addr[10:3];
      end else begin
        operation_next.target = op_addr[10] ? TARGET_COARSE : TARGET_FINE;
        operation_next.wheel = op_addr[10];
        operation_next.index = op_addr[9:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operation.valid <= 1'b0;
    end else begin
      operation.valid <= operation_next.valid;
    end
  end

  always_ff @(posedge clk) begin
    operation[$bits(operation_t)-2:0] <= operation_next[$bits(operation_t)-2:0];
  end

endmodule
