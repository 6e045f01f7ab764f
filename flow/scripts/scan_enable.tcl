# Scan enable distribution, a buffered tree per clock domain and region

# scan_en reaches every scan flop and clock gate, about 10,200 SE pins. Left
# to timing repair, its buffering followed no plan and a few leaves broke
# the slew limit once extracted. We remove that buffering and build a tree
# of three levels instead:
#   leaf  BUFx4   at most 24 SE pins of one domain in a 15 um square
#   mid   BUFx8   at most 12 leaf buffers of one domain in a 45 um square
#   root  BUFx12  one a domain, at the middle of its mid buffers
# The port drives the two roots. Every buffer sits at the middle of its
# loads, so no leaf wire runs farther than the square's half perimeter.
# The tree's nets and buffers are marked dont_touch, so that later repair,
# the ECO included, keeps them.

# The flow sources this hook inside a procedure, so what the procedures
# below share is global.
set block [ord::get_db_block]
set ::scan_block $block
set ::scan_dbu [$block getDbUnitsPerMicron]
set ::scan_core [$block getCoreArea]

proc clock_domain {inst} {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL"} {
    return ""
  }
  set net [$clock getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 4} {incr depth} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Old buffering
set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lappend sinks $iterm
    }
  }
}
foreach inst $old_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $port_net} {
    odb::dbNet_destroy $output
  }
}
utl::info FLW 1030 "Removed [llength $old_buffers] buffers from scan_en, [llength $sinks] loads."

# Loads by domain
set loads [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  set domain [clock_domain $inst]
  if {$domain eq ""} {
    utl::error FLW 1031 "No clock domain for scan enable load [$inst getName]."
  }
  lassign [$inst getLocation] x y
  dict lappend loads $domain [list $iterm [expr {$x + [[$inst getMaster] getWidth] / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
  $iterm disconnect
}

# One level: loads are {iterm x y}, grouped by square and then in rows of
# at most the fan-out, each group on a new buffer at its middle
set ::scan_buffer_count 0
set ::scan_tree {}
proc build_level {loads square fanout master_name prefix} {
  set block $::scan_block
  set dbu $::scan_dbu
  set core $::scan_core
  set master [[ord::get_db] findMaster $master_name]
  set size [expr {round($square * $dbu)}]
  set squares [dict create]
  foreach load $loads {
    lassign $load iterm x y
    dict lappend squares [list [expr {($x - [$core xMin]) / $size}] [expr {($y - [$core yMin]) / $size}]] $load
  }
  set drivers {}
  foreach key [lsort [dict keys $squares]] {
    set members [lsort -integer -index 2 [dict get $squares $key]]
    set groups [expr {([llength $members] + $fanout - 1) / $fanout}]
    set per_group [expr {([llength $members] + $groups - 1) / $groups}]
    for {set first 0} {$first < [llength $members]} {incr first $per_group} {
      set group [lrange $members $first [expr {$first + $per_group - 1}]]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        incr sum_x [lindex $load 1]
        incr sum_y [lindex $load 2]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name ${prefix}_$::scan_buffer_count
      incr ::scan_buffer_count
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block ${name}_net]
      [$buffer findITerm Y] connect $net
      foreach load $group {
        [lindex $load 0] connect $net
      }
      set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
      set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend ::scan_tree $buffer $net
      lappend drivers [list [$buffer findITerm A] [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
    }
  }
  return $drivers
}

# Tree of each domain
set roots {}
dict for {domain domain_loads} $loads {
  set leaves [build_level $domain_loads 15 24 BUFx4_ASAP7_75t_L scan_en_leaf]
  set mids [build_level $leaves 45 12 BUFx8_ASAP7_75t_L scan_en_mid]
  set branches [build_level $mids 90 8 BUFx12_ASAP7_75t_L scan_en_branch]
  set root [build_level $branches 1000 1000 BUFx12_ASAP7_75t_L scan_en_root]
  utl::info FLW 1032 [format "scan_en tree of %s: %d loads, %d leaf, %d mid and %d branch buffers." \
    $domain [llength $domain_loads] [llength $leaves] [llength $mids] [llength $branches]]
  lappend roots {*}$root
}
foreach root $roots {
  [lindex $root 0] connect $port_net
}

# global_connect skips dont_touch cells, so the buffers get their supply
# pins before they are marked.
global_connect
foreach object $::scan_tree {
  $object setDoNotTouch 1
}
