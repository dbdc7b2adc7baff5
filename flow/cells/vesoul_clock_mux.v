module vesoul_clock_mux (
  input  clk_functional,
  input  clk_scan,
  input  scan_mode,
  output clk_out
);

  wire functional_select;

  // The kit has no MUX2, so the mux is an AO22. scan_mode is static and never
  // switches under a running clock.
  INVx2_ASAP7_75t_SL select_inverter (
    .A(scan_mode),
    .Y(functional_select)
  );

  AO22x2_ASAP7_75t_SL select (
    .A1(clk_functional),
    .A2(functional_select),
    .B1(clk_scan),
    .B2(scan_mode),
    .Y(clk_out)
  );

endmodule
