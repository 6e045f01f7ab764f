# Wire capacitance and slew of sample nets, from one database and one SPEF
# Inputs: PC_ODB, PC_SPEF, PC_CORNER (SS or FF), PC_NETS (file of net names;
# written from this database when PC_SELECT is 1), PC_OUT (TSV)

read_db $::env(PC_ODB)
set block [ord::get_db_block]
set libs $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_tag [dict get {SS SS FF FF} $::env(PC_CORNER)]
foreach lib [glob $libs/asap7sc7p5t_*_${corner_tag}_nldm_*.lib*] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_liberty $libs/fakeram_256x64.lib
read_liberty $libs/fakeregfile_128x64.lib
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
source flow/constraints/func.sdc
read_spef $::env(PC_SPEF)
sta::worst_slack_cmd max

proc wire_cap {name} {
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return ""
  }
  return [sta::capacitance_sta_ui [$net wire_capacitance [sta::cmd_scene] max]]
}

proc load_slew {name} {
  set worst 0.0
  set net [get_nets -quiet $name]
  if {$net eq ""} {
    return ""
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin direction] ne "input"} continue
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# Sample nets: the heaviest clock leaves, scan enable nets, data nets and
# the AXI read inputs
if {$::env(PC_SELECT)} {
  set clock {}
  set scan {}
  set data {}
  set scan_nets {}
  set pending [list [[$block findBTerm scan_en] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    dict set scan_nets [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  set spans {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $scan_nets $name]} {
      lappend scan [list $name [wire_cap $name]]
    } elseif {[$net getSigType] eq "CLOCK"} {
      lappend clock [list $name [wire_cap $name]]
    } elseif {[$net getSigType] eq "SIGNAL" && ![llength [$net getBTerms]]} {
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      if {[llength $xs] > 1} {
        lappend spans [list $name [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
      }
    }
  }
  foreach entry [lrange [lsort -integer -decreasing -index 1 $spans] 0 19] {
    lappend data [list [lindex $entry 0] [wire_cap [lindex $entry 0]]]
  }
  set file [open $::env(PC_NETS) w]
  foreach group [list $clock $scan $data] {
    foreach entry [lrange [lsort -real -decreasing -index 1 $group] 0 4] {
      puts $file [lindex $entry 0]
    }
  }
  foreach port {m_axi_rdata[2] m_axi_rvalid m_axi_arready} {
    puts $file [[[$block findBTerm $port] getNet] getName]
  }
  close $file
}

set out [open $::env(PC_OUT) w]
foreach name [split [string trim [read [open $::env(PC_NETS)]]] "\n"] {
  puts $out [join [list $name [wire_cap $name] [load_slew $name]] "\t"]
}
close $out
