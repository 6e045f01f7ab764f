# A Liberty view against the block's own timing at its corner. The view is
# timed as one instance in a wrapper, under the integration SDC, and each
# port's direction, clocks and worst slacks must equal those that the
# database with its parasitics gave (CHECK_REFERENCE, port_timing.tcl).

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

read_liberty $::env(CHECK_LIB)
set cells [get_lib_cells */dinuba_vie]
check "cell" [expr {[llength $cells] == 1}] "[llength $cells] cell dinuba_vie in $::env(CHECK_LIB)"
set cell [lindex $cells 0]

# Wrapper with one instance of the view, each pin on a port of its own name
set declarations {}
set connections {}
set ports [$cell liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_pwr_gnd]} continue
  set range ""
  regexp {^\w+(\[\d+:\d+\])$} [$port bus_name] -> range
  lappend declarations "  [sta::liberty_port_direction $port] $range [$port name];"
  lappend connections "    .[$port name]([$port name])"
}
$ports finish
set wrapper $::env(CHECK_WORK)/wrapper.v
set file [open $wrapper w]
puts $file "module dinuba_vie_top ([join [lmap line $connections {regsub {.*\((\w+)\)} $line {\1}}] {, }]);"
puts $file [join $declarations "\n"]
puts $file "  dinuba_vie u_block (\n[join $connections ",\n"]\n  );"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design dinuba_vie_top

source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/port_timing.tcl
write_port_figures $::env(CHECK_WORK)/view.txt

proc read_figures {path} {
  set figures {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {$line eq ""} continue
    dict set figures [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  return $figures
}
set reference [read_figures $::env(CHECK_REFERENCE)]
set view [read_figures $::env(CHECK_WORK)/view.txt]

# Ports, their directions and their clocks
set missing [lmap name [dict keys $reference] {if {[dict exists $view $name]} continue; set name}]
set extra [lmap name [dict keys $view] {if {[dict exists $reference $name]} continue; set name}]
check "ports" [expr {[llength $missing] + [llength $extra] == 0 && [dict size $reference] > 0}] \
  "[dict size $view] in the view, [dict size $reference] in the database[expr {[llength $missing] ? ", missing [some $missing]" : ""}][expr {[llength $extra] ? ", not ports [some $extra]" : ""}]"
set wrong_direction {}
set wrong_clocks {}
set clocked 0
dict for {name figures} $reference {
  if {![dict exists $view $name]} continue
  lassign $figures direction clocks
  lassign [dict get $view $name] view_direction view_clocks
  if {$view_direction ne $direction} {
    lappend wrong_direction "$name $view_direction (database $direction)"
  }
  if {$view_clocks ne $clocks} {
    lappend wrong_clocks "$name [expr {[llength $view_clocks] ? $view_clocks : "none"}] (database [expr {[llength $clocks] ? $clocks : "none"}])"
  }
  if {[llength $clocks]} {
    incr clocked
  }
}
check "directions" [expr {[llength $wrong_direction] == 0}] \
  [expr {[llength $wrong_direction] ? "differ: [some $wrong_direction]" : "equal"}]
check "clocks" [expr {[llength $wrong_clocks] == 0}] \
  [expr {[llength $wrong_clocks] ? "differ: [some $wrong_clocks]" : "equal, $clocked ports on a clock"}]

# Worst slacks. An output's hold slack is not compared, because the model
# carries one clock-to-output delay, the latest, for setup and hold alike.
# A port under a set_max_delay that ignores the clock latency (the resets)
# is left out, because the model's arcs hold that latency.
set tolerance 2.0
foreach {column label} {3 setup 4 hold} {
  foreach direction {input output} {
    if {$direction eq "output" && $label eq "hold"} continue
    set compared 0
    set bounded 0
    set largest 0.0
    set faults {}
    dict for {name figures} $reference {
      if {[lindex $figures 0] ne $direction || ![dict exists $view $name]} continue
      set expected [lindex $figures $column-1]
      set found [lindex [dict get $view $name] $column-1]
      if {$expected eq "none" && $found eq "none"} continue
      if {"bounded" in [list $expected $found]} {
        incr bounded
        continue
      }
      if {$expected eq "none" || $found eq "none"} {
        lappend faults "$name $found ps (database $expected)"
        continue
      }
      incr compared
      set difference [expr {abs($found - $expected)}]
      set largest [expr {max($largest, $difference)}]
      if {$difference > $tolerance} {
        lappend faults "$name $found ps (database $expected)"
      }
    }
    check "$label slack at ${direction}s" [expr {[llength $faults] == 0 && $compared > 0}] \
      [format "%d ports, largest difference %.2f ps, tolerance %.1f, %d under a set_max_delay left out%s" \
        $compared $largest $tolerance $bounded \
        [expr {[llength $faults] ? ", differ: [some $faults]" : ""}]]
  }
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
