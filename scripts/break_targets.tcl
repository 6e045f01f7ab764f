# A broken copy of a finished database, for the targets check to reject
read_db $::env(BREAK_IN)
set block [ord::get_db_block]
set db [ord::get_db]

# Every other LVT logic cell turned into its SLVT twin
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} continue
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} twin]} continue
  if {[incr count] % 2} continue
  set slvt [$db findMaster $twin]
  if {$slvt ne "NULL"} {
    $inst swapMaster $slvt
  }
}

# A video output on the south edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name vout_tvalid -layer M5 -pin_size {0.024 0.192} \
  -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {double([$die yMin]) / $dbu}]] -force_to_die_boundary

write_db $::env(BREAK_OUT)
