# Timing model of the block at one corner, from the routed database and its parasitics

source [file dirname [info script]]/libraries.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The mode SDC as sign-off reads it. It must come without set_driving_cell,
# because the model would count the clock port's driver into every arc.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) 1
source $::env(HANDOFF_MODEL_SDC)

# The model SDC carries no output load, because the writer adds the load
# along its table. A set_load 0 here would not undo a load that the SDC had
# already timed with an output net's SPEF.

set raw $::env(HANDOFF_WORK)/dinuba_vie_$corner.raw.lib
write_timing_model -library_name dinuba_vie_$corner -cell_name dinuba_vie $raw

# Leakage in the model's unit of 1 pW
lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
set leakage [format %.1f [expr {$leakage * 1e12}]]
puts "leakage $leakage pW"

set file [open $raw]
set text [read $file]
close $file

# Output tables
# The writer builds each output's table from its driving cell alone, as if
# the load sat on that cell's pin, so the wire between the output buffer and
# the port is left out. We time the block at every load of the tables and
# write its own clock-to-output delays and port slews in their place.
if {![regexp {time_unit +: "1ps";} $text] || ![regexp {capacitive_load_unit \(1,fF\);} $text]} {
  error "$raw is not in ps and fF"
}
if {[sta::unit_scale_suffix time] ne "1ps" || [sta::unit_scale_suffix capacitance] ne "1fF"} {
  error "the session's units are not ps and fF"
}
set loads {}
foreach {match index} [regexp -all -inline {index_1\("([^"]+)"\)} $text] {
  foreach load [split $index ,] {
    dict set loads [string trim $load] {}
  }
}
if {![dict size $loads]} {
  error "no load index in $raw"
}

# The writer times without derates, and so do we. A set_load on a port
# after its net has been timed with the SPEF leaves that net's timing wrong
# (one output came out 12.6 ps early at 10 fF), so the SPEF is read again
# after every change of load.
unset_timing_derate
set measured {}
set outputs [lmap port [all_outputs] {get_full_name $port}]
foreach load [lsort -real [dict keys $loads]] {
  set_load $load [all_outputs]
  read_spef $::env(HANDOFF_SPEF)
  sta::worst_slack_cmd max
  foreach name $outputs {
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    foreach rf {rise fall} {
      dict set measured $name $load ${rf}_transition [sta::time_sta_ui [$vertex slew $rf max]]
      set paths [$vertex path_iterator $rf max]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ [v^]max (\S+) ([v^]) } [$path tag] -> clock mark]} {
          error "$name: no clock edge in path tag [$path tag]"
        }
        set edge [expr {$mark eq "^" ? "rise" : "fall"}]
        set delay [sta::time_sta_ui [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]]
        set key [list $name $load $clock $edge cell_$rf]
        if {![dict exists $measured {*}$key] || $delay > [dict get $measured {*}$key]} {
          dict set measured {*}$key $delay
        }
      }
      $paths finish
    }
  }
  puts "output timing at $load fF"
}

# Related pins name the clocks' ports
set clock_of {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_of [get_full_name $source] [get_full_name $clock]
  }
}

# OpenSTA adds an output pin's capacitance to the load at which it looks up
# the pin's tables, and the writer gives each output its wire's capacitance.
# The wire is now inside the tables, so the outputs carry none.
set edited {}
set pin ""
set output 0
set replaced 0
set changes {cell {} transition {}}
foreach line [split $text "\n"] {
  if {[regexp {^ *(?:pin|bus)\("([^"]+)"\) \{$} $line -> pin]} {
    set output 0
    set related ""
    set type ""
  }
  if {[regexp {^ *direction : (\w+);$} $line -> direction]} {
    set output [expr {$direction eq "output"}]
  }
  if {$output} {
    regsub {^( *capacitance : )[0-9.]+;$} $line {\10.0000;} line
    regexp {^ *related_pin : "([^"]+)";$} $line -> related
    regexp {^ *timing_type : (\w+);$} $line -> type
    if {[regexp {^ *(cell_rise|cell_fall|rise_transition|fall_transition)\(\w+\) \{$} $line -> table]} {
      set index {}
    }
    regexp {^ *index_1\("([^"]+)"\);$} $line -> index
    if {[regexp {^( *)values\("([^"]+)"\);$} $line -> indent values]} {
      if {$type ni {rising_edge falling_edge} || ![dict exists $clock_of $related] || $index eq ""} {
        error "$pin: no clocked load table for $table ($type from $related)"
      }
      set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
      set new {}
      foreach load [split $index ,] old [split $values ,] {
        set load [string trim $load]
        set key [expr {[string match cell_* $table] ? [list $pin $load [dict get $clock_of $related] $edge $table] : [list $pin $load $table]}]
        if {![dict exists $measured {*}$key]} {
          error "$pin: no $table from $related $edge at $load fF"
        }
        set value [dict get $measured {*}$key]
        lappend new [format %.5f $value]
        dict lappend changes [expr {[string match cell_* $table] ? "cell" : "transition"}] [expr {$value - [string trim $old]}]
      }
      set line "${indent}values(\"[join $new ,]\");"
      incr replaced
    }
  }
  lappend edited $line
}
set text [join $edited "\n"]
if {$replaced == 0} {
  error "no output table in $raw"
}
puts "output tables: $replaced replaced"
dict for {kind values} $changes {
  puts [format "output %s tables: each value moved by %.2f to %.2f ps" \
    $kind [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Supply pins
# The writer lists VDD and VSS as signal inputs. They become the supply pins
# that the block's LEF and its powered netlist name.
set supplies {VDD primary_power VSS primary_ground}
foreach {name type} $supplies {
  set plain "    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }\n"
  set supply "    pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $type;\n    }\n"
  if {[string first $plain $text] < 0} {
    error "no plain $name pin in $raw"
  }
  set text [string map [list $plain $supply] $text]
}
if {![regexp {\n(  nom_voltage +: ([0-9.]+);\n)} $text -> line volts]} {
  error "no nominal voltage in $raw"
}
set text [string map [list $line "$line  voltage_map (VDD, $volts);\n  voltage_map (VSS, 0.0);\n"] $text]

# Area and leakage. The writer gives the sum of the cells' areas without its
# semicolon, and we give the die instead, which is what the block occupies.
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $microns / $microns}]]
if {![regsub {\n    area : [0-9.]+ *\n} $text "\n    area : $area;\n    cell_leakage_power : $leakage;\n" text]} {
  error "no area in $raw"
}

set file [open $::env(HANDOFF_LIB) w]
puts $file "/* Generated by scripts/handoff/liberty.tcl from the final database; do not edit */"
puts -nonewline $file $text
close $file
