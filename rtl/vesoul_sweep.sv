module vesoul_sweep (
  input  logic       clk,
  input  logic       rst_n,
  output logic       active,
  output logic [7:0] address,
  output logic       core_ready
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= 8'd0;
      core_ready <= 1'b0;
    end else if (!core_ready) begin
      address <= address + 8'd1;
      if (address == 8'd255) begin
        core_ready <= 1'b1;
      end
    end
  end

  // one write per cycle
  assign active = rst_n && !core_ready;

endmodule
