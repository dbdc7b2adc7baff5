# Chain 5 skips its tenth flop: the eleventh takes its SI from the ninth, so
# the tenth stays a functional scan flop on no chain. The first spare flop
# also takes the tenth flop's clock, so it is no longer tied. The floorplan
# check must count both as flops off the chains.
read_db $::env(IN)
set block [ord::get_db_block]

# the next flop on a chain, past any repair buffers
proc next_flop {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {![catch {next_flop [[$inst findITerm Y] getNet]} flop]} {
        return $flop
      }
    }
  }
  error "no scan flop after net [$net getName]"
}

set flop [next_flop [[$block findBTerm "scan_in\[5\]"] getNet]]
for {set position 1} {$position < 9} {incr position} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
set ninth [[$flop findITerm QN] getNet]
set tenth [next_flop $ninth]
set eleventh [next_flop [[$tenth findITerm QN] getNet]]
set si [$eleventh findITerm SI]
$si disconnect
$si connect $ninth
puts "[$tenth getName] is off chain 5, [$eleventh getName]/SI now follows [$flop getName]"

set spare [$block findInst spare_c00_dff_0]
if {$spare eq "NULL"} {
  error "no spare flop spare_c00_dff_0 in $::env(IN)"
}
set clock [$spare findITerm CLK]
$clock disconnect
$clock connect [[$tenth findITerm CLK] getNet]
puts "[$spare getName]/CLK now on [[[$tenth findITerm CLK] getNet] getName]"

write_db $::env(OUT)
