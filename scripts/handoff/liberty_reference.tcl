# Port clocks and slacks of the final database with its parasitics at one
# corner, under an integration SDC, for check_liberty.tcl to compare

source [file dirname [info script]]/libraries.tcl
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

source [file dirname [info script]]/port_timing.tcl
write_port_figures $::env(CHECK_REFERENCE)
