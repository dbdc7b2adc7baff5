module vesoul_ram_port (
  input  logic         clk,
  input  logic         enable,
  input  logic         write,
  input  logic [4:0]   address,
  input  logic [137:0] write_data,
  output logic [137:0] read_data
);

  for (genvar slice = 0; slice < 3; slice++) begin : g_slice
    fakeram_32x46 u_ram (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data[46*slice +: 46]),
      .rd_out  (read_data[46*slice +: 46])
    );
  end

endmodule
