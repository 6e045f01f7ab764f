# An integration SDC against the final netlist: every object matched, every endpoint constrained

set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc some {items} {
  set shown [lrange $items 0 5]
  if {[llength $items] > 6} {
    lappend shown "and [expr {[llength $items] - 6}] more"
  }
  return [join $shown ", "]
}

source [file dirname [info script]]/libraries.tcl
read_verilog $::env(CHECK_NETLIST)
link_design dinuba_vie

# Every warning while the SDC is read counts, an unmatched name among them
set warnings {}
rename sta::sta_warn sta::sta_warn_unrecorded
proc sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  sta::sta_warn_unrecorded $id $message
}
set read [expr {![catch {source $::env(CHECK_SDC)} error]}]
rename sta::sta_warn {}
rename sta::sta_warn_unrecorded sta::sta_warn
check "read" $read [expr {$read ? "$::env(CHECK_SDC)" : "stops: $error"}]
check "objects" [expr {[llength $warnings] == 0}] \
  [expr {[llength $warnings] ? "[llength $warnings] warnings: [some $warnings]" : "every name matched"}]

set clocks [lmap clock [all_clocks] {get_name $clock}]
check "clocks" [expr {[lsort $clocks] eq {clk_core clk_fabric}}] "[lsort $clocks]"

# Unconstrained endpoints and registers without a clock, with the clocks
# propagated as in the layout. The timer lists an endpoint whose only path
# comes from a port with a set_max_delay and no input delay (the reset
# synchronizers' first stage), so such an endpoint counts as bounded when
# a path search ends there in that bound.
set_propagated_clock [all_clocks]
set bounded {}
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  foreach name [lrange $error 1 end] {
    set ends [find_timing_paths -to [get_pins $name] -path_delay max]
    if {[llength $ends] && [[lindex $ends 0] is_path_delay]} {
      lappend bounded $name
    } else {
      lappend unconstrained $name
    }
  }
}
check "constrained" [expr {[llength $unconstrained] == 0}] \
  [expr {[llength $unconstrained] ? "unconstrained endpoints: [some $unconstrained]" : "no unconstrained endpoint, [llength $bounded] bounded by set_max_delay"}]
set open_outputs {}
foreach error [sta::check_timing_cmd 0 1 0 0 0 0 0] {
  lappend open_outputs {*}[lrange $error 1 end]
}
check "output delays" [expr {[llength $open_outputs] == 0}] \
  [expr {[llength $open_outputs] ? "outputs without set_output_delay: [some $open_outputs]" : "every output has one"}]
set unclocked {}
foreach error [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  lappend unclocked {*}[lrange $error 1 end]
}
check "clocked" [expr {[llength $unclocked] == 0}] \
  [expr {[llength $unclocked] ? "registers without a clock: [some $unclocked]" : "every register has a clock"}]

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
