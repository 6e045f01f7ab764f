# Clock gates, macro clock pins, port delays and timing repair on the built tree

# Leaf nets that clock registers, each with the net that drives its buffer,
# reached from a clock net through tree buffers only. Nets behind a clock
# gate are not followed.
proc register_leaves {net {parent NULL}} {
  set leaves {}
  set clocks_registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output $net]
      }
    } elseif {[regexp {^(SDF|DFF)} $master]} {
      set clocks_registers 1
    }
  }
  if {$clocks_registers && $parent ne "NULL"} {
    lappend leaves [list $net $parent]
  }
  return $leaves
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Gated branches to the free tree's latency
# The tree builder leaves the registers behind a clock gate 15 to 55 ps
# ahead of the free ones at the slow corner. Buffers ahead of each gate's
# clock pin make up the difference, one while it exceeds half a buffer.
source [file join [file dirname [info script]] clock_gates.tcl]
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set gate_buffer BUFx4_ASAP7_75t_L
set gate_buffer_delay 20e-12
set added 0
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  set free {}
  set gated {}
  dict for {pin corners} $pins {
    set gate [clock_gate_of $pin]
    if {$gate eq "NULL"} {
      lappend free [dict get $corners slow]
    } else {
      dict lappend gated $gate $pin
    }
  }
  if {![llength $free]} continue
  set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]
  dict for {gate gate_pins} $gated {
    for {set round 0} {$round < 4} {incr round} {
      sta::worst_slack_cmd max
      set times {}
      foreach pin $gate_pins {
        lappend times [dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] $clock slow]
      }
      set gap [expr {$target - [tcl::mathop::+ {*}$times] / [llength $times]}]
      if {$gap < $gate_buffer_delay / 2} break
      set clock_pin [$gate findITerm CLK]
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $gate_buffer -net [get_nets [[$clock_pin getNet] getName]] \
        -load_pins [get_pins [$gate getName]/CLK] -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name clkbuf_gate_$added -net_name clknet_gate_$added
      incr added
    }
  }
}
utl::info FLW 1014 "Added $added buffers ahead of clock gates."

# Macro clock pins on leaf buffers of their own
# Some macro clock pins lie 40 um from the nearest register of their clock,
# and a leaf net stretched that far clocks the macro 100 ps after its
# registers. Each pin gets a buffer beside it instead, driven from the
# level above the leaves at the point nearest to the pin, so the macro is
# clocked like a register.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set index 0
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set macro [$block findInst $inst_name]
  set iterm [$macro findITerm $pin_name]
  lassign [box_center [$iterm getBBox]] pin_x pin_y

  set parents {}
  foreach pair [register_leaves [$block findNet $root_name]] {
    dict set parents [lindex $pair 1] 1
  }
  set nearest ""
  set nearest_distance 0
  foreach parent [dict keys $parents] {
    foreach sink [$parent getITerms] {
      if {[$sink isOutputSignal] || ![string match BUF* [[[$sink getInst] getMaster] getName]]} continue
      lassign [box_center [[$sink getInst] getBBox]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $parent
        set nearest_distance $distance
        set master [[$sink getInst] getMaster]
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 1011 "No register tree of $root_name for $inst_name/$pin_name"
  }

  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $nearest
  [$buffer findITerm Y] connect $net
  $iterm connect $net

  # Beside the pin, outside the macro and inside the core
  set box [$macro getBBox]
  if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
    set x [$box xMax]
  } else {
    set x [expr {[$box xMin] - [$master getWidth]}]
  }
  set y [expr {min($pin_y, [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 1012 [format "%s/%s on %s from %s, %.1f um from its nearest load" $inst_name $pin_name \
    [$buffer getName] [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
  incr index
}
estimate_parasitics -placement

# Port delays from the built tree
set ::clock_tree_built 1
source $::env(CTS_SDC_FILE)

# Sign-off holds scan_en constant in every mode, so no path from it is ever
# checked there. Left free here at 1 GHz, its 10,000 scan enable pins against
# the tree's latency take over timing repair, so the flow drops them too.
set_false_path -from [get_ports scan_en]
estimate_parasitics -placement
set ::timing_stage 4_cts_before_repair
source [file join [file dirname [info script]] clock_timing.tcl]

# Setup and hold repair at both corners
repair_timing_helper
detailed_placement
optimize_mirroring
utl::info FLW 1013 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement

set ::timing_stage 4_cts
source [file join [file dirname [info script]] clock_timing.tcl]
