source flow/settings.tcl
read_libraries {ss ff}
read_db $build_dir/3_place.odb
read_sdc [dict get $sdc_files func]
set_layer_parasitics
set_wire_rc -clock -layer $clock_estimate_layer
set_dont_use [dont_use_lib_cells]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root muxes
# A root mux is the AO22 whose A1 takes a functional clock port.
foreach port {clk_core clk_cfg clk_pcs} {
  foreach iterm [[$block findNet $port] getITerms] {
    set inst [$iterm getInst]
    if {[string match AO22* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
      dict set root_mux $port $inst
    }
  }
}

# macro clock pins
# They are kept away from the tree builder, which would give the macros a
# tree of their own, and are hung on register leaves once the trees stand.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {[get_property [get_pins [$inst getName]/$pin] is_clock]} {
      lappend macro_clock_pins [list $inst $pin $net]
      $iterm disconnect
    }
  }
}

# clk_scan buffers
# Placement buffered clk_scan, which is no clock in the functional mode.
# These buffers are taken out before any parasitics exist, and the branches
# to the muxes are built from the port once the trees stand.
set port_net [$block findNet clk_scan]
set scan_buffers {}
dict for {port mux} $root_mux {
  set scan_input [$mux findITerm B1]
  set net [$scan_input getNet]
  while {$net ne $port_net} {
    set buffer {}
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set buffer [$driver getInst]
      }
    }
    if {$buffer eq {} || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "clk_scan reaches [$mux getName] through [$net getName], which no buffer drives"
    }
    lappend scan_buffers $buffer
    set net [[$buffer findITerm A] getNet]
  }
  $scan_input disconnect
  $scan_input connect $port_net
}
set scan_nets {}
foreach buffer [lsort -unique $scan_buffers] {
  lappend scan_nets [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
}
foreach net [lsort -unique $scan_nets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# clock gate clones
# A gate of synthesis serves every register of its enable, up to 600 for an
# evaluator stage, and the tree builder put two or three levels below it:
# clk_core then arrived 56 ps later than in release 1.1 (253 ps after the
# mux against 198). Each gate is cloned, one clone for each group of its
# registers found by halving the longer side of their spread until a group
# has at most 20 registers within 24 um (half perimeter), as a register leaf
# has. Each gate stands at the centre of its group and drives it with no
# buffer, so the gate takes the place of a leaf buffer, and it is sized for
# its group.
set gate_group_size 20
set gate_group_span 24.0
set gate_sizes {8 ICGx2_ASAP7_75t_SL 14 ICGx3_ASAP7_75t_SL 20 ICGx4_ASAP7_75t_SL}

proc centre_of {iterms} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

proc bisect {iterms limit span} {
  global dbu
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= 1 || ([llength $iterms] <= $limit && double($span_x + $span_y) / $dbu <= $span)} {
    return [list $iterms]
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set ordered [lmap entry [lsort -integer -index 0 [lmap iterm $iterms {
    list [lindex [[$iterm getInst] getLocation] $axis] $iterm
  }]] {lindex $entry 1}]
  set half [expr {[llength $ordered] / 2}]
  concat [bisect [lrange $ordered 0 [expr {$half - 1}]] $limit $span] \
    [bisect [lrange $ordered $half end] $limit $span]
}

# The tree builder keeps one sink for each location: of two gates whose
# groups have the same centre, it left one clock pin on no net (two clones
# in the release 1.3 run). A gate whose place is taken moves right by its
# own width until the place is free.
set gate_places {}

proc place_gate {inst iterms} {
  global gate_sizes gate_places
  foreach {count master} $gate_sizes {
    if {[llength $iterms] <= $count} {
      break
    }
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [[ord::get_db] findMaster $master]
  }
  lassign [centre_of $iterms] x y
  set width [[$inst getMaster] getWidth]
  set x [expr {$x - $width / 2}]
  while {[dict exists $gate_places $x,$y]} {
    incr x $width
  }
  dict set gate_places $x,$y [$inst getName]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set gate_clones 0
set gated_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set groups [bisect $loads $gate_group_size $gate_group_span]
  place_gate $gate [lindex $groups 0]
  lappend gated_nets [$output getName]
  set index 0
  foreach group [lrange $groups 1 end] {
    set clone [odb::dbInst_create $block [$gate getMaster] [$gate getName]_clone_$index]
    set net [odb::dbNet_create $block [$output getName]_clone_$index]
    $net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    place_gate $clone $group
    lappend gated_nets [$net getName]
    incr index
    incr gate_clones
  }
}
global_connect
puts "clock gates: [llength $gated_nets], of them clones $gate_clones"

# The enables now reach every clone, so their nets are repaired for slew,
# capacitance and fanout before the trees are built.
estimate_parasitics -placement
repair_electrical

# trees
# SLVT clock buffers. The clock gates get a tree of their own from the
# builder, clustered at most 10 to a leaf. The builder clusters a gate tree
# only above 10 gates, and a group size above the gate count stops it on an
# index assertion in its sink clustering (cfg_clk with 15 gates and groups of
# 16), so the group size stays at that threshold.
# Register leaves span at most 25 um. The builder's own choice of 50 um let
# the leaves behind the port configuration clock gates, whose registers lie
# spread over 50 um, run 146 um of M2 and M3, and their clock pins reached
# 130 ps of slew at TT on the extraction.
set clock_buffers {BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set clock_root_buffer BUFx12f_ASAP7_75t_SL
# Only the nets of the root muxes are listed, so that no gate gets a tree
# below it.
set root_nets [lmap mux [dict values $root_mux] {[[$mux findITerm Y] getNet] getName}]
set root_sinks {}
foreach name $root_nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend root_sinks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}
clock_tree_synthesis -clk_nets $root_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 25 \
  -macro_clustering_size 10 -macro_clustering_max_diameter 60 \
  -repair_clock_nets -apply_ndr none

# Every sink of a root net must come out of the builder on a net that a
# cell drives. The stage stops on any that does not.
set lost_sinks {}
foreach sink $root_sinks {
  lassign $sink name pin
  set net [[[$block findInst $name] findITerm $pin] getNet]
  set driven 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driven 1
      }
    }
  }
  if {!$driven} {
    lappend lost_sinks $name/$pin
  }
}
puts "root net sinks: [llength $root_sinks], left without a driven net by the tree builder: [llength $lost_sinks]"
if {$lost_sinks ne {}} {
  error "the tree builder left [llength $lost_sinks] clock pins without a driven net: [join $lost_sinks {, }]"
}

