  // AXI master, inputs 0.1 ns after the clk_cfg edge, outputs sampled at 0.5 ns
  longint write_accepted;

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hF);
    bit aw_done;
    bit w_done;
    bit aw_fire;
    bit w_fire;
    bit b_fire;
    bit [1:0] resp;
    int waited;
    @(posedge clk_cfg);
    #0.1;
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    while (!(aw_done && w_done)) begin
      #0.4;
      aw_fire = s_axi_awvalid && s_axi_awready;
      w_fire = s_axi_wvalid && s_axi_wready;
      @(posedge clk_cfg);
      write_accepted = core_cycle;
      #0.1;
      if (aw_fire) begin
        s_axi_awvalid = 1'b0;
        aw_done = 1'b1;
      end
      if (w_fire) begin
        s_axi_wvalid = 1'b0;
        w_done = 1'b1;
      end
      if (++waited > 4000) begin
        fail($sformatf("write of %04h not accepted", address));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end

    s_axi_bready = 1'b1;
    waited = 0;
    do begin
      #0.4;
      b_fire = s_axi_bvalid;
      resp = s_axi_bresp;
      @(posedge clk_cfg);
      #0.1;
      if (++waited > 4000) begin
        fail($sformatf("write of %04h got no response", address));
        break;
      end
    end while (!b_fire);
    s_axi_bready = 1'b0;
    if (b_fire && resp != RESP_OKAY)
      fail($sformatf("write of %04h answered %0d, expected OKAY", address, resp));
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data);
    bit ar_fire;
    bit r_fire;
    int waited;
    @(posedge clk_cfg);
    #0.1;
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    waited = 0;
    do begin
      #0.4;
      ar_fire = s_axi_arready;
      @(posedge clk_cfg);
      #0.1;
      if (++waited > 4000) begin
        fail($sformatf("read of %04h not accepted", address));
        break;
      end
    end while (!ar_fire);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    waited = 0;
    data = '0;
    do begin
      #0.4;
      r_fire = s_axi_rvalid;
      if (r_fire) begin
        data = s_axi_rdata;
        if (s_axi_rresp != RESP_OKAY)
          fail($sformatf("read of %04h answered %0d, expected OKAY", address, s_axi_rresp));
      end
      @(posedge clk_cfg);
      #0.1;
      if (++waited > 4000) begin
        fail($sformatf("read of %04h got no response", address));
        break;
      end
    end while (!r_fire);
    s_axi_rready = 1'b0;
  endtask
