source flow/settings.tcl
source flow/touched_nets.tcl

# One session cannot hold both modes with the sign-off constraints: reading
# the second mode's SDC stops in at_mean_arrival, which finds the first
# mode's clocks at the register clock pins and looks them up in the second
# mode. Each mode therefore has sessions of its own, with SS, TT and FF as
# scenes. The survey times the shift mode on the routed database, the
# functional session recovers area, and the shift session checks the result
# and puts back every hold buffer that the shift mode still needs.
set step $::env(RECOVER)
lassign [dict get {
  survey {shift 5_route.odb {}}
  func {func 5_route.odb 5_2_1_recover_func.odb}
  shift {shift 5_2_1_recover_func.odb 5_2_recover.odb}
} $step] mode input output
set started [clock seconds]
set survey_file $build_dir/recover_survey.txt
set func_file $build_dir/recover_func.txt

# margins
# Cells on paths within 50 ps of their setup bound keep their size, and a
# downsized cell must still leave the flow's setup margin on every path
# through it, for the nets that the router will change. Downsizing keeps the
# flow's hold margin. A buffer is removed where every path through it keeps
# 2 ps of hold, because only the one net that takes over its loads is timed
# on an estimate, and the closure pass after the route repairs hold on the
# extraction.
set recover_setup_margin 50.0
set recover_setup_floor $setup_margin
set recover_hold_margin $hold_margin
set removal_hold_margin 2.0

# The ECO stage repairs slew with 15% of margin below the kit's 320 ps, so a
# net that the recovery brings over that level would only get buffers there.
set recover_slew_limit [expr {0.85 * 320.0}]

# data passed between the sessions, one key and value a line
proc write_data {file key value} {
  set channel [open $file a]
  puts $channel [list $key $value]
  close $channel
}

proc read_data {file} {
  if {![file isfile $file]} {
    error "recover: no $file, the steps run in the order survey, func, shift"
  }
  set data [dict create]
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {$line ne ""} {
      dict set data {*}$line
    }
  }
  close $channel
  return $data
}

# the timing object of a cell pin (instance/pin) or of a port
proc timing_pin {name} {
  if {[string first / $name] >= 0} {
    return [get_pins $name]
  }
  return [get_ports $name]
}

# libraries and scenes
set_thread_count $threads
suppress_message STA 1212
foreach lef [physical_libraries] {
  read_lef $lef
}
set corners {ss tt ff}
foreach corner $corners {
  foreach lib [cell_libraries $corner] {
    read_liberty $lib
  }
}
foreach lib [macro_libraries] {
  read_liberty $lib
}
read_db $build_dir/$input
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics
# Each scene reads the extraction of the routed database under a name of its
# own, so that no reduced network is shared between corners. A net that lost
# a hold buffer in the functional session is estimated from its pins, because
# its extracted network lacks the loads that it took over.
set_mode $mode
foreach corner $corners {
  read_spef -name $corner $build_dir/5_route.spef
  define_scene $corner -mode $mode -liberty [concat [cell_libraries $corner] [macro_libraries]] -spef $corner
}
set_layer_parasitics

if {$step eq "shift"} {
  set func_data [read_data $func_file]
  estimate_nets [lmap record [dict values [dict get $func_data removed]] {dict get $record input}]
}

# constraints as sign-off reads them
unset ::env(SDC_VIEW)
set ::clock_tree_built 1
read_sdc [dict get $sdc_files $mode]
set_propagated_clock [all_clocks]
set_dont_use [concat [dont_use_lib_cells] [get_lib_cells HB*_ASAP7_75t_*]]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# worst setup and hold slack of each corner and clock group, none where no
# path is timed
proc scene_slacks {} {
  global corners
  set rows {}
  foreach corner $corners {
    foreach clock [all_clocks] {
      set group [get_name $clock]
      set figures {}
      foreach side {max min} {
        # A path list is lost at the next search, so each value is read at once.
        set path [find_timing_paths -scenes $corner -path_group $group -path_delay $side -group_path_count 1]
        lappend figures [expr {$path eq {} ? "none" : [format %.1f [get_property $path slack]]}]
      }
      lappend rows [list $corner $group {*}$figures]
    }
  }
  return $rows
}