# buffers left behind macros
# Where the builder's branch point fell on a macro, legalization left the
# buffer up to 50 um from the leaf buffers that it drives, and the route
# around the macro made that net three times its estimate (a 72 ps stage in
# front of 60 registers, found on the extracted layout). A buffer that drives
# only leaf buffers and stands over 20 um from their centre is moved to the
# leaf buffer nearest that centre, together with the builder's dummy loads.
proc is_leaf_buffer {inst} {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    set target [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$target getMaster] getName]]
        && ![string match clkload* [$target getName]]} {
      return 0
    }
  }
  return 1
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set leaves {}
  set dummies {}
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set target [$load getInst]
    if {[string match clkload* [$target getName]]} {
      lappend dummies $target
    } elseif {[is_leaf_buffer $target]} {
      lappend leaves $target
    } else {
      set leaves {}
      break
    }
  }
  if {$leaves eq {}} {
    continue
  }
  set xs [lmap leaf $leaves {lindex [$leaf getLocation] 0}]
  set ys [lmap leaf $leaves {lindex [$leaf getLocation] 1}]
  set centre_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set centre_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] x y
  if {abs($x - $centre_x) + abs($y - $centre_y) <= 20 * $dbu} {
    continue
  }
  set nearest [lindex [lsort -integer -index 0 [lmap leaf $leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    list [expr {abs($leaf_x - $centre_x) + abs($leaf_y - $centre_y)}] $leaf
  }]] 0 1]
  foreach cell [concat [list $inst] $dummies] {
    $cell setLocation {*}[$nearest getLocation]
  }
  puts [format "%s moved %.1f um to %s" [$inst getName] \
    [expr {double(abs($x - $centre_x) + abs($y - $centre_y)) / $dbu}] [$nearest getName]]
  incr moved
}
puts "clock buffers moved to their leaves: $moved"

