source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
set top $::env(DESIGN_TOP)
set mode $::env(MODE)
set corner $::env(CORNER)

# timing view of one mode at one corner
# Each view is written in a session with only its own corner loaded, because with several loaded the fast view
# takes the slow clock-to-output delays. The constraints carry no driving cells, which the model would count
# into every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
read_spef $::env(SPEF)
write_timing_model -library_name ${top}_${mode}_$corner -cell_name $top $::env(VIEW)
