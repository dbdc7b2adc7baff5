source flow/settings.tcl
source flow/reports.tcl
source flow/touched_nets.tcl
source flow/pin_contacts.tcl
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
if {$moves ne {}} {
  lassign [touched_nets $block $before {} {}] changed touched
  estimate_nets [dict keys $touched]
}

# late macro clock pins
# The clock tree stage gives each macro clock pin a buffer at the pin, fed
# from the feed of a leaf that it chooses on placement estimates. A feed far
# from the pin brings a long line into that buffer, which the estimate reads
# short: the routed line can set the pin 30 ps or more after the registers
# that drive the macro, and the hold repair then gives every input of the
# macro a delay cell. On the routed layout, a pin that arrives at FF more
# than macro_late_limit after the mean of its drivers, the window of the
# clock tree stage, is hung again; the arrival at FF is the earliest of the
# three corners that the session holds. Each ungated clock net of the same
# root with a pin within macro_reach of the macro's buffer is tried on
# estimates of the changed nets, the buffer staying at the macro pin. The
# pin takes the net whose arrival comes nearest 5 ps ahead of the drivers'
# mean, with 0.4 ps for each um of line, the rule of the clock tree stage,
# among those that keep the setup slack into the macro at SS above the
# flow's setup margin. The worst setup at SS and hold at FF over every path
# group are printed for each trial and not judged, since the ECO stage and
# closure pass of the second recovery round repair setup and hold on the
# extraction of the moved layout. That round also takes out the hold buffers
# that the move leaves spare.
set macro_late_limit 30.0
set macro_reach 25.0
set dbu [$block getDbUnitsPerMicron]

# the root mux above a clock net, and whether a clock gate stands between
proc clock_root {net} {
  set gated 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match AO22* $master]} {
      return [list [$driver getName] $gated]
    }
    if {[string match ICG* $master]} {
      set gated 1
      set net [[$driver findITerm CLK] getNet]
    } elseif {[$driver findITerm A] ne "NULL"} {
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc iterm_center {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# worst slack of the paths into a cell's signal inputs at one corner
proc input_slack {inst corner delay} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set path [lindex [find_timing_paths -corner $corner -to $inputs -path_delay $delay -group_path_count 1] 0]
  expr {$path eq "" ? "none" : [get_property $path slack]}
}

# worst slack over every path group at one corner
# find_timing_paths gives one path per group, in no order of slack.
proc worst_slack {corner delay} {
  set worst {}
  foreach path [find_timing_paths -corner $corner -path_delay $delay -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq {} || $slack < $worst} {
      set worst $slack
    }
  }
  expr {$worst eq {} ? "none" : $worst}
}

# mean clock arrival at FF of the registers of the same root that drive a
# cell's signal inputs
proc driver_mean {inst root} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set arrivals {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set register [sta::sta_to_db_inst [get_cells -of_objects $start]]
    set clock [$register findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [lindex [clock_root [$clock getNet]] 0] ne $root} {
      continue
    }
    lappend arrivals [get_property [get_pins [$register getName]/CLK] arrival_min_rise]
  }
  if {$arrivals eq {}} {
    return {}
  }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

