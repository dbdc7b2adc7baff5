read_db $::env(DB)
set block [ord::get_db_block]

# instances of the release database, from its DEF
set release [dict create]
set channel [open $::env(RELEASE_DEF)]
set inside 0
while {[gets $channel line] >= 0} {
  if {[string match "COMPONENTS *" $line]} {
    set inside 1
  } elseif {[string match "END COMPONENTS*" $line]} {
    break
  } elseif {$inside && [regexp {^\s*- (\S+) } $line -> name]} {
    dict set release [string map {\\ ""} $name] 1
  }
}
close $channel

set channel [open $::env(OUT) w]
set die [$block getDieArea]
puts $channel "DIE [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  if {[$master isBlock]} {
    set kind macro
  } elseif {![dict exists $release [string map {\\ ""} [$inst getName]]]} {
    set kind added
  } else {
    set kind cell
  }
  puts $channel "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $channel
