source flow/settings.tcl
source flow/reports.tcl
source flow/touched_nets.tcl
read_libraries {ss tt ff}
read_db $build_dir/5_closure.odb
set block [ord::get_db_block]
foreach corner {ss tt ff} {
  read_spef -corner $corner $build_dir/5_eco.spef
}
unset ::env(SDC_VIEW)
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
set_layer_parasitics
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# registers on trunk nets
# The tree builder hung link_ready straight on a trunk buffer of the
# ungated clk_core tree, 52 um below it, beside twelve leaf buffers. Its
# clock pin read 75.4 ps of slew at TT on sign-off's extraction, against a
# limit of 60, in both release 1.3 runs. Such a register is moved to the
# nearest leaf of the same tree, and only the two nets change.
proc drives_buffers {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
        && ![string match clkload* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc tree_of {name} {
  regsub {^clkbuf_(leaf_)?[0-9_]+} $name {} tree
  regsub {_split$} $tree {} tree
  return $tree
}

set moves {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![string match *DF* [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  set net [$clock getNet]
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]] || ![drives_buffers $net]} {
    continue
  }
  set tree [tree_of [$driver getName]]
  lassign [$inst getLocation] x y
  set best {}
  foreach leaf [$block getInsts] {
    if {![string match clkbuf_leaf_* [$leaf getName]] || [tree_of [$leaf getName]] ne $tree} {
      continue
    }
    set output [[$leaf findITerm Y] getNet]
    if {[drives_buffers $output]} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $leaf $output]
    }
  }
  if {$best eq {}} {
    error "clock eco: no leaf of $tree for [$inst getName]"
  }
  lappend moves [list $inst $net {*}[lrange $best 1 2] [expr {double([lindex $best 0]) / [$block getDbUnitsPerMicron]}]]
}

# slacks and slew of the moved pins, in the SDC's units (ps)
proc pin_report {label pins} {
  foreach pin $pins {
    set values {}
    foreach delay {max min} {
      set path [lindex [find_timing_paths -through [get_pins $pin] -path_delay $delay -group_path_count 1] 0]
      lappend values [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
    }
    lassign $values setup hold
    set arrival [format %.1f [get_property [get_pins $pin] arrival_max_rise]]
    set slew [format %.1f [get_property [get_pins $pin] slew_max_rise]]
    puts "$label $pin at SS: arrival $arrival ps, slew $slew ps, worst setup $setup ps, worst hold $hold ps"
  }
}

set before [cell_states $block]
set pins [lmap move $moves {set pin "[[lindex $move 0] getName]/CLK"}]
pin_report before $pins
global_route -start_incremental
foreach move $moves {
  lassign $move inst net leaf output distance
  set clock [$inst findITerm CLK]
  $clock disconnect
  $clock connect $output
  puts [format "%s moved from %s (driver %s) to %s, leaf buffer %.1f um away" \
    [$inst getName] [$net getName] [[clock_driver $net] getName] [$output getName] $distance]
}
puts "registers on trunk nets moved to leaves: [llength $moves]"

lassign [touched_nets $block $before {} {}] changed touched
estimate_nets [dict keys $touched]
pin_report after $pins
stage_report clock_eco

remove_wires $touched
global_route -end_incremental -congestion_report_file $report_dir/clock_eco_congestion.rpt
write_changes clock_eco $changed {} {} $touched
write_db $build_dir/5_8_clock_eco.odb

# route of the changed nets
# The route runs in this session, so that flow/eco_route.tcl and the stages
# before this one keep their inputs.
file delete $report_dir/clock_eco_route_drc.rpt
if {[dict size $touched] > 0} {
  detailed_route -output_drc $report_dir/clock_eco_route_drc.rpt -output_maze $build_dir/clock_eco_route_maze.log \
    -drc_report_iter_step 10 -verbose 1
}
set violations 0
if {[file exists $report_dir/clock_eco_route_drc.rpt]} {
  set channel [open $report_dir/clock_eco_route_drc.rpt]
  foreach line [split [read $channel] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $channel
}
set channel [open $report_dir/clock_eco_route_summary.txt w]
puts $channel "clock eco route: [dict size $touched] nets routed, $violations violations"
close $channel
puts [exec cat $report_dir/clock_eco_route_summary.txt]
if {$violations > 0} {
  error "clock eco: $violations violations left by the router in $report_dir/clock_eco_route_drc.rpt"
}
write_db $build_dir/5_clock.odb
