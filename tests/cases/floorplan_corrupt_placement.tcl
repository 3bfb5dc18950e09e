read_db $::env(OUT)/4_scan.odb
set block [ord::get_db_block]

# one macro turned to R90
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# one mac port moved to the north edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name mac_rx_tvalid -layer M5 -pin_size {0.024 0.2} \
  -location [list [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]]

write_db $::env(OUT)/selftest_corrupt.odb
