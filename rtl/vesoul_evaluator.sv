module vesoul_evaluator
  import vesoul_pkg::*;
#(
  parameter int LANES_PER_PASS = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              sweep_active,
  input  logic [7:0]                        sweep_address,
  input  operation_t                        operation,
  input  logic [PORTS*PORT_CFG_WIDTH-1:0]   port_cfg,
  input  logic [7:0]                        fom_target,
  input  logic [TIMERS*TIMER_CFG_WIDTH-1:0] timer_cfg,
  input  logic [1:0][7:0]                   current_slot,
  input  logic [1:0]                        current_generation,
  output logic                              lane_enable,
  output logic                              lane_write,
  output logic [5:0]                        lane_address,
  output logic [LANE_CONTEXT_WIDTH-1:0]     lane_write_data,
  input  logic [LANE_CONTEXT_WIDTH-1:0]     lane_read_data,
  output logic                              port_enable,
  output logic                              port_write,
  output logic [4:0]                        port_address,
  output logic [PORT_CONTEXT_WIDTH-1:0]     port_write_data,
  input  logic [PORT_CONTEXT_WIDTH-1:0]     port_read_data,
  output logic                              log_enable,
  output logic                              log_write,
  output logic [7:0]                        log_address,
  output logic [EQ_LOG_WIDTH-1:0]           log_write_data,
  input  logic [EQ_LOG_WIDTH-1:0]           log_read_data,
  output command_request_t                  command,
  output calendar_request_t                 calendar_request,
  output logic                              response_valid,
  output logic [31:0]                       response_data,
  output logic                              armed_update,
  output logic [4:0]                        armed_port,
  output logic                              armed_valid,
  output logic                              armed_wheel,
  output logic [7:0]                        armed_slot,
  output logic                              armed_generation,
  output logic                              armed_written,
  output logic                              timeout_applied,
  output logic                              status_write,
  output logic [4:0]                        status_port,
  output logic [7:0]                        status_value
);

  function automatic logic writes_lane(input operation_t op);
    return op.kind == OP_RECORD || (op.kind == OP_WINDOW && op.target == TARGET_LANE && op.write);
  endfunction

  function automatic logic writes_port(input operation_t op);
    return op.kind != OP_WINDOW || (op.target == TARGET_PORT && op.write);
  endfunction

  function automatic logic reads_lane(input operation_t op);
    return op.kind == OP_RECORD || (op.kind == OP_WINDOW && op.target == TARGET_LANE);
  endfunction

  function automatic logic reads_port(input operation_t op);
    return op.kind != OP_WINDOW || op.target == TARGET_PORT;
  endfunction

  // stage registers
  logic              stage1_valid;
  operation_t        stage1;
  logic              stage1_lane_from_previous;
  logic              stage1_lane_from_older;
  logic              stage1_port_from_older;
  logic              stage1_log_from_older;
  logic              stage2_valid;
  operation_t        stage2;
  logic              stage2_after_previous;
  lane_context_t     stage2_lane;
  port_context_t     stage2_port;
  logic [63:0]       stage2_log;
  logic              stage3_valid;
  operation_t        stage3;
  lane_context_t     stage3_lane;
  port_context_t     stage3_port;
  logic [63:0]       stage3_log;
  logic [SUMMARY_WIDTH-1:0] stage3_summary;
  logic [SUMMARY_WIDTH-1:0] stage3_pass;
  logic [31:0]       stage3_response;
  logic              stage3_port_from_previous;
  logic              stage4_valid;
  operation_t        stage4;
  lane_context_t     stage4_lane;
  port_context_t     stage4_port;
  logic [SUMMARY_WIDTH-1:0] stage4_summary;
  logic [SUMMARY_WIDTH-1:0] stage4_pass;
  logic              stage4_log_write;
  logic [7:0]        stage4_log_index;
  logic [63:0]       stage4_log;
  logic              stage4_attempt_legal;
  logic [2:0]        stage4_attempt_count;
  logic [31:0]       stage4_response;
  logic              stage5_valid;
  operation_t        stage5;
  lane_context_t     stage5_lane;
  port_context_t     stage5_port;
  logic              stage5_log_write;
  logic [7:0]        stage5_log_index;
  logic [63:0]       stage5_log;
  command_request_t  stage5_command;
  logic              stage5_arm;
  logic              stage5_window_timer;
  logic              stage5_arm_wheel;
  logic [7:0]        stage5_arm_slot;
  logic              stage5_timeout_applied;
  logic              stage5_state_changed;
  logic [31:0]       stage5_response;

  // E1: SRAM read, port configuration
  logic stage2_lane_write;
  logic stage4_lane_write;
  logic stage4_port_write;

  assign stage2_lane_write = stage2_valid && writes_lane(stage2);
  assign stage4_lane_write = stage4_valid && writes_lane(stage4);
  assign stage4_port_write = stage4_valid && writes_port(stage4);

  // the E2 forwarding selects are registered here, compared against the same two operations one stage earlier
  always_ff @(posedge clk) begin
    if (operation.valid) begin
      stage1 <= operation;
      stage1.cfg <= port_cfg[PORT_CFG_WIDTH*operation.port +: PORT_CFG_WIDTH];
      stage1_lane_from_previous <= stage2_lane_write && stage2.lane == operation.lane;
      stage1_lane_from_older <= stage4_lane_write && stage4.lane == operation.lane;
      stage1_port_from_older <= stage4_port_write && stage4.port == operation.port;
      stage1_log_from_older <= stage4_valid && stage4_log_write && stage4_log_index == operation.index;
    end
  end

  // SRAM ports
  logic stage5_lane_write;
  logic stage5_port_write;
  logic stage5_log_store;

  assign stage5_lane_write = stage5_valid && writes_lane(stage5);
  assign stage5_port_write = stage5_valid && writes_port(stage5);
  assign stage5_log_store = stage5_valid && stage5_log_write;

  always_comb begin
    lane_enable = 1'b1;
    lane_write = 1'b1;
    lane_address = sweep_address[5:0];
    lane_write_data = '0;
    port_enable = 1'b1;
    port_write = 1'b1;
    port_address = sweep_address[4:0];
    port_write_data = '0;
    log_enable = 1'b1;
    log_write = 1'b1;
    log_address = sweep_address;
    log_write_data = '0;
    if (!sweep_active) begin
      lane_enable = stage5_lane_write || (operation.valid && reads_lane(operation));
      lane_write = stage5_lane_write;
      lane_address = stage5_lane_write ? stage5.lane : operation.lane;
      lane_write_data = stage5_lane;
      port_enable = stage5_port_write || (operation.valid && reads_port(operation));
      port_write = stage5_port_write;
      port_address = stage5_port_write ? stage5.port : operation.port;
      port_write_data = stage5_port[PORT_CONTEXT_WIDTH-1:0];
      log_enable = stage5_log_store || (operation.valid && operation.kind == OP_WINDOW && operation.target == TARGET_EQ_LOG);
      log_write = stage5_log_store;
      log_address = stage5_log_store ? stage5_log_index : operation.index;
      log_write_data = stage5_log;
    end
  end

  // timer generations, written and read in step with the port macros
  logic [31:0] generation_store;
  logic        generation_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generation_store <= 32'd0;
    end else if (stage5_port_write) begin
      generation_store[stage5.port] <= stage5_port.timer_generation;
    end
  end

  always_ff @(posedge clk) begin
    generation_read <= generation_store[operation.port];
  end

  // E2: read data and forwarding from the two operations ahead
  logic stage3_lane_write;

  assign stage3_lane_write = stage3_valid && writes_lane(stage3);

  // a timeout behind an operation that writes its port's timer has no effect, so it goes on as a control operation without an action
  always_ff @(posedge clk) begin
    if (stage1_valid) begin
      stage2 <= stage1;
      if (stage1.kind == OP_TIMEOUT && stage1_port_from_older && armed_written) begin
        stage2.kind <= OP_CONTROL;
      end
      stage2_after_previous <= stage1_lane_from_previous;
      if (stage1_lane_from_previous) begin
        stage2_lane <= stage3_lane;
      end else if (stage1_lane_from_older) begin
        stage2_lane <= stage5_lane;
      end else begin
        stage2_lane <= lane_read_data;
      end
      if (stage1_port_from_older) begin
        stage2_port <= stage5_port;
      end else begin
        stage2_port <= {generation_read, port_read_data};
      end
      if (stage1_log_from_older) begin
        stage2_log <= stage5_log;
      end else begin
        stage2_log <= log_read_data;
      end
    end
  end

  // E3: lane rules, consensus pass 1
  lane_context_t             lane_current;
  logic [63:0]               log_current;
  lane_context_t             lane_updated;
  logic [SUMMARY_WIDTH-1:0]  lane_summary;
  logic [SUMMARY_WIDTH-1:0]  first_pass;
  logic [SUMMARY_WIDTH-1:0]  second_pass;
  logic [63:0]               log_merged;

  // equalization fields and lane errors change at E4, after the forwarding at E2, and are taken again here from the same operation
  always_comb begin
    lane_current = stage2_lane;
    if (stage2_after_previous) begin
      lane_current[LANE_RESERVED_LSB-1:LANE_EQ_ATTEMPTS_LSB] = stage4_lane[LANE_RESERVED_LSB-1:LANE_EQ_ATTEMPTS_LSB];
    end
    log_current = stage2_log;
    if (stage4_valid && stage4_log_write && stage4_log_index == stage2.index) begin
      log_current = stage4_log;
    end
    log_merged[31:0] = stage2.word[0] ? log_current[31:0] : merge_word(log_current[31:0], stage2.write_data, stage2.strobe);
    log_merged[63:32] = stage2.word[0] ? merge_word(log_current[63:32], stage2.write_data, stage2.strobe) : log_current[63:32];
  end

  vesoul_lane_rules u_lane_rules (
    .operation (stage2),
    .lane_in   (lane_current),
    .lane_out  (lane_updated),
    .summary   (lane_summary)
  );

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      stage3 <= stage2;
      stage3_lane <= lane_updated;
      stage3_port <= stage2_port;
      stage3_log <= log_merged;
      stage3_summary <= lane_summary;
      stage3_pass <= first_pass;
      stage3_port_from_previous <= stage4_port_write && stage4.port == stage2.port;
      if (stage2.target == TARGET_EQ_LOG) begin
        stage3_response <= log_current[32*stage2.word[0] +: 32];
      end else begin
        stage3_response <= lane_current[32*stage2.word +: 32];
      end
    end
  end

  // E4: port forwarding, lane rules that read the port state, consensus pass 2
  port_context_t port_current;
  lane_context_t lane_equalized;
  logic          log_write_e4;
  logic [7:0]    log_index_e4;
  eq_log_entry_t log_entry_e4;
  logic          attempt_legal;
  logic [2:0]    attempt_count;
  logic [SUMMARY_WIDTH-1:0] summary_final;

  assign port_current = stage3_port_from_previous ? stage5_port : stage3_port;

  vesoul_eval_equalization u_equalization (
    .operation     (stage3),
    .lane_in       (stage3_lane),
    .port_state    (port_current.state),
    .port_rate     (port_current.rate),
    .fom_target    (fom_target),
    .lane_out      (lane_equalized),
    .log_write     (log_write_e4),
    .log_index     (log_index_e4),
    .log_entry     (log_entry_e4),
    .attempt_legal (attempt_legal),
    .attempt_count (attempt_count)
  );

  always_comb begin
    summary_final = stage3_summary;
    summary_final[QUAL_REC_EQ2] = stage3_summary[QUAL_REC_EQ2] || lane_equalized.eq_done;
  end

  // entry flags
  logic [LANES-1:0] entry;
  logic             set_record;
  logic             stale;
  logic             own_entry;

  assign set_record = stage3.kind == OP_RECORD && stage3.record_kind != KIND_REPORT;

  // the operation one slot ahead clears the flags of a state change only in this cycle, so both passes of a record of the same port read them too early
  assign stale = stage5_valid && stage5_state_changed && stage5.port == stage3.port;
  assign own_entry = set_record || (!stale && entry[stage3.lane]);

  vesoul_consensus #(
    .LANES_PER_PASS (LANES_PER_PASS)
  ) u_consensus (
    .clk                    (clk),
    .scan_en                (scan_en),
    .sweep_active           (sweep_active),
    .sweep_address          (sweep_address),
    .write_enable           (stage3_lane_write),
    .write_lane             (stage3.lane),
    .write_summary          (summary_final),
    .entry_set              (stage3_lane_write && set_record),
    .entry_clear            (stage5_valid && stage5_state_changed),
    .entry_clear_first_lane (stage5.cfg.first_lane),
    .entry_clear_width      (stage5.cfg.width),
    .entry                  (entry),
    .first_pass_first_lane  (stage2.cfg.first_lane),
    .first_pass_width       (stage2.cfg.width),
    .first_pass_own_lane    (stage2.lane),
    .first_pass_result      (first_pass),
    .second_pass_first_lane (stage3.cfg.first_lane),
    .second_pass_width      (stage3.cfg.width),
    .second_pass_own_lane   (stage3.lane),
    .second_pass_result     (second_pass)
  );

  always_ff @(posedge clk) begin
    if (stage3_valid) begin
      stage4 <= stage3;
      if (stage3.kind == OP_TIMEOUT && stage3_port_from_previous && armed_written) begin
        stage4.kind <= OP_CONTROL;
      end
      stage4_lane <= lane_equalized;
      stage4_port <= port_current;
      stage4_summary <= summary_final & {SUMMARY_WIDTH{own_entry}};
      if (stale && stage3.cfg.width != WIDTH_X1) begin
        stage4_pass <= '0;
      end else begin
        stage4_pass <= stage3_pass & second_pass;
      end
      stage4_attempt_legal <= attempt_legal;
      stage4_attempt_count <= attempt_count;
      stage4_response <= stage3_response;
      if (stage3.kind == OP_WINDOW) begin
        stage4_log_write <= stage3.target == TARGET_EQ_LOG && stage3.write;
        stage4_log_index <= stage3.index;
        stage4_log <= stage3_log;
      end else begin
        stage4_log_write <= log_write_e4;
        stage4_log_index <= log_index_e4;
        stage4_log <= log_entry_e4;
      end
    end
  end

  // E5: port rules
  logic [TIMERS-1:0][9:0] timer_target;
  port_context_t          port_next;
  command_request_t       command_next;
  logic                   arm_next;
  logic                   arm_wheel_next;
  logic [7:0]             arm_slot_next;
  logic                   timeout_applied_next;
  logic                   state_changed_next;
  logic [159:0]           port_words;

  // timer slots are added one cycle ahead to keep the adder out of E5
  // a target past slot 255 lies in the wheel's next generation
  for (genvar index = 0; index < TIMERS; index++) begin : g_timer
    logic       wheel;
    logic [8:0] sum;

    assign wheel = timer_cfg[TIMER_CFG_WIDTH*index+8];
    assign sum = {1'b0, current_slot[wheel]} + {1'b0, timer_cfg[TIMER_CFG_WIDTH*index +: 8]};

    always_ff @(posedge clk) begin
      timer_target[index] <= {current_generation[wheel] ^ sum[8], wheel, sum[7:0]};
    end
  end

  vesoul_port_rules u_port_rules (
    .operation       (stage4),
    .port_in         (stage4_port),
    .consensus       (stage4_pass & stage4_summary),
    .attempt_legal   (stage4_attempt_legal),
    .attempt_count   (stage4_attempt_count),
    .timer_target    (timer_target),
    .port_out        (port_next),
    .command         (command_next),
    .arm             (arm_next),
    .arm_wheel       (arm_wheel_next),
    .arm_slot        (arm_slot_next),
    .timeout_applied (timeout_applied_next),
    .state_changed   (state_changed_next)
  );

  // a window write of the timer fields takes the generation of the revolution that reaches or has just reached the written slot
  logic          window_timer;
  logic          written_wheel;
  port_context_t port_result;

  assign window_timer = stage4.kind == OP_WINDOW && stage4.target == TARGET_PORT && stage4.write && stage4.word == 3'd0 && (stage4.strobe[1] || stage4.strobe[2]);
  assign written_wheel = port_next.timer_wheel;

  always_comb begin
    port_result = port_next;
    if (window_timer) begin
      port_result.timer_generation = current_generation[written_wheel] ^ (port_next.timer_slot < current_slot[written_wheel]);
    end
  end

  assign port_words = {{(160-PORT_CONTEXT_WIDTH){1'b0}}, stage4_port[PORT_CONTEXT_WIDTH-1:0]};

  always_ff @(posedge clk) begin
    if (stage4_valid) begin
      stage5 <= stage4;
      stage5_lane <= stage4_lane;
      stage5_port <= port_result;
      stage5_log_write <= stage4_log_write;
      stage5_log_index <= stage4_log_index;
      stage5_log <= stage4_log;
      stage5_command <= command_next;
      stage5_arm <= arm_next;
      stage5_window_timer <= window_timer;
      stage5_arm_wheel <= arm_wheel_next;
      stage5_arm_slot <= arm_slot_next;
      stage5_timeout_applied <= timeout_applied_next;
      stage5_state_changed <= state_changed_next;
      if (stage4.target == TARGET_PORT) begin
        stage5_response <= stage4.write ? 32'd0 : port_words[32*stage4.word +: 32];
      end else begin
        stage5_response <= stage4.write ? 32'd0 : stage4_response;
      end
    end
  end

  // valid bits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= operation.valid;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  // E6: results
  logic stage5_window;
  logic stage5_wheel;

  assign stage5_window = stage5.kind == OP_WINDOW;
  assign stage5_wheel = stage5.target == TARGET_FINE || stage5.target == TARGET_COARSE;

  always_comb begin
    command = stage5_command;
    command.valid = stage5_valid && stage5_command.valid;
  end

  always_comb begin
    calendar_request.valid = stage5_valid && (stage5_window ? stage5_wheel : stage5_arm);
    calendar_request.wheel = stage5_window ? stage5.wheel : stage5_arm_wheel;
    calendar_request.slot = stage5_window ? stage5.index : stage5_arm_slot;
    calendar_request.kind = !stage5_window ? CALENDAR_ARM : (stage5.write ? CALENDAR_WRITE : CALENDAR_READ);
    calendar_request.port = stage5.port;
    calendar_request.write_data = stage5.write_data;
    calendar_request.strobe = stage5.strobe;
  end

  assign response_valid = stage5_valid && (stage5_window ? !stage5_wheel : stage5.kind == OP_CONTROL && stage5.last);
  assign response_data = stage5_window ? stage5_response : 32'd0;

  assign armed_update = stage5_port_write;
  assign armed_port = stage5.port;
  assign armed_valid = stage5_port.timer_armed;
  assign armed_wheel = stage5_port.timer_wheel;
  assign armed_slot = stage5_port.timer_slot;
  assign armed_generation = stage5_port.timer_generation;
  assign armed_written = stage5_port_write && (stage5_arm || stage5_window_timer);

  assign timeout_applied = stage5_valid && stage5_timeout_applied;

  assign status_write = stage5_port_write;
  assign status_port = stage5.port;
  assign status_value = {stage5_port.rate, stage5_port.state};

endmodule
