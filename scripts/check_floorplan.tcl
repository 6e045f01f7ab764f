# Floorplan and scan targets of a placed or finished database and the flow settings

set passed 0
set failed 0
set results {}

proc check {name ok detail} {
  global passed failed results
  if {$ok} {
    incr passed
    set line "PASS $name: $detail"
  } else {
    incr failed
    set line "FAIL $name: $detail"
  }
  puts $line
  dict set results $name $line
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc box_text {box} {
  return [format "(%.2f %.2f) (%.2f %.2f)" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}

# Settings
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $config
foreach key {UTILIZATION_TARGET OUTLINE_ASPECT MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
  if {![dict exists $settings $key]} {
    check "setting $key" 0 "missing from $::env(CHECK_CONFIG)"
    dict set settings $key ""
  }
}

# Routing layers
set min_layer [dict get $settings MIN_ROUTING_LAYER]
set max_layer [dict get $settings MAX_ROUTING_LAYER]
check "signal layers" [expr {$min_layer eq "M2" && $max_layer eq "M7"}] \
  "MIN_ROUTING_LAYER $min_layer, MAX_ROUTING_LAYER $max_layer, limits M2 and M7"

# Utilization at the floorplan, before taps, buffers and repair. The outline
# is drawn from the synthesized area and rounded to whole rows and sites,
# which moves it by under 0.1 point, and the floorplan's timing repair resizes
# cells by well under a point. One point either way still catches an outline
# that was typed in or drawn from another netlist.
set target [expr {100.0 * [dict get $settings UTILIZATION_TARGET]}]
set tolerance 1.0
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN_ODB)
set floorplan [[$floorplan_db getChip] getBlock]
set floorplan_dbu [$floorplan getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} continue
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan getCoreArea]
set core_area [expr {double([$floorplan_core dx]) * [$floorplan_core dy]}]
set utilization [expr {100.0 * $used / $core_area}]
check "floorplan utilization" [expr {abs($utilization - $target) <= $tolerance}] \
  [format "%.2f%% of a %.1f x %.1f um core, target %.0f%% +- %.1f" $utilization \
    [expr {[$floorplan_core dx] / double($floorplan_dbu)}] \
    [expr {[$floorplan_core dy] / double($floorplan_dbu)}] $target $tolerance]
odb::dbDatabase_destroy $floorplan_db

# The placed database
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# The outline script rounds the height to 2.16 um (eight rows) and the width
# up to one 0.054 um site, so the aspect may lie off its setting by what half
# a height step and one site make of it, about 0.02 at this size.
set width [microns [$core dx]]
set height [microns [$core dy]]
set aspect [expr {$width / $height}]
set aspect_target [dict get $settings OUTLINE_ASPECT]
set aspect_min [expr {$aspect_target * (($height - 1.08) / $height) ** 2}]
set aspect_max [expr {$aspect_target * (($height + 1.08) / $height) ** 2 + 0.054 / $height}]
check "outline aspect" [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] \
  [format "%.1f x %.1f um core, width / height %.4f, target %s, %.4f to %.4f after rounding to rows and sites" \
    $width $height $aspect $aspect_target $aspect_min $aspect_max]

set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "INFO placed utilization %.2f%% with taps, buffers and repair" \
  [expr {100.0 * $placed_area / ([$core dx] * double([$core dy]))}]]

# Macros by master and name
proc macros_named {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

set macros {}
foreach {master_name role} {
  fakeram_256x64 u_bank0 fakeram_256x64 u_bank1 fakeram_256x64 u_bank2 fakeram_256x64 u_bank3
  fakeregfile_128x64 u_lbuf_in0 fakeregfile_128x64 u_lbuf_in1
  fakeregfile_128x64 u_lbuf_out0 fakeregfile_128x64 u_lbuf_out1
} {
  set found [macros_named $master_name *${role}*]
  check "macro $role" [expr {[llength $found] == 1}] "[llength $found] $master_name named *${role}*"
  dict set macros $role [lindex $found 0]
}
set all_macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr all_macros
  }
}
check "macro count" [expr {$all_macros == 8}] "$all_macros macros"

