`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAIN_LENGTH, CHAIN_ODD and EXTRA_CYCLES
  `include "chains.svh"

  localparam int CHAINS = 16;

  logic              clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  vesoul_ltssm dut (
    .clk_core      (1'b0),
    .clk_cfg       (1'b0),
    .clk_pcs       (1'b0),
    .clk_scan      (clk_scan),
    .rst_core_n    (1'b1),
    .rst_cfg_n     (1'b1),
    .rst_pcs_n     (1'b1),
    .rx_data       ('0),
    .rx_valid      (1'b0),
    .rx_credit     (),
    .tx_data       (),
    .tx_valid      (),
    .tx_credit     (1'b0),
    .port_status   (),
    .s_axi_awaddr  ('0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  ('0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .scan_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int longest;
  int cycles;
  bit sent [CHAINS][$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic [31:0] pattern [CHAINS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      pattern[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    cycles = longest + EXTRA_CYCLES;

    // shift
    // After rising edge p the last flop holds the bit sent before edge
    // p - length, inverted once per flop.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
      end
      #5 clk_scan = 1'b1;
      #5 clk_scan = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle + 1 - CHAIN_LENGTH[chain];
        if (index >= 0 && scan_out[chain] !== (sent[chain][index] ^ CHAIN_ODD[chain])) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle + 1;
          end
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d compared %0d mismatches %0d first %0d", chain, CHAIN_LENGTH[chain],
        cycles - CHAIN_LENGTH[chain] + 1, mismatches[chain], first_mismatch[chain]);
    end
    $finish;
  end

endmodule