# wide leaves
# The builder clusters the registers behind a clock gate by its own rule,
# which the clustering options above do not reach. Behind each port
# configuration gate, 13 registers spread over 28 x 18 um shared one leaf,
# whose net ran about 78 um on M2 and M3 (leaf nets take the signal layers),
# and their clock pins reached 66.6 ps of slew at TT on the extraction. A
# leaf whose registers span more than 24 um (half perimeter) is split at the
# median of its longer side, and the second half gets a copy of the leaf
# buffer in parallel, on the same input. Each buffer stands at the centre of
# its half.
set leaf_span_limit 24.0
proc register_load {iterm} {
  set inst [$iterm getInst]
  expr {[$iterm isInputSignal] && ![[$inst getMaster] isBlock] && [$inst findITerm CLK] ne "NULL"
    && [[$iterm getMTerm] getName] eq "CLK"}
}

set split 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set loads {}
  set leaf 1
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal] || [string match clkload* [[$iterm getInst] getName]]} {
      continue
    }
    if {![register_load $iterm]} {
      set leaf 0
      break
    }
    lappend loads $iterm
  }
  if {!$leaf || [llength $loads] < 4} {
    continue
  }
  set xs [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $loads {lindex [[$iterm getInst] getLocation] 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {double($span_x + $span_y) / $dbu <= $leaf_span_limit} {
    continue
  }
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set ordered [lsort -integer -index 0 [lmap iterm $loads {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set half [expr {[llength $ordered] / 2}]
  set first [lmap entry [lrange $ordered 0 [expr {$half - 1}]] {lindex $entry 1}]
  set second [lmap entry [lrange $ordered $half end] {lindex $entry 1}]

  set master [$inst getMaster]
  set copy [odb::dbInst_create $block $master [$inst getName]_split]
  set net [odb::dbNet_create $block [$output getName]_split]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$inst findITerm A] getNet]
  [$copy findITerm Y] connect $net
  foreach iterm $second {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [centre_of $first] x y
  $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
  lassign [centre_of $second] x y
  $copy setLocation [expr {$x - [$master getWidth] / 2}] $y
  $copy setPlacementStatus PLACED
  puts [format "%s split: %d registers over %.1f um" [$inst getName] [llength $loads] \
    [expr {double($span_x + $span_y) / $dbu}]]
  incr split
}
puts "wide leaves split: $split"

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# clock structure
# Every clock net is traced back to its root mux. A net behind a clock gate
# is gated, and no macro is hung on it.
set functional_ports [dict create]
dict for {port mux} $root_mux {
  dict set functional_ports [[[$mux findITerm Y] getNet] getName] $port
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set net_roots [dict create]
proc root_of {net} {
  global net_roots functional_ports
  set name [$net getName]
  if {[dict exists $net_roots $name]} {
    return [dict get $net_roots $name]
  }
  set root {}
  if {[dict exists $functional_ports $name]} {
    set root [list [dict get $functional_ports $name] 0]
  } else {
    set driver [driver_iterm $net]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      set gate [string match ICG* [[$inst getMaster] getName]]
      set above [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
      if {$above ne "NULL" && [$above getNet] ne "NULL"} {
        lassign [root_of [$above getNet]] port gated
        if {$port ne {}} {
          set root [list $port [expr {$gated || $gate}]]
        }
      }
    }
  }
  dict set net_roots $name $root
  return $root
}

proc instance_of {object} {
  set cell [get_cells -quiet -of_objects $object]
  if {$cell eq {}} {
    return {}
  }
  return [[sta::sta_to_db_inst $cell] getName]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc register_arrivals {port} {
  set found {}
  foreach pin [all_registers -clock [get_clocks $port] -clock_pins -edge_triggered] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {![[$inst getMaster] isBlock]} {
      dict set found [$inst getName] [get_property $pin arrival_max_rise]
    }
  }
  return $found
}

proc mean_arrival {port} {
  return [mean [dict values [register_arrivals $port]]]
}

# The tree's own part is the mean arrival less the arrival at the mux output.
proc tree_report {title} {
  global report_dir root_mux
  set channel [open $report_dir/cts_tree.txt a]
  puts $channel $title
  foreach port {clk_core clk_cfg clk_pcs} {
    set values [dict values [register_arrivals $port]]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set mux [get_property [get_pins [[dict get $root_mux $port] getName]/Y] arrival_max_rise]
    puts $channel [format "  %-8s registers %5d  mean %6.1f  min %6.1f  max %6.1f  skew %5.1f  after the mux %6.1f ps" \
      $port [llength $values] [mean $values] $earliest $latest [expr {$latest - $earliest}] [expr {[mean $values] - $mux}]]
  }
  close $channel
}
file delete $report_dir/cts_tree.txt
tree_report "trees as built (func, SS, estimated parasitics, from the clock port)"

# late gated branches
# The builder pads the clock-gate tree with delay buffers by its own guess of
# the gated subtrees, which leaves some gated registers the latest of their
# domain. A delay buffer is taken out, latest first, while every register
# behind it stays at or after the domain's mean without it.
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } elseif {[$inst findITerm CLK] ne "NULL" && ![[$inst getMaster] isBlock]} {
      lappend sinks [$inst getName]
    }
  }
  return $sinks
}

set removed 0
while 1 {
  set best {}
  foreach port {clk_core clk_cfg clk_pcs} {
    set arrivals [register_arrivals $port]
    set domain_mean [mean [dict values $arrivals]]
    foreach inst [$block getInsts] {
      if {![string match delaybuf_* [$inst getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {[lindex [root_of $output] 0] ne $port} {
        continue
      }
      set sink_arrivals {}
      foreach sink [clock_sinks $output] {
        if {[dict exists $arrivals $sink]} {
          lappend sink_arrivals [dict get $arrivals $sink]
        }
      }
      if {$sink_arrivals eq {}} {
        continue
      }
      set name [$inst getName]
      set delay [expr {[get_property [get_pins $name/Y] arrival_max_rise] - [get_property [get_pins $name/A] arrival_max_rise]}]
      set latest [tcl::mathfunc::max {*}$sink_arrivals]
      if {[tcl::mathfunc::min {*}$sink_arrivals] - $delay >= $domain_mean && ($best eq {} || $latest > [lindex $best 1])} {
        set best [list $name $latest]
      }
    }
  }
  if {$best eq {}} {
    break
  }
  remove_buffers [get_cells [lindex $best 0]]
  set net_roots [dict create]
  estimate_parasitics -placement
  incr removed
}
puts "delay buffers taken out of late gated branches: $removed"
tree_report "after the late gated branches"

proc mean_of {arrivals names} {
  set values {}
  foreach name $names {
    if {[dict exists $arrivals $name]} {
      lappend values [dict get $arrivals $name]
    }
  }
  if {$values eq {}} {
    return {}
  }
  return [mean $values]
}


# delay chains
# A chain of buffers is grown at the driver of a net, one buffer at a time,
# until the measured value is within half a step of its target. The first
# step is taken as 15 ps, about one BUFx2 at SS. Each buffer is fixed on the
# free row site nearest to the location given, one row further up for each
# buffer, because legalization spread a chain that stood on one point (13 ps
# more on the clk_pcs root).
set clock_delay_buffer BUFx2_ASAP7_75t_SL

# fixed cells within reach of a point: taps, macros and the chains so far
proc fixed_boxes_near {x y reach} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc overlaps {boxes x y width height} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$x0 < $x + $width && $x < $x1 && $y0 < $y + $height && $y < $y1} {
      return 1
    }
  }
  return 0
}

# The buffer takes the free site of a row nearest to the given point, moved
# up by the slot in rows. Only rows are searched, because the channels
# between macros have none, and a buffer fixed there had no rails.
proc fix_in_column {inst location slot} {
  global dbu
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign $location x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu) + $slot * $height}]
  set reach [expr {round(30 * $dbu)}]
  set boxes [fixed_boxes_near $x $y $reach]
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [$box yMin]
    if {abs($row_y - $y) > $reach} {
      continue
    }
    set site [$row getSpacing]
    set low [$box xMin]
    set high [expr {[$box xMax] - $width}]
    if {$high < $low} {
      continue
    }
    set start [expr {min(max($x, $low), $high)}]
    set start [expr {$low + (($start - $low) / $site) * $site}]
    for {set step 0} {$step * $site < $reach} {incr step} {
      set found {}
      foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
        if {$candidate >= $low && $candidate <= $high && ![overlaps $boxes $candidate $row_y $width $height]} {
          set found $candidate
          break
        }
      }
      if {$found ne {}} {
        set cost [expr {abs($found - $x) + abs($row_y - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $found $row_y [$row getOrient]]
        }
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free site in a row within 30 um of [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}

proc pad_net {net_name location prefix target measure} {
  global clock_delay_buffer
  set block [ord::get_db_block]
  set driver [driver_iterm [$block findNet $net_name]]
  set count 0
  set now [{*}$measure]
  set step 15.0
  while {$target - $now > $step / 2} {
    insert_buffer -net [[$driver getNet] getName] -buffer_cell $clock_delay_buffer -location $location \
      -buffer_name ${prefix}_delay_$count -net_name ${prefix}_delay_net_$count
    foreach load [[$driver getNet] getITerms] {
      if {[$load isInputSignal]} {
        fix_in_column [$load getInst] $location [expr {$count + 1}]
      }
    }
    estimate_parasitics -placement
    set before $now
    set now [{*}$measure]
    set step [expr {$now - $before}]
    incr count
  }
  puts [format "%s: %d delay buffers, %.1f ps for a target of %.1f ps" $prefix $count $now $target]
  return $count
}

proc location_of {inst} {
  global dbu
  lassign [$inst getLocation] x y
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# register trees
# The builder gives the registers that no gate serves a tree of their own
# beside the gates' tree, and they arrived 26 ps before the gated registers
# on the mean (250 against 276 ps in clk_core). The root of that tree is
# delayed until the two means meet.
proc gated_split {port} {
  global block
  set gated {}
  set ungated {}
  foreach name [dict keys [register_arrivals $port]] {
    set driver [driver_iterm [[[$block findInst $name] findITerm CLK] getNet]]
    if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
      lappend gated $name
    } else {
      lappend ungated $name
    }
  }
  list $gated $ungated
}

proc ungated_mean {port ungated} {
  mean_of [register_arrivals $port] $ungated
}

foreach port {clk_core clk_cfg clk_pcs} {
  set mux [dict get $root_mux $port]
  set register_root {}
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_regs_* [[$iterm getInst] getName]]} {
      set register_root [$iterm getInst]
    }
  }
  lassign [gated_split $port] gated ungated
  if {$register_root eq {} || $gated eq {} || $ungated eq {}} {
    continue
  }
  set target [mean_of [register_arrivals $port] $gated]
  set head [$register_root findITerm A]
  set count 0
  set now [ungated_mean $port $ungated]
  set step 15.0
  while {$target - $now > $step / 2} {
    set buffer_name ${port}_registers_delay_$count
    insert_buffer -net [[$head getNet] getName] -load_pins [get_pins [[$head getInst] getName]/A] \
      -buffer_cell $clock_delay_buffer -location [location_of $register_root] \
      -buffer_name $buffer_name -net_name ${port}_registers_delay_net_$count
    # insert_buffer may append a number to the name, so the new buffer is
    # found as the driver of the pin that it now feeds
    set buffer [[driver_iterm [$head getNet]] getInst]
    fix_in_column $buffer [location_of $register_root] [expr {$count + 1}]
    set head [$buffer findITerm A]
    estimate_parasitics -placement
    set before $now
    set now [ungated_mean $port $ungated]
    set step [expr {$now - $before}]
    incr count
  }
  puts [format "%s registers without a gate: %d delay buffers, mean %.1f ps for the gated mean of %.1f ps" \
    $port $count $now $target]
}
tree_report "after the register trees"

