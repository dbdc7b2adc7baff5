source flow/settings.tcl
source flow/reports.tcl
read_libraries {ss ff}
read_db $build_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]

# clk_scan is no clock in the functional mode. It is declared here so that
# its branches to the muxes are routed as clock nets, and it reaches no
# register while scan_mode is 0.
create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks clk_scan]
set_layer_parasitics
set_dont_use [concat [dont_use_lib_cells] [get_lib_cells HB*_ASAP7_75t_*]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# layer adjustments
# With 0.25 on every layer the first route overflowed on M6 alone, in a few
# gcells beside the port context macros and above the transmit FIFO, while
# M6 was 22% used and M5 and M7 under 10%. M2 to M4 carry the pin access
# and keep their reserves, and M5 to M7 get smaller ones.
set layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.15 M6 0.10 M7 0.10}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# first route
pin_access
global_route -congestion_report_file $report_dir/grt_congestion.rpt -verbose
estimate_parasitics -global_routing
stage_report grt_first

# repair on global route parasitics
# Each repair moves cells, so the changed nets are routed again.
global_route -start_incremental
repair_electrical
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_design.rpt

estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_hold
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/grt_congestion_timing.rpt
global_connect

# reports
estimate_parasitics -global_routing
stage_report grt
clock_summary grt
clock_detours grt

write_db $build_dir/5_1_1_grt.odb
