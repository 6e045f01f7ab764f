# Setup slack after placement at the slow corner, by clock and for the
# bounded crossings and resets

set report [open $::env(REPORTS_DIR)/3_place_timing.txt w]
foreach group {clk_core clk_fabric {path delay}} {
  set paths [find_timing_paths -path_delay max -corner slow -path_group [list $group] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set worst 0.0
  set total 0.0
  foreach path $paths {
    set slack [get_property $path slack]
    set worst [expr {min($worst, $slack)}]
    set total [expr {$total + $slack}]
  }
  set line [format "%-11s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $group $worst $total [llength $paths]]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -corner slow -group_path_count 1 -format full_clock_expanded \
  > $::env(REPORTS_DIR)/3_place_paths.txt
