#!/usr/bin/env tclsh
lassign $argv data_dir table
set corners {ss tt ff}
set modes {func shift}
set groups {func {clk_core clk_cfg clk_pcs} shift {clk_scan}}
set classes {macros crossings scan ports other}
set max_share 10.0

# release 1.2 goal, tighter than the limit
set goal_share 2.5

proc fail {message} {
  puts "FAIL hold_table: $message"
  exit 1
}

# runs of every corner and mode
set buffers {}
set cell_area {}
set counted_runs {}
foreach corner $corners {
  foreach mode $modes {
    set file $data_dir/${corner}_$mode.txt
    if {![file isfile $file]} {
      fail "no accounting of $mode at $corner ($file)"
    }
    set channel [open $file]
    set names {}
    foreach line [split [read $channel] \n] {
      switch -- [lindex $line 0] {
        group {
          lassign $line - group slack endpoint
          dict set worst $group $mode $corner [list $slack $endpoint]
        }
        buffer {
          lassign $line - name class area margin
          dict set buffers $name class $class
          dict set buffers $name area $area
          dict set buffers $name $corner $mode $margin
          lappend names $name
        }
        cells {
          lappend cell_area [lindex $line 1]
        }
      }
    }
    close $channel
    if {[llength $cell_area] != [llength $counted_runs] + 1} {
      fail "no standard-cell area in $file"
    }
    lappend counted_runs $file
    foreach group [dict get $groups $mode] {
      if {![dict exists $worst $group $mode $corner]} {
        fail "no worst hold slack of $group in $mode at $corner"
      }
    }
    dict set counted $corner $mode [lsort $names]
  }
}
set cell_area [lsort -unique $cell_area]
if {[llength $cell_area] != 1} {
  fail "the runs give different logic cell areas: [join $cell_area {, }]"
}
set reference [dict get $counted ss func]
dict for {corner runs} $counted {
  dict for {mode names} $runs {
    if {$names ne $reference} {
      fail "$mode at $corner counts other hold buffers than func at ss"
    }
  }
}

# area inserted and area needed per corner
# A buffer is needed at a corner where either mode needs it.
foreach class [concat $classes total] {
  dict set count $class 0
  dict set inserted $class 0.0
  foreach corner $corners {
    dict set needed $class $corner 0.0
  }
}
dict for {name buffer} $buffers {
  set class [dict get $buffer class]
  set area [dict get $buffer area]
  foreach key [list $class total] {
    dict incr count $key
    dict set inserted $key [expr {[dict get $inserted $key] + $area}]
  }
  foreach corner $corners {
    set margins [lsearch -all -inline -not [lmap mode $modes {dict get $buffer $corner $mode}] none]
    if {$margins ne {} && [tcl::mathfunc::min {*}$margins] < 0} {
      foreach key [list $class total] {
        dict set needed $key $corner [expr {[dict get $needed $key $corner] + $area}]
      }
    }
  }
}

proc share {area} {
  global cell_area
  return [format "%.2f%%" [expr {100.0 * $area / $cell_area}]]
}

set lines {}
lappend lines "Hold buffers by path class" "--------------------------" ""
lappend lines "The hold buffers were inserted once, so the inserted area is the same at every corner. A buffer" \
  "is needed at a corner where the hold slack through it, less its own delay there, is below zero" \
  "in either mode. Shares are of [format %.1f $cell_area] um2 of standard-cell area, against a limit of [format %.0f $max_share]% and a release 1.2 goal of [format %.1f $goal_share]%." ""
lappend lines ".. list-table::" "   :header-rows: 1" "" \
  "   * - class" "     - buffers" "     - inserted (um2)" "     - share" \
  "     - needed at SS (um2)" "     - needed at TT (um2)" "     - needed at FF (um2)"
foreach class [concat $classes total] {
  lappend lines "   * - $class" "     - [dict get $count $class]" \
    "     - [format %.1f [dict get $inserted $class]]" "     - [share [dict get $inserted $class]]"
  foreach corner $corners {
    set area [dict get $needed $class $corner]
    lappend lines "     - [format %.1f $area] ([share $area])"
  }
}
lappend lines "" "Worst hold slack" "----------------" ""
lappend lines ".. list-table::" "   :header-rows: 1" "" \
  "   * - clock group" "     - mode" "     - corner" "     - slack (ps)" "     - endpoint"
foreach mode $modes {
  foreach group [dict get $groups $mode] {
    foreach corner $corners {
      lassign [dict get $worst $group $mode $corner] slack endpoint
      lappend lines "   * - ``$group``" "     - $mode" "     - [string toupper $corner]" \
        "     - [format %.1f $slack]" "     - ``$endpoint``"
    }
  }
}

set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

set total_share [expr {100.0 * [dict get $inserted total] / $cell_area}]
if {$total_share > $max_share} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, over %.0f%%" $total_share $max_share]
}
if {$total_share > $goal_share} {
  fail [format "hold buffers take %.2f%% of the standard-cell area, over the release 1.2 goal of %.1f%%" \
    $total_share $goal_share]
}
puts [format "PASS hold_table: %d hold buffers, %.2f%% of the standard-cell area inserted, table in %s" \
  [dict get $count total] $total_share $table]