# endpoints under a limit in some corner, with their slack
proc endpoint_slacks {side limit} {
  set found [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit] {
    dict set found [get_full_name [get_property $path endpoint]] [format %.1f [get_property $path slack]]
  }
  return $found
}

# Nets of the worst path of each endpoint that is under a limit and was not
# so before, or that lost slack.
proc offending_nets {side limit before} {
  set nets [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max $limit] {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {[dict exists $before $endpoint] && [get_property $path slack] >= [dict get $before $endpoint] - 0.5} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {![get_property $pin is_port]} {
        set net [[sta::sta_to_db_pin $pin] getNet]
        dict set nets [$net getName] $net
      }
    }
  }
  return [dict values $nets]
}

# The removals and the downsizing are judged path by path and taken back
# where an endpoint fell, so an endpoint that falls under a limit here is a
# fault of this script, and stops it.
proc check_endpoints {side limit before} {
  set fallen {}
  dict for {endpoint slack} [endpoint_slacks $side $limit] {
    if {![dict exists $before $endpoint] || $slack < [dict get $before $endpoint] - 0.5} {
      lappend fallen "$endpoint $slack"
    }
  }
  if {$fallen ne {}} {
    error "recover: [llength $fallen] endpoints fell under $limit ps ([dict get {max setup min hold} $side]): [lrange $fallen 0 9]"
  }
}

# total power at TT, in mW, with the default activity
proc total_power {} {
  global report_dir step
  set file $report_dir/recover_${step}_power.txt
  report_power -scene tt > $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> watts]} {
    error "recover: no total in $file"
  }
  return [format %.3f [expr {1e3 * $watts}]]
}

proc finite {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# worst setup and hold slack of any path through a pin, none where untimed
proc pin_slacks {pin} {
  set slacks {}
  foreach side {slack_max slack_min} {
    set slack [get_property $pin $side]
    lappend slacks [expr {[finite $slack] ? $slack : "none"}]
  }
  return $slacks
}

# worst transition on any pin of a net, over the corners, in ps
proc net_slew {net} {
  set worst 0.0
  foreach iterm [$net getITerms] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[finite $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
  }
  return $worst
}

proc below {slack limit} {
  expr {$slack ne "none" && $slack < $limit}
}

proc least {values} {
  set timed [lsearch -all -inline -not $values none]
  expr {$timed eq {} ? "none" : [tcl::mathfunc::min {*}$timed]}
}

proc cell_area {master} {
  global dbu
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc logic_area {} {
  global block
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
      set area [expr {$area + [cell_area $master]}]
    }
  }
  return $area
}

# hold buffers, named by repair_timing -hold
proc is_hold_buffer {inst} {
  expr {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]}
}

proc hold_buffers {} {
  global block
  set buffers {}
  foreach inst [$block getInsts] {
    if {[is_hold_buffer $inst]} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# worst hold slack of the paths through a pin in each corner, read from the
# paths stored at the pin, none where untimed
proc corner_hold_slacks {pin} {
  global corners
  get_property $pin slack_min
  set worst [dict create]
  foreach vertex [$pin vertices] {
    foreach transition {rise fall} {
      set paths [$vertex path_iterator $transition min]
      while {[$paths has_next]} {
        set path [$paths next]
        set slack [$path slack]
        if {[regexp {^\S+ (\S+) } [$path tag] -> corner] && [finite $slack]
            && (![dict exists $worst $corner] || $slack < [dict get $worst $corner])} {
          dict set worst $corner $slack
        }
      }
      $paths finish
    }
  }
  lmap corner $corners {expr {[dict exists $worst $corner] ? [sta::time_sta_ui [dict get $worst $corner]] : "none"}}
}

# Delay of a buffer in each corner, the larger of rise and fall and without
# the early derate, and its margin: the hold slack through it less that
# delay. A buffer on no timed path has no margin.
proc buffer_timing {name} {
  global corners
  set edge [get_timing_edges -from [get_pins $name/A] -to [get_pins $name/Y]]
  set delays {}
  foreach index [lsearch -all $corners *] {
    set delay 0.0
    foreach arc [$edge timing_arcs] {
      set delay [expr {max($delay, [sta::time_sta_ui [lindex [sta::Edge_arc_delays $edge $arc] [expr {2 * $index}]]])}]
    }
    lappend delays $delay
  }
  set margins [lmap slack [corner_hold_slacks [get_pins $name/Y]] delay $delays {
    expr {$slack eq "none" ? "none" : $slack - $delay}
  }]
  return [list $delays $margins]
}

# every hold buffer in series with this one, through nets that join them
proc chain_of {inst} {
  set chain [list [$inst getName]]
  set queue [list $inst]
  while {$queue ne {}} {
    set queue [lassign $queue current]
    foreach net [list [[$current findITerm A] getNet] [[$current findITerm Y] getNet]] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {[is_hold_buffer $other] && [$other getName] ni $chain} {
          lappend chain [$other getName]
          lappend queue $other
        }
      }
    }
  }
  return [lrange $chain 1 end]
}