if {[llength [dict values $macros]] == 8 && "" ni [dict values $macros]} {
  dict for {role inst} $macros {
    set box [$inst getBBox]
    set orient [$inst getOrient]
    check "orientation $role" [expr {$orient in {R0 MY}}] "$orient, only R0 and MY keep the pins on a vertical edge"
    check "fixed $role" [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
    check "inside core $role" [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
      && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] [box_text $box]
  }

  # Banks flush with the north edge in facing pairs
  set bank_channels {}
  foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
    set west_inst [dict get $macros $west]
    set east_inst [dict get $macros $east]
    set west_box [$west_inst getBBox]
    set east_box [$east_inst getBBox]
    foreach inst [list $west_inst $east_inst] name [list $west $east] {
      check "north edge $name" [expr {[[$inst getBBox] yMax] == [$core yMax]}] \
        [format "top at %.3f um, core top %.3f um" [microns [[$inst getBBox] yMax]] [microns [$core yMax]]]
    }
    check "pair $west $east" [expr {[$west_inst getOrient] eq "MY" && [$east_inst getOrient] eq "R0"
      && [$west_box xMax] < [$east_box xMin]}] \
      "[$west_inst getOrient] west of [$east_inst getOrient], pins face each other"
    set width [microns [expr {[$east_box xMin] - [$west_box xMax]}]]
    check "channel $west $east" [expr {$width >= 12.0}] [format "%.2f um, at least 12" $width]
    lappend bank_channels [list "$west $east" [$west_box xMax] [$west_box yMin] [$east_box xMin] [$core yMax]]
  }

  # Line buffers east of the banks, two facing pairs around one channel
  set bank_east 0
  foreach role {u_bank0 u_bank1 u_bank2 u_bank3} {
    set bank_east [expr {max($bank_east, [[[dict get $macros $role] getBBox] xMax])}]
  }
  set left_column {u_lbuf_in0 u_lbuf_out0}
  set right_column {u_lbuf_in1 u_lbuf_out1}
  foreach left $left_column right $right_column {
    set left_box [[dict get $macros $left] getBBox]
    set right_box [[dict get $macros $right] getBBox]
    check "east of banks $left" [expr {[$left_box xMin] >= $bank_east}] "line buffers start east of the banks"
    check "pair $left $right" [expr {[[dict get $macros $left] getOrient] eq "MY"
      && [[dict get $macros $right] getOrient] eq "R0" && [$left_box yMin] == [$right_box yMin]}] \
      "[[dict get $macros $left] getOrient] beside [[dict get $macros $right] getOrient]"
  }
  set top_left [[dict get $macros u_lbuf_in0] getBBox]
  set bottom_left [[dict get $macros u_lbuf_out0] getBBox]
  set top_right [[dict get $macros u_lbuf_in1] getBBox]
  check "line buffers stacked" [expr {[$top_left yMax] == [$core yMax] && [$bottom_left yMax] == [$top_left yMin]
    && [$bottom_left xMin] == [$top_left xMin]}] "incoming pair on the north edge, outgoing pair below it"
  set width [microns [expr {[$top_right xMin] - [$top_left xMax]}]]
  check "line buffer channel" [expr {$width >= 12.0}] [format "%.2f um, at least 12" $width]
  set buffer_channel [list "line buffers" [$top_left xMax] [$bottom_left yMin] [$top_right xMin] [$core yMax]]

  # Room for the AXI master in the north-east corner
  set macro_east 0
  foreach inst [dict values $macros] {
    set macro_east [expr {max($macro_east, [[$inst getBBox] xMax])}]
  }
  set corner [microns [expr {[$core xMax] - $macro_east}]]
  check "north-east corner" [expr {$corner >= 20.0}] [format "%.1f um free east of the macros" $corner]

  # Partial blockages over every channel
  foreach channel [concat $bank_channels [list $buffer_channel]] {
    lassign $channel name x0 y0 x1 y1
    set covered 0
    foreach blockage [$block getBlockages] {
      set box [$blockage getBBox]
      if {[$box xMin] <= $x0 && [$box xMax] >= $x1 && [$box yMin] <= $y0 && [$box yMax] >= $y1
          && [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        set covered 1
      }
    }
    check "channel blockage $name" $covered "a partial placement blockage covers the channel"
  }

  # Keep-outs: no row under a macro or its halo
  set overlaps 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    foreach inst [dict values $macros] {
      set box [$inst getBBox]
      if {[$row_box xMin] < [$box xMax] && [$row_box xMax] > [$box xMin]
          && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        incr overlaps
      }
    }
  }
  check "macro keep-outs" [expr {$overlaps == 0}] "$overlaps rows run under a macro"
}

