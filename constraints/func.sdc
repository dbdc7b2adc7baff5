source /opt/signoff/sdc.tcl

# ports by interface
set clock_ports [get_ports {clk_core clk_cfg clk_pcs clk_scan}]
set reset_ports [get_ports {rst_core_n rst_cfg_n rst_pcs_n}]
set receive_inputs [get_ports {rx_data* rx_valid}]
set receive_outputs [get_ports rx_credit]
set transmit_inputs [get_ports tx_credit]
set transmit_outputs [get_ports {tx_data* tx_valid}]
set status_outputs [get_ports port_status*]
set axi_inputs [get_ports {s_axi_awaddr* s_axi_awvalid s_axi_wdata* s_axi_wstrb* s_axi_wvalid
  s_axi_bready s_axi_araddr* s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp* s_axi_bvalid s_axi_arready
  s_axi_rdata* s_axi_rresp* s_axi_rvalid}]
set test_inputs [get_ports {scan_mode scan_en scan_in*}]

# clocks
create_clock -name clk_core -period 1111 [get_ports clk_core]
create_clock -name clk_cfg -period 2222 -waveform {0 1111} [get_ports clk_cfg]
create_clock -name clk_pcs -period 2000 [get_ports clk_pcs]

set_clock_uncertainty -setup 33 [get_clocks clk_core]
set_clock_uncertainty -setup 67 [get_clocks clk_cfg]
set_clock_uncertainty -setup 60 [get_clocks clk_pcs]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_cfg clk_pcs}]

# test pins
# scan_mode is static and low in functional operation, which selects the functional clock at each root mux
set_case_analysis 0 [get_ports scan_mode]

# The flow's own view (SDC_VIEW=flow) leaves scan_en free, so that the shift
# paths keep their hold checks and get hold repair.
if {![info exists ::env(SDC_VIEW)] || $::env(SDC_VIEW) ne "flow"} {
  # scan_en is held low in functional operation
  set_case_analysis 0 [get_ports scan_en]
}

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
  [concat $reset_ports $receive_inputs $transmit_inputs $axi_inputs $test_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# clk_pcs: receive and transmit buses
set outside [at_mean_arrival clk_pcs]
set_input_delay {*}$outside -max 900 $receive_inputs
set_input_delay {*}$outside -min 40 $receive_inputs
set_output_delay {*}$outside -max 900 $receive_outputs
set_output_delay {*}$outside -min 40 $receive_outputs
set_input_delay {*}$outside -max 900 $transmit_inputs
set_input_delay {*}$outside -min 30 $transmit_inputs
set_output_delay {*}$outside -max 900 $transmit_outputs
set_output_delay {*}$outside -min 30 $transmit_outputs

# clk_core: port status
set outside [at_mean_arrival clk_core]
set_output_delay {*}$outside -max 450 $status_outputs
set_output_delay {*}$outside -min 30 $status_outputs

# clk_cfg: AXI4-Lite
set outside [at_mean_arrival clk_cfg]
set_input_delay {*}$outside -max 1100 $axi_inputs
set_input_delay {*}$outside -min 100 $axi_inputs
set_output_delay {*}$outside -max 1100 $axi_outputs
set_output_delay {*}$outside -min 100 $axi_outputs

# scan inputs
# They are held in functional operation and, with scan_en at 0, reach no timed
# pin. Half a core period is given, as every input needs a delay.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 556 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]

# resets
# A reset port is asynchronous and enters reset synchronizers only: its own
# domain's, and through an AND gate with rst_core_n those of the two-clock
# link and FIFO structures.
set_max_delay 1111 -ignore_clock_latency -from $reset_ports
# the synchronizer takes the release on its own clock, so the port has no hold check
set_false_path -hold -from $reset_ports

# crossings
# Gray pointers, synchronizers and credit returns from the asynchronous clk_pcs
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_pcs] -to [get_clocks clk_core]
# Gray pointers and synchronizers into the asynchronous clk_pcs
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pcs]
# no hold check across the asynchronous boundary, whose bound is the maximum delay above
set_false_path -hold -from [get_clocks clk_pcs] -to [get_clocks clk_core]
# no hold check across the asynchronous boundary, whose bound is the maximum delay above
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pcs]
