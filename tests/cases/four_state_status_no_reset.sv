// The status bank without its clear: a port's status stays unknown until the
// evaluator first writes it. The four-state simulation must report port_status.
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

  for (genvar port_index = 0; port_index < 32; port_index++) begin : g_port
    logic [7:0] value;

    always_ff @(posedge clk) begin
      if (status_write && status_port == 5'(port_index)) begin
        value <= status_value;
      end
    end

    assign port_status[8*port_index +: 8] = value;
  end

endmodule
