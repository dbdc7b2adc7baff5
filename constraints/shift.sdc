source /opt/signoff/sdc.tcl

# ports by interface
set clock_ports [get_ports {clk_core clk_cfg clk_pcs clk_scan}]
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_pcs_n}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
set functional_inputs [get_ports {rx_data* rx_valid tx_credit s_axi_awaddr* s_axi_awvalid s_axi_wdata*
  s_axi_wstrb* s_axi_wvalid s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set functional_outputs [get_ports {rx_credit tx_data* tx_valid port_status* s_axi_awready s_axi_wready
  s_axi_bresp* s_axi_bvalid s_axi_arready s_axi_rdata* s_axi_rresp* s_axi_rvalid}]

# clocks
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_clock_uncertainty -setup 300 [get_clocks clk_scan]
set_clock_uncertainty -hold 8 [get_clocks clk_scan]

# test pins
# scan_mode is static and high for the whole test, which selects clk_scan at each root mux
set_case_analysis 1 [get_ports scan_mode]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM and register-file views are typical only, so they take 10%.
foreach macro {fakeram7_64x256 fakeram_32x46 fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y \
  [concat $reset_ports $scan_inputs $functional_inputs [get_ports scan_mode]]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# clk_scan: every port
# The tester drives and samples every pin on clk_scan and keeps 30% of the
# shift period outside the block.
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 3000 [concat $scan_inputs $functional_inputs]
set_input_delay {*}$outside -min 0 [concat $scan_inputs $functional_inputs]
set_output_delay {*}$outside -max 3000 [concat $scan_outputs $functional_outputs]
set_output_delay {*}$outside -min 0 [concat $scan_outputs $functional_outputs]

# The flow's own view (SDC_VIEW=flow) asks 15 ps more hold of the scan inputs.
# The first flop of a chain can hang on any tree while its delay counts from
# the clk_scan mean, and on one layout the extraction read that hop 27 ps
# worse than global route, against 10 ps of repair margin.
if {[info exists ::env(SDC_VIEW)] && $::env(SDC_VIEW) eq "flow"} {
  set_input_delay {*}$outside -min -15 [get_ports scan_in*]
}

# resets
# A reset port is asynchronous and enters reset synchronizers only: its own
# domain's, and through an AND gate with rst_core_n those of the two-clock
# link and FIFO structures.
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
# the synchronizer takes the release on its own clock, so the port has no hold check
set_false_path -hold -from $reset_ports
