module vesoul_rx_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_enable,
  input  logic [143:0] write_data,
  output logic [7:0]   write_used,
  input  logic         read_clk,
  input  logic         read_rst_n,
  output logic         read_valid,
  output logic [143:0] read_data,
  input  logic         read_pop
);

  function automatic logic [7:0] binary_to_gray(input logic [7:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      binary[bit_index] = ^(gray >> bit_index);
    end
    return binary;
  endfunction

  logic [7:0]   write_pointer;
  logic [7:0]   write_pointer_gray;
  logic [7:0]   write_pointer_synced;
  logic [7:0]   read_pointer;
  logic [7:0]   pop_pointer;
  logic [7:0]   pop_pointer_gray;
  logic [7:0]   pop_pointer_synced;
  logic         read_issue;
  logic         read_in_flight;
  logic [143:0] memory_data;
  logic         head_valid;
  logic [143:0] head_data;
  logic         skid_valid;
  logic [143:0] skid_data;
  logic         pop;
  logic         entries_waiting;
  logic         buffer_room;

  // write side
  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 8'd1;
      write_pointer_gray <= binary_to_gray(write_pointer + 8'd1);
    end
  end

  // a prefetched record keeps its slot and its credit until the core pops it
  vesoul_gray_sync #(.WIDTH(8)) u_pop_pointer_sync (
    .clk      (write_clk),
    .rst_n    (write_rst_n),
    .gray_in  (pop_pointer_gray),
    .gray_out (pop_pointer_synced)
  );

  assign write_used = write_pointer - gray_to_binary(pop_pointer_synced);

  // storage
  vesoul_regfile_rx u_regfile (
    .write_clk     (write_clk),
    .write_enable  (write_enable),
    .write_address (write_pointer[6:0]),
    .write_data    (write_data),
    .read_clk      (read_clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer[6:0]),
    .read_data     (memory_data)
  );

  // read side
  vesoul_gray_sync #(.WIDTH(8)) u_write_pointer_sync (
    .clk      (read_clk),
    .rst_n    (read_rst_n),
    .gray_in  (write_pointer_gray),
    .gray_out (write_pointer_synced)
  );

  assign pop = read_pop && head_valid;
  assign entries_waiting = gray_to_binary(write_pointer_synced) != read_pointer;
  assign buffer_room = !(head_valid && (skid_valid || read_in_flight)) || pop;
  assign read_issue = entries_waiting && buffer_room;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_in_flight <= 1'b0;
    end else begin
      read_in_flight <= read_issue;
      if (read_issue) begin
        read_pointer <= read_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      pop_pointer <= '0;
      pop_pointer_gray <= '0;
    end else if (pop) begin
      pop_pointer <= pop_pointer + 8'd1;
      pop_pointer_gray <= binary_to_gray(pop_pointer + 8'd1);
    end
  end

  // first-word-fall-through buffer
  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= skid_valid || read_in_flight;
      skid_valid <= 1'b0;
    end else if (read_in_flight) begin
      head_valid <= 1'b1;
      skid_valid <= head_valid;
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop && skid_valid) begin
      head_data <= skid_data;
    end else if (read_in_flight && (pop || !head_valid)) begin
      head_data <= memory_data;
    end
  end

  always_ff @(posedge read_clk) begin
    if (read_in_flight && head_valid && !pop) begin
      skid_data <= memory_data;
    end
  end

  assign read_valid = head_valid;
  assign read_data = head_data;

endmodule