# where a hold buffer sits and what it connects, enough to put it back
proc buffer_record {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set driver {}
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$input getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driver [$bterm getName]
    }
  }
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$output getBTerms] {
    lappend loads [$bterm getName]
  }
  lassign [$inst getLocation] x y
  dict create master [[$inst getMaster] getName] x $x y $y orient [$inst getOrient] \
    input [$input getName] output [$output getName] driver $driver loads $loads
}

# slacks at the driver and the loads of a buffer
proc buffer_slacks {record} {
  set slacks [dict create]
  foreach name [concat [list [dict get $record driver]] [dict get $record loads]] {
    if {$name ne ""} {
      dict set slacks $name [pin_slacks [timing_pin $name]]
    }
  }
  return $slacks
}

# A removal stands where every load keeps the hold margin and a positive
# setup slack, and the driver keeps the hold margin and the setup margin, or
# what it had if that was less.
proc removal_holds {record before} {
  global removal_hold_margin recover_setup_margin recover_slew_limit block
  if {[net_slew [$block findNet [dict get $record input]]] > $recover_slew_limit} {
    return 0
  }
  set after [buffer_slacks $record]
  foreach name [dict get $record loads] {
    lassign [dict get $after $name] setup hold
    if {[below $hold $removal_hold_margin] || [below $setup 0.0]} {
      return 0
    }
  }
  set driver [dict get $record driver]
  if {$driver ne ""} {
    lassign [dict get $before $driver] setup_before hold_before
    lassign [dict get $after $driver] setup hold
    if {[below $hold [least [list $hold_before $removal_hold_margin]]]
        || [below $setup [least [list $setup_before $recover_setup_margin]]]} {
      return 0
    }
  }
  return 1
}

# A cell pin (instance/pin) or a port of the database
proc db_term {name} {
  global block
  set separator [string last / $name]
  if {$separator < 0} {
    return [$block findBTerm $name]
  }
  [$block findInst [string range $name 0 [expr {$separator - 1}]]] findITerm [string range $name [expr {$separator + 1}] end]
}

# Buffers are taken out and put back by database edits, which the incremental
# global route follows. remove_buffers and insert_buffer merge and split the
# nets' global routes instead, and stop with GRT-0703 on routes read from a
# routed database. The nets that change are estimated from their pins until
# they are routed and extracted again.
proc remove_buffer {name record} {
  global block
  set input [$block findNet [dict get $record input]]
  foreach load [dict get $record loads] {
    set term [db_term $load]
    $term disconnect
    $term connect $input
  }
  odb::dbInst_destroy [$block findInst $name]
  odb::dbNet_destroy [$block findNet [dict get $record output]]
  estimate_nets [list [$input getName]] 0
}

proc put_back {name record} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $record master]] $name]
  $inst setOrient [dict get $record orient]
  $inst setLocation [dict get $record x] [dict get $record y]
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block [dict get $record output]]
  $output setSigType SIGNAL
  [$inst findITerm A] connect [$block findNet [dict get $record input]]
  [$inst findITerm Y] connect $output
  foreach load [dict get $record loads] {
    set term [db_term $load]
    $term disconnect
    $term connect $output
  }
  estimate_nets [list [dict get $record input] [dict get $record output]] 0
}

