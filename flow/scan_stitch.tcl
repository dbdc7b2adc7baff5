source flow/settings.tcl

# database
# Run alone with IN and OUT set, or sourced by the flow on the database it has open.
if {[info exists ::env(IN)]} {
  read_libraries ss
  read_db $::env(IN)
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "scan stitch: no database open and IN not set"
}

# chains per domain, in the order of the scan ports
set chain_plan {clk_cfg 1 clk_pcs 2 clk_core 13}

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

proc net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "scan stitch: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

# clock ports behind a clock net
# The clock mux is an AO22 whose A1 and B1 take the functional clock and
# clk_scan; its select inputs and the clock gate enables are not followed.
set clock_inputs {ICG CLK AO22 {A1 B1} BUF A HB A INV A CKINV A}
set clock_roots [dict create]
set clock_muxes [dict create]

proc clock_ports_of {net} {
  global clock_inputs clock_roots clock_muxes
  set key [$net getName]
  if {[dict exists $clock_roots $key]} {
    return [dict get $clock_roots $key]
  }
  lassign [driver_of $net] kind source
  switch $kind {
    port {
      set ports [list $source]
    }
    pin {
      set inst [$source getInst]
      set master [[$inst getMaster] getName]
      set pins {}
      dict for {prefix inputs} $clock_inputs {
        if {[string match $prefix* $master]} {
          set pins $inputs
          break
        }
      }
      if {$pins eq {}} {
        error "scan stitch: clock net $key is driven by [$inst getName] ($master)"
      }
      set ports {}
      foreach pin $pins {
        lappend ports {*}[clock_ports_of [net_of $inst $pin]]
      }
      set ports [lsort -unique $ports]
      if {[string match AO22* $master]} {
        dict lappend clock_muxes [join $ports] [$inst getName]
      }
    }
    default {
      error "scan stitch: clock net $key has no driver"
    }
  }
  dict set clock_roots $key $ports
  return $ports
}

# flops and their domains
# Every flop must be a scan flop, except the reset synchronizers, which are
# the only flops with an asynchronous reset.
set flops [dict create]
set domain_of [dict create]
set left_out {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASR* $master]} {
    lappend left_out [$inst getName]
    continue
  }
  if {[string match DFF* $master]} {
    error "scan stitch: [$inst getName] ($master) is not a scan flop"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set ports [clock_ports_of [net_of $inst CLK]]
  set functional [lsearch -all -inline -not $ports clk_scan]
  if {[llength $ports] != 2 || [llength $functional] != 1} {
    error "scan stitch: [$inst getName] is clocked from {$ports}, not from clk_scan and one functional clock"
  }
  set domain [lindex $functional 0]
  lassign [$inst getLocation] x y
  dict lappend flops $domain [list $inst $x $y]
  dict set domain_of [$inst getName] $domain
}
dict for {domain count} $chain_plan {
  if {![dict exists $flops $domain]} {
    error "scan stitch: no scan flops found in $domain"
  }
}
if {[llength [dict keys $flops]] != [llength [dict keys $chain_plan]]} {
  error "scan stitch: scan flops in domains {[dict keys $flops]}"
}
puts "scan stitch: left out [llength $left_out] flops with an asynchronous reset"
dict for {ports names} $clock_muxes {
  puts "scan stitch: clock mux [join $names] selects {$ports}"
}

# scan enable
proc source_port {net} {
  lassign [driver_of $net] kind source
  if {$kind eq "port"} {
    return $source
  }
  if {$kind eq "pin"} {
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master]} {
      return [source_port [net_of $inst A]]
    }
  }
  return ""
}

dict for {domain list} $flops {
  foreach entry $list {
    set inst [lindex $entry 0]
    if {[source_port [net_of $inst SE]] ne "scan_en"} {
      error "scan stitch: [$inst getName]/SE does not come from scan_en"
    }
  }
}

