source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF)