# common insertion
# The trees meet at the mean of the slowest, so that they stay together
# under clk_scan in shift mode.
set means {}
foreach port {clk_core clk_pcs} {
  dict set means $port [mean_arrival $port]
}
set common [tcl::mathfunc::max {*}[dict values $means]]
dict for {port value} $means {
  set mux [dict get $root_mux $port]
  pad_net [[[$mux findITerm Y] getNet] getName] [location_of $mux] ${port}_root $common [list mean_arrival $port]
}

# clk_cfg is trimmed at its root to the clk_core registers on the 2:1 paths,
# found in the fan-in and fan-out of the clk_cfg registers.
set core_arrivals [register_arrivals clk_core]
set crossing {}
foreach pin [all_registers -clock [get_clocks clk_cfg] -clock_pins -edge_triggered] {
  set cell [instance_of $pin]
  foreach start [get_fanin -to [get_pins $cell/D] -startpoints_only -flat] {
    set name [instance_of $start]
    if {[dict exists $core_arrivals $name]} {
      dict set crossing $name [dict get $core_arrivals $name]
    }
  }
  foreach end [get_fanout -from [get_pins $cell/QN] -endpoints_only -flat] {
    set name [instance_of $end]
    if {[dict exists $core_arrivals $name]} {
      dict set crossing $name [dict get $core_arrivals $name]
    }
  }
}
set crossing_mean [mean [dict values $crossing]]
puts [format "clk_core registers on the 2:1 paths: %d, mean arrival %.1f ps" [dict size $crossing] $crossing_mean]
set mux [dict get $root_mux clk_cfg]
pad_net [[[$mux findITerm Y] getNet] getName] [location_of $mux] clk_cfg_root $crossing_mean {mean_arrival clk_cfg}
tree_report "after the root delays"

