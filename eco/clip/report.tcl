# Clip ECO: flavor swap on the routed patch, and the counts against the start

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_1_fill.odb
read_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/clip_routed.spef
}

# Record of the edit session
set record [open $::env(RESULTS_DIR)/clip_record.txt]
set timing_lines {}
while {[gets $record line] >= 0} {
  switch [lindex $line 0] {
    touched {
      set touched [lindex $line 1]
    }
    registers {
      set patched_registers [lmap name [lindex $line 1] {$block findInst $name}]
    }
    timing {
      lappend timing_lines [lrange $line 1 end]
    }
  }
}
close $record

# Flavor swap in place
# Where the rewired registers still miss setup, the LVT cells on their worst
# path take the SLVT cell of the same size. It has the same footprint and
# pins, so no cell moves and no wire changes. Hold buffers keep their
# flavor, and a round that makes hold at the fast corner worse than it was
# is taken back. This session reads the parasitics and extracts nothing,
# so the wires stay as the router wrote them.
set pins [lmap inst $patched_registers {get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"}]
set hold_floor [expr {min(0.0, [worst_slack -corner fast -min])}]
set swapped {}
for {set round 0} {$round < 10} {incr round} {
  set path [lindex [find_timing_paths -to $pins -corner slow -path_delay max] 0]
  if {[get_property $path slack] >= 0} break
  set swaps {}
  foreach point [get_property $path points] {
    set inst [$block findInst [get_full_name [get_cells -of_objects [get_property $point pin]]]]
    if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match hold* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF|ICG|HB)} $master] || ![regsub {_ASAP7_75t_L$} $master {_ASAP7_75t_SL} twin]} continue
    if {[[ord::get_db] findMaster $twin] eq "NULL"} continue
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells $twin] 0]
    lappend swaps [list [$inst getName] $master]
  }
  if {![llength $swaps]} break
  if {[worst_slack -corner fast -min] < $hold_floor} {
    foreach swap $swaps {
      replace_cell [get_cells [lindex $swap 0]] [lindex [get_lib_cells [lindex $swap 1]] 0]
    }
    break
  }
  lappend swapped {*}$swaps
}
if {[llength $swapped]} {
  lappend timing_lines [timing "swapped" $patched_registers]
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
}

# Counts against the start database, read beside the result
proc cells_of {block} {
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [[$inst getMaster] isFiller]]
  }
  return $cells
}
proc wires_of {block} {
  set wires {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set wires [$net getName] [wire_digest $net]
    }
  }
  return $wires
}
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(CLIP_START_ODB)
set start_block [[$start_db getChip] getBlock]
set start_cells [cells_of $start_block]
set start_wires [wires_of $start_block]
set cells [cells_of $block]
set wires [wires_of $block]

set added {}
set fill_added 0
set removed {}
set moved {}
set resized {}
dict for {name cell} $cells {
  lassign $cell master x y orient filler
  if {![dict exists $start_cells $name]} {
    if {$filler} {
      incr fill_added
    } else {
      dict incr added $master
    }
    continue
  }
  lassign [dict get $start_cells $name] start_master start_x start_y start_orient
  if {$master ne $start_master} {
    lappend resized "$name $start_master $master"
  }
  if {[list $x $y $orient] ne [list $start_x $start_y $start_orient]} {
    lappend moved $name
  }
}
dict for {name cell} $start_cells {
  if {![dict exists $cells $name]} {
    lappend removed $name
  }
}
set created 0
set rerouted 0
dict for {name digest} $wires {
  if {![dict exists $start_wires $name]} {
    incr created
  } elseif {[dict get $start_wires $name] ne $digest} {
    incr rerouted
  }
}

set report [open $::env(CLIP_REPORT) w]
puts $report "Clip ECO on [file normalize $::env(CLIP_START_ODB)]"
puts $report ""
puts $report "Registers rewired: [llength $patched_registers]"
foreach inst $patched_registers {
  puts $report "  [$inst getName]"
}
puts $report "Cells added, by master: [tcl::mathop::+ 0 {*}[dict values $added]], and $fill_added fillers"
foreach master [lsort [dict keys $added]] {
  puts $report [format "  %-28s %d" $master [dict get $added $master]]
}
puts $report "Cells removed: [llength $removed]"
foreach name [lsort $removed] {
  puts $report "  $name"
}
puts $report "Cells moved: [llength $moved]"
foreach name [lsort $moved] {
  puts $report "  $name"
}
puts $report "Cells resized: [llength $resized]"
foreach line [lsort $resized] {
  puts $report "  $line"
}
puts $report "Nets created: $created"
puts $report "Nets whose pins changed before routing: $touched"
puts $report "Nets of the start whose wires changed: $rerouted"
puts $report ""
puts $report "Worst slack in ps, of the block and (in parentheses) of the paths into the rewired registers:"
puts $report [format "%-8s %16s %16s %16s %16s %6s" "" "setup SS" "setup FF" "hold SS" "hold FF" "slews"]
foreach line $timing_lines {
  set row [list [lindex $line 0]]
  foreach {block_slack patch_slack} [lrange $line 1 8] {
    lappend row "$block_slack ($patch_slack)"
  }
  puts $report [format "%-8s %16s %16s %16s %16s %6s" {*}$row [lindex $line 9]]
}
puts $report ""
puts $report "start: the start database with its own final parasitics. placed: global routing estimates."
puts $report "routed: extracted after detailed routing. swapped: after the flavor swap, on the same parasitics."
close $report
