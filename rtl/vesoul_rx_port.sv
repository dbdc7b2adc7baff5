module vesoul_rx_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         fifo_ready,
  input  logic [143:0] rx_data,
  input  logic         rx_valid,
  output logic         rx_credit,
  output logic         fifo_write,
  output logic [143:0] fifo_write_data,
  input  logic [7:0]   fifo_used,
  output logic [15:0]  drop_count_gray
);

  logic         record_valid;
  logic [143:0] record_data;
  logic [7:0]   credits_held;
  logic [8:0]   credits_committed;
  logic [15:0]  drop_count;
  logic [15:0]  drop_count_next;
  logic         drop;

  // input registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    record_data <= rx_data;
  end

  assign fifo_write = record_valid && fifo_ready;
  assign fifo_write_data = record_data;

  // credit return
  // a record in the input register counts as held until it is written, which keeps the sum at or above the true count
  assign credits_committed = {1'b0, credits_held} + {1'b0, fifo_used} + {8'd0, rx_credit};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_held <= '0;
      rx_credit <= 1'b0;
    end else begin
      credits_held <= credits_held + {7'd0, rx_credit} - {7'd0, record_valid};
      rx_credit <= fifo_ready && (credits_committed < 9'd128);
    end
  end

  // records dropped while the receive FIFO is in reset
  assign drop = record_valid && !fifo_ready && (drop_count != 16'hffff);
  assign drop_count_next = drop_count + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
      drop_count_gray <= '0;
    end else if (drop) begin
      drop_count <= drop_count_next;
      drop_count_gray <= drop_count_next ^ (drop_count_next >> 1);
    end
  end

endmodule
