source flow/settings.tcl

# stage and inputs
set stages {floorplan place route}
if {![info exists ::env(STAGE)] || $::env(STAGE) ni $stages} {
  puts "FAIL check_floorplan: STAGE must be one of $stages"
  exit 1
}
set stage $::env(STAGE)
if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  puts "FAIL check_floorplan: no database in DB"
  exit 1
}
if {$stage ne "floorplan"} {
  read_libraries ss
}
read_db $::env(DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set failed {}
set passed 0
proc result {item ok detail} {
  global failed passed
  if {$ok} {
    puts [format "ok   %-12s %s" $item $detail]
    incr passed
  } else {
    puts [format "FAIL %-12s %s" $item $detail]
    lappend failed $item
  }
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set die_width [expr {$die_x1 - $die_x0}]
set die_height [expr {$die_y1 - $die_y0}]

# settings
set expected_settings [list core_width 192.348 core_height 96.66 max_routing_layer M7 \
  pin_layer_vertical M5 pin_layer_horizontal M4]
set wrong {}
foreach {name value} $expected_settings {
  if {![info exists $name] || [set $name] ne $value} {
    lappend wrong "$name is [expr {[info exists $name] ? [set $name] : {not set}}], not $value"
  }
}
if {![info exists macro_halo] || $macro_halo < 2.0} {
  lappend wrong "macro_halo is under 2 um"
}
result settings [expr {$wrong eq {}}] [expr {$wrong eq {} ? "flow/settings.tcl holds the floorplan targets" : [join $wrong ", "]}]

# utilization
# The core was sized for 53% at the scan netlist of RTL freeze and is fixed.
# 50 to 56% is 53% with the standard-cell area 10% either way, which covers
# the repairs of placement and netlist changes up to the freeze.
set used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area [expr {[microns [expr {$core_x1 - $core_x0}]] * [microns [expr {$core_y1 - $core_y0}]]}]
set utilization [expr {100.0 * $used / $core_area}]
set detail [format "%.1f%% of %.0f um2 for cells, taps and macros" $utilization $core_area]
if {$stage eq "route"} {
  puts [format "note utilization %s, not held to the starting figure after the tree and repair" $detail]
} else {
  result utilization [expr {$utilization >= 50.0 && $utilization <= 56.0}] "$detail (50 to 56%)"
}

# outline
set ratio [expr {double($die_width) / $die_height}]
set die_area [expr {[microns $die_width] * [microns $die_height]}]
result outline [expr {$ratio >= 1.8 && $ratio <= 2.2 && $die_area <= 19222.0}] \
  [format "%.2f x %.2f um = %.1f um2 (at most 19,222), width over height %.2f (1.8 to 2.2, long edge south)" \
    [microns $die_width] [microns $die_height] $die_area $ratio]

# macros
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set bad_orientation {}
set off_grid {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MY}} {
    lappend bad_orientation "[$inst getName] [dict get {R90 W R180 S R270 E MX FS MXR90 FE MYR90 FW} [$inst getOrient]]"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend off_grid [$inst getName]
  }
}
result macros [expr {[llength $macros] == 12}] "[llength $macros] macros (12 planned)"
result orientation [expr {$bad_orientation eq {}}] [expr {$bad_orientation eq {} ?
  "every macro in N or FN" : "not N or FN: [join $bad_orientation {, }]"}]
result grid [expr {$off_grid eq {}}] [expr {$off_grid eq {} ?
  "every macro origin on the [microns $grid] um manufacturing grid" : "off the grid: [join $off_grid {, }]"}]

# keep-outs
# No standard cell may stand within the halo of a macro. The pin side must
# also face a free channel of the halo plus 4 um for hold buffers, or be
# covered by a placement blockage.
set halo [expr {round($macro_halo * $dbu)}]
set channel [expr {$halo + round(4.0 * $dbu)}]

