source flow/settings.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# placed cells by kind; fill is left out, taps and spares are counted apart
set counts [dict create logic 0 clock_tree 0 hold_buffers 0 taps 0 macros 0]
set spares [dict create gates 0 flops 0 ties 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  if {[string match spare_* $name]} {
    if {[string match DFF* [$master getName]]} {
      dict incr spares flops
    } elseif {[string match TIE* [$master getName]]} {
      dict incr spares ties
    } else {
      dict incr spares gates
    }
  } elseif {[$master isBlock]} {
    dict incr counts macros
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    dict incr counts taps
  } elseif {[regexp {^(clkbuf|clkload)} $name]} {
    dict incr counts clock_tree
  } elseif {[string match hold* $name] && [regexp {^(BUF|HB)} [$master getName]]} {
    dict incr counts hold_buffers
  } else {
    dict incr counts logic
  }
}
set placed [expr {[dict get $counts logic] + [dict get $counts clock_tree] + [dict get $counts hold_buffers]}]
puts [format "placed cells %d: logic %d, clock tree %d, hold buffers %d; taps %d, macros %d and spare cells apart" \
  $placed {*}[dict values [dict filter $counts key logic clock_tree hold_buffers taps macros]]]
puts [format "placed spare cells %d: gates %d, flops %d, tie cells %d" \
  [tcl::mathop::+ {*}[dict values $spares]] [dict get $spares gates] [dict get $spares flops] [dict get $spares ties]]