# order by placement
# A serpentine over horizontal bands. The band height minimises the expected
# length of a serpentine through N evenly spread points in a W x H box,
# N h / 3 + W H / h, which gives h = sqrt(3 W H / N).
proc serpentine {list} {
  set xs [lmap entry $list {lindex $entry 1}]
  set ys [lmap entry $list {lindex $entry 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max([tcl::mathfunc::max {*}$xs] - $x0, 1)}]
  set height [expr {max([tcl::mathfunc::max {*}$ys] - $y0, 1)}]
  set band [expr {sqrt(3.0 * $width * $height / [llength $list])}]

  set keyed {}
  foreach entry $list {
    lassign $entry inst x y
    set row [expr {int(($y - $y0) / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set sorted [lsort -integer -index 1 $keyed]
  set sorted [lsort -integer -index 0 $sorted]
  return [lmap entry $sorted {lindex $entry 2}]
}

# A chain must not end on a register that captures from another domain,
# such as the first stage of a synchronizer, because its output would then
# leave the block at scan_out before it has settled.
proc captures_from_other_domain {inst} {
  global domain_of
  set own [dict get $domain_of [$inst getName]]
  foreach start [get_fanin -to [get_pins [$inst getName]/D] -startpoints_only -flat] {
    set name [[sta::sta_to_db_inst [get_cells -of_objects $start]] getName]
    if {[dict exists $domain_of $name] && [dict get $domain_of $name] ne $own} {
      return 1
    }
  }
  return 0
}

set chains {}
dict for {domain count} $chain_plan {
  set order [serpentine [dict get $flops $domain]]
  set total [llength $order]
  if {$total < $count} {
    error "scan stitch: $domain has $total scan flops for $count chains"
  }
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
    set chain [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set last [expr {$length - 1}]
    set end $last
    while {$end >= 0 && [captures_from_other_domain [lindex $chain $end]]} {
      incr end -1
    }
    if {$end < 0} {
      error "scan stitch: every flop of a $domain chain captures from another domain"
    }
    if {$end != $last} {
      set moved [lindex $chain $end]
      set chain [lreplace $chain $end $end]
      lappend chain $moved
    }
    lappend chains [list $domain $chain]
  }
}

# scan ports
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan_out is tied low in the RTL. The tie cell, and any buffer between it
# and the port, is removed before the port gets its chain.
proc free_output {name} {
  set net [port_net $name]
  set removed {}
  while 1 {
    lassign [driver_of $net] kind source
    if {$kind ne "pin"} {
      break
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
      error "scan stitch: the driver of $name also drives other loads"
    }
    lappend removed $inst
    if {[regexp {^TIE(LO|HI)} $master]} {
      break
    }
    if {![regexp {^(BUF|HB)} $master]} {
      error "scan stitch: $name is driven by [$inst getName] ($master), not by a tie cell"
    }
    set net [net_of $inst A]
  }
  if {![regexp {^TIE} [[[lindex $removed end] getMaster] getName]]} {
    error "scan stitch: $name is not tied"
  }
  foreach inst $removed {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach other $nets {
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
  }
  return [port_net $name]
}

# port buffers
# buffer_ports ran before the chains existed, so each scan port gets its
# buffer here, beside its pin on the east edge.
set db [ord::get_db]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_$primary_vt]
set core [$block getCoreArea]

proc place_at_port {inst port} {
  global block core
  set master [$inst getMaster]
  set pin_box [[lindex [[$block findBTerm $port] getBPins] 0] getBBox]
  set x [expr {[$core xMax] - [$master getWidth]}]
  set y [expr {max([$core yMin], min([$pin_box yMin], [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc port_buffer {port input output} {
  global block buffer_master
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_[string map {[ _ ] {}} $port]]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at_port $buffer $port
}

# stitching
# SI is taken off the flop's own QN, where the scan replacement left it.
# Each scan_out passes an AND with scan_mode, which keeps the port at 0 in
# functional operation.
set gate_master [$db findMaster AND2x2_ASAP7_75t_$primary_vt]
set scan_mode_net [port_net scan_mode]

set hop_lengths [dict create]
set report [open $report_dir/scan_chains.txt w]
puts $report [format "%-5s %-8s %6s %-6s %s %s" chain domain length parity first last]
set index 0
foreach entry $chains {
  lassign $entry domain chain
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  port_buffer "scan_in\[$index\]" [port_net "scan_in\[$index\]"] $previous
  set hops 0.0
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set previous [net_of $inst QN]
    lassign [$inst getLocation] x y
    if {$inst ne [lindex $chain 0]} {
      set hops [expr {$hops + abs($x - $last_x) + abs($y - $last_y)}]
    }
    lassign [list $x $y] last_x last_y
  }
  dict lappend hop_lengths $domain [expr {$hops / [$block getDbUnitsPerMicron] / max([llength $chain] - 1, 1)}]

  set out_net [free_output "scan_out\[$index\]"]
  set gated_net [odb::dbNet_create $block scan_out_gated_$index]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_mode_net
  [$gate findITerm Y] connect $gated_net
  place_at_port $gate "scan_out\[$index\]"
  port_buffer "scan_out\[$index\]" $gated_net $out_net

  set length [llength $chain]
  set parity [expr {$length % 2 ? "odd" : "even"}]
  puts $report [format "%-5d %-8s %6d %-6s %s %s" $index $domain $length $parity \
    [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  incr index
}
close $report
dict for {domain lengths} $hop_lengths {
  puts [format "scan stitch: %-8s %2d chains, mean hop between flops %.2f um" $domain [llength $lengths] \
    [expr {[tcl::mathop::+ {*}$lengths] / [llength $lengths]}]]
}
puts "scan stitch: $index chains written to $report_dir/scan_chains.txt"

# scan_mode reaches the clock muxes and the scan_out gates through a buffer,
# which electrical repair can then split for slew
set scan_mode_loads [$scan_mode_net getITerms]
set scan_mode_buffered [odb::dbNet_create $block scan_mode_buffered]
foreach iterm $scan_mode_loads {
  $iterm disconnect
  $iterm connect $scan_mode_buffered
}
port_buffer scan_mode $scan_mode_net $scan_mode_buffered

# the new gates take their supplies
global_connect

if {[info exists ::env(OUT)]} {
  write_db $::env(OUT)
}
