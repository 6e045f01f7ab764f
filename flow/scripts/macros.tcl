# Macro placement and placement blockages

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_macro {master_name pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 910 "Expected one $master_name named $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
}

# The detailed placer takes any blockage that is not soft as a hard one.
proc partial_blockage {x0 y0 x1 y1 density} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  $blockage setSoft
  $blockage setMaxDensity $density
}

# The macros' pins lie on their west edge, so MY turns them east. Each pair
# faces a shared channel, and its back sides abut the next pair.
set bank_channel 12.96
set buffer_channel 12.312

set banks {}
foreach index {0 1 2 3} {
  lappend banks [find_macro fakeram_256x64 *u_bank$index*]
}
lassign [size_of [lindex $banks 0]] bank_width bank_height

set x $core_left
set y [expr {$core_top - $bank_height}]
set bank_channels {}
foreach {facing_east facing_west} $banks {
  place_macro -macro_name [$facing_east getName] -location [list $x $y] -orientation MY
  set channel_left [expr {$x + $bank_width}]
  set x [expr {$channel_left + $bank_channel}]
  place_macro -macro_name [$facing_west getName] -location [list $x $y] -orientation R0
  lappend bank_channels [list $channel_left $y $x $core_top]
  set x [expr {$x + $bank_width}]
}

# Line buffers east of the banks, the incoming pair above the outgoing pair
set buffers [list \
  [find_macro fakeregfile_128x64 *u_lbuf_in0*] [find_macro fakeregfile_128x64 *u_lbuf_in1*] \
  [find_macro fakeregfile_128x64 *u_lbuf_out0*] [find_macro fakeregfile_128x64 *u_lbuf_out1*]]
lassign [size_of [lindex $buffers 0]] buffer_width buffer_height

set column_left $x
set column_right [expr {$column_left + 2 * $buffer_width + $buffer_channel}]
if {$column_right > $core_right - 20.0} {
  utl::error FLW 911 "The macro row ends at $column_right um and leaves no room for the AXI master"
}
set y $core_top
foreach {facing_east facing_west} $buffers {
  set y [expr {$y - $buffer_height}]
  place_macro -macro_name [$facing_east getName] -location [list $column_left $y] -orientation MY
  place_macro -macro_name [$facing_west getName] \
    -location [list [expr {$column_left + $buffer_width + $buffer_channel}] $y] -orientation R0
}
set buffer_channel_box [list [expr {$column_left + $buffer_width}] $y \
  [expr {$column_left + $buffer_width + $buffer_channel}] $core_top]

# Channels are filled to half at most, which leaves room for the read data
# registers, the hold buffers at the macro pins and their routing.
foreach channel [concat $bank_channels [list $buffer_channel_box]] {
  partial_blockage {*}$channel 50
}

# Pin edges likewise, for the port buffers and the pin access
set band 2.16
partial_blockage $core_left $core_bottom [expr {$core_left + $band}] [expr {$core_top - $bank_height}] 50
partial_blockage [expr {$core_right - $band}] $core_bottom $core_right $core_top 50
partial_blockage $core_left $core_bottom $core_right [expr {$core_bottom + $band}] 50
partial_blockage $column_right [expr {$core_top - $band}] $core_right $core_top 50
