# Slack figures of the clip ECO

# Worst slack of the block and of the paths into the patched registers,
# in ps, for setup and hold at both corners
proc timing {label registers} {
  set pins [lmap inst $registers {get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == D"}]
  set line [list $label]
  foreach {corner kind} {slow max fast max slow min fast min} {
    lappend line [format %.1f [worst_slack -corner $corner -$kind]]
    set path [lindex [find_timing_paths -to $pins -corner $corner -path_delay $kind] 0]
    if {$path eq ""} {
      utl::error FLW 1039 "No $kind path at the $corner corner into the patched registers."
    }
    lappend line [format %.1f [get_property $path slack]]
  }
  lappend line [sta::max_slew_violation_count]
  utl::info FLW 1040 [format "%s: setup SS %s (patch %s), FF %s (%s), hold SS %s (%s), FF %s (%s) ps, %d slew violations" {*}$line]
  return $line
}

# Wiring of a net, as a list of points and vias, to see which nets were
# rerouted
set decoder [odb::dbWireDecoder]
proc wire_digest {net} {
  global decoder
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  $decoder begin $wire
  set digest {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$code == $odb::dbWireDecoder_POINT} {
      lappend digest [$decoder getPoint]
    } elseif {$code == $odb::dbWireDecoder_TECH_VIA} {
      lappend digest [[$decoder getTechVia] getName]
    } else {
      lappend digest $code
    }
  }
  return $digest
}

