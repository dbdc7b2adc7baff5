# Chain 3 loses its twelfth flop: the thirteenth takes its SI from the
# eleventh, so the chain is one flop shorter than reported and of the other
# parity. The scan shift simulation must find it broken.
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

set flop [next_flop [[$block findBTerm "scan_in\[3\]"] getNet]]
for {set position 1} {$position < 11} {incr position} {
  set flop [next_flop [[$flop findITerm QN] getNet]]
}
set eleventh [[$flop findITerm QN] getNet]
set twelfth [next_flop $eleventh]
set thirteenth [next_flop [[$twelfth findITerm QN] getNet]]
set si [$thirteenth findITerm SI]
$si disconnect
$si connect $eleventh
puts "[$thirteenth getName]/SI now follows [$flop getName]"

write_db $::env(OUT)
