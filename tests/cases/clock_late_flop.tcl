# The tx_valid register, on clk_pcs, gets its clock through six extra delay
# cells, which puts it some 500 ps behind the rest of its tree at SS.
# The clock report must fail clk_pcs on skew and insertion delay.
read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]

# the register behind tx_valid, past the output buffers
set net [[$block findBTerm tx_valid] getNet]
set flop ""
while {$flop eq ""} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "tx_valid has no driving register"
  }
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    set flop $driver
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

set clock [$flop findITerm CLK]
set net [$clock getNet]
$clock disconnect
lassign [$flop getLocation] x y
set master [$db findMaster HB4xp67_ASAP7_75t_R]
for {set stage 1} {$stage <= 6} {incr stage} {
  set cell [odb::dbInst_create $block $master late_clock_$stage]
  [$cell findITerm A] connect $net
  set net [odb::dbNet_create $block late_clock_net_$stage]
  [$cell findITerm Y] connect $net
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
}
$clock connect $net
puts "[$flop getName] clocked through six delay cells"

write_db $::env(OUT)
