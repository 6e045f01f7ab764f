# Clip ECO on the routed database of release 1.0

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CLIP_START_ODB)
read_sdc $::env(CLIP_START_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] timing.tcl]
set block [ord::get_db_block]
file copy -force $::env(CLIP_START_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc

# Start state
set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# The patch: gates, rewired register pins and dead gates, as patch.py wrote them
set patch [open $::env(CLIP_PATCH)]
set patch_lines [lsearch -all -inline -not [split [read $patch] \n] {#*}]
close $patch
set patched_registers {}
foreach line $patch_lines {
  if {[lindex $line 0] eq "rewire"} {
    set inst [$block findInst [lindex $line 1]]
    if {$inst eq "NULL"} {
      utl::error FLW 1043 "Register [lindex $line 1] of the patch is not in the database."
    }
    lappend patched_registers $inst
  }
}
if {![llength $patched_registers]} {
  utl::error FLW 1044 "The patch rewires no register."
}

# Timing before, from the start database's own final parasitics
foreach corner {slow fast} {
  read_spef -corner $corner $::env(CLIP_START_SPEF)
}
set timing_lines [list [timing "start" $patched_registers]]

# The edit, with incremental global routing of what it touches
proc patch_net {kind name} {
  global block
  set net [$block findNet $name]
  if {$kind eq "new" && $net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  if {$net eq "NULL"} {
    utl::error FLW 1041 "Net $name of the patch is not in the database."
  }
  return $net
}

source $::env(FLOW_DIR)/scripts/route_layers.tcl
global_route -start_incremental
set gates {}
set removed {}
set removed_spans {}
set unwired {}
foreach line $patch_lines {
  switch [lindex $line 0] {
    gate {
      lassign $line - name master_name x y
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 1042 "Master $master_name of the patch is not loaded."
      }
      set inst [odb::dbInst_create $block $master $name]
      foreach {pin kind net_name} [lrange $line 5 end] {
        [$inst findITerm $pin] connect [patch_net $kind $net_name]
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend gates $inst
    }
    rewire {
      lassign $line - name pin kind net_name
      set iterm [[$block findInst $name] findITerm $pin]
      lappend unwired [$iterm getNet]
      $iterm disconnect
      $iterm connect [patch_net $kind $net_name]
    }
    remove {
      set inst [$block findInst [lindex $line 1]]
      if {$inst eq "NULL"} {
        utl::error FLW 1050 "Gate [lindex $line 1] of the patch is not in the database."
      }
      lappend removed [$inst getName]
      set box [$inst getBBox]
      lappend removed_spans [list [$box yMin] [$inst getOrient] [$box xMin] [$box xMax]]
      foreach iterm [$inst getITerms] {
        lappend unwired [$iterm getNet]
      }
      odb::dbInst_destroy $inst
    }
  }
}
utl::info FLW 1045 "Patch: [llength $gates] gates, [llength $patched_registers] registers rewired, [llength $removed] gates removed."

# Nets that the removed gates and the rewired pins leave without any pin
# are removed too, in the order of their names. The order decides which
# numbers the nets of the repair below take from the freed ones, and with
# them the order of the nets in the database and the router's order of
# work. A sort of the net handles themselves would order them by address:
# before this, the database after the global route differed from run to
# run on the same inputs, by the order of its nets alone.
set unwired_names {}
foreach net $unwired {
  if {$net ne "NULL"} {
    lappend unwired_names [$net getName]
  }
}
set kept {}
set emptied 0
foreach name [lsort -unique $unwired_names] {
  set net [$block findNet $name]
  if {![$net isSpecial] && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    incr emptied
  } else {
    lappend kept $net
  }
}
set unwired $kept
utl::info FLW 1053 "$emptied nets left without pins removed."

# New gates in free sites
# Fillers are taken out for the legalizer and put back under their own
# names wherever no new gate landed, so only those under a new gate are
# removed. Every other cell is locked.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $gates $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_connect
detailed_placement

# Timing repair of the new gates and nets alone

# Repair may touch only the new gates and their nets, so every other cell
# and net is held for it. The nets into the new gates are left free,
# because the resizer stops with ODB-0373 when it buffers a held net.
set free_nets {}
foreach inst $gates {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set free_nets [[$iterm getNet] getName] 1
    }
  }
}
set held_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $gates $inst] < 0 && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held_cells [$inst getName]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets [$net getName]
  }
}

