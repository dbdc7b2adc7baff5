source flow/settings.tcl
source flow/reports.tcl
source flow/touched_nets.tcl
set mode $::env(MODE)
set pass $::env(ECO_PASS)
set stage ${pass}_$mode
lassign [dict get {
  eco_func {ECO_START 5_route 5_3_eco_func}
  eco_shift {5_3_eco_func 5_route 5_4_eco_shift}
  closure_func {5_eco 5_eco 5_6_closure_func}
  closure_shift {5_6_closure_func 5_eco 5_7_closure_shift}
} $stage] input extraction output
if {$input eq "ECO_START"} {
  set input $::env(ECO_START)
}
read_libraries {ss ff}
read_db $build_dir/$input.odb
set block [ord::get_db_block]

# parasitics
# Both sessions of a pass read the extraction of its routed database, made as
# sign-off makes it.
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/$extraction.spef
}

# constraints as sign-off reads them
unset ::env(SDC_VIEW)
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]
set_layer_parasitics
set_dont_use [concat [dont_use_lib_cells] [get_lib_cells HB*_ASAP7_75t_*]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
stage_report ${stage}_before

# state of every cell before the repair
set before [cell_states $block]

# nets changed since the extraction
# The recovery stage and the functional session leave nets whose extracted
# network is stale or missing, and they are estimated before any repair.
set earlier {}
if {$pass eq "eco" && $::env(ECO_START) ne "5_route"} {
  lappend earlier recover_func recover_shift
}
if {$mode eq "shift"} {
  lappend earlier ${pass}_func
}
foreach name $earlier {
  estimate_nets [split [string trim [exec cat $report_dir/${name}_nets.txt]] \n]
}

# repair
# The routed cells keep their places, and only new and resized cells are
# legalized around them. Setup and design rules are repaired in the first
# pass and in the functional mode only, and hold in both passes and modes.
# Hold takes no margin here, because these are sign-off's own parasitics.
set hold_margin 0.0
global_route -start_incremental
if {$stage eq "eco_func"} {
  # Sign-off's own extraction read a net of 100 um 9% over the slew limit
  # where this stage read it under, so the repair keeps 15% of slew margin.
  unset_case_analysis [get_ports scan_mode]
  repair_design -slew_margin 15
  set_case_analysis 0 [get_ports scan_mode]
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffer_removal
}

# A net that a repair changed keeps the extracted network of its old form,
# which read 29 fF on a net that the router then made 7 fF, and hid a hold
# miss of 20 ps at FF on a macro input. Such nets are estimated from their
# pins before hold is repaired, and again after each round.
for {set round 1} {1} {incr round} {
  lassign [touched_nets $block $before [resized_cells $block $before] [removed_cells $block $before]] changed touched
  estimate_nets [dict keys $touched]
  set worst [worst_slack -min]
  puts [format "$stage hold round %d: %d nets estimated, worst hold slack %.1f ps" $round [dict size $touched] $worst]
  if {$worst >= $hold_margin} {
    break
  }
  if {$round > 3} {
    error "eco: hold still misses by [format %.1f [expr {-$worst}]] ps after three rounds"
  }
  repair_hold
}

# New and resized cells are legalized around the others, which stay locked.
# A cell whose only change is a pin on another net keeps its place.
set resized [resized_cells $block $before]
set removed [removed_cells $block $before]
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

lassign [touched_nets $block $before $resized $removed] changed touched
remove_wires $touched
global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
write_changes $stage $changed $resized $removed $touched

# timing after the repair, changed nets estimated
stage_report $stage

write_db $build_dir/$output.odb
