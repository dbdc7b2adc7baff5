module vesoul_tx_fifo (
  input  logic         write_clk,
  input  logic         write_rst_n,
  input  logic         write_flush_n,
  input  logic         write_enable,
  input  logic [127:0] write_data,
  output logic [7:0]   write_free,
  output logic         write_ready,
  input  logic         read_clk,
  input  logic         read_rst_n,
  output logic         read_valid,
  output logic [127:0] read_data,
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

  logic         restart;
  logic         restarted;
  logic         pop_sync_rst_n;
  logic [7:0]   write_pointer;
  logic [7:0]   write_base;
  logic [7:0]   write_pointer_next;
  logic [7:0]   write_pointer_gray;
  logic [7:0]   write_pointer_synced;
  logic [7:0]   read_pointer;
  logic [7:0]   pop_pointer;
  logic [7:0]   pop_pointer_gray;
  logic [7:0]   pop_pointer_synced;
  logic         read_issue;
  logic         read_in_flight;
  logic [127:0] memory_data;
  logic         head_valid;
  logic [127:0] head_data;
  logic         skid_valid;
  logic [127:0] skid_data;
  logic         pop;
  logic         entries_waiting;
  logic         buffer_room;

  // write side
  // a flush restarts the pointer at 0 in step with the read side and lets writes go on,
  // because operations issued before the flush still form their commands
  assign restart = !write_flush_n && !restarted;
  assign write_base = restart ? 8'd0 : write_pointer;
  assign write_pointer_next = write_base + {7'd0, write_enable};

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_pointer_gray <= '0;
      restarted <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      write_pointer_gray <= binary_to_gray(write_pointer_next);
      restarted <= !write_flush_n;
    end
  end

  // a prefetched command keeps its slot until the port pops it
  assign pop_sync_rst_n = write_rst_n && write_flush_n;

  vesoul_gray_sync #(.WIDTH(8)) u_pop_pointer_sync (
    .clk      (write_clk),
    .rst_n    (pop_sync_rst_n),
    .gray_in  (pop_pointer_gray),
    .gray_out (pop_pointer_synced)
  );

  // free entries include this cycle's write
  always_ff @(posedge write_clk) begin
    if (!write_rst_n || !write_flush_n) begin
      write_free <= '0;
      write_ready <= 1'b0;
    end else begin
      write_free <= 8'd128 - (write_pointer_next - gray_to_binary(pop_pointer_synced));
      write_ready <= 1'b1;
    end
  end

  // storage
  vesoul_regfile_tx u_regfile (
    .write_clk     (write_clk),
    .write_enable  (write_enable && write_rst_n),
    .write_address (write_base[6:0]),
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
