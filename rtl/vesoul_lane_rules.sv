module vesoul_lane_rules
  import vesoul_pkg::*;
(
  input  operation_t               operation,
  input  lane_context_t            lane_in,
  output lane_context_t            lane_out,
  output logic [SUMMARY_WIDTH-1:0] summary
);

  logic [LANE_CONTEXT_WIDTH-1:0] merged;

  // window write
  always_comb begin
    for (int word = 0; word < 8; word++) begin
      if (operation.word == 3'(word)) begin
        merged[32*word +: 32] = merge_word(lane_in[32*word +: 32], operation.write_data, operation.strobe);
      end else begin
        merged[32*word +: 32] = lane_in[32*word +: 32];
      end
    end
  end

  // record update
  always_comb begin
    lane_out = lane_in;
    if (operation.kind == OP_RECORD && operation.record_kind != KIND_REPORT) begin
      lane_out.last_kind = operation.record_kind;
      lane_out.last_repeat = operation.repeat_count;
      lane_out.record_count = lane_in.record_count + 8'd1;
      if (operation.record_kind == KIND_EIEOS) begin
        if (lane_in.eieos_count != 8'd255) begin
          lane_out.eieos_count = lane_in.eieos_count + 8'd1;
        end
      end else begin
        lane_out.symbols = operation.symbols;
      end
    end else if (operation.kind == OP_WINDOW && operation.target == TARGET_LANE && operation.write) begin
      lane_out = merged;
    end
  end

  // lane summary
  logic [7:0] link_number;
  logic [7:0] lane_number;
  logic [7:0] rate_symbol;
  logic [1:0] ec;
  logic [5:0] offset;
  logic       ts1;
  logic       ts2;
  logic       run2;
  logic       run8;
  logic       link_equal;
  logic       lane_equal;
  logic       lane_pad;
  logic       match;

  assign link_number = lane_out.symbols[8*SYMBOL_LINK-8 +: 8];
  assign lane_number = lane_out.symbols[8*SYMBOL_LANE-8 +: 8];
  assign rate_symbol = lane_out.symbols[8*SYMBOL_RATE-8 +: 8];
  assign ec = lane_out.symbols[8*SYMBOL_EQ_CONTROL-8 +: 2];
  assign offset = operation.lane - operation.cfg.first_lane;

  assign ts1 = lane_out.last_kind == KIND_TS1;
  assign ts2 = lane_out.last_kind == KIND_TS2;
  assign run2 = lane_out.last_repeat >= 8'd2;
  assign run8 = lane_out.last_repeat >= 8'd8;
  assign link_equal = link_number == operation.cfg.link;
  assign lane_equal = lane_number == {2'b00, offset};
  assign lane_pad = lane_number == SYMBOL_PAD;
  assign match = link_equal && lane_equal;

  always_comb begin
    summary = '0;
    summary[QUAL_POLL_ACTIVE] = (ts1 || ts2) && run8;
    summary[QUAL_POLL_CONFIG] = ts2 && run8;
    summary[QUAL_CFG_LINKWIDTH] = ts1 && run2 && link_equal && (lane_pad || lane_equal);
    summary[QUAL_CFG_LANENUM] = (ts1 || ts2) && run2 && match;
    summary[QUAL_CFG_COMPLETE] = ts2 && run8 && match;
    summary[QUAL_REC_RCVRLOCK] = ((ts1 && ec == 2'd0) || ts2) && run8 && match;
    summary[QUAL_REC_RCVRCFG] = ts2 && run8 && match;
    summary[QUAL_REC_EQ1] = ts1 && run2 && (ec == 2'd1 || ec == 2'd2);
    summary[QUAL_REC_EQ2] = ts1 && run2 && ec == 2'd3;
    summary[QUAL_REC_EQ3] = ts1 && run2 && (ec == 2'd3 || ec == 2'd0);
    summary[SUMMARY_RATES_LSB +: 5] = rate_symbol[5:1];
    summary[SUMMARY_SPEED_BIT] = rate_symbol[7];
  end

endmodule
