# The clock gate that a register clock pin sits behind, through tree
# buffers only, or NULL for a pin on the free tree
proc clock_gate_of {pin} {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_name [$pin port]]]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return NULL
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return NULL
    }
    set iterm [$inst findITerm A]
  }
  return NULL
}
