# Clock wire model and macro clock pins, before the tree is built

# The platform estimates clock wires at 51 ohm/um, nearly three times the
# resistance of M5, where the trunks run.
set_wire_rc -clock -layer M5

# The tree builder gives macros a tree of their own, which clocks them well
# ahead of the registers they talk to. Their clock pins are taken off the
# clock nets here and joined to the register tree after it is built.
set block [ord::get_db_block]
set ::macro_clock_pins {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock]} continue
      lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 1010 "Took [llength $::macro_clock_pins] macro clock pins off the clock nets."
