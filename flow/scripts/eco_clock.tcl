# Timing ECO, first step: leaf clock buffers moved to their registers

# The tree builder left the leaf buffers of a few gated configuration
# registers up to 36 um from their sinks. Extracted with the kit's wire
# resistance, those leaves reached 81 ps of clock slew at the typical
# corner against sign-off's 60 ps. Each such buffer is moved to the middle
# of its registers, so the long wire lies ahead of it. The move changes the
# registers' clock arrivals, so the repair that follows runs in a new
# session, which times the ports against the tree as it is left here.
read_db $::env(RESULTS_DIR)/../base/6_final.odb
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getLocation]
}

set moved 0
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  lassign [$inst getLocation] x y
  set sinks {}
  set far 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    lassign [[$iterm getInst] getLocation] sink_x sink_y
    lappend sinks [list $sink_x $sink_y]
    set far [expr {max($far, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  if {![llength $sinks] || $far <= 20 * [$block getDbUnitsPerMicron]} continue
  set center_x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 0}]] / double([llength $sinks]))}]
  set center_y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / double([llength $sinks]))}]
  $inst setLocation $center_x $center_y
  $inst setPlacementStatus PLACED
  utl::info FLW 1025 [format "Moved %s by %.1f um to its %d registers." [$inst getName] \
    [expr {(abs($center_x - $x) + abs($center_y - $y)) / double([$block getDbUnitsPerMicron])}] [llength $sinks]]
  incr moved
}
utl::info FLW 1024 "Moved $moved leaf clock buffers to their registers."

# Legalized here, so that the repair can hold every other cell in place
remove_fillers
detailed_placement

# The wires of every moved cell's nets no longer reach its pins, and the
# extraction wrote such nets without connections, which OpenSTA could not
# read. Those wires are removed, so the nets count as unrouted until the
# block is routed again.
set cleared 0
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
}
utl::info FLW 1026 "Removed the wires of $cleared nets of moved cells."

# Supply pins of dont_touch cells
# global_connect skips dont_touch cells, such as the scan enable tree's
# buffers, so any that reach the ECO with a supply pin on no net are
# connected here with the mark lifted for the moment.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  utl::error FLW 1027 "$unpowered supply pins are on no net."
}
utl::info FLW 1028 "Connected the supply pins of [llength $held] dont_touch cells."
write_db $::env(RESULTS_DIR)/6_0_clock.odb
