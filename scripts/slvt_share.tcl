if {![info exists ::env(DB)] || ![file isfile $::env(DB)]} {
  puts "FAIL slvt_share: no database in DB"
  exit 1
}
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set max_share 35.0

# SLVT share of the logic cells
# Taps, fillers and decaps are left out of the count, since they carry no
# logic and would only dilute the share.
set cells 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    puts "FAIL slvt_share: cannot tell the threshold voltage of $name"
    exit 1
  }
  incr cells
  if {$vt eq "SL"} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL slvt_share: no logic cells in $::env(DB)"
  exit 1
}

# utilization
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "utilization %.1f%% of %.0f um2 for cells, taps and macros" [expr {100.0 * $used / $core_area}] $core_area]

set share [expr {100.0 * $slvt / $cells}]
set line [format "SLVT %d of %d logic cells, %.1f%% (at most %.0f%%)" $slvt $cells $share $max_share]
if {$share > $max_share} {
  puts "FAIL slvt_share: $line"
  exit 1
}
puts "PASS slvt_share: $line"
