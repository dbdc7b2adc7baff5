module vesoul_core
  import vesoul_pkg::*;
#(
  parameter int LANES_PER_PASS = 16
) (
  input  logic                              clk,
  input  logic                              rst_n,
  output logic                              core_ready,
  input  logic                              rx_valid,
  input  logic [RECORD_WIDTH-1:0]           rx_record,
  output logic                              rx_pop,
  output logic                              tx_write,
  output logic [COMMAND_WIDTH-1:0]          tx_command,
  input  logic [7:0]                        tx_free,
  input  logic                              tx_ready,
  input  logic [PORTS*PORT_CFG_WIDTH-1:0]   port_cfg,
  input  logic [15:0]                       fine_tick,
  input  logic [7:0]                        nfts,
  input  logic [13:0]                       eq_fs_lf,
  input  logic [7:0]                        fom_target,
  input  logic [TIMERS*TIMER_CFG_WIDTH-1:0] timer_cfg,
  input  logic                              op_valid,
  output logic                              op_ready,
  input  logic [1:0]                        op_kind,
  input  logic [15:0]                       op_addr,
  input  logic [31:0]                       op_wdata,
  input  logic [3:0]                        op_wstrb,
  input  logic                              op_cancel,
  output logic                              rsp_valid,
  output logic [31:0]                       rsp_rdata,
  output logic                              cnt_record,
  output logic                              cnt_malformed,
  output logic                              cnt_unowned,
  output logic                              cnt_timeout,
  output logic                              latency_valid,
  output logic [7:0]                        latency_cycles,
  output logic                              status_write,
  output logic [4:0]                        status_port,
  output logic [7:0]                        status_value,
  input  logic                              scan_en
);

  // reset sweep
  logic       sweep_active;
  logic [7:0] sweep_address;

  vesoul_sweep u_sweep (
    .clk        (clk),
    .rst_n      (rst_n),
    .active     (sweep_active),
    .address    (sweep_address),
    .core_ready (core_ready)
  );

  // parser
  logic        record_valid;
  logic [5:0]  record_lane;
  logic [4:0]  record_port;
  logic [1:0]  record_kind;
  logic [7:0]  record_repeat;
  logic [71:0] record_symbols;
  logic [7:0]  record_fom;
  logic [7:0]  record_age;
  logic        record_taken;

  vesoul_parser u_parser (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .port_cfg       (port_cfg),
    .rx_valid       (rx_valid),
    .rx_record      (rx_record),
    .rx_pop         (rx_pop),
    .record_taken   (record_taken),
    .record_valid   (record_valid),
    .record_lane    (record_lane),
    .record_port    (record_port),
    .record_kind    (record_kind),
    .record_repeat  (record_repeat),
    .record_symbols (record_symbols),
    .record_fom     (record_fom),
    .record_age     (record_age),
    .malformed      (cnt_malformed),
    .unowned        (cnt_unowned)
  );

  // issue
  operation_t       operation;
  logic [1:0]       fire_valid;
  logic [1:0][7:0]  fire_slot;
  logic [1:0]       fire_generation;
  logic [1:0][31:0] fire_mask;
  logic             armed_update;
  logic [4:0]       armed_port;
  logic             armed_valid;
  logic             armed_wheel;
  logic [7:0]       armed_slot;
  logic             armed_generation;
  logic             armed_written;
  logic             sweep_hold;
  logic             evaluator_response;
  logic [31:0]      evaluator_data;
  logic             calendar_response;
  logic [31:0]      calendar_data;

  vesoul_issue u_issue (
    .clk            (clk),
    .rst_n          (rst_n),
    .core_ready     (core_ready),
    .port_cfg       (port_cfg),
    .record_valid   (record_valid),
    .record_lane    (record_lane),
    .record_port    (record_port),
    .record_kind    (record_kind),
    .record_repeat  (record_repeat),
    .record_symbols (record_symbols),
    .record_fom     (record_fom),
    .record_age     (record_age),
    .record_taken   (record_taken),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_kind        (op_kind),
    .op_addr        (op_addr),
    .op_wdata       (op_wdata),
    .op_wstrb       (op_wstrb),
    .op_cancel      (op_cancel),
    .response_valid (rsp_valid),
    .tx_free        (tx_free),
    .tx_ready       (tx_ready),
    .fire_valid     (fire_valid),
    .fire_slot      (fire_slot),
    .fire_generation (fire_generation),
    .fire_mask      (fire_mask),
    .armed_update   (armed_update),
    .armed_port     (armed_port),
    .armed_valid    (armed_valid),
    .armed_wheel    (armed_wheel),
    .armed_slot     (armed_slot),
    .armed_generation (armed_generation),
    .armed_written  (armed_written),
    .sweep_hold     (sweep_hold),
    .operation      (operation),
    .record_issued  (cnt_record)
  );

  // evaluator and its memories
  logic                          lane_enable;
  logic                          lane_write;
  logic [5:0]                    lane_address;
  logic [LANE_CONTEXT_WIDTH-1:0] lane_write_data;
  logic [LANE_CONTEXT_WIDTH-1:0] lane_read_data;
  logic                          port_enable;
  logic                          port_write;
  logic [4:0]                    port_address;
  logic [PORT_CONTEXT_WIDTH-1:0] port_write_data;
  logic [PORT_CONTEXT_WIDTH-1:0] port_read_data;
  logic                          log_enable;
  logic                          log_write;
  logic [7:0]                    log_address;
  logic [EQ_LOG_WIDTH-1:0]       log_write_data;
  logic [EQ_LOG_WIDTH-1:0]       log_read_data;
  logic [1:0][7:0]               current_slot;
  logic [1:0]                    current_generation;
  command_request_t              command;
  calendar_request_t             calendar_request;

  vesoul_evaluator #(
    .LANES_PER_PASS (LANES_PER_PASS)
  ) u_evaluator (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .sweep_active     (sweep_active),
    .sweep_address    (sweep_address),
    .operation        (operation),
    .port_cfg         (port_cfg),
    .fom_target       (fom_target),
    .timer_cfg        (timer_cfg),
    .current_slot     (current_slot),
    .current_generation (current_generation),
    .lane_enable      (lane_enable),
    .lane_write       (lane_write),
    .lane_address     (lane_address),
    .lane_write_data  (lane_write_data),
    .lane_read_data   (lane_read_data),
    .port_enable      (port_enable),
    .port_write       (port_write),
    .port_address     (port_address),
    .port_write_data  (port_write_data),
    .port_read_data   (port_read_data),
    .log_enable       (log_enable),
    .log_write        (log_write),
    .log_address      (log_address),
    .log_write_data   (log_write_data),
    .log_read_data    (log_read_data),
    .command          (command),
    .calendar_request (calendar_request),
    .response_valid   (evaluator_response),
    .response_data    (evaluator_data),
    .armed_update     (armed_update),
    .armed_port       (armed_port),
    .armed_valid      (armed_valid),
    .armed_wheel      (armed_wheel),
    .armed_slot       (armed_slot),
    .armed_generation (armed_generation),
    .armed_written    (armed_written),
    .timeout_applied  (cnt_timeout),
    .status_write     (status_write),
    .status_port      (status_port),
    .status_value     (status_value)
  );

  vesoul_ram_lane u_ram_lane (
    .clk        (clk),
    .enable     (lane_enable),
    .write      (lane_write),
    .address    (lane_address),
    .write_data (lane_write_data),
    .read_data  (lane_read_data)
  );

  vesoul_ram_port u_ram_port (
    .clk        (clk),
    .enable     (port_enable),
    .write      (port_write),
    .address    (port_address),
    .write_data (port_write_data),
    .read_data  (port_read_data)
  );

  vesoul_ram_eqlog u_ram_eqlog (
    .clk        (clk),
    .enable     (log_enable),
    .write      (log_write),
    .address    (log_address),
    .write_data (log_write_data),
    .read_data  (log_read_data)
  );

  // calendar and its wheels
  logic [1:0]       wheel_enable;
  logic [1:0]       wheel_write;
  logic [1:0][7:0]  wheel_address;
  logic [1:0][31:0] wheel_write_data;
  logic [1:0][31:0] wheel_read_data;

  vesoul_calendar u_calendar (
    .clk            (clk),
    .rst_n          (rst_n),
    .sweep_active   (sweep_active),
    .sweep_address  (sweep_address),
    .core_ready     (core_ready),
    .fine_tick      (fine_tick),
    .request        (calendar_request),
    .current_slot   (current_slot),
    .current_generation (current_generation),
    .fire_valid     (fire_valid),
    .fire_slot      (fire_slot),
    .fire_generation (fire_generation),
    .fire_mask      (fire_mask),
    .sweep_hold     (sweep_hold),
    .response_valid (calendar_response),
    .response_data  (calendar_data),
    .ram_enable     (wheel_enable),
    .ram_write      (wheel_write),
    .ram_address    (wheel_address),
    .ram_write_data (wheel_write_data),
    .ram_read_data  (wheel_read_data)
  );

  vesoul_ram_calendar u_ram_fine (
    .clk        (clk),
    .enable     (wheel_enable[0]),
    .write      (wheel_write[0]),
    .address    (wheel_address[0]),
    .write_data (wheel_write_data[0]),
    .read_data  (wheel_read_data[0])
  );

  vesoul_ram_calendar u_ram_coarse (
    .clk        (clk),
    .enable     (wheel_enable[1]),
    .write      (wheel_write[1]),
    .address    (wheel_address[1]),
    .write_data (wheel_write_data[1]),
    .read_data  (wheel_read_data[1])
  );

  // responses, wheel windows from the calendar
  assign rsp_valid = evaluator_response || calendar_response;
  assign rsp_rdata = evaluator_response ? evaluator_data : calendar_data;

  // generator
  vesoul_generator u_generator (
    .clk            (clk),
    .rst_n          (rst_n),
    .command        (command),
    .nfts           (nfts),
    .eq_fs_lf       (eq_fs_lf),
    .tx_write       (tx_write),
    .tx_command     (tx_command),
    .latency_valid  (latency_valid),
    .latency_cycles (latency_cycles)
  );

endmodule