# Before placement only the taps stand where they will stay.
set placed_cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  if {$stage eq "floorplan" && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    continue
  }
  lappend placed_cells [list [$inst getName] [box_of [$inst getBBox]]]
}
set blockages [lmap blockage [$block getBlockages] {box_of [$blockage getBBox]}]
set intruders {}
set closed {}
foreach inst $macros {
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set ring [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  foreach cell $placed_cells {
    if {[overlaps $ring [lindex $cell 1]]} {
      lappend intruders "[lindex $cell 0] by [$inst getName]"
    }
  }

  set pins_x 0.0
  set pins_y 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      set pins_x [expr {$pins_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set pins_y [expr {$pins_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr pins
    }
  }
  set pins_x [expr {$pins_x / $pins}]
  set pins_y [expr {$pins_y / $pins}]
  set sides [list \
    west [expr {$pins_x - $x0}] [list [expr {$x0 - $channel}] $y0 $x0 $y1] \
    east [expr {$x1 - $pins_x}] [list $x1 $y0 [expr {$x1 + $channel}] $y1] \
    south [expr {$pins_y - $y0}] [list $x0 [expr {$y0 - $channel}] $x1 $y0] \
    north [expr {$y1 - $pins_y}] [list $x0 $y1 $x1 [expr {$y1 + $channel}]]]
  set side ""
  foreach {name distance strip} $sides {
    if {$side eq "" || $distance < $nearest} {
      lassign [list $name $distance $strip] side nearest pin_strip
    }
  }
  lassign $pin_strip sx0 sy0 sx1 sy1
  set free [expr {$sx0 >= $core_x0 && $sy0 >= $core_y0 && $sx1 <= $core_x1 && $sy1 <= $core_y1}]
  foreach other $macros {
    if {$other ne $inst && [overlaps $pin_strip [box_of [$other getBBox]]]} {
      set free 0
    }
  }
  set blocked 0
  foreach blockage $blockages {
    if {[overlaps $pin_strip $blockage]} {
      set blocked 1
    }
  }
  if {!$free && !$blocked} {
    lappend closed "[$inst getName] ($side)"
  }
}
result halo [expr {$intruders eq {}}] [expr {$intruders eq {} ?
  "[llength $placed_cells] placed cells, none within [microns $halo] um of a macro" :
  "[llength $intruders] cells in halos, such as [join [lrange $intruders 0 4] {, }]"}]
result channels [expr {$closed eq {}}] [expr {$closed eq {} ?
  "every macro pin side faces [microns $channel] um of free channel" :
  "no channel of [microns $channel] um on the pin side of [join $closed {, }]"}]

# pins
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set expected_pins [dict create \
  south [concat [bus rx_data 144] rx_valid rx_credit clk_pcs rst_pcs_n tx_credit tx_valid \
    [bus tx_data 128] [bus port_status 256]] \
  north [concat clk_cfg rst_cfg_n s_axi clk_core rst_core_n clk_scan] \
  east [concat scan_mode scan_en [bus scan_in 16] [bus scan_out 16]] \
  west {}]
set pin_layer [dict create south $pin_layer_vertical north $pin_layer_vertical \
  east $pin_layer_horizontal west $pin_layer_horizontal]

set found [dict create south {} north {} east {} west {}]
set pin_faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set bpins [$bterm getBPins]
  if {$bpins eq {} || [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend pin_faults "$name is not placed"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set distances [list south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}] \
    west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  if {[dict get $distances $edge] > $dbu} {
    lappend pin_faults "$name is not on an edge"
    continue
  }
  if {[[$box getTechLayer] getName] ne [dict get $pin_layer $edge]} {
    lappend pin_faults "$name is on [[$box getTechLayer] getName]"
  }
  set position [expr {$edge in {south north} ? $x : $y}]
  dict lappend found $edge [list $name $position]
}

set middle_x [expr {($die_x0 + $die_x1) / 2.0}]
set middle_y [expr {($die_y0 + $die_y1) / 2.0}]
dict for {edge expected} $expected_pins {
  set names {}
  foreach entry [lsort -real -index 1 [dict get $found $edge]] {
    lassign $entry name position
    if {[string match s_axi_* $name]} {
      if {$position > $middle_x} {
        lappend pin_faults "$name is in the east half"
      }
      if {[lindex $names end] eq "s_axi"} {
        continue
      }
      set name s_axi
    }
    lappend names $name
  }
  if {$names ne $expected} {
    for {set index 0} {$index < [llength $names]} {incr index} {
      if {[lindex $names $index] ne [lindex $expected $index]} {
        break
      }
    }
    if {$index >= [llength $expected]} {
      lappend pin_faults "$edge edge has [lindex $names $index] beyond its last pin"
    } elseif {$index >= [llength $names]} {
      lappend pin_faults "$edge edge lacks [lindex $expected $index]"
    } else {
      lappend pin_faults "$edge edge has [lindex $names $index] where [lindex $expected $index] is expected"
    }
  }
}
foreach {name axis limit} [list clk_core x 0.2 rst_core_n x 0.2 clk_scan x 0.2] {
  foreach entry [concat {*}[dict values $found]] {
    if {[lindex $entry 0] ne $name} {
      continue
    }
    set centre [expr {$axis eq "x" ? $middle_x : $middle_y}]
    set span [expr {$axis eq "x" ? $die_width : $die_height}]
    if {abs([lindex $entry 1] - $centre) > $limit * $span} {
      lappend pin_faults "$name is more than [expr {round($limit * 100)}]% of the edge from its centre"
    }
  }
}
result pins [expr {$pin_faults eq {}}] [expr {$pin_faults eq {} ?
  "every pin on its edge, layer and place in order" : [join [lrange $pin_faults 0 5] ", "]}]

# routing layers
set top_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set high {}
set routed 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $opcode \
      $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        set layer [$decoder getLayer]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        set layer [[$decoder getTechVia] getTopLayer]
      } \
      $odb::dbWireDecoder_VIA {
        set layer [[$decoder getVia] getTopLayer]
      } \
      default {
        continue
      }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
if {$stage eq "route"} {
  result layers [expr {$routed > 0 && $high eq {}}] [expr {$routed == 0 ? "no signal wiring in the database" :
    $high eq {} ? "$routed routed nets, none above $max_routing_layer" :
    "[llength $high] nets above $max_routing_layer, such as [join [lrange $high 0 4] {, }]"}]
} elseif {$stage eq "place"} {
  set level [$block getMaxRoutingLayer]
  result layers [expr {$level > 0 && $level <= $top_level}] \
    "the database routes signals up to level $level, $max_routing_layer is level $top_level"
} else {
  puts "note layers       not checked in the database, which is not routed at the floorplan stage"
}

# scan chains
# The chains are traced in the netlist from scan_out back to scan_in, and the
# domain of each flop is the clock that reaches it in functional mode.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return [list pin $iterm]
    }
  }
  return {none {}}
}

