# Port pins by edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $dbu}]
set die_top [expr {double([$die yMax]) / $dbu}]

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  if {![llength $names]} {
    utl::error FLW 901 "No port matches $patterns"
  }
  return [lsort -dictionary $names]
}

# Spreads the named ports in order over a span of one edge, given as
# fractions of the core width or height.
proc place_group {names edge layer from to} {
  upvar core_left core_left core_bottom core_bottom core_width core_width core_height core_height
  upvar die_right die_right die_top die_top
  set count [llength $names]
  set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set index 0
  foreach name $names {
    set fraction [expr {$from + ($to - $from) * ($index + 0.5) / $count}]
    switch $edge {
      north {
        set location [list [expr {$core_left + $fraction * $core_width}] $die_top]
        set size [list $width 0.192]
      }
      south {
        set location [list [expr {$core_left + $fraction * $core_width}] 0]
        set size [list $width 0.192]
      }
      west {
        set location [list 0 [expr {$core_bottom + $fraction * $core_height}]]
        set size [list 0.192 $width]
      }
      east {
        set location [list $die_right [expr {$core_bottom + $fraction * $core_height}]]
        set size [list 0.192 $width]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

# Video in, below the west bank
place_group [ports_matching vin_*] west M4 0.08 0.58

# Video out, next to the composite stage
place_group [ports_matching vout_*] east M4 0.08 0.58

# AXI4, one span for each channel above the logic that uses it
place_group [ports_matching m_axi_r*] north M5 0.03 0.50
place_group [ports_matching m_axi_w*] north M5 0.54 0.74
place_group [ports_matching m_axi_ar*] north M5 0.76 0.86
place_group [ports_matching m_axi_aw*] north M5 0.86 0.96
place_group [ports_matching m_axi_b*] north M5 0.96 0.99

# Clocks, resets and test, with each chain's ends side by side
set south {}
foreach chain {0 1 2} {
  lappend south scan_in\[$chain\] scan_out\[$chain\]
}
lappend south clk_core rst_core_n scan_en
foreach chain {3 4 5} {
  lappend south scan_in\[$chain\] scan_out\[$chain\]
}
lappend south clk_fabric rst_fabric_n
foreach chain {6 7} {
  lappend south scan_in\[$chain\] scan_out\[$chain\]
}
place_group $south south M5 0.05 0.95
