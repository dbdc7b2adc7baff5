module vesoul_eval_equalization
  import vesoul_pkg::*;
(
  input  operation_t    operation,
  input  lane_context_t lane_in,
  input  logic [4:0]    port_state,
  input  logic [2:0]    port_rate,
  input  logic [7:0]    fom_target,
  output lane_context_t lane_out,
  output logic          log_write,
  output logic [7:0]    log_index,
  output eq_log_entry_t log_entry,
  output logic          attempt_legal,
  output logic [2:0]    attempt_count
);

  logic [7:0] link_number;
  logic [1:0] ec;
  logic [5:0] pre;
  logic [5:0] cursor;
  logic [5:0] post;
  logic       ts1;
  logic       ts;
  logic       phase1;
  logic       phase1_restart;
  logic       attempt;
  logic [7:0] coefficient_sum;
  logic [8:0] eye_margin;
  logic       legal;
  logic       link_error;
  logic [2:0] attempts_next;

  assign link_number = lane_in.symbols[8*SYMBOL_LINK-8 +: 8];
  assign ec = lane_in.symbols[8*SYMBOL_EQ_CONTROL-8 +: 2];
  assign pre = lane_in.symbols[8*SYMBOL_EQ_PRE-8 +: 6];
  assign cursor = lane_in.symbols[8*SYMBOL_EQ_CURSOR-8 +: 6];
  assign post = lane_in.symbols[8*SYMBOL_EQ_POST-8 +: 6];

  assign ts1 = operation.kind == OP_RECORD && operation.record_kind == KIND_TS1;
  assign ts = operation.kind == OP_RECORD && (operation.record_kind == KIND_TS1 || operation.record_kind == KIND_TS2);
  assign phase1 = port_state == STATE_REC_EQ1 && ts1 && ec == 2'd1;
  assign phase1_restart = port_state == STATE_REC_EQ1 && ts1 && (ec == 2'd1 || ec == 2'd2);
  assign attempt = port_state == STATE_REC_EQ2 && ts1 && ec == 2'd2 && !lane_in.eq_done;

  // attempt rules
  assign coefficient_sum = {2'b00, pre} + {2'b00, cursor} + {2'b00, post};
  assign eye_margin = {3'b000, cursor} - {3'b000, pre} - {3'b000, post};
  assign legal = coefficient_sum == {2'b00, lane_in.fs} && !eye_margin[8] && eye_margin[7:0] >= {2'b00, lane_in.lf};

  assign link_error = ts && port_state >= STATE_CFG_LANENUM && link_number != SYMBOL_PAD && link_number != operation.cfg.link;
  assign attempts_next = lane_in.eq_attempts + 3'd1;

  assign attempt_legal = attempt && legal;
  assign attempt_count = attempts_next;
  assign log_write = attempt_legal;
  assign log_index = {operation.lane, lane_in.eq_attempts[1:0]};

  always_comb begin
    log_entry = '0;
    log_entry.pre = pre;
    log_entry.cursor = cursor;
    log_entry.post = post;
    log_entry.fom = operation.fom;
    log_entry.rate = port_rate;
    log_entry.attempt = lane_in.eq_attempts;
    log_entry.valid = 1'b1;
  end

  // one error for each rule broken
  logic [1:0] errors;
  logic [8:0] errors_sum;

  assign errors = {1'b0, attempt && !legal} + {1'b0, link_error};
  assign errors_sum = {1'b0, lane_in.lane_errors} + {7'd0, errors};

  always_comb begin
    lane_out = lane_in;
    if (phase1) begin
      lane_out.fs = lane_in.symbols[8*SYMBOL_EQ_PRE-8 +: 6];
      lane_out.lf = lane_in.symbols[8*SYMBOL_EQ_CURSOR-8 +: 6];
    end

    // a partner already in phase 2 carries coefficients, not FS and LF, so only the done state restarts
    if (phase1_restart) begin
      lane_out.eq_attempts = 3'd0;
      lane_out.best_fom = 8'd0;
      lane_out.best_pre = 6'd0;
      lane_out.best_cursor = 6'd0;
      lane_out.best_post = 6'd0;
      lane_out.eq_done = 1'b0;
    end
    if (attempt_legal) begin
      lane_out.eq_attempts = attempts_next;
      if (operation.fom > lane_in.best_fom) begin
        lane_out.best_fom = operation.fom;
        lane_out.best_pre = pre;
        lane_out.best_cursor = cursor;
        lane_out.best_post = post;
      end
      if (operation.fom >= fom_target || attempts_next == 3'(EQ_ATTEMPTS_MAX)) begin
        lane_out.eq_done = 1'b1;
      end
    end
    lane_out.lane_errors = errors_sum[8] ? 8'd255 : errors_sum[7:0];
  end

endmodule
