source flow/settings.tcl
if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  puts "FAIL spare_report: no database in DB"
  exit 1
}
read_libraries tt
read_db $::env(DB)
read_sdc [dict get $sdc_files func]

set cells [get_cells -quiet spare_*]
if {$cells eq {}} {
  puts "FAIL spare_report: no spare cells in $::env(DB)"
  exit 1
}

# Without this, the tie nets take the default activity and the flops leak
# in an average state rather than the tied one.
foreach pin [get_pins -quiet spare_*/L] {
  set_power_activity -pins $pin -activity 0 -duty 0
}
foreach pin [get_pins -quiet spare_*/H] {
  set_power_activity -pins $pin -activity 0 -duty 1
}

# leakage at TT by cell
set counts [dict create]
set leakage [dict create]
set total 0.0
foreach cell $cells {
  set master [get_property $cell ref_name]
  lassign [sta::instance_power $cell [sta::cmd_scene]] internal switching cell_leakage
  dict incr counts $master
  if {![dict exists $leakage $master]} {
    dict set leakage $master 0.0
  }
  dict set leakage $master [expr {[dict get $leakage $master] + $cell_leakage}]
  set total [expr {$total + $cell_leakage}]
}
puts [format "%-24s %6s %12s" cell count leakage_nW]
foreach master [lsort [dict keys $counts]] {
  puts [format "%-24s %6d %12.3f" $master [dict get $counts $master] [expr {[dict get $leakage $master] * 1e9}]]
}
puts [format "spare leakage at TT %.4f uW over %d cells" [expr {$total * 1e6}] [llength $cells]]
