# worst and total slack per clock group, cell figures
proc stage_report {stage} {
  global report_dir
  set block [ord::get_db_block]
  set channel [open $report_dir/${stage}_summary.txt w]

  foreach clock [all_clocks] {
    set group [get_name $clock]
    # A path list is lost at the next search, so each value is read at once.
    set worst [find_timing_paths -path_group $group -group_path_count 1]
    if {$worst eq {}} {
      continue
    }
    set setup_slack [get_property $worst slack]
    set failing [find_timing_paths -path_group $group -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set total 0.0
    foreach path $failing {
      set total [expr {$total + [get_property $path slack]}]
    }
    set count [llength $failing]
    set hold [find_timing_paths -path_delay min -path_group $group -group_path_count 1]
    set hold_slack [expr {$hold eq {} ? "none" : [format %.1f [get_property $hold slack]]}]
    puts $channel [format "%-9s setup WNS %8.1f ps  TNS %10.1f ps  failing %5d  hold WNS %8s ps" $group \
      $setup_slack $total $count $hold_slack]
    report_checks -path_group $group -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${stage}_paths_$group.txt
    report_checks -path_delay min -path_group $group -group_path_count 3 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 > $report_dir/${stage}_hold_paths_$group.txt
  }

  # Taps and fill carry no logic and are left out of the cell counts.
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set cell_area 0.0
  set hold_buffers 0
  set hold_area 0.0
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + $area}]
    }
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $channel [format "logic cells %d, area %.1f um2, utilization %.1f%% (cells, taps and macros over the core)" \
    $cells $cell_area [expr {100.0 * $used / $core_area}]]
  puts $channel [format "SLVT %d (%.1f%% of logic cells)" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $channel [format "hold buffers %d, %.1f um2 (%.2f%% of logic cell area)" $hold_buffers $hold_area \
    [expr {100.0 * $hold_area / $cell_area}]]
  close $channel
  puts [exec cat $report_dir/${stage}_summary.txt]
}

# insertion delay and skew per clock at the register clock pins, late rising edge
proc clock_summary {stage} {
  global report_dir
  set channel [open $report_dir/${stage}_clocks.txt w]
  foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {![[$inst getMaster] isBlock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
    if {$arrivals eq {}} {
      continue
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    puts $channel [format "%-9s registers %5d  insertion %6.1f ps  skew %5.1f ps  mean %6.1f ps" [get_name $clock] \
      [llength $arrivals] $latest [expr {$latest - $earliest}] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]]
  }
  close $channel
}

# wire length of a net by layer, from its routed wires or else its global-route
# guides, whose boxes are one routing cell wide
proc add_length {lengths_name layer length} {
  upvar $lengths_name lengths
  if {![dict exists $lengths $layer]} {
    dict set lengths $layer 0.0
  }
  dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
}

proc layer_lengths {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set lengths [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      set run [expr {(max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / double($dbu)}]
      add_length lengths [[$guide getLayer] getName] $run
    }
    return $lengths
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        set layer [[$shape getTechLayer] getName]
        add_length lengths $layer [expr {[$shape getLength] / double($dbu)}]
      }
    }
  }
  return $lengths
}

# worst setup and hold slack of every port, none where unconstrained
proc write_port_slacks {file} {
  set channel [open $file w]
  foreach port [lsort -dictionary [lmap object [concat [all_inputs] [all_outputs]] {get_name $object}]] {
    set slacks {}
    foreach side {slack_max slack_min} {
      set slack [get_property [get_ports $port] $side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack none
      }
      lappend slacks $slack
    }
    puts $channel "$port $slacks"
  }
  close $channel
}

# clock nets whose global route runs far beyond their pins' bounding box
proc clock_detours {stage} {
  global report_dir
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getGuides]] == 0} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    set length [tcl::mathop::+ 0.0 {*}[dict values [layer_lengths $net]]]
    lappend rows [list [$net getName] [llength $xs] $span $length]
  }
  set channel [open $report_dir/${stage}_clock_detours.txt w]
  puts $channel "clock nets by global-route length over the half perimeter of their pins"
  foreach row [lrange [lsort -real -decreasing -index 0 [lmap row $rows {
    lassign $row name pins span length
    list [expr {$length - 2.0 * $span}] {*}$row
  }]] 0 19] {
    lassign $row excess name pins span length
    puts $channel [format "%-60s pins %4d  half perimeter %6.1f um  routed %6.1f um" $name $pins $span $length]
  }
  close $channel
}
