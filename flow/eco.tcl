source flow/settings.tcl
source flow/reports.tcl
set mode $::env(MODE)
lassign [dict get {func {5_route.odb 5_3_eco_func.odb} shift {5_3_eco_func.odb 5_4_eco_shift.odb}} $mode] input output
read_libraries {ss ff}
read_db $build_dir/$input
set block [ord::get_db_block]

# parasitics
# Both sessions read the extraction of the routed database, made as sign-off
# makes it. Nets that the functional session adds have no parasitics in the
# shift session.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/5_route.spef
}

# constraints as sign-off reads them
unset ::env(SDC_VIEW)
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use [concat [dont_use_lib_cells] [get_lib_cells HB*_ASAP7_75t_*]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
stage_report eco_${mode}_before

# state of every cell before the repair
proc cell_state {inst} {
  set pins [lmap iterm [$inst getITerms] {
    set net [$iterm getNet]
    list [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }]
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# repair
# The routed cells keep their places, and only new and resized cells are
# legalized around them. Setup is repaired in the functional mode only, and
# hold in both. Hold takes no margin here, because these are sign-off's own
# parasitics.
set hold_margin 0.0
global_route -start_incremental
if {$mode eq "func"} {
  # Sign-off's own extraction read a net of 100 um 9% over the slew limit
  # where this stage read it under, so the repair keeps 15% of slew margin.
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 15
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}
repair_hold

# New and resized cells are legalized around the others, which stay locked.
# A cell whose only change is a pin on another net keeps its place.
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend resized $name
  }
}
set removed {}
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed $name
  }
}

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $resized} {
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
# Every net of a new, resized, moved or removed cell, and both nets of a pin
# that moved to another net.
set touched [dict create]
proc touch {name} {
  global block touched
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
    dict set touched $name $net
  }
}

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
      touch [lindex $pin 1]
      touch [lindex $old 1]
    }
  }
}
foreach name $removed {
  foreach pin [lindex [dict get $before $name] 3] {
    touch [lindex $pin 1]
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $report_dir/eco_${mode}_congestion.rpt
set channel [open $report_dir/eco_${mode}_changes.txt w]
puts $channel "cells changed or added $changed, of them new or resized [llength $resized], removed [llength $removed], nets routed again [dict size $touched]"
close $channel
puts [exec cat $report_dir/eco_${mode}_changes.txt]

# The changed nets keep their guides and are routed by flow/eco_route.tcl,
# once for both modes.
set channel [open $report_dir/eco_${mode}_nets.txt w]
puts $channel [join [dict keys $touched] \n]
close $channel

# timing after the repair, changed nets without parasitics
stage_report eco_$mode

write_db $build_dir/$output
