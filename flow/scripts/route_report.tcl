# Timing after global routing

set ::timing_stage 5_grt
source [file join [file dirname [info script]] clock_timing.tcl]
