# Clocks and worst slacks at each signal port, one line each:
# port direction {clocks} setup_slack hold_slack (ps, "none" or "bounded")

# A port whose path ends in a set_max_delay gets "bounded" in place of its
# slack, because a model cannot hold a bound that ignores the clock latency.
proc worst {ends} {
  if {[llength [lmap end $ends {if {![$end is_path_delay]} continue; set end}]]} {
    return bounded
  }
  set slacks [lmap end $ends {sta::time_sta_ui [$end slack]}]
  return [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

proc write_port_figures {path} {
  set file [open $path w]
  foreach port [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} [get_ports *]] {
    set direction [sta::port_direction $port]
    if {$direction ni {input output}} continue
    set name [get_full_name $port]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set clocks {}
    set figures {}
    foreach delay {max min} {
      set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
      foreach end $ends {
        set clock [get_property $end [expr {$direction eq "input" ? "endpoint_clock" : "startpoint_clock"}]]
        if {$clock ni {NULL {}}} {
          lappend clocks [get_full_name $clock]
        }
      }
      lappend figures [worst $ends]
    }
    puts $file [list $name $direction [lsort -unique $clocks] {*}$figures]
  }
  close $file
}