# A removed buffer goes back after every removed buffer that its record
# needs in place: the one whose output net was its input, and those that were
# its loads. Both were removed after it.
proc take_back {name} {
  global block removed restored
  set record [dict get $removed $name]
  while 1 {
    set first {}
    dict for {other other_record} $removed {
      if {$other ne $name && ([dict get $other_record output] eq [dict get $record input]
          || [lsearch -glob [dict get $record loads] $other/*] >= 0)} {
        set first $other
        break
      }
    }
    if {$first eq {}} {
      break
    }
    take_back $first
  }
  put_back $name $record
  dict unset removed $name
  lappend restored $name
}


# Cells that some path in this mode passes within the setup margin or the
# hold margin, in some corner, and every other cell on the nets of those
# paths, whose input capacitance loads them. Registers, macros, clock cells
# and hold buffers are listed too: a register's size moves the clock arrival
# of its leaf and its own setup and hold times, which the downsizing does
# not weigh.
proc critical_cells {} {
  global recover_setup_margin recover_hold_margin
  set critical [dict create]
  set registers [dict create]
  foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
  }
  set nets [dict create]
  foreach cell [get_cells *] {
    set inst [sta::sta_to_db_inst $cell]
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    if {[$master isBlock] || [is_hold_buffer $inst] || [dict exists $registers [get_full_name $cell]]} {
      dict set critical [$inst getName] 1
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      lassign [pin_slacks $pin] setup hold
      if {[sta::is_clock $pin]} {
        dict set critical [$inst getName] 1
      } elseif {[below $setup $recover_setup_margin] || [below $hold $recover_hold_margin]} {
        dict set critical [$inst getName] 1
        set net [[sta::sta_to_db_pin $pin] getNet]
        if {$net ne "NULL"} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    foreach iterm [$net getITerms] {
      dict set critical [[$iterm getInst] getName] 1
    }
  }
  return [dict keys $critical]
}

set slacks_before [scene_slacks]
set hold_before [endpoint_slacks min $recover_hold_margin]
set setup_before [endpoint_slacks max $recover_setup_floor]
set area_before [logic_area]
puts "recover $step: [llength [hold_buffers]] hold buffers, cell area [format %.1f $area_before] um2"

# survey of the shift mode
if {$step eq "survey"} {
  file delete $survey_file
  write_data $survey_file slacks $slacks_before
  write_data $survey_file hold_endpoints $hold_before
  write_data $survey_file setup_endpoints $setup_before
  write_data $survey_file critical [critical_cells]
  set delays [dict create]
  set margins [dict create]
  set buffer_slacks [dict create]
  foreach inst [hold_buffers] {
    set name [$inst getName]
    lassign [buffer_timing $name] delay margin
    dict set delays $name $delay
    dict set margins $name $margin
    dict set buffer_slacks $name [buffer_slacks [buffer_record $inst]]
  }
  write_data $survey_file delays $delays
  write_data $survey_file margins $margins
  write_data $survey_file buffer_slacks $buffer_slacks
  write_data $survey_file seconds [expr {[clock seconds] - $started}]
  puts "recover survey: [llength [dict get [read_data $survey_file] critical]] cells kept in the shift mode"
  exit
}

set survey [read_data $survey_file]
set before [cell_states $block]

global_route -start_incremental

if {$step eq "func"} {
  file delete $func_file
  set power_before [total_power]

  # downsizing
  # The power recovery of repair_timing only swaps a cell on a path with
  # 10 ps of slack or more for a weaker one of no greater width, which may be
  # a higher threshold voltage, and keeps a change while the worst slack
  # keeps half its value. The margins are therefore held by dont_touch on the
  # critical cells of both modes and by the check after it. So that no cell
  # moves from LVT to RVT for leakage alone, LVT and SLVT cells are
  # downsized with RVT barred, and RVT cells in a second pass with the
  # others barred and kept. rsz::recover_power is called below
  # repair_timing, which would move a routed design onto global-route
  # estimates for every net that it touches, so the swapped cells keep the
  # extracted parasitics of their nets.
  set part_started [clock seconds]
  set critical [dict create]
  foreach name [concat [critical_cells] [dict get $survey critical]] {
    dict set critical $name 1
  }
  set standard_dont_use [concat [dont_use_lib_cells] [get_lib_cells HB*_ASAP7_75t_*]]
  foreach {barred suffix} {{R} {L SL}  {L SL} {R}} {
    set held {}
    foreach inst [$block getInsts] {
      set name [$inst getName]
      if {![$inst isDoNotTouch] && ([dict exists $critical $name]
          || ![regexp "_ASAP7_75t_([join $suffix |])\$" [[$inst getMaster] getName]])} {
        $inst setDoNotTouch 1
        lappend held $inst
      }
    }
    set barred_cells [concat {*}[lmap vt $barred {get_lib_cells *_ASAP7_75t_$vt}]]
    set_dont_use $barred_cells
    rsz::recover_power 1.0 0 0
    unset_dont_use $barred_cells
    set_dont_use $standard_dont_use
    foreach inst $held {
      $inst setDoNotTouch 0
    }
  }
  puts "recover func: [dict size $critical] cells kept, [llength [resized_cells $block $before]] downsized"

  # An endpoint that fell under the setup floor or the hold margin, or lost
  # slack there, gets the old master back on every downsized cell on the
  # nets of its worst path, whether on the path or beside it as a load.
  set reverted 0
  while 1 {
    set resized [resized_cells $block $before]
    set culprits [dict create]
    foreach net [concat [offending_nets max $recover_setup_floor $setup_before] \
        [offending_nets min $recover_hold_margin $hold_before]] {
      foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {$name in $resized} {
          dict set culprits $name 1
        }
      }
    }
    if {[dict size $culprits] == 0} {
      break
    }
    # The master is swapped in the database, so the net keeps its extracted
    # parasitics. replace_cell would drop them until the next estimate.
    foreach name [dict keys $culprits] {
      [$block findInst $name] swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
      incr reverted
    }
  }
  # A downsized cell that drives a net over the slew level gets its old
  # master back too.
  foreach name [resized_cells $block $before] {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [net_slew $net] > $recover_slew_limit} {
        $inst swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
        incr reverted
        break
      }
    }
  }

  set downsized [resized_cells $block $before]
  set vt_only 0
  foreach name $downsized {
    set old [lindex [dict get $before $name] 0]
    set new [[[$block findInst $name] getMaster] getName]
    if {[regsub {_ASAP7_75t_[A-Z]+$} $old {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $new {}]} {
      incr vt_only
    }
  }
  write_data $func_file downsizing [list cells [llength $downsized] vt_only $vt_only reverted $reverted \
    kept [dict size $critical] area_saved [expr {$area_before - [logic_area]}] seconds [expr {[clock seconds] - $part_started}]]
  puts "recover func: [llength $downsized] downsized after $reverted taken back"
  check_endpoints max $recover_setup_floor $setup_before
  check_endpoints min $recover_hold_margin $hold_before

  # hold buffers
  # Each buffer is judged on the timing that the removals before it left, so
  # a chain whose buffers are each spare alone loses only as many as its
  # path can give. In the shift mode, a buffer's margin from the survey
  # shrinks by the delay of every buffer removed from its chain. The largest
  # buffers are tried first.
  set part_started [clock seconds]
  set shift_margins [dict get $survey margins]
  set shift_delays [dict get $survey delays]
  set candidates {}
  foreach inst [hold_buffers] {
    if {![$inst isDoNotTouch]} {
      lappend candidates [list [$inst getName] [cell_area [$inst getMaster]]]
    }
  }
  set candidates [lsort -real -decreasing -index 1 [lsort -dictionary -index 0 $candidates]]

  set removed [dict create]
  set tried 0
  set restored {}
  foreach candidate $candidates {
    set name [lindex $candidate 0]
    if {[below [least [dict get $shift_margins $name]] $removal_hold_margin]
        || [below [least [lindex [buffer_timing $name] 1]] $removal_hold_margin]} {
      continue
    }
    set inst [$block findInst $name]
    set record [buffer_record $inst]
    set chain [chain_of $inst]

    # A buffer between two ports stays, because every port keeps a buffer.
    if {[string first / [dict get $record driver]] < 0 && [lsearch -not [dict get $record loads] */*] >= 0} {
      continue
    }
    incr tried
    set slacks [buffer_slacks $record]
    remove_buffer $name $record
    if {[removal_holds $record $slacks]} {
      dict set removed $name $record
      foreach other $chain {
        dict set shift_margins $other [lmap margin [dict get $shift_margins $other] delay [dict get $shift_delays $name] {
          expr {$margin eq "none" ? "none" : $margin - $delay}
        }]
      }
    } else {
      put_back $name $record
      lappend restored $name
    }
  }
  set put_back [llength $restored]

  # Each removal is judged at its own driver and loads, on estimates of the
  # nets of the buffers put back before it. Once the removals are done, the
  # extraction is read again and only the nets that lost a buffer are
  # estimated, as the shift session times them. An endpoint that fell under
  # the setup floor or the removal hold margin, or lost slack there, then gets
  # back every removed buffer whose input net lies on its worst path.
  while 1 {
    foreach corner $corners {
      read_spef -name $corner $build_dir/5_route.spef
    }
    estimate_nets [lmap record [dict values $removed] {dict get $record input}]
    set nets [dict create]
    foreach net [concat [offending_nets max $recover_setup_floor $setup_before] \
        [offending_nets min $removal_hold_margin $hold_before]] {
      dict set nets [$net getName] 1
    }
    set culprits {}
    dict for {name record} $removed {
      if {[dict exists $nets [dict get $record input]]} {
        lappend culprits $name
      }
    }
    if {$culprits eq {}} {
      break
    }
    foreach name $culprits {
      if {[dict exists $removed $name]} {
        take_back $name
      }
    }
  }
  set taken_back [expr {[llength $restored] - $put_back}]
  puts "recover func: [dict size $removed] hold buffers removed, $put_back put back at once, $taken_back taken back for endpoints that fell"
  check_endpoints max $recover_setup_floor $setup_before
  check_endpoints min $removal_hold_margin $hold_before
  write_data $func_file buffers [list candidates [llength $candidates] tried $tried put_back $put_back \
    taken_back $taken_back seconds [expr {[clock seconds] - $part_started}]]
  write_data $func_file removed $removed
  write_data $func_file slacks [list $slacks_before [scene_slacks]]
  write_data $func_file power [list $power_before [total_power]]
  write_data $func_file area [list $area_before [logic_area]]
}

if {$step eq "shift"} {
  # shift mode check
  # A removed buffer that the shift mode needs is put back, the one with the
  # worst slack at its loads first, and the others are judged again after
  # each one.
  set removed [dict get $func_data removed]
  set survey_slacks [dict get $survey buffer_slacks]
  set restored {}
  while 1 {
    set worst {}
    dict for {name record} $removed {
      if {![removal_holds $record [dict get $survey_slacks $name]]} {
        set slack [least [lmap load [dict get $record loads] {lindex [pin_slacks [timing_pin $load]] 1}]]
        if {$worst eq {} || [below $slack [lindex $worst 1]]} {
          set worst [list $name $slack]
        }
      }
    }
    if {$worst eq {}} {
      break
    }
    take_back [lindex $worst 0]
  }
  check_endpoints max $recover_setup_floor [dict get $survey setup_endpoints]
  check_endpoints min $removal_hold_margin [dict get $survey hold_endpoints]
}

# nets that lose their wires
# A cell swapped for another threshold voltage of the same size keeps its
# wires, because the kit's three flavors differ only in their implant
# layers. A buffer that was put back has its old name and place, and its
# output net is new and unrouted, so that net is listed too.
set resized {}
foreach name [resized_cells $block $before] {
  if {![dict exists $before $name]
      || [regsub {_ASAP7_75t_[A-Z]+$} [lindex [dict get $before $name] 0] {}]
         ne [regsub {_ASAP7_75t_[A-Z]+$} [[[$block findInst $name] getMaster] getName] {}]} {
    lappend resized $name
  }
}
set gone [removed_cells $block $before]
lassign [touched_nets $block $before $resized $gone] changed touched
foreach name $restored {
  touch_net $block touched [[[[$block findInst $name] findITerm Y] getNet] getName]
}
remove_wires $touched
global_connect
global_route -end_incremental -congestion_report_file $report_dir/recover_${step}_congestion.rpt
write_changes recover_$step $changed $resized $gone $touched
write_db $build_dir/$output
if {$step eq "func"} {
  write_data $func_file seconds [expr {[clock seconds] - $started}]
  exit
}

# summary
set channel [open $report_dir/recover_removed_buffers.txt w]
puts $channel [join [lsort -dictionary [dict keys $removed]] \n]
close $channel

set downsizing [dict get $func_data downsizing]
set buffers [dict get $func_data buffers]
lassign [dict get $func_data area] area_start area_func
set area_end [logic_area]
set removed_area 0.0
set kinds [dict create]
dict for {name record} $removed {
  set kind [expr {[string match HB* [dict get $record master]] ? "delay cells" : "BUFx2"}]
  set area [cell_area [[ord::get_db] findMaster [dict get $record master]]]
  set removed_area [expr {$removed_area + $area}]
  dict incr kinds "$kind count"
  dict set kinds "$kind area" [expr {([dict exists $kinds "$kind area"] ? [dict get $kinds "$kind area"] : 0.0) + $area}]
}

set channel [open $report_dir/recover_summary.txt w]
puts $channel [format "recovery on the routed database, setup margin %.0f ps, setup floor %.0f ps, hold margin %.0f ps, removal hold margin %.0f ps" \
  $recover_setup_margin $recover_setup_floor $recover_hold_margin $removal_hold_margin]
puts $channel ""
puts $channel [format "downsized cells %d (%d by threshold voltage only), %d taken back, %d cells kept, %.1f um2 recovered" \
  [dict get $downsizing cells] [dict get $downsizing vt_only] [dict get $downsizing reverted] [dict get $downsizing kept] \
  [dict get $downsizing area_saved]]
puts $channel [format "hold buffers %d, %d tried, %d removed and %d put back in the functional mode, %d of them for endpoints that fell, %d put back in the shift mode" \
  [dict get $buffers candidates] [dict get $buffers tried] [expr {[dict size $removed] + [llength $restored]}] \
  [expr {[dict get $buffers put_back] + [dict get $buffers taken_back]}] [dict get $buffers taken_back] [llength $restored]]
puts $channel [format "hold buffers removed %d, %.1f um2" [dict size $removed] $removed_area]
foreach kind {{delay cells} BUFx2} {
  if {[dict exists $kinds "$kind count"]} {
    puts $channel [format "  %-12s %5d  %7.1f um2" $kind [dict get $kinds "$kind count"] [dict get $kinds "$kind area"]]
  }
}
puts $channel [format "cell area %.1f um2 before, %.1f um2 after, %.1f um2 (%.2f%%) recovered" \
  $area_start $area_end [expr {$area_start - $area_end}] [expr {100.0 * ($area_start - $area_end) / $area_start}]]
puts $channel [format "total power at TT, functional mode %.3f mW before, %.3f mW after the functional session" \
  {*}[dict get $func_data power]]
puts $channel ""
puts $channel "worst slack, ps"
puts $channel [format "%-6s %-6s %-9s %12s %12s %12s %12s" mode corner group "setup before" "setup after" "hold before" "hold after"]
foreach {data_mode rows_before rows_after} [list func {*}[dict get $func_data slacks] shift [dict get $survey slacks] [scene_slacks]] {
  foreach row_before $rows_before row_after $rows_after {
    lassign $row_before corner group setup_start hold_start
    lassign $row_after - - setup_end hold_end
    puts $channel [format "%-6s %-6s %-9s %12s %12s %12s %12s" $data_mode $corner $group $setup_start $setup_end \
      $hold_start $hold_end]
  }
}
puts $channel ""
puts $channel [format "run time: survey %d s, downsizing %d s, hold buffers %d s, functional session %d s, shift session %d s" \
  [dict get $survey seconds] [dict get $downsizing seconds] [dict get $buffers seconds] [dict get $func_data seconds] \
  [expr {[clock seconds] - $started}]]
close $channel
puts [exec cat $report_dir/recover_summary.txt]
