# master, place, orientation and pin nets of a cell
proc cell_state {inst} {
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}

proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [cell_state $inst]
  }
  return $states
}

# cells that are new or have another master
proc resized_cells {block before} {
  set resized {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
      lappend resized $name
    }
  }
  return $resized
}

proc removed_cells {block before} {
  set removed {}
  foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
      lappend removed $name
    }
  }
  return $removed
}

# nets that lose their wires
# Every net of a new, resized, moved or removed cell, and both nets of a pin
# that moved to another net. The result is the count of changed cells and a
# dictionary of the nets by name.
proc touch_net {block touched_name name} {
  upvar $touched_name touched
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched $name $net
  }
}

proc touched_nets {block before resized removed} {
  set touched [dict create]
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    incr changed
    set old_pins {}
    if {[dict exists $before $name]} {
      set old_pins [lindex [dict get $before $name] 3]
    }
    set whole [expr {$name in $resized || [lrange [dict get $before $name] 1 2] ne [lrange $now 1 2]}]
    foreach pin [lindex $now 3] old $old_pins {
      if {$whole || $pin ne $old} {
        touch_net $block touched [lindex $pin 1]
        touch_net $block touched [lindex $old 1]
      }
    }
  }
  foreach name $removed {
    foreach pin [lindex [dict get $before $name] 3] {
      touch_net $block touched [lindex $pin 1]
    }
  }
  return [list $changed $touched]
}

proc remove_wires {touched} {
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The changed nets keep their guides and are routed by flow/eco_route.tcl.
proc write_changes {stage changed resized removed touched} {
  global report_dir
  set channel [open $report_dir/${stage}_changes.txt w]
  puts $channel "cells changed or added $changed, of them new or resized [llength $resized], removed [llength $removed], nets routed again [dict size $touched]"
  close $channel
  puts [exec cat $report_dir/${stage}_changes.txt]

  set channel [open $report_dir/${stage}_nets.txt w]
  puts $channel [join [dict keys $touched] \n]
  close $channel
}

# estimates of changed nets
# est::estimate_parasitic_net crashes until the estimator has been set up.
# remove_buffers sets it up, and given a macro it leaves the macro in place
# with a warning (RSZ-0097). The delays are computed again only where the
# caller asks, since an edit of the database since the last timing update
# already makes them stale.
set estimator_ready 0
proc estimate_nets {names {invalidate 1}} {
  global block estimator_ready
  if {!$estimator_ready} {
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        remove_buffers [get_cells [$inst getName]]
        break
      }
    }
    set estimator_ready 1
  }
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    est::estimate_parasitic_net [get_nets -of_objects [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]]
  }
  if {$invalidate} {
    sta::delays_invalid
  }
}