# Pin edges
set edges {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set type [$bterm getSigType]
  set pins [$bterm getBPins]
  if {$type in {POWER GROUND}} {
    set layers {}
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    check "supply pins $name" [expr {[llength $layers] > 0 && [lsort -unique $layers] eq "M9"}] \
      "on [lsort -unique $layers], the M9 straps"
    continue
  }
  if {[string match vin_* $name]} {
    set want west
  } elseif {[string match vout_* $name]} {
    set want east
  } elseif {[string match m_axi_* $name]} {
    set want north
  } elseif {[regexp {^(clk_core|clk_fabric|rst_core_n|rst_fabric_n|scan_en|scan_in\[\d\]|scan_out\[\d\])$} $name]} {
    set want south
  } else {
    check "pin $name" 0 "no edge is assigned to this port"
    continue
  }
  set edge unplaced
  set layer ""
  foreach bpin $pins {
    if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMin] == [$die xMin]} {
        set edge west
      } elseif {[$box xMax] == [$die xMax]} {
        set edge east
      } elseif {[$box yMax] == [$die yMax]} {
        set edge north
      } elseif {[$box yMin] == [$die yMin]} {
        set edge south
      } else {
        set edge inside
      }
    }
  }
  set layer_number [regexp -inline {\d+} $layer]
  set layer_ok [expr {$layer ne "" && $layer_number >= 2 && $layer_number <= [regexp -inline {\d+} $max_layer]}]
  dict lappend edges "$want [expr {$edge eq $want && $layer_ok}]" "$name ($edge, $layer)"
}
foreach want {west east north south} {
  set good [expr {[dict exists $edges "$want 1"] ? [llength [dict get $edges "$want 1"]] : 0}]
  set bad [expr {[dict exists $edges "$want 0"] ? [dict get $edges "$want 0"] : {}}]
  check "pins $want" [expr {$good > 0 && [llength $bad] == 0}] \
    "$good on the $want edge below $max_layer[expr {[llength $bad] ? ", misplaced: [lrange $bad 0 9]" : ""}]"
}

# Scan
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && [regexp {^(BUF|HB[0-9])} [$master getName]]}]
}

# The port that drives a pin, through buffers and clock gates
proc source_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDF* $master_name]} {
    lappend scan_flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL|ASYNC)} $master_name]} {
    lappend plain_flops "[$inst getName] ($master_name)"
  }
}
check "scan flops" [expr {[llength $plain_flops] == 0 && [llength $scan_flops] > 0}] \
  "[llength $scan_flops] scan flops, [llength $plain_flops] others[expr {[llength $plain_flops] ? ": [lrange $plain_flops 0 4]" : ""}]"

set enable_bad 0
foreach inst $scan_flops {
  if {[source_port [$inst findITerm SE]] ne "scan_en"} {
    incr enable_bad
  }
}
check "scan enable" [expr {$enable_bad == 0}] "$enable_bad scan flops have SE from elsewhere than scan_en"

# Each chain, from its scan_in through buffers and SI pins to its scan_out.
# On a routed database the links also pass the hold repair's delay cells.
# Buffers may also carry functional loads, so every SI pin and scan output
# reached through buffers alone is collected, and there must be one.
proc next_stage {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
  }
  return $found
}

set stitched {}
set lengths {}
for {set chain 0} {$chain < 8} {incr chain} {
  set domain [expr {$chain < 6 ? "clk_core" : "clk_fabric"}]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    check "chain $chain" 0 "scan_in\[$chain\] is missing or unconnected"
    continue
  }
  set net [$scan_in getNet]
  set flops {}
  set end ""
  set problem ""
  while {$problem eq "" && $end eq ""} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs follow net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        set end $object
      }
      flop {
        if {[dict exists $stitched [$object getName]]} {
          set problem "[$object getName] is reached twice"
          break
        }
        dict set stitched [$object getName] $chain
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} {
          set problem "[$object getName] has no QN net"
        }
      }
    }
  }
  if {$problem ne ""} {
    check "chain $chain" 0 $problem
    continue
  }
  set wrong_domain 0
  foreach inst $flops {
    if {[source_port [$inst findITerm CLK]] ne $domain} {
      incr wrong_domain
    }
  }
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : ""}]
  check "chain $chain" [expr {$end eq "scan_out\[$chain\]" && $wrong_domain == 0 && [llength $flops] > 0}] \
    "[llength $flops] flops on $domain to $end, $wrong_domain from another clock"
  check "chain $chain end" [expr {$last ne "" && ![string match *meta_q* $last]}] "ends on $last"
  dict lappend lengths $domain [llength $flops]
}
check "every scan flop on a chain" [expr {[dict size $stitched] == [llength $scan_flops]}] \
  "[dict size $stitched] of [llength $scan_flops] scan flops are stitched"
dict for {domain counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  check "balance $domain" [expr {$spread <= 1}] "chain lengths $counts"
}

# Supply pins
# Every cell's VDD and VSS must be on a supply net of their kind. Cells
# added after the grid, such as repair and tree buffers, need a new
# global_connect, which skips dont_touch cells.
set unpowered {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "supply pins" [expr {[llength $unpowered] == 0}] \
  "[llength $unpowered] supply pins on no supply net of their kind[expr {[llength $unpowered] ? ": [lrange $unpowered 0 4]" : ""}]"

# Vt mix and clock trees of a finished database
if {[info exists ::env(CHECK_TARGETS)]} {
  source [file join [file dirname [info script]] check_targets.tcl]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
