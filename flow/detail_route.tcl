source flow/settings.tcl
read_libraries ss
read_db $build_dir/5_1_grt.odb

# detailed route
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set route_arguments [list -output_drc $report_dir/route_drc.rpt -output_maze $build_dir/route_maze.log \
  -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_arguments

# antennas
# The kit's technology LEF may carry no antenna rules, and then there is
# nothing to check or repair.
set antenna_rules 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} {
    incr antenna_rules
  }
}
if {$antenna_rules > 0} {
  if {[repair_antennas]} {
    detailed_route {*}$route_arguments
  }
  check_antennas -report_file $report_dir/route_antennas.txt
} else {
  puts "no antenna rules in the technology LEF"
}

# violations left by the router
set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set channel [open $report_dir/route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
set channel [open $report_dir/route_summary.txt w]
puts $channel "detailed route violations: $violations"
close $channel
puts "detailed route violations: $violations"

write_db $build_dir/5_route.odb
