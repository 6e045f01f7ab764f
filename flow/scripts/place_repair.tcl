# Scan enable tree and setup repair on the placed netlist, before the timing report

source [file join [file dirname [info script]] scan_enable.tcl]

# Sign-off holds scan_en constant in every mode. Left free at 1 GHz, its
# paths through the fixed tree fail setup by up to 160 ps with ideal
# clocks, which no repair may mend, so they are dropped here as in the
# clock tree stage.
set_false_path -from [get_ports scan_en]

# The stock flow repairs setup only after the clock tree. Repairing here
# shows what the placed design can reach and gives the tree a netlist that
# is close to timing. SLVT is allowed from this stage on.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose

# Repair moves and resizes cells, so the placement is legalized again
detailed_placement
optimize_mirroring
utl::info FLW 1001 "Placement violations after repair [check_placement -verbose]."

# Supply pins of the cells that repair added
global_connect
estimate_parasitics -placement

source [file join [file dirname [info script]] place_timing.tcl]
