# clk_pcs moved from the south edge to the east end of the north edge. The
# floorplan check must report the pin order.
read_db $::env(IN)
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]

set x [expr {0.012 + 0.048 * round(([$die xMax] / double($dbu) - 5.0) / 0.048)}]
set y [expr {[$die yMax] / double($dbu) - 0.25}]
place_pin -pin_name clk_pcs -layer M5 -location [list $x $y] -pin_size {0.024 0.5}

write_db $::env(OUT)
