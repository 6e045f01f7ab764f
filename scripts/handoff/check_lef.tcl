# The abstract LEF against the final database: size, signal pins, supply pins and obstructions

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
  set shown [lrange $items 0 7]
  if {[llength $items] > 8} {
    lappend shown "and [expr {[llength $items] - 8}] more"
  }
  return [join $shown ", "]
}

read_db $::env(HANDOFF_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc dbu {microns} {
  return [expr {round($microns * $::dbu)}]
}

proc edge {xmin ymin xmax ymax} {
  global die
  if {$xmin == [$die xMin]} { return west }
  if {$xmax == [$die xMax]} { return east }
  if {$ymin == [$die yMin]} { return south }
  if {$ymax == [$die yMax]} { return north }
  return inside
}

# The LEF, pin by pin: direction, use and shapes as {layer xmin ymin xmax ymax} in database units
set file [open $::env(CHECK_LEF)]
set lines [split [read $file] "\n"]
close $file
set size {}
set lef_pins {}
set obstructions {}
set pin ""
set in_obstructions 0
set layer ""
set unread {}
foreach line $lines {
  set line [regsub -all {\s+} [string trim $line] " "]
  if {$line eq "" || [string match #* $line]} continue
  if {[regexp {^SIZE ([0-9.]+) BY ([0-9.]+) ;$} $line -> width height]} {
    set size [list [dbu $width] [dbu $height]]
  } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
    dict set lef_pins $pin {direction "" use "" shapes {}}
  } elseif {$pin ne "" && [regexp {^END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^DIRECTION (\w+) ;$} $line -> direction]} {
    dict set lef_pins $pin direction $direction
  } elseif {$pin ne "" && [regexp {^USE (\w+) ;$} $line -> use]} {
    dict set lef_pins $pin use $use
  } elseif {$line eq "OBS"} {
    set in_obstructions 1
  } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
  } elseif {[regexp {^RECT ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ([-0-9.]+) ;$} $line -> x1 y1 x2 y2]} {
    set shape [list $layer [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    if {$pin ne ""} {
      dict with lef_pins $pin { lappend shapes $shape }
    } elseif {$in_obstructions} {
      lappend obstructions $shape
    } else {
      lappend unread $line
    }
  } elseif {$line eq "END" && $in_obstructions} {
    set in_obstructions 0
  } elseif {![regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|END|MACRO|FOREIGN|CLASS|PORT)\M} $line]} {
    lappend unread $line
  }
}
check "every line read" [expr {[llength $unread] == 0}] \
  [expr {[llength $unread] ? "not understood: [some $unread]" : "[llength $lines] lines"}]

# Size
set die_size [list [$die dx] [$die dy]]
check "size" [expr {$size eq $die_size && [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "LEF %s, die %s um" [join [lmap value $size {expr {$value / double($dbu)}}] " by "] \
    [join [lmap value $die_size {expr {$value / double($dbu)}}] " by "]]

# Signal pins, edge by edge and layer by layer
set db_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict set db_pins [$bterm getName] [list [$bterm getIoType] [lsort $shapes]]
}
set lef_signals [dict filter $lef_pins script {name pin} {expr {[dict get $pin use] eq "SIGNAL"}}]
set missing [lsort [lmap name [dict keys $db_pins] {if {[dict exists $lef_signals $name]} continue; set name}]]
set extra [lsort [lmap name [dict keys $lef_signals] {if {[dict exists $db_pins $name]} continue; set name}]]
check "signal pins" [expr {[llength $missing] + [llength $extra] == 0}] \
  "[dict size $lef_signals] in the LEF, [dict size $db_pins] ports in the database[expr {[llength $missing] ? ", missing [some $missing]" : ""}][expr {[llength $extra] ? ", not ports [some $extra]" : ""}]"

set groups {}
set wrong {}
dict for {name expected} $db_pins {
  lassign $expected direction shapes
  set group [lmap shape $shapes {list [edge {*}[lrange $shape 1 end]] [lindex $shape 0]}]
  set group [lindex [lsort -unique $group] 0]
  dict lappend groups $group $name
  if {![dict exists $lef_signals $name]} continue
  set found [dict get $lef_signals $name]
  if {[dict get $found direction] ne $direction} {
    dict lappend wrong $group "$name [dict get $found direction] (database $direction)"
  } elseif {[lsort [dict get $found shapes]] ne $shapes} {
    set where [lmap shape [dict get $found shapes] {list [edge {*}[lrange $shape 1 end]] [lindex $shape 0]}]
    dict lappend wrong $group "$name on [join [lsort -unique $where] ", "] (database [join $group { }])"
  }
}
foreach group [lsort [dict keys $groups]] {
  set names [dict get $groups $group]
  set faults [expr {[dict exists $wrong $group] ? [dict get $wrong $group] : {}}]
  check "pins [join $group { }]" [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? "differ: [some $faults]" : "[llength $names] pins, shapes and directions equal"}]
}

# Supply pins are the M9 straps of each supply net
foreach {net use} {VDD POWER VSS GROUND} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list M9 [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set shapes [expr {[dict exists $lef_pins $net] ? [dict get $lef_pins $net shapes] : {}}]
  set found_use [expr {[dict exists $lef_pins $net] ? [dict get $lef_pins $net use] : "none"}]
  check "supply $net" [expr {$found_use eq $use && [llength $straps] > 0 && [lsort $shapes] eq [lsort $straps]}] \
    "USE $found_use, [llength $shapes] shapes in the LEF, [llength $straps] M9 straps in the database"
}

# Obstructions cover the whole die on every signal layer
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  check "obstruction $layer" [expr {[list $layer {*}$outline] in $obstructions}] \
    [expr {[list $layer {*}$outline] in $obstructions ? "covers the die" : "does not cover the die"}]
}

puts "$passed passed, $failed failed"
if {$failed > 0} {
  exit 1
}
