set block [ord::get_db_block]

# chains as stitched at placement
set chain_report $report_dir/scan_chains.txt
if {![file isfile $chain_report]} {
  error "scan restitch: no chain report $chain_report"
}
set channel [open $chain_report]
set lines [split [string trim [read $channel]] "\n"]
close $channel
if {[regexp -all -inline {\S+} [lindex $lines 0]] ne {chain domain length parity first last}} {
  error "scan restitch: $chain_report has no column header"
}
set chain_domains {}
set chain_lengths {}
foreach line [lrange $lines 1 end] {
  set fields [regexp -all -inline {\S+} $line]
  if {[llength $fields] != 6 || [lindex $fields 0] != [llength $chain_domains] || ![string is integer -strict [lindex $fields 2]]} {
    error "scan restitch: cannot read the report line: $line"
  }
  lappend chain_domains [lindex $fields 1]
  lappend chain_lengths [lindex $fields 2]
}
if {[llength $chain_domains] != 16} {
  error "scan restitch: $chain_report lists [llength $chain_domains] chains, 16 expected"
}

# A chain is followed back from its scan_out gate to its scan_in port. The
# buffers and inverters that electrical repair put on the hops are passed.
proc scan_chain_of {index} {
  set block [ord::get_db_block]
  set gate [$block findInst scan_out_gate_$index]
  if {$gate eq "NULL"} {
    error "scan restitch: no scan_out_gate_$index"
  }
  set net [[$gate findITerm A] getNet]
  set flops {}
  set inversions 0
  set head NULL
  for {set step 0} {$step < 100000} {incr step} {
    if {$net eq "NULL"} {
      error "scan restitch: chain $index has an unconnected pin"
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        if {[$bterm getName] ne "scan_in\[$index\]"} {
          error "scan restitch: chain $index starts at [$bterm getName]"
        }
        return [list [lreverse $flops] [expr {$inversions % 2}] $head]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      error "scan restitch: chain $index has an undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
      lappend flops $inst
      incr inversions
      set head [[$inst findITerm SI] getNet]
      set net $head
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      incr inversions
      set net [[$inst findITerm A] getNet]
    } else {
      error "scan restitch: chain $index passes [$inst getName] ($master)"
    }
  }
  error "scan restitch: chain $index does not reach scan_in"
}

proc clock_leaf_of {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    error "scan restitch: [$inst getName] has no clock net"
  }
  return [[$clock getNet] getName]
}

# mean hop length and hops between leaves, per domain
proc hop_summary {title chains domains} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach domain [lsort -unique $domains] {
    set count 0
    set hops 0
    set length 0.0
    set across 0
    foreach chain $chains chain_domain $domains {
      if {$chain_domain ne $domain} {
        continue
      }
      incr count
      foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        lassign [$from getLocation] from_x from_y
        lassign [$to getLocation] to_x to_y
        incr hops
        set length [expr {$length + double(abs($to_x - $from_x) + abs($to_y - $from_y)) / $dbu}]
        if {[clock_leaf_of $from] ne [clock_leaf_of $to]} {
          incr across
        }
      }
    }
    puts [format "scan restitch: %-6s %-8s %2d chains, %5d hops, mean hop %5.2f um, %4d hops between clock leaves" \
      $title $domain $count $hops [expr {$length / max($hops, 1)}] $across]
  }
}

set chains {}
set heads {}
set domain_of [dict create]
set index 0
foreach domain $chain_domains length $chain_lengths {
  lassign [scan_chain_of $index] flops parity head
  if {[llength $flops] != $length} {
    error "scan restitch: chain $index has [llength $flops] flops in the netlist and $length in $chain_report"
  }
  incr index
  lappend chains $flops
  lappend heads $head
  foreach inst $flops {
    if {[dict exists $domain_of [$inst getName]]} {
      error "scan restitch: [$inst getName] is on more than one chain"
    }
    dict set domain_of [$inst getName] $domain
  }
}
hop_summary before $chains $chain_domains

# Spare cells are placed after stitching and stay off the chains. Any other
# scan flop off the chains is an error.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] || ![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![dict exists $domain_of $name]} {
    error "scan restitch: $name is on no chain"
  }
}

# order by clock tree
# Each domain's flops are taken depth first down its clock tree. At every
# tree net the nets below it (at the centroid of their flops) and the flops
# on it are visited nearest first from the last flop taken, so a hop between
# leaves mostly joins two leaves of one buffer. With a plain serpentine over
# the leaf centroids three times as many hops fell under the hold margin at
# FF in shift mode, nearly all of them between leaves of different buffers.
proc clock_parent_of {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [[$inst findITerm CLK] getNet]
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      return [[$inst findITerm A] getNet]
    }
  }
  return NULL
}

