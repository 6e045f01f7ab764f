# Cell count, area, utilization and Vt mix of a placed database
# Usage: FIGURES_ODB=path openroad -no_init -no_splash -exit scripts/placed_figures.tcl

read_db $::env(FIGURES_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDefUnits]
set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set cells 0
set slvt 0
set cell_um2 0.0
set macro_um2 0.0
set tap_um2 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_um2 [expr {$macro_um2 + $area}]
  } elseif {[string match TAPCELL* $name] || [string match FILLER* $name]} {
    set tap_um2 [expr {$tap_um2 + $area}]
  } else {
    incr cells
    set cell_um2 [expr {$cell_um2 + $area}]
    if {[string match *_ASAP7_75t_SL $name]} {
      incr slvt
    }
  }
}

puts [format "cells %d" $cells]
puts [format "slvt_cells %d" $slvt]
puts [format "slvt_pct %.1f" [expr {100.0 * $slvt / $cells}]]
puts [format "cell_area_um2 %.1f" $cell_um2]
puts [format "macro_area_um2 %.1f" $macro_um2]
puts [format "core_area_um2 %.1f" $core_um2]
puts [format "utilization_pct %.1f" [expr {100.0 * ($cell_um2 + $macro_um2 + $tap_um2) / $core_um2}]]
