# Every LVT and RVT logic cell swapped for its SLVT twin, which has the same
# footprint. The SLVT share check must fail.
read_db $::env(IN)
set block [ord::get_db_block]
set db [ord::get_db]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(OUT)
