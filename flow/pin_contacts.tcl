# routed pins that the detailed router's workers would cut
# A worker of the detailed router takes a pin as a terminal wherever a wire of
# the pin's net ends on the pin at the worker's edge, and then needs one of
# the pin's access points inside the worker, or stops with DRT-1231. The
# first route leaves such ends on the long M2 pins of the scan flops, where
# it cut a wire at the edge of a worker of an earlier iteration and the
# access point lies across that edge. Workers are 7 gcells wide, and their
# edges move by a gcell or more from one iteration to the next, so every
# gcell line is taken as an edge. The result is a dictionary of the pins by
# net name.
proc cut_pin_contacts {block} {
  set grid [$block getGCellGrid]
  set lines [dict create x [$grid getGridX] y [$grid getGridY]]
  set span 7

  set found [dict create]
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
      continue
    }

    # straight pieces of the wire, by layer
    set pieces {}
    set last {}
    $decoder begin [$net getWire]
    while 1 {
      set op [$decoder next]
      if {$op == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set last {}
      } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
        set layer [[$decoder getLayer] getName]
        set point [lrange [$decoder getPoint] 0 1]
        if {$last ne {} && [lindex $last 0] eq $layer} {
          lappend pieces [list $layer {*}[lindex $last 1] {*}$point]
        }
        set last [list $layer $point]
      } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
        if {$last ne {}} {
          set last [list [[$decoder getLayer] getName] [lindex $last 1]]
        }
      }
    }

    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getOrigin] origin_x origin_y
      lassign [dict get {R0 {1 1} MX {1 -1} MY {-1 1} R180 {-1 -1}} [$inst getOrient]] sign_x sign_y
      set points {}
      foreach point [$iterm getPrefAccessPoints] {
        lassign [$point getPoint] x y
        lappend points [list [expr {$origin_x + $sign_x * $x}] [expr {$origin_y + $sign_y * $y}]]
      }
      if {$points eq {}} {
        continue
      }
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        set layer_name [$layer getName]
        foreach piece $pieces {
          lassign $piece piece_layer x1 y1 x2 y2
          if {$piece_layer ne $layer_name} {
            continue
          }
          set low_x [expr {max(min($x1, $x2), [$box xMin])}]
          set high_x [expr {min(max($x1, $x2), [$box xMax])}]
          set low_y [expr {max(min($y1, $y2), [$box yMin])}]
          set high_y [expr {min(max($y1, $y2), [$box yMax])}]
          if {$low_x > $high_x || $low_y > $high_y} {
            continue
          }
          foreach {axis low high other} [list x $low_x $high_x $low_y y $low_y $high_y $low_x] {
            set axis_lines [dict get $lines $axis]
            for {set index 0} {$index < [llength $axis_lines]} {incr index} {
              set edge [lindex $axis_lines $index]
              if {$edge < $low || $edge > $high} {
                continue
              }
              # the two workers that meet at this edge, and the span across
              # the other axis that holds the wire's end
              set before [lindex $axis_lines [expr {max(0, $index - $span)}]]
              set after [lindex $axis_lines [expr {min([llength $axis_lines] - 1, $index + $span)}]]
              set across_lines [dict get $lines [expr {$axis eq "x" ? "y" : "x"}]]
              set first [expr {$index % $span}]
              set across_low [lindex $across_lines 0]
              set across_high [lindex $across_lines end]
              for {set step $first} {$step < [llength $across_lines]} {incr step $span} {
                set line [lindex $across_lines $step]
                if {$line <= $other} {
                  set across_low $line
                } else {
                  set across_high $line
                  break
                }
              }
              foreach side [list [list $before $edge] [list $edge $after]] {
                set held 0
                foreach point $points {
                  lassign $point point_x point_y
                  set along [expr {$axis eq "x" ? $point_x : $point_y}]
                  set across [expr {$axis eq "x" ? $point_y : $point_x}]
                  if {$along >= [lindex $side 0] && $along <= [lindex $side 1]
                      && $across >= $across_low && $across <= $across_high} {
                    set held 1
                  }
                }
                if {!$held} {
                  dict lappend found [$net getName] "[$inst getName]/[[$iterm getMTerm] getName]"
                }
              }
            }
          }
        }
      }
    }
  }
  return $found
}