# macro clock pins on register leaves
# A macro clock pin loads a leaf like forty flops, so each pin gets a leaf
# buffer of its own at the pin, fed from the net that feeds the buffer of a
# chosen ungated leaf. The leaf is chosen by the gap between its registers'
# mean arrival and 5 ps ahead of the registers that drive the macro, which
# helps hold at the macro, with 0.4 ps for each um from the leaf buffer,
# the cost of a buffered M5 line. A pin still outside the window after the
# first measurement tries the next two leaves.
set registers_of_net [dict create]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  dict lappend registers_of_net [[$clock getNet] getName] [$inst getName]
}
foreach port {clk_core clk_pcs} {
  dict set port_arrivals $port [register_arrivals $port]
}

set macro_count 0
foreach entry $macro_clock_pins {
  lassign $entry inst pin old_net
  set name [$inst getName]/$pin
  set port [lindex [root_of $old_net] 0]
  set arrivals [dict get $port_arrivals $port]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
      lappend inputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  set drivers {}
  foreach start [get_fanin -to $inputs -startpoints_only -flat] {
    set register [instance_of $start]
    if {[dict exists $arrivals $register]} {
      dict set drivers $register 1
    }
  }
  set driver_mean [mean_of $arrivals [dict keys $drivers]]
  if {$driver_mean eq {}} {
    error "$name: no register of $port drives the macro"
  }

  set pin_box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  dict for {net_name registers} $registers_of_net {
    lassign [root_of [$block findNet $net_name]] net_port gated
    set leaf_mean [mean_of $arrivals $registers]
    if {$net_port ne $port || $gated || $leaf_mean eq {}} {
      continue
    }
    set leaf_buffer [[driver_iterm [$block findNet $net_name]] getInst]
    lassign [$leaf_buffer getLocation] x y
    set distance [expr {double(abs($x - $pin_x) + abs($y - $pin_y)) / $dbu}]
    set feed [[$leaf_buffer findITerm A] getNet]
    lappend candidates [list [expr {abs($leaf_mean - $driver_mean + 5.0) + 0.4 * $distance}] [$feed getName] \
      $distance [$leaf_buffer getMaster]]
  }
  set candidates [lrange [lsort -real -index 0 $candidates] 0 2]
  lassign [lindex $candidates 0] score feed distance master

  set iterm [$inst findITerm $pin]
  set buffer [odb::dbInst_create $block $master macro_clock_buffer_$macro_count]
  set net [odb::dbNet_create $block macro_clock_$macro_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $feed]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation [expr {$pin_x - [$master getWidth] / 2}] [expr {$pin_y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  dict set hung $name [list $buffer $port $driver_mean [dict size $drivers] $candidates]
  incr macro_count
}
estimate_parasitics -placement

proc macro_offset {name driver_mean} {
  return [expr {[get_property [get_pins $name] arrival_max_rise] - $driver_mean}]
}

set channel [open $report_dir/cts_macros.txt w]
puts $channel "macro clock pins against the mean of the registers that drive them (func, SS, estimated parasitics)"
puts $channel [format "%-48s %-8s %8s %10s %10s" pin clock drivers distance difference]
set macro_clock_window 30.0
dict for {name entry} $hung {
  lassign $entry buffer port driver_mean drivers candidates
  set input [$buffer findITerm A]
  set tried [list [list [macro_offset $name $driver_mean] [lindex $candidates 0]]]
  foreach candidate [lrange $candidates 1 end] {
    if {abs([lindex $tried end 0]) <= $macro_clock_window} {
      break
    }
    $input disconnect
    $input connect [$block findNet [lindex $candidate 1]]
    estimate_parasitics -placement
    lappend tried [list [macro_offset $name $driver_mean] $candidate]
  }
  lassign [lindex [lsort -real -index 0 [lmap trial $tried {list [expr {abs([lindex $trial 0])}] {*}$trial}]] 0] \
    offset difference candidate
  if {[[$input getNet] getName] ne [lindex $candidate 1]} {
    $input disconnect
    $input connect [$block findNet [lindex $candidate 1]]
    estimate_parasitics -placement
  }
  puts $channel [format "%-48s %-8s %8d %7.1f um %7.1f ps" $name $port $drivers [lindex $candidate 2] $difference]
}
close $channel

# clk_scan branches
# Each mux gets a branch buffer of its own at the clk_scan port, a BUFx6f,
# whose small input leaves the loaded port faster than three BUFx12f did
# (7 ps at SS on the extracted layout). A branch shorter than the clk_core
# branch is then padded at its mux to that one, so that the trees keep their
# balance in shift mode. The clk_core branch is never padded, because its
# tree holds the latest registers and sets the shift-mode insertion, and on
# the extracted layout the clk_cfg and clk_pcs trees arrived over 20 ps
# ahead of it, which a longer clk_pcs branch only narrows.
set branch_buffer BUFx6f_ASAP7_75t_SL
set pin_box [[lindex [[$block findBTerm clk_scan] getBPins] 0] getBBox]
set branch_location [list [expr {double([$pin_box xMin]) / $dbu}] [expr {double([[$block getCoreArea] yMax]) / $dbu - 1.0}]]
dict for {port mux} $root_mux {
  insert_buffer -net clk_scan -load_pins [get_pins [$mux getName]/B1] -buffer_cell $branch_buffer \
    -location $branch_location -buffer_name clk_scan_branch_$port -net_name clk_scan_$port
  set buffer [[driver_iterm [[$mux findITerm B1] getNet]] getInst]
  $buffer setLocation {*}[lmap value $branch_location {expr {round($value * $dbu)}}]
}

create_clock -name clk_scan -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks clk_scan]
estimate_parasitics -placement

proc branch_arrival {mux} {
  return [get_property [get_pins [$mux getName]/B1] arrival_max_rise]
}

set core_branch [branch_arrival [dict get $root_mux clk_core]]
dict for {port mux} $root_mux {
  set branch [[[$mux findITerm B1] getNet] getName]
  pad_net $branch [location_of $mux] clk_scan_$port $core_branch [list branch_arrival $mux]
}
set channel [open $report_dir/cts_tree.txt a]
puts $channel "clk_scan at the mux inputs (SS, estimated parasitics, from the clk_scan port)"
dict for {port mux} $root_mux {
  puts $channel [format "  %-8s %6.1f ps" $port [branch_arrival $mux]]
}
close $channel
delete_clock [get_clocks clk_scan]

# clock nets
# Every net of the trees and branches takes the clock type and a rule of
# double spacing on M5 to M7. The width stays at the minimum, because the
# width tables of M4 to M7 allow only the minimum and five times it, and a
# double-width wire broke the RECTONLY rule on M5 at more than 2,000 places in
# detailed routing.
create_ndr -name clock_spacing -spacing [list $clock_spacing_layers *2]
set rule [$block findNonDefaultRule clock_spacing]
set clock_nets [sta::find_all_clk_nets]
dict for {port mux} $root_mux {
  set net [[$mux findITerm B1] getNet]
  while {$net ne "NULL"} {
    lappend clock_nets $net
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}
set clock_nets [lsort -unique $clock_nets]
foreach net $clock_nets {
  $net setNonDefaultRule $rule
  $net setSigType CLOCK
}
puts "clock nets with double spacing: [llength $clock_nets]"

# constraints on the built trees
set ::clock_tree_built 1
read_sdc [dict get $sdc_files func]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# scan chains in the order of the clock tree
source flow/scan_restitch.tcl

# setup repair
# The delay cells are kept for hold repair alone.
set delay_cells [get_lib_cells HB*_ASAP7_75t_*]
set_dont_use $delay_cells
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired at global route, on the routes' parasitics. Repaired
# here on placement parasitics with the chains as placement stitched them,
# it put delay cells on scan hops that the re-stitch and the routed layout
# did not need (1,780 buffers of the scan class, 0.62% of the cell area
# needed of 2.97%).

# legal positions
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# reports
source flow/reports.tcl
stage_report cts
tree_report "after repair"

write_db $build_dir/4_1_cts.odb
