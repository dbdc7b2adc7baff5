# The lane context macro turned to S. The floorplan check must reject its
# orientation.
read_db $::env(IN)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_64x256"} {
    set status [$inst getPlacementStatus]
    $inst setPlacementStatus PLACED
    $inst setOrient R180
    $inst setPlacementStatus $status
    puts "[$inst getName] turned to S"
  }
}

write_db $::env(OUT)
