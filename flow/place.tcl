source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# repair
# The fanout limit gives scan_en and the other wide nets their buffer trees.
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
improve_placement
check_placement -verbose
global_connect
check_power_grid -net VDD -error_file $::env(OUT)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(OUT)/grid_VSS.rpt

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
write_verilog $::env(OUT)/$::env(DESIGN_TOP).v
