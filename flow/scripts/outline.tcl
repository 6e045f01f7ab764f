# Core outline and the utilization it gives

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The outline is fixed at RTL freeze. It was sized for 56% of the core at
# an aspect of 1.3, with the height a whole number of 2.16 um steps (eight
# rows, 45 M4 tracks) so that macros flush with the north edge keep their
# pins on track, and the width a whole number of 0.054 um sites.
set width $::env(CORE_WIDTH_UM)
set height $::env(CORE_HEIGHT_UM)

set margin $::env(CORE_MARGIN_UM)
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "core_width_um %.3f" $width]
puts $report [format "core_height_um %.3f" $height]
puts $report [format "utilization %.4f" [expr {($cell_area + $macro_area) / ($width * $height)}]]
close $report
puts [format "Core %.3f x %.3f um from %.1f um2 of cells and %.1f um2 of macros" $width $height $cell_area $macro_area]
