source flow/settings.tcl
source flow/pin_contacts.tcl
read_libraries ss
set pass $::env(ECO_PASS)
lassign [dict get {eco {5_4_eco_shift 5_eco} closure {5_7_closure_shift 5_closure}} $pass] input output
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# The incremental route keeps every wire in place and routes the nets that the
# repair changed. It stops with DRT-1231 on a pin of an untouched net whose
# wire ends on the pin at the edge of one of the router's workers, with the
# pin's access point across that edge, so such nets lose their wires first.
# The pins that earlier attempts still named are listed in ECO_BLOCKED_PINS,
# and their nets lose their wires too. As a last resort the whole route runs
# in a session of its own with every wire removed and the guides kept.
set route_mode $::env(ECO_ROUTE)
if {$route_mode eq "full"} {
  set removed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  puts "eco route: wires of $removed nets removed, guides kept"
} elseif {$route_mode eq "incremental"} {
  set blocked {}
  if {[info exists ::env(ECO_BLOCKED_PINS)] && [file exists $::env(ECO_BLOCKED_PINS)]} {
    set channel [open $::env(ECO_BLOCKED_PINS)]
    set blocked [lsort -unique [split [string trim [read $channel]] \n]]
    close $channel
  }
  foreach pin $blocked {
    set separator [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
    if {$inst eq "NULL"} {
      error "eco route: no instance for the blocked pin $pin"
    }
    set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      puts "eco route: wire of [$net getName] removed for $pin"
    }
  }
  set cut [cut_pin_contacts $block]
  dict for {name pins} $cut {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts "eco route: wires of [dict size $cut] nets removed, each ending on a pin at a worker edge away from its access points"
} else {
  error "eco route: ECO_ROUTE must be incremental or full"
}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unrouted
  }
}
puts "$pass route ($route_mode): $unrouted nets to route"

file delete $report_dir/${pass}_route_drc.rpt
if {$unrouted > 0} {
  detailed_route -output_drc $report_dir/${pass}_route_drc.rpt -output_maze $build_dir/${pass}_route_maze.log \
    -drc_report_iter_step 10 -verbose 1
}

# violations left by the router
set violations 0
if {[file exists $report_dir/${pass}_route_drc.rpt]} {
  set channel [open $report_dir/${pass}_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
set channel [open $report_dir/${pass}_route_summary.txt w]
puts $channel "$pass route ($route_mode): $unrouted nets routed, $violations violations"
close $channel
puts "$pass route ($route_mode): $unrouted nets routed, $violations violations"
if {$violations > 0} {
  error "eco route: $violations violations left by the router in $report_dir/${pass}_route_drc.rpt"
}

write_db $build_dir/$output.odb
