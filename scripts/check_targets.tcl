# Vt mix and clock trees of a finished database, sourced by check_floorplan.tcl

# Vt mix
# Fill, decap and tap cells are left out, as in the sign-off cell count.
# They hold no logic, and tens of thousands of LVT fill cells would only
# dilute the SLVT share.
set flavours {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr flavours $flavour
}
set cells [tcl::mathop::+ 0 {*}[dict values $flavours]]
set slvt [expr {[dict exists $flavours SL] ? [dict get $flavours SL] : 0}]
set slvt_share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set counts {}
foreach flavour [lsort [dict keys $flavours]] {
  lappend counts "[dict get $flavours $flavour] $flavour"
}
check "SLVT share" [expr {$cells > 0 && $slvt_share <= 35.0}] \
  [format "%.1f%% of %d cells (%s), without fill, decap and taps, at most 35%%" \
    $slvt_share $cells [join $counts ", "]]

# Liberty of the flavours in use at both corners
set platform $::env(CHECK_PLATFORM)
set libs $platform/lib/NLDM
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
  foreach {flavour vt} {L LVT SL SLVT R RVT} {
    if {![dict exists $flavours $flavour]} continue
    foreach {group version} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
      read_liberty -corner $corner [glob $libs/asap7sc7p5t_${group}_${vt}_${suffix}_nldm_${version}.lib*]
    }
  }
  read_liberty -corner $corner $libs/fakeram_256x64.lib
  read_liberty -corner $corner $libs/fakeregfile_128x64.lib
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Parasitics
# The sign-off run extracts the routed design into parasitics/SS.spef and
# FF.spef, and those are read when given. Otherwise the global route of the
# database is estimated with the platform's layer values.
set spef_folder [expr {[info exists ::env(CHECK_SPEF_DIR)] ? $::env(CHECK_SPEF_DIR) : ""}]
set parasitics ""
if {$spef_folder ne ""} {
  set missing {}
  foreach {corner name} {slow SS fast FF} {
    if {[file exists $spef_folder/$name.spef]} {
      read_spef -corner $corner $spef_folder/$name.spef
    } else {
      lappend missing $spef_folder/$name.spef
    }
  }
  if {[llength $missing]} {
    check "parasitics" 0 "no file [join $missing " or "]"
  } else {
    set parasitics "read from $spef_folder/SS.spef (slow) and FF.spef (fast)"
  }
} elseif {[grt::have_routes]} {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  set parasitics "estimated from the global route (estimate_parasitics -global_routing)"
} else {
  check "parasitics" 0 "no SPEF was given and the database holds no global route"
}

# A clock driver without parasitics is fine only when nothing loads it, like
# the outputs of the tree's dummy loads.
if {$parasitics ne ""} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set bare {}
  foreach line [split $annotation "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    if {[string first / $name] < 0} {
      set object [$block findBTerm $name]
      set pin [sta::get_port_pin [get_ports $name]]
    } else {
      set object [$block findITerm $name]
      set pin [get_pins $name]
    }
    if {$object eq "NULL" || [$object getNet] eq "NULL" || ![sta::is_clock $pin]} continue
    set net [$object getNet]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    check "parasitics" 0 "[llength $bare] clock drivers without parasitics or with some loads left out, [lrange $bare 0 4]"
    set parasitics ""
  } else {
    puts "INFO parasitics: $parasitics"
    dict set results parasitics "INFO parasitics: $parasitics"
  }
}

# Clock trees
# Each register's latency is taken midway between early and late, as the
# sign-off port budgets take it, and skew is the spread of those latencies.
# Macro clock pins are reported against the registers' mean. The bounds are
# the specification's, at both corners.
source /opt/signoff/sdc.tcl
set skew_limit 60e-12
set insertion_limit 400e-12

foreach clock {clk_core clk_fabric} {
  set port [$block findBTerm $clock]
  set direct 0
  if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    foreach iterm [[$port getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" || [[[$iterm getInst] getMaster] isBlock]} {
        incr direct
      }
    }
  }
  if {$port eq "NULL" || $direct > 0} {
    check "clock $clock" 0 "no built tree, $direct clock pins hang on the port"
    continue
  }
  if {$parasitics eq ""} {
    check "clock $clock" 0 "no figure without parasitics"
    continue
  }
  if {[catch {::clock_arrival::measure $clock} measured]} {
    check "clock $clock" 0 $measured
    continue
  }
  lassign $measured name pins means

  set macro_times {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL"} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {![sta::is_clock $pin]} continue
      set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      if {![dict exists $arrivals $clock]} continue
      dict for {corner time} [dict get $arrivals $clock] {
        dict lappend macro_times $corner $time
      }
    }
  }

  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [dict get $corners $corner]
      }
    }
    if {![llength $times]} {
      check "clock $clock $corner" 0 "no register latency at this corner"
      continue
    }
    set times [lsort -real $times]
    set mean [dict get $means $corner]
    set detail [format "insertion %.1f ps mean (%.1f to %.1f) over %d registers, skew %.1f ps" \
      [expr {$mean * 1e12}] [expr {[lindex $times 0] * 1e12}] [expr {[lindex $times end] * 1e12}] \
      [llength $times] [expr {([lindex $times end] - [lindex $times 0]) * 1e12}]]
    if {[dict exists $macro_times $corner]} {
      set offsets [lsort -real [dict get $macro_times $corner]]
      append detail [format ", %d macro clock pins %+.1f to %+.1f ps from the mean" [llength $offsets] \
        [expr {([lindex $offsets 0] - $mean) * 1e12}] [expr {([lindex $offsets end] - $mean) * 1e12}]]
    }
    set skew [expr {[lindex $times end] - [lindex $times 0]}]
    check "clock $clock $corner" [expr {$skew <= $skew_limit && $mean <= $insertion_limit}] \
      [format "%s, at most %.0f ps skew and %.0f ps insertion" $detail \
        [expr {$skew_limit * 1e12}] [expr {$insertion_limit * 1e12}]]
  }
}

# Figures for the README
set names {"floorplan utilization" "outline aspect" "pins west" "pins east" "pins north" "pins south"
  "SLVT share" parasitics}
foreach clock {clk_core clk_fabric} {
  lappend names "clock $clock" "clock $clock slow" "clock $clock fast"
}
set passed_targets 0
set failed_targets 0
set report [open $::env(CHECK_TARGETS) w]
foreach name $names {
  if {![dict exists $results $name]} continue
  set line [dict get $results $name]
  puts $report $line
  switch [lindex $line 0] {
    PASS {
      incr passed_targets
    }
    FAIL {
      incr failed_targets
    }
  }
}
set summary "targets: $passed_targets passed, $failed_targets failed"
puts $summary
puts $report $summary
close $report
