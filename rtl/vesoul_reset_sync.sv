module vesoul_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_async_n,
  output logic rst_n
);

  logic [STAGES-1:0] stages;

  always_ff @(posedge clk or negedge rst_async_n) begin
    if (!rst_async_n) begin
      stages <= '0;
    end else begin
      stages <= {stages[STAGES-2:0], 1'b1};
    end
  end

  assign rst_n = stages[STAGES-1];

endmodule