estimate_parasitics -placement
repair_design -verbose
repair_timing -setup -verbose
detailed_placement
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 0
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 0
  }
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect

# Nets whose pins were added, removed, resized or moved lose their wires,
# and the incremental global route gives them new guides. Nets of a
# removed gate or a rewired pin count too.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[dict exists $start_cells $name] && [dict get $start_cells $name] eq $now} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net $unwired {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 1047 "Wires removed from [dict size $touched] touched nets."
global_route -end_incremental
estimate_parasitics -global_routing
lappend timing_lines [timing "placed" $patched_registers]

# Detailed route of the new guides
# The tree's nets carry the block's non-default rule (CTS_NDR_0: default
# widths, double spacing). Read back from the database, the router judged
# their existing vias down to the register clock pins against that doubled
# spacing: in the first attempt every one of the 312 markers left after two
# passes was on a clock net (277 of them against VDD or VSS on M1 and M2,
# none within 25 um of a new gate), while the full route of release 1.0 had
# ended on none. The clock nets are not touched by the patch, and the
# incremental passes keep their wires fixed. The rule's spacing is set to
# each layer's own for the route alone and put back after. Taking the rule
# off the nets instead made the router write all 130 clock nets again
# without it, which the sign-off command counts as rerouted. The new nets
# keep only the default spacing from clock wires.
set tech [[ord::get_db] getTech]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [dict exists $touched [$net getName]]} {
    utl::error FLW 1051 "Net [$net getName] has a non-default rule and is touched by the patch."
  }
}
set ndr_spacing {}
foreach rule [$block getNonDefaultRules] {
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    lappend ndr_spacing [list $layer_rule [$layer_rule getSpacing]]
    $layer_rule setSpacing [$layer getSpacing]
  }
}
utl::info FLW 1052 "Spacing of [llength $ndr_spacing] non-default layer rules set to the layers' own for the route."

