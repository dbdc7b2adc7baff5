module vesoul_tx_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         tx_credit,
  output logic         tx_valid,
  output logic [127:0] tx_data,
  input  logic         fifo_valid,
  input  logic [127:0] fifo_data,
  output logic         fifo_pop
);

  logic       credit_received;
  logic [7:0] credits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_received <= 1'b0;
      credits <= '0;
    end else begin
      credit_received <= tx_credit;
      credits <= credits + {7'd0, credit_received} - {7'd0, fifo_pop};
    end
  end

  assign fifo_pop = fifo_valid && (credits != 8'd0);

  // output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= fifo_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      tx_data <= fifo_data;
    end
  end

endmodule
