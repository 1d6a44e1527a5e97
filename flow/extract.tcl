# Parasitics of a routed database, for the ECO stage and the clock report
source [file dirname [info script]]/common.tcl
read_db $::env(DB)
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $::env(SPEF)
