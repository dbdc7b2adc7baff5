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
