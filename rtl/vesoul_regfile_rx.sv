module vesoul_regfile_rx (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [6:0]   write_address,
  input  logic [143:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [6:0]   read_address,
  output logic [143:0] read_data
);

  logic [47:0] unused_read_data;

  for (genvar slice = 0; slice < 2; slice++) begin : g_slice
    fakeregfile_128x64 u_regfile (
      .wclk      (write_clk),
      .wen_in    (write_enable),
      .waddr_in  (write_address),
      .wdata_in  (write_data[64*slice +: 64]),
      .wmask_in  ({64{1'b1}}),
      .rclk      (read_clk),
      .ren_in    (read_enable),
      .raddr_in  (read_address),
      .rdata_out (read_data[64*slice +: 64])
    );
  end

  // upper 48 bits of the third macro are not written
  fakeregfile_128x64 u_regfile_high (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  ({48'b0, write_data[143:128]}),
    .wmask_in  ({48'b0, 16'hffff}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out ({unused_read_data, read_data[143:128]})
  );

endmodule
