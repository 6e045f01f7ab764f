# Slack by clock at both corners, clock skew and insertion delay

set report [open $::env(REPORTS_DIR)/${::timing_stage}_timing.txt w]
foreach {check corner} {max slow min fast min slow} {
  foreach group {clk_core clk_fabric {path delay}} {
    set paths [find_timing_paths -path_delay $check -corner $corner -path_group [list $group] \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    set total 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set worst [expr {min($worst, $slack)}]
      set total [expr {$total + $slack}]
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    set line [format "%-5s %-4s %-11s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" \
      $kind $corner $group $worst $total [llength $paths]]
    puts $line
    puts $report $line
  }
}

# Worst slack including met paths
foreach {check corner} {max slow min fast} {
  foreach group {clk_core clk_fabric} {
    set path [lindex [find_timing_paths -path_delay $check -corner $corner -path_group [list $group]] 0]
    if {$path eq ""} continue
    set line [format "worst %-4s %-4s %-11s %8.1f ps" $check $corner $group [get_property $path slack]]
    puts $line
    puts $report $line
  }
}
close $report

set clock_report $::env(REPORTS_DIR)/${::timing_stage}_clocks.txt
close [open $clock_report w]
foreach corner {slow fast} {
  report_clock_skew -setup -scenes $corner >> $clock_report
  report_clock_skew -hold -scenes $corner >> $clock_report
  report_clock_latency -scenes $corner >> $clock_report
}
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${::timing_stage}_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/${::timing_stage}_hold_paths.txt

# Register insertion delay by clock and corner
# The sign-off command measures each register's latency midway between early
# and late, without macros and clock gates. Registers behind a gate are
# counted apart, so that the balance through the gates shows.
source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] clock_gates.tcl]

set report [open $::env(REPORTS_DIR)/${::timing_stage}_latency.txt w]
foreach clock {clk_core clk_fabric} {
  lassign [::clock_arrival::measure $clock] name pins means
  set groups {}
  dict for {pin corners} $pins {
    set group [expr {[clock_gate_of $pin] eq "NULL" ? "free" : "gated"}]
    dict for {corner time} $corners {
      dict lappend groups "$corner all" $time
      dict lappend groups "$corner $group" $time
    }
  }
  foreach key [lsort [dict keys $groups]] {
    set times [lsort -real [dict get $groups $key]]
    set count [llength $times]
    set mean [expr {[tcl::mathop::+ {*}$times] / $count}]
    set line [format "%-10s %-4s %-5s registers %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" $clock \
      {*}$key $count [expr {[lindex $times 0] * 1e12}] [expr {$mean * 1e12}] [expr {[lindex $times end] * 1e12}] \
      [expr {([lindex $times end] - [lindex $times 0]) * 1e12}]]
    puts $line
    puts $report $line
  }
}

# Macro clock pins against their clock's mean
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL"} continue
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {![sta::is_clock $pin]} continue
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        set line [format "%-10s %-4s %-48s %6.1f ps" $clock $corner [get_full_name $pin] [expr {$time * 1e12}]]
        puts $line
        puts $report $line
      }
    }
  }
}
close $report
