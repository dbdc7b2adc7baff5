source flow/settings.tcl
read_libraries ss
read_db $build_dir/3_1_global_place.odb
read_sdc [dict get $sdc_files func]
set_layer_parasitics
set_dont_use [dont_use_lib_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer

# scan chains, ordered by the global placement
source flow/scan_stitch.tcl
source flow/spare_cells.tcl

# reset synchronizer outputs
# The second stage is an x1 flop with only QN, and each domain's reset reaches
# hundreds of pins and the clock-gate enables through it. A strong buffer
# beside the flop takes the whole load, so the flop sees one input pin and
# electrical repair builds the tree below the buffer.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] <= 2} {
    continue
  }
  lassign [$inst getLocation] x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx6f_ASAP7_75t_$primary_vt \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name reset_root_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
}

# electrical repair
estimate_parasitics -placement
repair_electrical

# detailed placement
detailed_placement

# setup repair on legal positions, then legalization of the changed cells
estimate_parasitics -placement
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# reports
# Worst and total slack at SS for each clock group, with the worst paths.
set summary [open $report_dir/place_timing.txt w]
foreach group {clk_core clk_cfg clk_pcs} {
  set paths [find_timing_paths -path_group $group -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [find_timing_paths -path_group $group -group_path_count 1]
  puts $summary [format "%-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $group \
    [get_property $worst slack] $total [llength $paths]]
  report_checks -path_group $group -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_paths_$group.txt
}
close $summary
report_checks -path_delay min_max -group_path_count 1 > $report_dir/place_paths_all.txt

# instances, area and the SLVT share
set block [ord::get_db_block]
set instances 0
set macros 0
set taps 0
set slvt 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  incr instances
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    incr macros
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
  } elseif {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set summary [open $report_dir/place_cells.txt w]
puts $summary [format "instances %d, of which %d macros and %d taps and end caps" $instances $macros $taps]
puts $summary [format "SLVT %d (%.1f%% of instances)" $slvt [expr {100.0 * $slvt / $instances}]]
puts $summary [format "utilization %.1f%% (cells, taps and macros over the core)" [expr {100 * $area / $core_area}]]
close $summary

# new buffers take their supplies
global_connect

write_db $build_dir/3_place.odb
