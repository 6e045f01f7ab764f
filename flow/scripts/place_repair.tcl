# Scan enable tree and setup repair on the placed netlist, before the timing report

source [file join [file dirname [info script]] scan_enable.tcl]

# The stock flow repairs setup only after the clock tree. Repairing here
# shows what the placed design can reach and gives the tree a netlist that
# is close to timing. SLVT is allowed from this stage on.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Repair moves and resizes cells, so the placement is legalized again
detailed_placement
optimize_mirroring
utl::info FLW 1001 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement

source [file join [file dirname [info script]] place_timing.tcl]
