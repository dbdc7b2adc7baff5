module vesoul_reset_sync #(
  parameter int STAGES = 2,
  parameter int HOLD = 8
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

  // minimum assertion
  // A short pulse at the port is held for HOLD cycles, so that both sides of a structure that
  // spans two domains are in reset at the same time, and a domain stays in reset until the
  // other domain's copy of the reset has arrived.
  if (HOLD > 0) begin : g_hold
    logic            released;
    logic [HOLD-1:0] held;

    always_ff @(posedge clk) begin
      released <= rst_n;
      if (released) begin
        held <= '0;
      end else begin
        held <= HOLD'({held, 1'b1});
      end
    end

    assign rst_n = stages[STAGES-1] && (released || held[HOLD-1]);
  end else begin : g_release
    assign rst_n = stages[STAGES-1];
  end

endmodule