proc input_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "[$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc source_port {net} {
  lassign [driver_of $net] kind source
  if {$kind eq "port"} {
    return $source
  }
  if {$kind eq "pin" && [regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
    return [source_port [input_net [$source getInst] A]]
  }
  return ""
}

proc trace_chain {index limit} {
  global block
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  if {$net eq "NULL"} {
    error "scan_out\[$index\] is not connected"
  }
  set flops {}
  set inversions 0
  for {set step 0} {$step < $limit} {incr step} {
    lassign [driver_of $net] kind source
    if {$kind eq "port"} {
      if {$source ne "scan_in\[$index\]"} {
        error "chain $index starts at $source"
      }
      return [list [lreverse $flops] [expr {$inversions % 2}]]
    }
    if {$kind eq "none"} {
      error "chain $index has an undriven net [$net getName]"
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lappend flops $inst
      incr inversions
      set net [input_net $inst SI]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [input_net $inst A]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [input_net $inst A]
    } elseif {[string match AND2* $master]} {
      if {[source_port [input_net $inst B]] eq "scan_mode"} {
        set net [input_net $inst A]
      } elseif {[source_port [input_net $inst A]] eq "scan_mode"} {
        set net [input_net $inst B]
      } else {
        error "chain $index passes [$inst getName], an AND without scan_mode"
      }
    } else {
      error "chain $index passes [$inst getName] ($master)"
    }
  }
  error "chain $index does not reach scan_in within $limit cells"
}

