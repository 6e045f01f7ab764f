# Netlists of the final database, without and with supply pins

read_db $::env(HANDOFF_ODB)
write_verilog $::env(HANDOFF_OUT)/dinuba_vie.v
write_verilog -include_pwr_gnd $::env(HANDOFF_OUT)/dinuba_vie.pg.v
