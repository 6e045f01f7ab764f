# Parasitics of the final database, extracted as sign-off extracts them

read_db $::env(HANDOFF_ODB)

# The platform's technology LEF gives no cut resistance, so we set the
# ohms of its setRC.tcl, with V9 as V8, as sign-off does.
set cuts {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
foreach {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# The rules hold one process corner, which serves SS, TT and FF alike.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(HANDOFF_SPEF)