proc order_below {net} {
  global tree_children tree_flops tree_sums last_x last_y
  set items {}
  if {[dict exists $tree_children $net]} {
    foreach child [dict get $tree_children $net] {
      lassign [dict get $tree_sums $child] sum_x sum_y count
      lappend items [list $child [expr {$sum_x / $count}] [expr {$sum_y / $count}] 1]
    }
  }
  if {[dict exists $tree_flops $net]} {
    foreach entry [dict get $tree_flops $net] {
      lappend items [list {*}$entry 0]
    }
  }
  set order {}
  while {$items ne {}} {
    set nearest 0
    set distance {}
    set position 0
    foreach item $items {
      lassign $item name x y
      set gap [expr {abs($x - $last_x) + abs($y - $last_y)}]
      if {$distance eq {} || $gap < $distance} {
        set nearest $position
        set distance $gap
      }
      incr position
    }
    lassign [lindex $items $nearest] name x y is_net
    set items [lreplace $items $nearest $nearest]
    if {$is_net} {
      lappend order {*}[order_below $name]
    } else {
      lappend order $name
      lassign [list $x $y] last_x last_y
    }
  }
  return $order
}

set order_of [dict create]
foreach domain [lsort -unique $chain_domains] {
  set tree_children [dict create]
  set tree_flops [dict create]
  set tree_sums [dict create]
  set xs {}
  set ys {}
  foreach chain $chains chain_domain $chain_domains {
    if {$chain_domain ne $domain} {
      continue
    }
    foreach inst $chain {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
      set net [[$inst findITerm CLK] getNet]
      dict lappend tree_flops [$net getName] [list $inst $x $y]
      for {set depth 0} {$net ne "NULL"} {incr depth} {
        if {$depth > 64} {
          error "scan restitch: the clock of [$inst getName] does not reach a root"
        }
        set name [$net getName]
        if {![dict exists $tree_sums $name]} {
          dict set tree_sums $name {0.0 0.0 0}
        }
        lassign [dict get $tree_sums $name] sum_x sum_y count
        dict set tree_sums $name [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
        set parent [clock_parent_of $net]
        set parent_name [expr {$parent eq "NULL" ? "" : [$parent getName]}]
        if {![dict exists $tree_children $parent_name] || $name ni [dict get $tree_children $parent_name]} {
          dict lappend tree_children $parent_name $name
        }
        set net $parent
      }
    }
  }
  set last_x [tcl::mathfunc::min {*}$xs]
  set last_y [tcl::mathfunc::min {*}$ys]
  dict set order_of $domain [order_below ""]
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

# cut into chains of the stitched lengths
set restitched {}
set ends_moved 0
set taken [dict create]
foreach domain $chain_domains {
  dict set taken $domain 0
}
foreach chain $chains domain $chain_domains {
  set length [llength $chain]
  set start [dict get $taken $domain]
  set new_chain [lrange [dict get $order_of $domain] $start [expr {$start + $length - 1}]]
  dict set taken $domain [expr {$start + $length}]

  set last [expr {$length - 1}]
  set end $last
  while {$end >= 0 && [captures_from_other_domain [lindex $new_chain $end]]} {
    incr end -1
  }
  if {$end < 0} {
    error "scan restitch: every flop of a $domain chain captures from another domain"
  }
  if {$end != $last} {
    set moved [lindex $new_chain $end]
    set new_chain [lreplace $new_chain $end $end]
    lappend new_chain $moved
    incr ends_moved
  }
  lappend restitched $new_chain
}
puts "scan restitch: chains whose last flop was moved off a capture from another domain: $ends_moved"
dict for {domain order} $order_of {
  if {[dict get $taken $domain] != [llength $order]} {
    error "scan restitch: $domain has [llength $order] scan flops and [dict get $taken $domain] places on its chains"
  }
}

# rewiring
# Only SI pins and the A inputs of the scan_out gates move. Each chain keeps
# the net of its scan_in buffer, and SI is taken off the previous flop's QN.
# A buffer left without a load by the move is removed with its net.
set released {}
set index 0
foreach chain $restitched head $heads {
  set previous $head
  foreach inst $chain {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend released [$si getNet]
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      error "scan restitch: [$inst getName]/QN is not connected"
    }
  }
  set gate_input [[$block findInst scan_out_gate_$index] findITerm A]
  if {[$gate_input getNet] ne $previous} {
    lappend released [$gate_input getNet]
    $gate_input disconnect
    $gate_input connect $previous
  }
  incr index
}

set removed 0
while {$released ne {}} {
  set net [lindex $released 0]
  set released [lrange $released 1 end]
  if {$net eq "NULL" || [$net getBTerms] ne {}} {
    continue
  }
  set driver NULL
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0 || $driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    continue
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  if {$input ni $released} {
    lappend released $input
  }
  incr removed
}
puts "scan restitch: buffers left without a load and removed: $removed"

# the netlist must give the chains as ordered
set lines [list [format "%-5s %-8s %6s %-6s %s %s" chain domain length parity first last]]
set index 0
foreach chain $restitched domain $chain_domains {
  lassign [scan_chain_of $index] flops parity
  if {$flops ne $chain} {
    error "scan restitch: chain $index in the netlist differs from its order"
  }
  lappend lines [format "%-5d %-8s %6d %-6s %s %s" $index $domain [llength $flops] [expr {$parity ? "odd" : "even"}] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
set report [open $chain_report w]
puts $report [join $lines "\n"]
close $report
hop_summary after $restitched $chain_domains
puts "scan restitch: 16 chains written to $chain_report"

estimate_parasitics -placement
