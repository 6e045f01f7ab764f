# Scan chain stitching by placement

set block [ord::get_db_block]
set chain_counts {clk_core 6 clk_fabric 2}
set first_chain {clk_core 0 clk_fabric 6}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  for {set depth 0} {$depth < 32} {incr depth} {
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

proc new_net {name} {
  set block [ord::get_db_block]
  set base $name
  set suffix 0
  while {[$block findNet $name] ne "NULL"} {
    set name ${base}_[incr suffix]
  }
  return [odb::dbNet_create $block $name]
}

proc new_buffer {name x y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [$bterm getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Removes a driver that lost its last load, and what drove only it.
proc sweep {net} {
  if {[llength [$net getBTerms]] > 0} return
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} return
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    sweep $input
  }
}

# Scan flops by clock domain
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $chain_counts $clock]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked from '$clock'"
  }
  dict lappend flops $clock $inst
}

set chains {}
dict for {clock count} $chain_counts {
  if {![dict exists $flops $clock]} {
    utl::error FLW 931 "No scan flop is clocked by $clock"
  }

  # Equal stripes from west to east, each walked north along its west half
  # and back south along its east half, so both ends lie near the south pins
  set members {}
  foreach inst [dict get $flops $clock] {
    lassign [center $inst] x y
    lappend members [list $inst $x $y]
  }
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  for {set stripe 0} {$stripe < $count} {incr stripe} {
    set first [expr {$stripe * $total / $count}]
    set last [expr {($stripe + 1) * $total / $count - 1}]
    set column [lrange $members $first $last]
    set half [expr {[llength $column] / 2}]
    set north [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 2 [lrange $column $half end]]
    set order {}
    foreach member [concat $north $south] {
      lappend order [lindex $member 0]
    }

    # A chain never ends on a synchronizer's first stage, whose output may
    # go to the second stage only.
    set end [expr {[llength $order] - 1}]
    set swap $end
    while {$swap >= 0 && [string match *meta_q* [[lindex $order $swap] getName]]} {
      incr swap -1
    }
    if {$swap < 0} {
      utl::error FLW 932 "Chain of $clock holds synchronizer flops only"
    }
    set tail [lindex $order $swap]
    set order [lreplace $order $swap $swap]
    lappend order $tail
    lappend chains [expr {[dict get $first_chain $clock] + $stripe}] $order
  }
}

# Stitching, with a buffer at each scan port
foreach {chain order} $chains {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    utl::error FLW 933 "Scan ports of chain $chain are missing"
  }

  set in_net [$scan_in getNet]
  if {$in_net eq "NULL"} {
    set in_net [new_net scan_in_$chain]
    $scan_in connect $in_net
  }
  set buffer [new_buffer scan_in_buffer_$chain {*}[pin_location $scan_in]]
  [$buffer findITerm A] connect $in_net
  set previous [new_net scan_in_buffered_$chain]
  [$buffer findITerm Y] connect $previous

  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [new_net scan_[$inst getName]]
      $qn connect $previous
    }
  }

  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    sweep $tied
  }
  set out_net [new_net scan_out_$chain]
  $scan_out connect $out_net
  set buffer [new_buffer scan_out_buffer_$chain {*}[pin_location $scan_out]]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  puts "Scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
