# Timing ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design ../base/6_final.odb ../base/6_final.sdc
set block [ord::get_db_block]

# Parasitics for both corners from the platform's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/7_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# The final SDC already holds the port delays that follow the tree and the
# flow's exception on scan_en. Sourcing the constraints again on top of it
# crashed OpenSTA (ORD-2018) at the next timing update.
set_propagated_clock [all_clocks]

proc slack_line {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  utl::info FLW 1020 [format "%s: setup %.1f ps, hold %.1f ps, %d slew violations" $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
  return [list $setup $hold $slews]
}
lassign [slack_line "routed"] setup hold slews

# Instances and their masters and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Leaf clock buffers far from their registers
# The tree builder left the leaf buffers of a few gated configuration
# registers up to 36 um from their sinks. Extracted with the kit's wire
# resistance, those leaves reached 81 ps of clock slew at the typical
# corner against sign-off's 60 ps, while the flow's extraction showed
# 16 ps. Each such buffer is moved to the middle of its registers, so the
# long wire lies ahead of it.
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
  incr moved
}
utl::info FLW 1024 "Moved $moved leaf clock buffers to their registers."

set margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
if {$setup >= 0 && $hold >= $margin && $slews == 0 && $moved == 0} {
  utl::info FLW 1021 "Timing met on the routed database, no ECO."
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Repair in place, with new cells legalized among the routed ones
remove_fillers
global_route -start_incremental

# The extracted wires of a few nets fanning out to about 30 loads give
# slews up to 0.36 ns against the 0.32 ns limit, which the estimates of
# the earlier stages did not show, so the slew repair runs again here.
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing_helper
slack_line "repaired"

# Unchanged cells stay where they are while the new ones are legalized.
# Only placed cells are locked, so that macros and taps keep FIXED.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && [dict get $before $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets whose pins were added, resized or moved
set touched 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  incr touched
}
utl::info FLW 1022 "$touched instances added, resized or moved."

# Read from a database, the incremental global route reroutes every net,
# and a detailed route over the old wires then broke the connectivity of
# untouched nets (DRT checkConnectivity, 1.8 million markers in the first
# pass). Every signal wire is removed instead and the whole block is routed
# again on the new guides.
global_route -end_incremental
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 1023 "Unrouted nets after the ECO's detailed route."
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
