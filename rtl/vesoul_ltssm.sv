module vesoul_ltssm #(
  parameter int LANES_PER_PASS = 16
) (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         clk_pcs,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic         rst_pcs_n,
  input  logic [143:0] rx_data,
  input  logic         rx_valid,
  output logic         rx_credit,
  output logic [127:0] tx_data,
  output logic         tx_valid,
  input  logic         tx_credit,
  output logic [255:0] port_status,
  input  logic [15:0]  s_axi_awaddr,
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  output logic [1:0]   s_axi_bresp,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  input  logic [15:0]  s_axi_araddr,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  input  logic         scan_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic         core_clk;
  logic         cfg_clk;
  logic         pcs_clk;
  logic         core_rst_n;
  logic         cfg_rst_n;
  logic         pcs_rst_n;
  logic         link_rst_async_n;
  logic         fifo_rst_async_n;
  logic         link_cfg_arst_n;
  logic         link_core_arst_n;
  logic         fifo_pcs_arst_n;
  logic         fifo_core_arst_n;
  logic         link_cfg_rst_n;
  logic         link_core_rst_n;
  logic         fifo_pcs_rst_n;
  logic         fifo_core_rst_n;
  logic         core_ready;
  logic         core_ready_pcs;
  logic         fifo_pcs_ready;
  logic         fifo_core_ready;
  logic         rx_fifo_write;
  logic [143:0] rx_fifo_write_data;
  logic [7:0]   rx_fifo_used;
  logic [15:0]  drop_count_gray;
  logic         rx_record_valid;
  logic [143:0] rx_record;
  logic         rx_pop;
  logic         tx_write;
  logic [127:0] tx_command;
  logic [7:0]   tx_free;
  logic         tx_ready;
  logic         tx_fifo_valid;
  logic [127:0] tx_fifo_data;
  logic         tx_fifo_pop;
  logic         request_toggle;
  logic         request_write;
  logic [15:0]  request_address;
  logic [31:0]  request_wdata;
  logic [3:0]   request_wstrb;
  logic         response_toggle;
  logic         response_error;
  logic [31:0]  response_rdata;
  logic         link_ready;
  logic [671:0] port_cfg;
  logic [15:0]  fine_tick;
  logic [7:0]   nfts;
  logic [13:0]  eq_fs_lf;
  logic [7:0]   fom_target;
  logic [62:0]  timer_cfg;
  logic         op_valid;
  logic         op_ready;
  logic [1:0]   op_kind;
  logic [15:0]  op_addr;
  logic [31:0]  op_wdata;
  logic [3:0]   op_wstrb;
  logic         op_cancel;
  logic         rsp_valid;
  logic [31:0]  rsp_rdata;
  logic         cnt_record;
  logic         cnt_malformed;
  logic         cnt_unowned;
  logic         cnt_timeout;
  logic         latency_valid;
  logic [7:0]   latency_cycles;
  logic         status_write;
  logic [4:0]   status_port;
  logic [7:0]   status_value;

  // clock roots
  vesoul_clock_mux u_core_clock_mux (
    .clk_functional (clk_core),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (core_clk)
  );

  vesoul_clock_mux u_cfg_clock_mux (
    .clk_functional (clk_cfg),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (cfg_clk)
  );

  vesoul_clock_mux u_pcs_clock_mux (
    .clk_functional (clk_pcs),
    .clk_scan       (clk_scan),
    .scan_mode      (scan_mode),
    .clk_out        (pcs_clk)
  );

  // domain resets
  vesoul_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (rst_core_n),
    .rst_n       (core_rst_n)
  );

  vesoul_reset_sync u_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_async_n (rst_cfg_n),
    .rst_n       (cfg_rst_n)
  );

  // the pcs ports' own reset ends two cycles after the port rises, since the aggregator may give
  // transmit credits from the third cycle
  vesoul_reset_sync #(.HOLD(0)) u_pcs_reset_sync (
    .clk         (pcs_clk),
    .rst_async_n (rst_pcs_n),
    .rst_n       (pcs_rst_n)
  );

  // each side of a two-domain structure synchronizes the AND of both port resets
  assign link_rst_async_n = rst_cfg_n && rst_core_n;
  assign fifo_rst_async_n = rst_pcs_n && rst_core_n;

  vesoul_reset_sync u_link_cfg_reset_sync (
    .clk         (cfg_clk),
    .rst_async_n (link_rst_async_n),
    .rst_n       (link_cfg_arst_n)
  );

  vesoul_reset_sync u_link_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (link_rst_async_n),
    .rst_n       (link_core_arst_n)
  );

  vesoul_reset_sync u_fifo_pcs_reset_sync (
    .clk         (pcs_clk),
    .rst_async_n (fifo_rst_async_n),
    .rst_n       (fifo_pcs_arst_n)
  );

  vesoul_reset_sync u_fifo_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (fifo_rst_async_n),
    .rst_n       (fifo_core_arst_n)
  );

  // assertion synchronized as well
  // These resets also enter logic that they do not reset, so each changes only at an edge of its clock.
  // The core side's copy is two stages longer, so that a lone reset of either side clears the core's
  // handshake toggles no earlier than the slave stops reading them, and masks them no later than the
  // slave's own toggles can change.
  vesoul_sync #(.STAGES(2)) u_link_cfg_assert_sync (
    .clk      (cfg_clk),
    .rst_n    (1'b1),
    .data_in  (link_cfg_arst_n),
    .data_out (link_cfg_rst_n)
  );

  vesoul_sync #(.STAGES(4)) u_link_core_assert_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (link_core_arst_n),
    .data_out (link_core_rst_n)
  );

  vesoul_sync #(.STAGES(2)) u_fifo_pcs_assert_sync (
    .clk      (pcs_clk),
    .rst_n    (1'b1),
    .data_in  (fifo_pcs_arst_n),
    .data_out (fifo_pcs_rst_n)
  );

  vesoul_sync #(.STAGES(2)) u_fifo_core_assert_sync (
    .clk      (core_clk),
    .rst_n    (1'b1),
    .data_in  (fifo_core_arst_n),
    .data_out (fifo_core_rst_n)
  );

  // both FIFOs stay in reset on both sides until the sweep is done
  vesoul_sync u_core_ready_sync (
    .clk      (pcs_clk),
    .rst_n    (fifo_pcs_rst_n),
    .data_in  (core_ready),
    .data_out (core_ready_pcs)
  );

  assign fifo_pcs_ready = fifo_pcs_rst_n && core_ready_pcs;
  assign fifo_core_ready = fifo_core_rst_n && core_ready;

  // receive path
  vesoul_rx_port u_rx_port (
    .clk             (pcs_clk),
    .rst_n           (pcs_rst_n),
    .fifo_ready      (fifo_pcs_ready),
    .rx_data         (rx_data),
    .rx_valid        (rx_valid),
    .rx_credit       (rx_credit),
    .fifo_write      (rx_fifo_write),
    .fifo_write_data (rx_fifo_write_data),
    .fifo_used       (rx_fifo_used),
    .drop_count_gray (drop_count_gray)
  );

  vesoul_rx_fifo u_rx_fifo (
    .write_clk    (pcs_clk),
    .write_rst_n  (fifo_pcs_ready),
    .write_enable (rx_fifo_write),
    .write_data   (rx_fifo_write_data),
    .write_used   (rx_fifo_used),
    .read_clk     (core_clk),
    .read_rst_n   (fifo_core_ready),
    .read_valid   (rx_record_valid),
    .read_data    (rx_record),
    .read_pop     (rx_pop)
  );

  // engine
  vesoul_core #(
    .LANES_PER_PASS (LANES_PER_PASS)
  ) u_core (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .core_ready     (core_ready),
    .rx_valid       (rx_record_valid),
    .rx_record      (rx_record),
    .rx_pop         (rx_pop),
    .tx_write       (tx_write),
    .tx_command     (tx_command),
    .tx_free        (tx_free),
    .tx_ready       (tx_ready),
    .port_cfg       (port_cfg),
    .fine_tick      (fine_tick),
    .nfts           (nfts),
    .eq_fs_lf       (eq_fs_lf),
    .fom_target     (fom_target),
    .timer_cfg      (timer_cfg),
    .op_valid       (op_valid),
    .op_ready       (op_ready),
    .op_kind        (op_kind),
    .op_addr        (op_addr),
    .op_wdata       (op_wdata),
    .op_wstrb       (op_wstrb),
    .op_cancel      (op_cancel),
    .rsp_valid      (rsp_valid),
    .rsp_rdata      (rsp_rdata),
    .cnt_record     (cnt_record),
    .cnt_malformed  (cnt_malformed),
    .cnt_unowned    (cnt_unowned),
    .cnt_timeout    (cnt_timeout),
    .latency_valid  (latency_valid),
    .latency_cycles (latency_cycles),
    .status_write   (status_write),
    .status_port    (status_port),
    .status_value   (status_value),
    .scan_en        (scan_en)
  );

  // transmit path
  // a lone pcs reset flushes the write side and leaves it running for commands already in flight
  vesoul_tx_fifo u_tx_fifo (
    .write_clk     (core_clk),
    .write_rst_n   (core_ready),
    .write_flush_n (fifo_core_rst_n),
    .write_enable  (tx_write),
    .write_data    (tx_command),
    .write_free    (tx_free),
    .write_ready   (tx_ready),
    .read_clk      (pcs_clk),
    .read_rst_n    (fifo_pcs_ready),
    .read_valid    (tx_fifo_valid),
    .read_data     (tx_fifo_data),
    .read_pop      (tx_fifo_pop)
  );

  vesoul_tx_port u_tx_port (
    .clk        (pcs_clk),
    .rst_n      (pcs_rst_n),
    .tx_credit  (tx_credit),
    .tx_valid   (tx_valid),
    .tx_data    (tx_data),
    .fifo_valid (tx_fifo_valid),
    .fifo_data  (tx_fifo_data),
    .fifo_pop   (tx_fifo_pop)
  );

  // port status
  vesoul_status u_status (
    .clk          (core_clk),
    .rst_n        (core_rst_n),
    .core_ready   (core_ready),
    .scan_en      (scan_en),
    .status_write (status_write),
    .status_port  (status_port),
    .status_value (status_value),
    .port_status  (port_status)
  );

  // configuration
  vesoul_axi_slave u_axi_slave (
    .clk             (cfg_clk),
    .rst_n           (cfg_rst_n),
    .link_rst_n      (link_cfg_rst_n),
    .link_arst_n     (link_cfg_arst_n),
    .link_ready      (link_ready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_rdata  (response_rdata)
  );

  vesoul_csr u_csr (
    .clk             (core_clk),
    .rst_n           (core_rst_n),
    .link_rst_n      (link_core_rst_n),
    .core_ready      (core_ready),
    .scan_en         (scan_en),
    .request_toggle  (request_toggle),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .request_wstrb   (request_wstrb),
    .response_toggle (response_toggle),
    .response_error  (response_error),
    .response_rdata  (response_rdata),
    .link_ready      (link_ready),
    .port_cfg        (port_cfg),
    .fine_tick       (fine_tick),
    .nfts            (nfts),
    .eq_fs_lf        (eq_fs_lf),
    .fom_target      (fom_target),
    .timer_cfg       (timer_cfg),
    .op_valid        (op_valid),
    .op_ready        (op_ready),
    .op_kind         (op_kind),
    .op_addr         (op_addr),
    .op_wdata        (op_wdata),
    .op_wstrb        (op_wstrb),
    .op_cancel       (op_cancel),
    .rsp_valid       (rsp_valid),
    .rsp_rdata       (rsp_rdata),
    .cnt_record      (cnt_record),
    .cnt_malformed   (cnt_malformed),
    .cnt_unowned     (cnt_unowned),
    .cnt_timeout     (cnt_timeout),
    .latency_valid   (latency_valid),
    .latency_cycles  (latency_cycles),
    .drop_count_gray (drop_count_gray)
  );

  // chains are stitched in the layout flow
  assign scan_out = '0;

endmodule
