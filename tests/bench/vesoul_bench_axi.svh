  // responses, with bready and rready held at 1
  int        b_okay = 0;
  int        b_error = 0;
  int        r_okay = 0;
  int        r_error = 0;
  bit [1:0]  last_bresp;
  bit [1:0]  last_rresp;
  bit [31:0] last_rdata;

  initial begin
    forever begin
      @(cfg_sample);
      if (s_axi_bvalid && s_axi_bready) begin
        last_bresp = s_axi_bresp;
        if (s_axi_bresp == RESP_OKAY)
          b_okay++;
        else if (s_axi_bresp == RESP_SLVERR)
          b_error++;
        else
          fail($sformatf("B response %0d", s_axi_bresp));
      end
      if (s_axi_rvalid && s_axi_rready) begin
        last_rdata = s_axi_rdata;
        last_rresp = s_axi_rresp;
        if (s_axi_rresp == RESP_OKAY)
          r_okay++;
        else if (s_axi_rresp == RESP_SLVERR)
          r_error++;
        else
          fail($sformatf("R response %0d", s_axi_rresp));
      end
    end
  end

  // AXI master, inputs 0.1 ns after the clk_cfg edge
  task automatic next_cfg_edge();
    @(posedge clk_cfg);
    #0.1;
  endtask

  task automatic wait_responses(input int writes, input int reads);
    int waited;
    waited = 0;
    while (b_okay + b_error < writes || r_okay + r_error < reads) begin
      @(cfg_sample);
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("%0d of %0d B and %0d of %0d R responses after %0d cycles",
                       b_okay + b_error, writes, r_okay + r_error, reads, WAIT_LIMIT));
        return;
      end
    end
  endtask

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, output bit [1:0] resp);
    int responses;
    bit aw_fire;
    bit w_fire;
    int waited;
    responses = b_okay + b_error;
    next_cfg_edge();
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    waited = 0;
    while (s_axi_awvalid || s_axi_wvalid) begin
      @(cfg_sample);
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      next_cfg_edge();
      if (aw_fire)
        s_axi_awvalid = 1'b0;
      if (w_fire)
        s_axi_wvalid = 1'b0;
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("write of %s not accepted", register_name(address)));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        resp = 2'b11;
        return;
      end
    end
    wait_responses(responses + 1, r_okay + r_error);
    resp = b_okay + b_error > responses + 1 ? 2'b11 : last_bresp;
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] resp);
    int responses;
    bit ar_fire;
    int waited;
    responses = r_okay + r_error;
    next_cfg_edge();
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      @(cfg_sample);
      ar_fire = s_axi_arready;
      next_cfg_edge();
      if (++waited > WAIT_LIMIT) begin
        fail($sformatf("read of %s not accepted", register_name(address)));
        s_axi_arvalid = 1'b0;
        data = '0;
        resp = 2'b11;
        return;
      end
    end while (!ar_fire);
    s_axi_arvalid = 1'b0;
    wait_responses(b_okay + b_error, responses + 1);
    data = last_rdata;
    resp = r_okay + r_error > responses + 1 ? 2'b11 : last_rresp;
  endtask

  task automatic expect_write(input bit [15:0] address, input bit [31:0] data, input string when);
    bit [1:0] resp;
    axi_write(address, data, resp);
    if (resp != RESP_OKAY)
      fail($sformatf("write of %s %s answered %0d, expected OKAY", register_name(address), when, resp));
  endtask

  task automatic wait_all_ready();
    int waited;
    waited = 0;
    do begin
      @(cfg_sample);
      if (++waited > WAIT_LIMIT) begin
        fail("the slave did not become idle");
        return;
      end
    end while (!(s_axi_awready && s_axi_wready && s_axi_arready));
  endtask
