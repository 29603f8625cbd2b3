read_db $::env(IN_DB)
write_def $::env(OUT)/$::env(DESIGN_TOP).def
