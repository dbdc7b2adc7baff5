`timescale 1ns / 1fs

module four_state_tb;

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         clk_pcs = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_cfg_n = 1'b0;
  logic         rst_pcs_n = 1'b0;
  logic [143:0] rx_data = '0;
  logic         rx_valid = 1'b0;
  wire          rx_credit;
  wire  [127:0] tx_data;
  wire          tx_valid;
  logic         tx_credit = 1'b0;
  wire  [255:0] port_status;
  logic [15:0]  s_axi_awaddr = '0;
  logic         s_axi_awvalid = 1'b0;
  wire          s_axi_awready;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_wvalid = 1'b0;
  wire          s_axi_wready;
  wire  [1:0]   s_axi_bresp;
  wire          s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [15:0]  s_axi_araddr = '0;
  logic         s_axi_arvalid = 1'b0;
  wire          s_axi_arready;
  wire  [31:0]  s_axi_rdata;
  wire  [1:0]   s_axi_rresp;
  wire          s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  wire  [15:0]  scan_out;

  vesoul_ltssm dut (
    .clk_core      (clk_core),
    .clk_cfg       (clk_cfg),
    .clk_pcs       (clk_pcs),
    .clk_scan      (1'b0),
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
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out)
  );

  // clocks
  // clk_cfg is clk_core divided by two with rising edges aligned, and
  // clk_pcs runs apart from both.
  always #0.5555 clk_core = !clk_core;
  always @(posedge clk_core) clk_cfg <= !clk_cfg;
  initial begin
    #0.37;
    forever #1.0 clk_pcs = !clk_pcs;
  end

  // unknown outputs
  // A vector is unknown when its XOR reduction is X. $isunknown is not used,
  // because Icarus 13 misreads it on a concatenation.
  bit checking = 1'b0;
  int samples = 0;
  int unknown = 0;

  task automatic expect_known(string name, logic [255:0] value);
    samples++;
    if (^value === 1'bx) begin
      unknown++;
      if (unknown <= 20) begin
        $display("unknown %s = %h at %0.3f ns", name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_pcs) begin
    if (checking) begin
      expect_known("rx_credit", rx_credit);
      expect_known("tx_valid", tx_valid);
      if (tx_valid === 1'b1) begin
        expect_known("tx_data", tx_data);
      end
    end
  end

  always @(negedge clk_cfg) begin
    if (checking) begin
      expect_known("s_axi_awready", s_axi_awready);
      expect_known("s_axi_wready", s_axi_wready);
      expect_known("s_axi_bvalid", s_axi_bvalid);
      expect_known("s_axi_bresp", s_axi_bresp);
      expect_known("s_axi_arready", s_axi_arready);
      expect_known("s_axi_rvalid", s_axi_rvalid);
      expect_known("s_axi_rresp", s_axi_rresp);
      if (s_axi_rvalid === 1'b1) begin
        expect_known("s_axi_rdata", s_axi_rdata);
      end
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      expect_known("port_status", port_status);
      expect_known("scan_out", scan_out);
    end
  end

  // stimulus
  int errors = 0;
  int dropped = 0;
  int commands = 0;
  bit drop_allowed = 1'b0;
  int credits_held = 0;

  always @(posedge clk_pcs) begin
    if (tx_valid === 1'b1) begin
      commands++;
    end
    if (!rst_pcs_n) begin
      credits_held <= 0;
    end else begin
      credits_held <= credits_held + (rx_credit === 1'b1) - rx_valid;
    end
  end

  task automatic give_tx_credits(int count);
    repeat (count) begin
      @(posedge clk_pcs) tx_credit <= 1'b1;
    end
    @(posedge clk_pcs) tx_credit <= 1'b0;
  endtask

  // TS1 on lane 0 with PAD link and lane numbers, advertising 2.5 GT/s
  task automatic send_ts1();
    logic [127:0] symbols;
    int waited = 0;
    symbols = '0;
    symbols[7:0] = 8'h1e;
    symbols[15:8] = 8'hf7;
    symbols[23:16] = 8'hf7;
    symbols[39:32] = 8'h02;
    for (int index = 10; index <= 13; index++) begin
      symbols[8*index +: 8] = 8'h4a;
    end
    while (credits_held == 0 && waited < 1000) begin
      @(posedge clk_pcs);
      waited++;
    end
    if (credits_held == 0) begin
      $display("error: no receive credit");
      errors++;
      return;
    end
    @(posedge clk_pcs);
    rx_data <= {6'd0, 2'd0, 8'd8, symbols};
    rx_valid <= 1'b1;
    @(posedge clk_pcs);
    rx_valid <= 1'b0;
  endtask

  // A reset of clk_cfg alone drops the response that the slave owes.
  task automatic lost_response(string access);
    if (drop_allowed) begin
      $display("dropped: AXI %s", access);
      dropped++;
    end else begin
      $display("error: AXI %s not answered", access);
      errors++;
    end
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    @(posedge clk_cfg);
    s_axi_awaddr <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata <= data;
    s_axi_wstrb <= 4'hf;
    s_axi_wvalid <= 1'b1;
    s_axi_bready <= 1'b1;
    while (!(address_done && data_done) && waited < 2000) begin
      @(posedge clk_cfg);
      waited++;
      if (s_axi_awvalid && s_axi_awready === 1'b1) begin
        address_done = 1'b1;
        s_axi_awvalid <= 1'b0;
      end
      if (s_axi_wvalid && s_axi_wready === 1'b1) begin
        data_done = 1'b1;
        s_axi_wvalid <= 1'b0;
      end
    end
    while (s_axi_bvalid !== 1'b1 && waited < 2000) begin
      @(posedge clk_cfg);
      waited++;
    end
    @(posedge clk_cfg);
    s_axi_awvalid <= 1'b0;
    s_axi_wvalid <= 1'b0;
    s_axi_bready <= 1'b0;
    if (waited >= 2000) begin
      lost_response($sformatf("write to %h", address));
    end
  endtask

  task automatic axi_read(logic [15:0] address);
    int waited = 0;
    @(posedge clk_cfg);
    s_axi_araddr <= address;
    s_axi_arvalid <= 1'b1;
    s_axi_rready <= 1'b1;
    while (waited < 2000) begin
      @(posedge clk_cfg);
      waited++;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        s_axi_arvalid <= 1'b0;
      end
      if (s_axi_rvalid === 1'b1) begin
        $display("read %h: %h response %0d", address, s_axi_rdata, s_axi_rresp);
        break;
      end
    end
    @(posedge clk_cfg);
    s_axi_arvalid <= 1'b0;
    s_axi_rready <= 1'b0;
    if (waited >= 2000) begin
      lost_response($sformatf("read of %h", address));
    end
  endtask

  task automatic traffic();
    give_tx_credits(4);
    axi_write(16'h0100, 32'h0010_0000);
    axi_write(16'h0180, 32'h0000_0001);
    axi_read(16'h0000);
    send_ts1();
    axi_read(16'h0100);
    repeat (100) @(posedge clk_core);
  endtask

  // Each reset is held for eight cycles of its clock. Checking starts four
  // cycles of the slowest clock after the first release, once the reset
  // synchronizers have let go.
  initial begin
    repeat (8) @(posedge clk_cfg);
    rst_core_n = 1'b1;
    rst_cfg_n = 1'b1;
    rst_pcs_n = 1'b1;
    repeat (4) @(posedge clk_cfg);
    checking = 1'b1;
    traffic();

    // each reset alone, in mid-traffic
    fork
      traffic();
      begin
        repeat (20) @(posedge clk_core);
        rst_core_n = 1'b0;
        repeat (8) @(posedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    traffic();

    drop_allowed = 1'b1;
    fork
      traffic();
      begin
        repeat (20) @(posedge clk_cfg);
        rst_cfg_n = 1'b0;
        repeat (8) @(posedge clk_cfg);
        rst_cfg_n = 1'b1;
      end
    join
    drop_allowed = 1'b0;
    traffic();

    fork
      traffic();
      begin
        repeat (20) @(posedge clk_pcs);
        rst_pcs_n = 1'b0;
        repeat (8) @(posedge clk_pcs);
        rst_pcs_n = 1'b1;
      end
    join
    traffic();

    $display("four_state: samples %0d unknown %0d errors %0d dropped %0d commands %0d", samples, unknown, errors,
      dropped, commands);
    $finish;
  end

endmodule
