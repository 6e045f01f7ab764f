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

# Constraints as the clock tree left them, with scan_en dropped as in the
# clock tree stage
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]

proc slack_line {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 1020 [format "%s: setup %.1f ps, hold %.1f ps" $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
  return [list $setup $hold]
}
lassign [slack_line "routed"] setup hold

# Instances and their masters and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

set margin [expr {$::env(HOLD_SLACK_MARGIN) * 1e-12}]
if {$setup >= 0 && $hold >= $margin} {
  utl::info FLW 1021 "Timing met on the routed database, no ECO."
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit
}

# Repair in place, with new cells legalized among the routed ones
remove_fillers
global_route -start_incremental
repair_timing_helper
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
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
