module vesoul_csr
  import vesoul_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                link_rst_n,
  input  logic                core_ready,
  input  logic                scan_en,
  input  logic                request_toggle,
  input  logic                request_write,
  input  logic [15:0]         request_address,
  input  logic [31:0]         request_wdata,
  input  logic [3:0]          request_wstrb,
  output logic                response_toggle,
  output logic                response_error,
  output logic [31:0]         response_rdata,
  output logic                link_ready,
  output logic [32*21-1:0]    port_cfg,
  output logic [15:0]         fine_tick,
  output logic [7:0]          nfts,
  output logic [13:0]         eq_fs_lf,
  output logic [7:0]          fom_target,
  output logic [7*9-1:0]      timer_cfg,
  output logic                op_valid,
  input  logic                op_ready,
  output logic [1:0]          op_kind,
  output logic [15:0]         op_addr,
  output logic [31:0]         op_wdata,
  output logic [3:0]          op_wstrb,
  output logic                op_cancel,
  input  logic                rsp_valid,
  input  logic [31:0]         rsp_rdata,
  input  logic                cnt_record,
  input  logic                cnt_malformed,
  input  logic                cnt_unowned,
  input  logic                cnt_timeout,
  input  logic                latency_valid,
  input  logic [7:0]          latency_cycles,
  input  logic [15:0]         drop_count_gray
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        discard;
  logic        captured_write;
  logic [15:0] captured_address;
  logic [31:0] captured_wdata;
  logic [3:0]  captured_wstrb;
  logic [20:0] byte_mask;
  logic        new_request;
  logic        decode_lane_window;
  logic        decode_port_window;
  logic        decode_calendar_window;
  logic        decode_eq_window;
  logic        decode_window;
  logic        decode_port_ctrl;
  logic        decode_port_cfg;
  logic        decode_local;
  logic        decode_operation;
  logic        mapped;
  logic [31:0] local_rdata;
  logic        local_write;
  logic        respond;
  logic        respond_error;
  logic [31:0] respond_rdata;
  logic        operation_done;
  logic [15:0] drop_count_synced;
  logic [15:0] drop_count;
  logic [31:0] record_count;
  logic [31:0] malformed_count;
  logic [31:0] unowned_count;
  logic [31:0] timeout_count;
  logic [7:0]  latency_max;
  logic [5:0]  eq_fs;
  logic [5:0]  eq_lf;
  logic [8:0]  timer [7];

  // capture on every idle cycle to keep the request toggle out of the load enable on the 2:1 path
  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      captured_write <= request_write;
      captured_address <= request_address;
      captured_wdata <= request_wdata;
      captured_wstrb <= request_wstrb;
    end
  end

  assign new_request = (state == IDLE) && link_rst_n && (request_toggle != request_seen);

  assign byte_mask = {{5{captured_wstrb[2]}}, {8{captured_wstrb[1]}}, {8{captured_wstrb[0]}}};

  // address decode
  assign decode_lane_window = captured_address[15:11] == ADDR_LANE_WINDOW[15:11];
  assign decode_port_window = (captured_address[15:10] == ADDR_PORT_WINDOW[15:10]) && (captured_address[4:2] < 3'd5);
  assign decode_calendar_window = captured_address[15:11] == ADDR_FINE_WINDOW[15:11];
  assign decode_eq_window = captured_address[15:11] == ADDR_EQ_WINDOW[15:11];
  assign decode_window = decode_lane_window || decode_port_window || decode_calendar_window || decode_eq_window;

  assign decode_port_cfg = captured_address[15:7] == ADDR_PORT_CFG[15:7];
  assign decode_port_ctrl = captured_address[15:7] == ADDR_PORT_CTRL[15:7];
  assign decode_operation = decode_window || (decode_port_ctrl && captured_write);

  always_comb begin
    decode_local = 1'b1;
    local_rdata = '0;
    casez ({captured_address[15:2], 2'b00})
      ADDR_ID: local_rdata = ID_VALUE;
      ADDR_FINE_TICK: local_rdata[15:0] = fine_tick;
      ADDR_NFTS: local_rdata[7:0] = nfts;
      ADDR_EQ_FS_LF: local_rdata[13:0] = eq_fs_lf;
      ADDR_FOM_TARGET: local_rdata[7:0] = fom_target;
      ADDR_T_DETECT: local_rdata[8:0] = timer[TIMER_DETECT];
      ADDR_T_POLL: local_rdata[8:0] = timer[TIMER_POLL];
      ADDR_T_CFG: local_rdata[8:0] = timer[TIMER_CFG];
      ADDR_T_REC: local_rdata[8:0] = timer[TIMER_REC];
      ADDR_T_EQ: local_rdata[8:0] = timer[TIMER_EQ];
      ADDR_T_SPEED: local_rdata[8:0] = timer[TIMER_SPEED];
      ADDR_T_L1: local_rdata[8:0] = timer[TIMER_L1];
      ADDR_REC_COUNT: local_rdata = record_count;
      ADDR_MALFORMED_COUNT: local_rdata = malformed_count;
      ADDR_UNOWNED_COUNT: local_rdata = unowned_count;
      ADDR_DROP_COUNT: local_rdata[15:0] = drop_count;
      ADDR_LATENCY_MAX: local_rdata[7:0] = latency_max;
      ADDR_TIMEOUT_COUNT: local_rdata = timeout_count;
      16'b0000_0001_0???_??00: local_rdata[20:0] = port_cfg[21*captured_address[6:2] +: 21];
      16'b0000_0001_1???_??00: local_rdata = '0;
      default: decode_local = 1'b0;
    endcase
  end

  assign mapped = decode_local || decode_operation;

  // control
  assign local_write = (state == DECODE) && link_rst_n && captured_write && decode_local && !decode_operation;
  assign operation_done = (state == WAIT || (state == ISSUE && op_ready && link_rst_n)) && rsp_valid;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    respond_rdata = '0;
    if (state == DECODE && link_rst_n && !decode_operation) begin
      respond = 1'b1;
      respond_error = !mapped;
      if (!captured_write) begin
        respond_rdata = local_rdata;
      end
    end
    if (operation_done && !discard && link_rst_n) begin
      respond = 1'b1;
      respond_rdata = captured_write ? '0 : rsp_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      discard <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (new_request) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (link_rst_n && decode_operation) begin
            state <= ISSUE;
          end else begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          if (!link_rst_n) begin
            state <= IDLE;
          end else if (op_ready && rsp_valid) begin
            state <= IDLE;
          end else if (op_ready) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (rsp_valid) begin
            state <= IDLE;
            discard <= 1'b0;
          end else if (!link_rst_n) begin
            discard <= 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      request_seen <= 1'b0;
      response_toggle <= 1'b0;
    end else begin
      if (new_request) begin
        request_seen <= request_toggle;
      end
      if (respond) begin
        response_toggle <= !response_toggle;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      response_error <= respond_error;
      response_rdata <= respond_rdata;
    end
  end

  // AXI ready waits for the sweep and for a discarded response to drain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= core_ready && link_rst_n && (state == IDLE) && !discard;
    end
  end

  // operations for the core
  assign op_valid = (state == ISSUE) && link_rst_n;
  assign op_cancel = (state == ISSUE) && !link_rst_n;
  assign op_addr = captured_address;
  assign op_wdata = captured_wdata;
  assign op_wstrb = captured_wstrb;

  always_ff @(posedge clk) begin
    if (state == DECODE) begin
      if (decode_port_ctrl) begin
        op_kind <= REQUEST_PORT_CTRL;
      end else if (captured_write) begin
        op_kind <= REQUEST_WINDOW_WRITE;
      end else begin
        op_kind <= REQUEST_WINDOW_READ;
      end
    end
  end

  // port configuration, one clock gate per port
  for (genvar port_index = 0; port_index < 32; port_index++) begin : g_port_cfg
    logic        gated_clk;
    logic        write_port;
    logic [20:0] value;

    assign write_port = local_write && decode_port_cfg && (captured_address[6:2] == 5'(port_index));

    vesoul_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (!rst_n || write_port),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= (value & ~byte_mask[20:0]) | (captured_wdata[20:0] & byte_mask[20:0]);
      end
    end

    assign port_cfg[21*port_index +: 21] = value;
  end

  // global settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_tick <= FINE_TICK_RESET;
      nfts <= '0;
      eq_fs <= '0;
      eq_lf <= '0;
      fom_target <= FOM_TARGET_RESET;
    end else if (local_write) begin
      if (captured_address[15:2] == ADDR_FINE_TICK[15:2]) begin
        fine_tick <= (fine_tick & ~byte_mask[15:0]) | (captured_wdata[15:0] & byte_mask[15:0]);
      end
      if (captured_address[15:2] == ADDR_NFTS[15:2]) begin
        nfts <= (nfts & ~byte_mask[7:0]) | (captured_wdata[7:0] & byte_mask[7:0]);
      end
      if (captured_address[15:2] == ADDR_EQ_FS_LF[15:2]) begin
        eq_fs <= (eq_fs & ~byte_mask[5:0]) | (captured_wdata[5:0] & byte_mask[5:0]);
        eq_lf <= (eq_lf & ~byte_mask[13:8]) | (captured_wdata[13:8] & byte_mask[13:8]);
      end
      if (captured_address[15:2] == ADDR_FOM_TARGET[15:2]) begin
        fom_target <= (fom_target & ~byte_mask[7:0]) | (captured_wdata[7:0] & byte_mask[7:0]);
      end
    end
  end

  assign eq_fs_lf = {eq_lf, 2'b00, eq_fs};

  for (genvar index = 0; index < 7; index++) begin : g_timer
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer[index] <= TIMER_RESET;
      end else if (local_write && (captured_address[15:2] == ADDR_T_DETECT[15:2] + 14'(index))) begin
        timer[index] <= (timer[index] & ~byte_mask[8:0]) | (captured_wdata[8:0] & byte_mask[8:0]);
      end
    end

    assign timer_cfg[9*index +: 9] = timer[index];
  end

  // counters
  // a clearing write in the cycle of an increment keeps the increment
  logic clear_record;
  logic clear_malformed;
  logic clear_unowned;
  logic clear_timeout;

  assign clear_record = local_write && (captured_address[15:2] == ADDR_REC_COUNT[15:2]);
  assign clear_malformed = local_write && (captured_address[15:2] == ADDR_MALFORMED_COUNT[15:2]);
  assign clear_unowned = local_write && (captured_address[15:2] == ADDR_UNOWNED_COUNT[15:2]);
  assign clear_timeout = local_write && (captured_address[15:2] == ADDR_TIMEOUT_COUNT[15:2]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_count <= '0;
      malformed_count <= '0;
      unowned_count <= '0;
      timeout_count <= '0;
    end else begin
      if (clear_record) begin
        record_count <= 32'(cnt_record);
      end else if (cnt_record && (record_count != '1)) begin
        record_count <= record_count + 32'd1;
      end
      if (clear_malformed) begin
        malformed_count <= 32'(cnt_malformed);
      end else if (cnt_malformed && (malformed_count != '1)) begin
        malformed_count <= malformed_count + 32'd1;
      end
      if (clear_unowned) begin
        unowned_count <= 32'(cnt_unowned);
      end else if (cnt_unowned && (unowned_count != '1)) begin
        unowned_count <= unowned_count + 32'd1;
      end
      if (clear_timeout) begin
        timeout_count <= 32'(cnt_timeout);
      end else if (cnt_timeout && (timeout_count != '1)) begin
        timeout_count <= timeout_count + 32'd1;
      end
    end
  end

  // a clearing write in the cycle of a sample keeps the sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_max <= '0;
    end else if (local_write && (captured_address[15:2] == ADDR_LATENCY_MAX[15:2])) begin
      latency_max <= latency_valid ? latency_cycles : 8'd0;
    end else if (latency_valid && (latency_cycles > latency_max)) begin
      latency_max <= latency_cycles;
    end
  end

  // drop count from clk_pcs
  vesoul_gray_sync #(.WIDTH(16)) u_drop_count_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .gray_in  (drop_count_gray),
    .gray_out (drop_count_synced)
  );

  // The Gray decode is a 16-deep XOR chain, so it gets a register of its own
  // ahead of the read mux.
  logic [15:0] drop_count_decoded;

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_drop_count
    assign drop_count_decoded[bit_index] = ^drop_count_synced[15:bit_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else begin
      drop_count <= drop_count_decoded;
    end
  end

endmodule