set macro_moves {}
set macro_lines {}
set macro_buffers {}
foreach inst [$block getInsts] {
  if {[string match macro_clock_buffer_* [$inst getName]]} {
    lappend macro_buffers [$inst getName]
  }
}
foreach name [lsort -dictionary $macro_buffers] {
  set buffer [$block findInst $name]
  set input [$buffer findITerm A]
  set output [[$buffer findITerm Y] getNet]
  set macro_pin {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro_pin $iterm
    }
  }
  if {$macro_pin eq {}} {
    error "clock eco: [$buffer getName] drives no macro clock pin"
  }
  set macro [$macro_pin getInst]
  set pin_name [$macro getName]/[[$macro_pin getMTerm] getName]
  set feed [$input getNet]
  lassign [clock_root $feed] root gated
  if {$root eq {} || $gated} {
    error "clock eco: the feed [$feed getName] of $pin_name has no ungated root"
  }
  set mean [driver_mean $macro $root]
  if {$mean eq {}} {
    error "clock eco: no register of the root $root drives $pin_name"
  }
  set arrival [get_property [get_pins $pin_name] arrival_min_rise]
  set late [expr {$arrival - $mean}]
  if {$late <= $macro_late_limit} {
    lappend macro_lines [format "%-48s %-30s %6.1f ps after its drivers, kept" $pin_name [$feed getName] $late]
    continue
  }

  # nets within reach, by their nearest pin other than this buffer's
  lassign [iterm_center $input] x y
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || $net eq $output} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match clkbuf_* [$driver getName]]} {
      continue
    }
    set distance {}
    foreach iterm [$net getITerms] {
      if {$iterm eq $input} {
        continue
      }
      lassign [iterm_center $iterm] pin_x pin_y
      set gap [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]
      if {$distance eq {} || $gap < $distance} {
        set distance $gap
      }
    }
    if {$distance eq {} || ($distance > $macro_reach && $net ne $feed)} {
      continue
    }
    if {[clock_root $net] ne [list $root 0]} {
      continue
    }
    lappend candidates [list $net $distance]
  }

  set best {}
  foreach candidate $candidates {
    lassign $candidate net distance
    $input disconnect
    $input connect $net
    estimate_nets [list [$net getName] [$feed getName] [$output getName]]
    set trial_arrival [get_property [get_pins $pin_name] arrival_min_rise]
    set macro_setup [input_slack $macro ss max]
    set setup [worst_slack ss max]
    set hold [worst_slack ff min]
    set score [expr {abs($trial_arrival - $mean + 5.0) + 0.4 * $distance}]
    set fit [expr {$macro_setup ne "none" && $macro_setup >= $setup_margin}]
    puts [format "%s on %s, %.1f um: arrival %.1f ps, %.1f ps after its drivers, setup into the macro %s ps, worst setup %.1f ps, worst hold %.1f ps%s" \
      $pin_name [$net getName] $distance $trial_arrival [expr {$trial_arrival - $mean}] \
      [expr {$macro_setup eq "none" ? "none" : [format %.1f $macro_setup]}] $setup $hold [expr {$fit ? "" : ", refused"}]]
    if {$fit && ($best eq {} || $score < [lindex $best 0])} {
      set best [list $score $net $distance $trial_arrival]
    }
    $input disconnect
    $input connect $feed
    estimate_nets [list [$net getName] [$feed getName] [$output getName]]
  }
  if {$best eq {} || [lindex $best 1] eq $feed} {
    lappend macro_lines [format "%-48s %-30s %6.1f ps after its drivers, no better net within %.0f um" \
      $pin_name [$feed getName] $late $macro_reach]
    continue
  }
  lassign $best score net distance trial_arrival
  $input disconnect
  $input connect $net
  estimate_nets [list [$net getName] [$feed getName] [$output getName]]
  lappend macro_moves $pin_name
  lappend macro_lines [format "%-48s %-30s %6.1f ps after its drivers, moved to %s (%.1f um), %.1f ps after them on estimates" \
    $pin_name [$feed getName] $late [$net getName] $distance [expr {$trial_arrival - $mean}]]
}
set channel [open $report_dir/clock_eco_macros.txt w]
puts $channel "macro clock pins against the mean of the registers that drive them (func, FF, routed layout)"
puts $channel [join $macro_lines \n]
puts $channel "macro clock pins moved: [llength $macro_moves]"
close $channel
puts [exec cat $report_dir/clock_eco_macros.txt]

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
# before this one keep their inputs. Nets whose wire ends on a pin at the edge
# of a router worker, away from the pin's access points, are routed again too,
# as in flow/eco_route.tcl.
file delete $report_dir/clock_eco_route_drc.rpt
if {[dict size $touched] > 0} {
  set cut [cut_pin_contacts $block]
  dict for {name pins} $cut {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts "clock eco route: wires of [dict size $cut] nets removed, each ending on a pin at a worker edge away from its access points"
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