# The router reads every net and writes every net's wire back. On the
# tree's nets it wrote the pin-access paths again under the tree's rule
# where the start database has them without a rule (TAPER in DEF): the
# same shapes in the same order, another rule in the wire, which the
# sign-off command counts as rerouted (221 nets counted in the run of
# e16ab4f, against 136 that the patch touches). So each untouched net with
# a non-default rule keeps a copy of its wire, made before the route, in a
# wire on no net, which the router does not read. After the route, where
# the router's wire has the copy's paths and shapes in the copy's order
# (leaving out the paths' rules, and the junction numbers, which are
# offsets in the encoding and move with it), the copy goes back on the
# net. A net whose shapes the router changed keeps the router's wire, and
# is logged.
proc wire_shapes {wire} {
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set shapes {}
  while {[$paths getNextPath $path]} {
    set point [$path cget -point]
    set iterm [$path cget -iterm]
    set bterm [$path cget -bterm]
    lappend shapes [list path [[$path cget -layer] getName] [$point getX] [$point getY] \
      [$path cget -is_branch] [$path cget -is_short] \
      [expr {$iterm eq "NULL" ? "" : [$iterm getId]}] [expr {$bterm eq "NULL" ? "" : [$bterm getName]}]]
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [$via getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      lappend shapes [list shape $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return $shapes
}
set kept_wires {}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL" || [$net getWire] eq "NULL"} continue
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  if {[wire_shapes $copy] ne [wire_shapes [$net getWire]]} {
    utl::error FLW 1056 "The copy of net [$net getName]'s wire differs from the wire."
  }
  dict set kept_wires [$net getName] [list $net $copy]
}
utl::info FLW 1054 "Wires of [dict size $kept_wires] untouched nets with a non-default rule copied."

detailed_route -output_drc $::env(REPORTS_DIR)/clip_drc.rpt -verbose 1
if {![design_is_routed]} {
  utl::error FLW 1048 "Unrouted nets after the ECO's detailed route."
}
foreach item $ndr_spacing {
  lassign $item layer_rule spacing
  $layer_rule setSpacing $spacing
}

set restored 0
set changed {}
dict for {name item} $kept_wires {
  lassign $item net copy
  set wire [$net getWire]
  if {$wire ne "NULL" && [wire_shapes $wire] eq [wire_shapes $copy]} {
    odb::dbWire_destroy $wire
    $copy attach $net
    incr restored
  } else {
    lappend changed $name
    odb::dbWire_destroy $copy
  }
}
utl::info FLW 1055 "Start wires put back on $restored nets; the router changed the shapes of [llength $changed] ([join $changed {, }])."

# Fillers back, except under new cells
# The router runs without fillers, as in the flow, where they come after
# detailed routing.
# The filler placer takes existing fill for free space, so the gaps that
# the removed fillers leave beside new cells are filled here, widest
# filler first.
set new_boxes {}
foreach inst [$block getInsts] {
  if {![dict exists $start_cells [$inst getName]]} {
    set box [$inst getBBox]
    lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set removed_fillers {}
set gaps {}
foreach filler $fillers {
  lassign $filler name master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set covered 0
  foreach box $new_boxes {
    lassign $box box_x box_y box_x_max box_y_max
    if {$x < $box_x_max && $box_x < $x_max && $y < $box_y_max && $box_y < $y_max} {
      set covered 1
      break
    }
  }
  if {$covered} {
    lappend removed_fillers $name
    dict lappend gaps [list $y $orient] [list $x $x_max]
    continue
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

set fill_masters [lsort -integer -decreasing -index 0 [lmap name $::env(FILL_CELLS) {
  list [[[ord::get_db] findMaster $name] getWidth] $name
}]]
set filled 0
proc fill_span {y orient x x_max} {
  global block fill_masters filled
  while {$x < $x_max} {
    foreach fill $fill_masters {
      lassign $fill width name
      if {$x + $width <= $x_max} break
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $name] clip_fill_$filled]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr filled
    set x [expr {$x + $width}]
  }
}
# The sites of the removed gates are filled too, where no new gate stands.
# Left empty, they broke the well's minimum width beside a one-site filler
# (WELL.W.1 and FIN.W.2 at x 184.38 um in a DRC draw of the first such
# result).
foreach span $removed_spans {
  lassign $span y orient x x_max
  dict lappend gaps [list $y $orient] [list $x $x_max]
}
dict for {row spans} $gaps {
  lassign $row y orient
  set cuts {}
  foreach box $new_boxes {
    lassign $box box_x box_y box_x_max
    if {$box_y == $y} {
      lappend cuts [list $box_x $box_x_max]
    }
  }
  foreach span $spans {
    lassign $span x x_max
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cut_x cut_x_max
      if {$cut_x_max <= $x || $cut_x >= $x_max} continue
      if {$cut_x > $x} {
        fill_span $y $orient $x $cut_x
      }
      set x [expr {max($x, $cut_x_max)}]
    }
    if {$x < $x_max} {
      fill_span $y $orient $x $x_max
    }
  }
}
utl::info FLW 1049 "[llength $removed_fillers] fillers removed under new cells, $filled fillers added beside them."
global_connect
check_placement
set unpowered 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
if {$unpowered} {
  utl::error FLW 1046 "$unpowered supply pins are on no net."
}


orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb

# Timing after, from the new wires
# The extraction puts every wire's paths in an order of its own, so it runs
# once the database is written, which keeps the wires of untouched nets as
# they were.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/clip_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/clip_routed.spef
}
lappend timing_lines [timing "routed" $patched_registers]
set record [open $::env(RESULTS_DIR)/clip_record.txt w]
puts $record [list touched [dict size $touched]]
puts $record [list wires_restored $restored [llength $changed]]
puts $record [list registers [lmap inst $patched_registers {$inst getName}]]
foreach line $timing_lines {
  puts $record [list timing {*}$line]
}
close $record
