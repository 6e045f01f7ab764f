# Scan chain order, length, clock and inversion as stitched in a database

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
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

# Buffers and inverters, by master name, with one input A and one output Y
proc repeater_kind {inst} {
  set master [$inst getMaster]
  if {[$master findMTerm A] eq "NULL" || [$master findMTerm Y] eq "NULL"} {
    return ""
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {$signals != 2} {
    return ""
  }
  if {[regexp {^(BUF|HB[0-9])} [$master getName]]} {
    return buffer
  }
  if {[string match INV* [$master getName]]} {
    return inverter
  }
  return ""
}

# Every SI pin and scan output that a net reaches through repeaters alone,
# each with the number of inversions on the way. Repeaters may also carry
# functional loads, so a link is good when exactly one is found.
proc next_stage {net} {
  set found {}
  set pending [list $net 0]
  while {[llength $pending]} {
    set pending [lassign $pending net inversions]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst $inversions]
        continue
      }
      set kind [repeater_kind $inst]
      if {$kind eq ""} continue
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend pending $output [expr {$inversions + ($kind eq "inverter")}]
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName] $inversions]
      }
    }
  }
  return $found
}

set table [open $::env(SCAN_TABLE) w]
set links [open $::env(SCAN_LINKS) w]
set failures 0
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
    puts "Chain $chain: scan_in\[$chain\] is missing or unconnected"
    incr failures
    continue
  }

  # Walk from the scan input. Each SDFH flop inverts, because it has QN only.
  set net [$scan_in getNet]
  set flops {}
  set seen {}
  set inversions 0
  set problem ""
  while {$problem eq ""} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      set problem "[llength $next] scan inputs follow net [$net getName]"
      break
    }
    lassign [lindex $next 0] kind object link_inversions
    incr inversions $link_inversions
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$chain\]"} {
        set problem "the chain ends on $object"
      }
      break
    }
    if {[dict exists $seen [$object getName]]} {
      set problem "[$object getName] is reached twice"
      break
    }
    dict set seen [$object getName] 1
    lappend flops $object
    puts $links "$chain [llength $flops] [$object getName] [[[$object findITerm SI] getNet] getName]"
    set net [[$object findITerm QN] getNet]
    incr inversions
    if {$net eq "NULL"} {
      set problem "[$object getName] has no QN net"
    }
  }
  if {$problem ne ""} {
    puts "Chain $chain: $problem"
    incr failures
    continue
  }

  set clocks {}
  foreach inst $flops {
    dict set clocks [source_port [$inst findITerm CLK]] 1
  }
  set clock [expr {[dict size $clocks] == 1 ? [dict keys $clocks] : "mixed"}]
  set length [llength $flops]
  set inverted [expr {$inversions % 2}]
  puts $table "$chain $clock $length $inverted"
  puts "Chain $chain: $length flops on $clock, [expr {$inverted ? "inverting" : "not inverting"}]"
}
close $table
close $links

if {$failures > 0} {
  puts "$failures chains could not be traced"
  exit 1
}
