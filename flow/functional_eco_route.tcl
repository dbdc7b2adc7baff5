source flow/settings.tcl
read_libraries ss
read_db $build_dir/5_1_patch.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Only the nets of the patch lack wires, so only they are routed. Pins that an
# earlier attempt named in DRT-1231 lose the wires of their nets too.
if {[info exists ::env(ECO_BLOCKED_PINS)] && [file exists $::env(ECO_BLOCKED_PINS)]} {
  set channel [open $::env(ECO_BLOCKED_PINS)]
  foreach pin [lsort -unique [split [string trim [read $channel]] \n]] {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "functional eco route: wire of [$net getName] removed for $pin"
    }
  }
  close $channel
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
detailed_route -output_drc $report_dir/functional_eco_route_drc.rpt -output_maze $build_dir/functional_eco_route_maze.log \
  -drc_report_iter_step 10 -verbose 1

set violations 0
if {[file exists $report_dir/functional_eco_route_drc.rpt]} {
  set channel [open $report_dir/functional_eco_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
set channel [open $report_dir/functional_eco_route_summary.txt w]
puts $channel "functional eco route: $unrouted nets routed, $violations violations"
close $channel
puts "functional eco route: $unrouted nets routed, $violations violations"
if {$violations > 0} {
  error "functional eco route: $violations violations left by the router"
}

write_db $build_dir/5_route.odb
