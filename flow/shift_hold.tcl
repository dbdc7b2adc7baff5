source flow/settings.tcl
source flow/reports.tcl
set stage $::env(STAGE)
lassign [dict get {cts {4_1_cts.odb 4_cts.odb placement} grt {5_1_1_grt.odb 5_1_grt.odb global_routing}} $stage] \
  input output parasitics
read_libraries {ss ff}
read_db $build_dir/$input

# shift mode on the built trees
# Every register runs on clk_scan, so the paths between the functional
# domains get hold checks here that the functional mode does not make.
set ::clock_tree_built 1
read_sdc [dict get $sdc_files shift]
set_propagated_clock [all_clocks]
set_layer_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use [concat [dont_use_lib_cells] [get_lib_cells HB*_ASAP7_75t_*]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
estimate_parasitics -$parasitics

# hold repair over SS and FF
# Hold is repaired on global-route parasitics only. After the tree the
# stage reports the shift mode as it stands.
if {$parasitics eq "global_routing"} {
  global_route -start_incremental
  repair_hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $report_dir/${stage}_shift_congestion.rpt
}
check_placement -verbose
global_connect

estimate_parasitics -$parasitics
stage_report ${stage}_shift
clock_summary ${stage}_shift

write_db $build_dir/$output
