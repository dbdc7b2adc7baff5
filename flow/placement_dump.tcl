read_db $::env(DB)
set block [ord::get_db_block]
set f [open $::env(OUT) w]
set d [$block getDieArea]
puts $f "DIE [$d xMin] [$d yMin] [$d xMax] [$d yMax]"
foreach inst [$block getInsts] {
  set m [$inst getMaster]
  set b [$inst getBBox]
  set kind cell
  if {[$m isBlock]} { set kind macro } elseif {[string match TAPCELL* [$m getName]]} { set kind tap } elseif {[string match *hold* [$inst getName]]} { set kind hold } elseif {[string match *clkbuf* [$inst getName]] || [string match *clock* [$inst getName]]} { set kind clock }
  puts $f "$kind [$inst getName] [$b xMin] [$b yMin] [$b xMax] [$b yMax]"
}
close $f
