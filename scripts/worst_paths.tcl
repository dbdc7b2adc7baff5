source flow/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set database $build_dir/6_final.odb
if {[info exists ::env(DB)]} {
  set database $::env(DB)
}
set spef $build_dir/views/$design.spef
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
}
read_libraries $corner
read_db $database

# SPEF=placement times a database that has no extraction yet, on wire
# estimates from the placement.
if {$spef eq "placement"} {
  set_layer_parasitics
  estimate_parasitics -placement
  puts "note worst_paths: parasitics estimated from the placement of $database"
} else {
  read_spef $spef
}

unset ::env(SDC_VIEW)
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]

# ten worst endpoints of every path group, setup and hold
set stem $report_dir/worst_paths_${mode}_$corner
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 10 -endpoint_path_count 1 -format end \
    -fields {} > ${stem}_$check.txt
}

# worst path of every path group, setup and hold, clock network expanded
# OpenSTA prints derated delays without the factors, so the derates that the
# constraints set are taken from the constraints as read and put above the
# paths.
foreach check {max min} {
  report_checks -path_delay $check -group_path_count 1 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance input_pin fanout net} -digits 1 > ${stem}_${check}_path.txt
}
write_sdc ${stem}_constraints.sdc
set channel [open ${stem}_constraints.sdc]
set derates [lsearch -all -inline [split [read $channel] \n] set_timing_derate*]
close $channel
if {[llength $derates] == 0} {
  puts "FAIL worst_paths: no timing derate in the $mode constraints"
  exit 1
}

# Every group of the endpoint lists must have its whole path.
set report $stem.txt
set channel [open $report w]
puts $channel "$design, $mode mode at $corner, [file tail $database], parasitics [file tail $spef]"
puts $channel "derates:"
foreach line $derates {
  puts $channel "  $line"
}
foreach check {max min} {
  set endpoints [exec cat ${stem}_$check.txt]
  set paths [exec cat ${stem}_${check}_path.txt]
  set groups [regexp -all -line {^(max_delay/setup|min_delay/hold) group } $endpoints]
  set expanded [regexp -all -line {^Path Group: } $paths]
  set slacks [regexp -all -line {slack \((MET|VIOLATED)\)$} $paths]
  if {$groups == 0 || $expanded != $groups || $slacks != $groups} {
    close $channel
    puts "FAIL worst_paths: $mode at $corner, $check: $groups path groups, $expanded expanded paths, $slacks slacks"
    exit 1
  }
  puts $channel "\n$endpoints\n\n$paths"
  puts "worst_paths: $mode at $corner, $check: $expanded path groups expanded"
}

# endpoints near their bounds, the margin that closure left
set bounds {10 20 50}
puts $channel "\nendpoints within 10, 20 and 50 ps of their bound (slack in ps)"
foreach check {max min} {
  set paths [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max [lindex $bounds end]]
  set counts {}
  foreach bound $bounds {
    set count 0
    foreach path $paths {
      if {[get_property $path slack] < $bound} {
        incr count
      }
    }
    lappend counts $count
  }
  set line [format "margin %s %s %s: %s" $mode $corner [dict get {max setup min hold} $check] \
    [join [lmap bound $bounds count $counts {format "below %d ps %d" $bound $count}] ", "]]
  puts $channel $line
  puts $line
}
close $channel
puts "PASS worst_paths: $report"