if {$stage eq "floorplan"} {
  puts "note chains       not checked, the chains are stitched after global placement"
} else {
  read_sdc [dict get $sdc_files func]
  set domain_of [dict create]
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set clocks [lmap clock [get_property [get_pins [$inst getName]/CLK] clocks] {get_name $clock}]
      dict set domain_of [$inst getName] [join [lsort $clocks] +]
      incr scan_flops
    }
  }

  set chain_faults {}
  set chains {}
  set seen [dict create]
  for {set index 0} {$index < 16} {incr index} {
    if {[catch {trace_chain $index [expr {2 * [llength [$block getInsts]]}]} chain]} {
      lappend chain_faults $chain
      continue
    }
    lassign $chain flops parity
    set domains [lsort -unique [lmap inst $flops {dict get $domain_of [$inst getName]}]]
    if {[llength $domains] != 1} {
      lappend chain_faults "chain $index spans {$domains}"
    }
    foreach inst $flops {
      dict incr seen [$inst getName]
    }

    # a chain must not end on a register that captures from another domain
    set last [lindex $flops end]
    foreach start [get_fanin -to [get_pins [$last getName]/D] -startpoints_only -flat] {
      set name [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
      if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne [lindex $domains 0]} {
        lappend chain_faults "chain $index ends on [$last getName], which captures from [dict get $domain_of $name]"
        break
      }
    }
    lappend chains [list $index [lindex $domains 0] [llength $flops] [expr {$parity ? "odd" : "even"}]]
  }

  set counts [dict create]
  set lengths [dict create]
  foreach chain $chains {
    lassign $chain index domain length
    dict incr counts $domain
    dict lappend lengths $domain $length
  }
  foreach {domain planned} {clk_cfg 1 clk_pcs 2 clk_core 13} {
    set count [expr {[dict exists $counts $domain] ? [dict get $counts $domain] : 0}]
    if {$count != $planned} {
      lappend chain_faults "$count chains in $domain, $planned planned"
    } elseif {[tcl::mathfunc::max {*}[dict get $lengths $domain]] - [tcl::mathfunc::min {*}[dict get $lengths $domain]] > 1} {
      lappend chain_faults "chains of $domain differ by more than one flop"
    }
  }
  set repeated 0
  dict for {name count} $seen {
    if {$count > 1} {
      incr repeated
    }
  }
  if {[dict size $seen] != $scan_flops || $repeated} {
    lappend chain_faults "[dict size $seen] of $scan_flops scan flops on the chains, $repeated on more than one"
  }

  # flops off the chains
  # The reset synchronizers (DFFASR) are not scanned. A non-scan flop named
  # spare_ whose D and CLK are both driven by tie cells is a spare and is left
  # out too. Every other flop must be on a chain.
  set synchronizers 0
  set spares 0
  set unchained {}
  foreach cell [all_registers -cells] {
    set inst [sta::sta_to_db_inst $cell]
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [dict exists $seen [$inst getName]]} {
      continue
    }
    if {[string match DFFASR* $master]} {
      incr synchronizers
      continue
    }
    set tied 1
    foreach pin {D CLK} {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        set tied 0
        continue
      }
      lassign [driver_of [$iterm getNet]] kind source
      if {$kind ne "pin" || ![regexp {^TIE(LO|HI)} [[[$source getInst] getMaster] getName]]} {
        set tied 0
      }
    }
    if {$tied && [string match spare_* [$inst getName]] && ![string match SDF* $master]} {
      incr spares
    } else {
      lappend unchained "[$inst getName] ($master)"
    }
  }
  if {$unchained ne {}} {
    lappend chain_faults "[llength $unchained] [expr {[llength $unchained] == 1 ? "flop" : "flops"}] off the chains\
      that are neither reset synchronizers nor tied spares, such as [join [lrange $unchained 0 2] {, }]"
  }

  # the chain report of the stitching must agree with the netlist
  set report_file [expr {[info exists ::env(CHAINS)] ? $::env(CHAINS) : "$report_dir/scan_chains.txt"}]
  if {![file isfile $report_file]} {
    lappend chain_faults "no chain report $report_file"
  } else {
    set channel [open $report_file]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    if {[regexp -all -inline {\S+} [lindex $lines 0]] ne {chain domain length parity first last}} {
      lappend chain_faults "$report_file has no column header"
    }
    set reported {}
    foreach line [lrange $lines 1 end] {
      set fields [regexp -all -inline {\S+} $line]
      if {[llength $fields] != 6} {
        lappend chain_faults "cannot read the report line: $line"
        continue
      }
      lappend reported [lrange $fields 0 3]
    }
    if {$reported ne $chains} {
      lappend chain_faults "$report_file does not match the chains in the netlist"
    }
  }
  result chains [expr {$chain_faults eq {}}] [expr {$chain_faults eq {} ?
    "16 chains over $scan_flops scan flops, one domain each (clk_cfg 1, clk_pcs 2, clk_core 13),\
      $synchronizers reset synchronizers and $spares spare flops off the chains" :
    [join [lrange $chain_faults 0 5] ", "]}]
}

if {$failed ne {}} {
  puts "FAIL check_floorplan: [llength $failed] items failed at the $stage stage ([join $failed {, }])"
  exit 1
}
puts "PASS check_floorplan: $passed items at the $stage stage"
