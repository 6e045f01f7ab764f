# A broken copy of a placed database, for the floorplan check to reject
read_db $::env(BREAK_IN)
set block [ord::get_db_block]

# A bank turned by 90 degrees
foreach inst [$block getInsts] {
  if {[string match *u_bank1* [$inst getName]] && [[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
  }
}

# A video input on the north edge
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name vin_tvalid -layer M5 -pin_size {0.024 0.192} \
  -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {double([$die yMax]) / $dbu}]] -force_to_die_boundary

# A chain that ends on a synchronizer's first stage
set net [[$block findBTerm "scan_out\[0\]"] getNet]
while {1} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {[string match SDF* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
$driver rename "broken.meta_q"

# A buffer whose VDD pin is on no net. Buffers of the scan enable tree are
# dont_touch, and ODB refuses to disconnect their pins.
foreach inst [$block getInsts] {
  if {[string match BUF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
    [$inst findITerm VDD] disconnect
    break
  }
}

write_db $::env(BREAK_OUT)
