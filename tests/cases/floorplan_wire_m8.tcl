# A 2 um wire on M8 added to the net of scan_mode. The floorplan check at the
# route stage must report the net above M7.
read_db $::env(IN)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M8]

set net [[$block findBTerm scan_mode] getNet]
set wire [$net getWire]
if {$wire eq "NULL"} {
  set wire [odb::dbWire_create $net]
}
set encoder [odb::dbWireEncoder]
$encoder append $wire
$encoder newPath $layer ROUTED
set die [$block getDieArea]
set x [expr {([$die xMin] + [$die xMax]) / 2}]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 2 * [$block getDbUnitsPerMicron]}] $y
$encoder end

write_db $::env(OUT)
