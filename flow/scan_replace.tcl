set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set replaced 0

# OpenROAD's scan_replace crashes on ASAP7, and swapMaster refuses masters
# with more pins, so each DFFHQN is rebuilt as its SDFH twin under its own name.
foreach flop [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$flop getMaster] getName] -> drive vt]} {
    continue
  }
  set name [$flop getName]
  set connections {}
  foreach iterm [$flop getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $flop

  set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # SI takes the flop's own QN until the chains are stitched, which keeps the
  # load on QN and the shift hold check that a chain will have.
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  incr replaced
}

puts "scan flops: $replaced"

# The clock gates of synthesis have their test enable tied low, and take
# scan_en here, so that a shift clocks every flop behind them.
set gates 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set test_enable [$gate findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  set tied 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {!$tied} {
    error "scan replace: [$gate getName]/SE is on [$net getName], neither scan_en nor tied low"
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr gates
}

puts "clock gates joined to scan_en: $gates"

