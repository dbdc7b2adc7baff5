module vesoul_status (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         core_ready,
  input  logic         scan_en,
  input  logic         status_write,
  input  logic [4:0]   status_port,
  input  logic [7:0]   status_value,
  output logic [255:0] port_status
);

  logic clear;

  assign clear = !rst_n || !core_ready;

  for (genvar port_index = 0; port_index < 32; port_index++) begin : g_port
    logic       gated_clk;
    logic [7:0] value;

    vesoul_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (clear || (status_write && (status_port == 5'(port_index)))),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      if (clear) begin
        value <= '0;
      end else begin
        value <= status_value;
      end
    end

    assign port_status[8*port_index +: 8] = value;
  end

endmodule
