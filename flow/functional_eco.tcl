source flow/settings.tcl
read_libraries ss
read_db $::env(RELEASE_DIR)/6_final.odb
set db [ord::get_db]
set block [ord::get_db_block]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# fill out, to be placed again by the finish stage
remove_fillers
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# DEF escapes brackets in names, the database may keep them either way
proc find_net {name} {
  global block
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
  }
  return $net
}

proc find_inst {name} {
  global block
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "functional eco: no instance $name"
  }
  return $inst
}

proc patch_net {target} {
  global block
  lassign $target kind name
  set net [find_net $name]
  if {$net eq "NULL"} {
    if {$kind ne "new"} {
      error "functional eco: no net $name in the release database"
    }
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# new cells
source $build_dir/functional_patch.tcl
set added {}
foreach cell $patch_cells {
  lassign $cell name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "functional eco: no master $master_name"
  }
  lappend added [odb::dbInst_create $block $master $name]
}

# spare gates
# A spare gives up its tie inputs and its don't-touch before it takes the
# cone's nets. The tie net keeps its own don't-touch, because it still ties
# the other spares of the cluster.
set touched [dict create]
set reused {}
foreach cell $patch_spares {
  set name [lindex $cell 0]
  set inst [find_inst $name]
  if {![string match spare_* $name]} {
    error "functional eco: $name is not a spare gate"
  }
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    $net setDoNotTouch $held
    dict set touched [$net getName] $net
  }
  lappend reused $inst
}

foreach entry $patch_pins {
  lassign $entry name pin target
  set net [patch_net $target]
  [[find_inst $name] findITerm $pin] connect $net
  dict set touched [$net getName] $net
}

# changed registers take their new inputs
set cut {}
foreach entry $patch_registers {
  lassign $entry name pin target
  set iterm [[find_inst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [patch_net $target]
  $iterm connect $net
  dict set touched [$net getName] $net
  if {$old ne "NULL"} {
    lappend cut [$old getName]
  }
}

# dead gates
# A gate whose output net has lost its last load is removed, and its inputs
# are looked at in turn. Registers, clock gates, macros and ports stay.
set removed {}
set work $cut
while {[llength $work] > 0} {
  set name [lindex $work 0]
  set work [lrange $work 1 end]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set driver ""
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      incr loads
    }
  }
  incr loads [llength [$net getBTerms]]
  if {$loads > 0} {
    dict set touched $name $net
    continue
  }
  dict unset touched $name
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(DFF|SDF|ICG)} [$master getName]]} {
    dict set touched $name $net
    continue
  }
  foreach iterm [$inst getITerms] {
    set input [$iterm getNet]
    if {[$iterm isInputSignal] && $input ne "NULL"} {
      lappend work [$input getName]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# placement
# Each new cell starts at the mean place of its loads, registers first, and
# legalization then moves only the new cells, every other cell being locked.
set target [dict create]
set pending $added
while {[llength $pending] > 0} {
  set left {}
  foreach inst $pending {
    set x 0
    set y 0
    set count 0
    set ready 1
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm} {
          continue
        }
        set load_inst [$load getInst]
        if {[dict exists $target [$load_inst getName]]} {
          lassign [dict get $target [$load_inst getName]] load_x load_y
        } elseif {[lsearch -exact $added $load_inst] >= 0} {
          set ready 0
          continue
        } else {
          lassign [$load_inst getLocation] load_x load_y
        }
        incr x $load_x
        incr y $load_y
        incr count
      }
    }
    if {!$ready} {
      lappend left $inst
    } elseif {$count == 0} {
      error "functional eco: [$inst getName] has no load"
    } else {
      dict set target [$inst getName] [list [expr {$x / $count}] [expr {$y / $count}]]
    }
  }
  if {[llength $left] == [llength $pending]} {
    error "functional eco: loop among the new cells"
  }
  set pending $left
}
foreach inst $added {
  $inst setLocation {*}[dict get $target [$inst getName]]
  $inst setPlacementStatus PLACED
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# nets that lose their wires
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/functional_eco_congestion.rpt

set channel [open $report_dir/functional_eco_changes.txt w]
puts $channel "cells at start $start_cells (fill removed), added [llength $added], spares used [llength $reused],\
  removed [llength $removed], inputs changed [llength $patch_registers], nets routed again [dict size $touched]"
close $channel
puts [exec cat $report_dir/functional_eco_changes.txt]
set channel [open $report_dir/functional_eco_removed.txt w]
puts $channel [join $removed \n]
close $channel
set channel [open $report_dir/functional_eco_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel

write_db $build_dir/5_1_patch.odb
