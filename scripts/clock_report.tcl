source flow/settings.tcl

# corner, mode and database
foreach name {DB CORNER MODE} {
  if {![info exists ::env($name)]} {
    puts "FAIL clock_report: $name is not set"
    exit 1
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
if {$corner ni {ss tt ff} || ![dict exists $sdc_files $mode] || ![file isfile $::env(DB)]} {
  puts "FAIL clock_report: cannot use corner $corner, mode $mode and database $::env(DB)"
  exit 1
}
set max_skew 80.0
set max_insertion 350.0

read_libraries $corner
read_db $::env(DB)

# The sign-off view of the constraints, with scan_en held in functional mode.
unset -nocomplain ::env(SDC_VIEW)
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]

# parasitics
# A routed database is extracted, a placed one is estimated with the clock
# nets on M5, where the tree is routed.
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set parasitics "from $::env(SPEF)"
} elseif {[llength [lsearch -all -not [lmap net [[ord::get_db_block] getNets] {$net getWire}] NULL]] > 0} {
  set spef build/checks/spef/[file rootname [file tail $::env(DB)]]_${corner}_$mode.spef
  file mkdir [file dirname $spef]
  extract_layout $spef
  read_spef $spef
  set parasitics "extracted into $spef"
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# insertion delay and skew
# Both are taken from the late arrival of the rising edge at the clock pins
# of the registers, from the clock port. Skew is the spread of those
# arrivals over the whole domain, which is not less than any pairwise skew.
set domains [dict get {func {clk_core clk_cfg clk_pcs} shift {clk_scan}} $mode]
set failed {}
foreach domain $domains {
  set arrivals {}
  set pins {}
  set macro_arrivals {}
  foreach pin [all_registers -clock [get_clocks $domain] -clock_pins -edge_triggered] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      lappend failed "$domain has no arrival at [get_full_name $pin]"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_arrivals $arrival
    } else {
      lappend arrivals $arrival
      lappend pins [list [get_full_name $pin] $arrival]
    }
  }
  if {$arrivals eq {}} {
    lappend failed "$domain reaches no register"
    continue
  }
  set latest [tcl::mathfunc::max {*}$arrivals]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set skew [expr {$latest - $earliest}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set ok [expr {$skew <= $max_skew && $latest <= $max_insertion}]
  puts [format "%-4s %-8s %-5s %-2s registers %5d  insertion %6.1f ps  skew %5.1f ps  mean %6.1f ps" \
    [expr {$ok ? "ok" : "FAIL"}] $domain $mode $corner [llength $arrivals] $latest $skew $mean]
  set order [lsort -real -index 1 $pins]
  puts [format "     earliest %s at %.1f ps, latest %s at %.1f ps" {*}[lindex $order 0] {*}[lindex $order end]]
  if {!$ok} {
    lappend failed $domain
  }
  if {$macro_arrivals ne {}} {
    puts [format "note %-8s %-5s %-2s macro clock pins %d, %.1f to %.1f ps from the register mean" $domain $mode $corner \
      [llength $macro_arrivals] [expr {[tcl::mathfunc::min {*}$macro_arrivals] - $mean}] \
      [expr {[tcl::mathfunc::max {*}$macro_arrivals] - $mean}]]
  }
}

if {$failed ne {}} {
  puts "FAIL clock_report: $mode at $corner ([join $failed {, }]), limits $max_skew ps skew and $max_insertion ps insertion, parasitics $parasitics"
  exit 1
}
puts "PASS clock_report: $mode at $corner within $max_skew ps skew and $max_insertion ps insertion, parasitics $parasitics"
