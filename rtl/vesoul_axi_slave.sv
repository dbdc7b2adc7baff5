module vesoul_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_rst_n,
  input  logic        link_arst_n,
  input  logic        link_ready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic        write_address_held;
  logic        write_data_held;
  logic        read_address_held;
  logic [15:0] write_address;
  logic [15:0] read_address;
  logic        pending;
  logic        response_seen;
  logic        write_address_fire;
  logic        write_data_fire;
  logic        read_address_fire;
  logic        link_up;
  logic        busy;
  logic        dispatch_write;
  logic        dispatch_read;
  logic        dispatch;
  logic        refuse_write;
  logic        refuse_read;
  logic        response_arrived;
  logic        cut_off;
  logic        write_cut;
  logic        read_cut;
  logic        write_cut_next;
  logic        read_cut_next;
  logic        finish_write;
  logic        finish_read;
  logic        write_address_held_next;
  logic        write_data_held_next;
  logic        read_address_held_next;
  logic        nothing_held_next;
  logic        pending_next;
  logic        bvalid_next;
  logic        rvalid_next;
  logic        busy_next;
  logic        write_address_ready;
  logic        write_data_ready;
  logic        read_address_ready;

  // channel handshakes
  assign write_address_fire = s_axi_awvalid && s_axi_awready;
  assign write_data_fire = s_axi_wvalid && s_axi_wready;
  assign read_address_fire = s_axi_arvalid && s_axi_arready;

  // one transaction at a time, a write that has started goes first
  assign link_up = link_rst_n && link_ready;
  assign busy = pending || s_axi_bvalid || s_axi_rvalid;
  assign dispatch_write = !busy && write_address_held && write_data_held;
  assign dispatch_read = !busy && read_address_held && !write_address_held && !write_data_held;
  assign refuse_write = dispatch_write && (!link_up || write_cut);
  assign refuse_read = dispatch_read && (!link_up || read_cut);
  assign dispatch = (dispatch_write && !refuse_write) || (dispatch_read && !refuse_read);

  // completion, or SLVERR when a core reset cuts the request off
  assign response_arrived = pending && link_rst_n && (response_toggle != response_seen);
  assign cut_off = pending && !link_rst_n;
  assign finish_write = (response_arrived || cut_off) && request_write;
  assign finish_read = (response_arrived || cut_off) && !request_write;

  assign write_address_held_next = (write_address_held && !dispatch_write) || write_address_fire;
  assign write_data_held_next = (write_data_held && !dispatch_write) || write_data_fire;
  assign read_address_held_next = (read_address_held && !dispatch_read) || read_address_fire;
  assign nothing_held_next = !write_address_held_next && !write_data_held_next && !read_address_held_next;
  assign pending_next = (pending && !response_arrived && !cut_off) || dispatch;
  assign bvalid_next = (s_axi_bvalid && !s_axi_bready) || refuse_write || finish_write;
  assign rvalid_next = (s_axi_rvalid && !s_axi_rready) || refuse_read || finish_read;
  assign busy_next = pending_next || bvalid_next || rvalid_next;

  // a transaction held while the core resets is refused, even once the link is up again
  assign write_cut_next = (write_cut && !dispatch_write) || (!link_rst_n && (write_address_held_next || write_data_held_next));
  assign read_cut_next = (read_cut && !dispatch_read) || (!link_rst_n && read_address_held_next);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      read_address_held <= 1'b0;
      pending <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_rvalid <= 1'b0;
      write_cut <= 1'b0;
      read_cut <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held <= write_data_held_next;
      read_address_held <= read_address_held_next;
      pending <= pending_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_rvalid <= rvalid_next;
      write_cut <= write_cut_next;
      read_cut <= read_cut_next;
    end
  end

  // registered ready signals
  // The link reset clears them at the first edge after its assertion, ahead of its synchronized copy.
  // The output is not masked by it, because a drop late in the cycle can miss the master and leave a
  // transfer that it counts as accepted. A transfer taken as that reset begins is refused with SLVERR.
  always_ff @(posedge clk) begin
    if (!rst_n || !link_arst_n) begin
      write_address_ready <= 1'b0;
      write_data_ready <= 1'b0;
      read_address_ready <= 1'b0;
    end else begin
      write_address_ready <= !busy_next && !write_address_held_next && link_up && (write_data_held_next || nothing_held_next);
      write_data_ready <= !busy_next && !write_data_held_next && link_up && (write_address_held_next || nothing_held_next);
      read_address_ready <= !busy_next && nothing_held_next && link_up;
    end
  end

  assign s_axi_awready = write_address_ready && rst_n;
  assign s_axi_wready = write_data_ready && rst_n;
  assign s_axi_arready = read_address_ready && rst_n;

  // accepted addresses and write data
  always_ff @(posedge clk) begin
    if (write_address_fire) begin
      write_address <= s_axi_awaddr;
    end
  end

  always_ff @(posedge clk) begin
    if (read_address_fire) begin
      read_address <= s_axi_araddr;
    end
  end

  always_ff @(posedge clk) begin
    if (write_data_fire) begin
      request_wdata <= s_axi_wdata;
      request_wstrb <= s_axi_wstrb;
    end
  end

  // request to the core side
  always_ff @(posedge clk) begin
    if (dispatch) begin
      request_write <= dispatch_write;
      request_address <= dispatch_write ? write_address : read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      request_toggle <= 1'b0;
      response_seen <= 1'b0;
    end else begin
      if (dispatch) begin
        request_toggle <= !request_toggle;
      end
      if (response_arrived) begin
        response_seen <= response_toggle;
      end
    end
  end

  // responses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_bresp <= RESPONSE_OKAY;
    end else if (refuse_write) begin
      s_axi_bresp <= RESPONSE_SLVERR;
    end else if (finish_write) begin
      s_axi_bresp <= (cut_off || response_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s_axi_rresp <= RESPONSE_OKAY;
    end else if (refuse_read) begin
      s_axi_rresp <= RESPONSE_SLVERR;
    end else if (finish_read) begin
      s_axi_rresp <= (cut_off || response_error) ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  // read data loads on every cycle of a pending read to keep the response toggle out of its enable on the 2:1 path
  always_ff @(posedge clk) begin
    if (pending && !request_write) begin
      s_axi_rdata <= response_rdata;
    end
  end

endmodule
