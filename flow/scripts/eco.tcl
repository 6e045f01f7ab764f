# Timing ECO on the routed database, with the leaf clock buffers moved

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_clock.odb
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics for both corners. The nets of the moved cells have no wires
# until the block is routed again, so they are timed without wire load.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/7_eco_before.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# Port delays from the tree as it is now
# The final SDC references each port to the register that was nearest its
# clock's mean arrival in the tree stage, before routing, while sign-off
# picks that register again on the routed block. The constraints are read
# into this new session only. Read again on top of the final SDC, whose
# input delays already carry a reference pin, they stopped OpenSTA with
# ORD-2018 at the next arrival update (in enqueueRefPinInputDelays, so the
# replaced delays' reference pins were still being visited).
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)

# Sign-off holds scan_en constant in every mode, as in the tree stage.
set_false_path -from [get_ports scan_en]

proc slack_line {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slews [sta::max_slew_violation_count]
  utl::info FLW 1020 [format "%s: setup %.1f ps, hold %.1f ps, %d slew violations" $label \
    [expr {$setup * 1e12}] [expr {$hold * 1e12}] $slews]
  return [list $setup $hold $slews]
}

# Hold slack of every timed input port at the fast corner, in ps
proc port_hold {} {
  set slacks {}
  foreach port [get_ports -filter "direction == input"] {
    set path [find_timing_paths -from $port -path_delay min -corner fast]
    if {[llength $path]} {
      dict set slacks [get_full_name $port] [get_property [lindex $path 0] slack]
    }
  }
  return $slacks
}
set port_hold_before [port_hold]
lassign [slack_line "routed"] setup hold slews
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc

# Instances and their masters and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair in place, with new cells legalized among the routed ones
remove_fillers
global_route -start_incremental

# Slew repair on the extracted wires, which the earlier stages' estimates
# do not show. The block is routed again after the repair, and in the first
# build that moved load slews by up to 10% (runs, Closure of the first
# build), so the margin is 20%.
repair_design -slew_margin 20 -cap_margin 10 -verbose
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

# Ports after the ECO, from the new routing
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_after.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_after.spef
}
slack_line "rerouted"
set port_hold_after [port_hold]
set report [open $::env(REPORTS_DIR)/7_eco_port_hold.rpt w]
puts $report [format "%-24s %12s %12s" "input port" "before (ps)" "after (ps)"]
foreach port [lsort -dictionary [dict keys $port_hold_before]] {
  set after [expr {[dict exists $port_hold_after $port] ? [format %.1f [dict get $port_hold_after $port]] : "none"}]
  puts $report [format "%-24s %12.1f %12s" $port [dict get $port_hold_before $port] $after]
}
close $report
