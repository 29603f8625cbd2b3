source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] port_buffers.tcl]
# test_mode is a constant in every mode, so the timer leaves the slew of its net out, and repair with it; sign-off
# judges it. Its net is repaired with the constant lifted.
proc repair_with_test_mode {args} {
    set value [expr {[string match *scan_shift* $::env(FLOW_SDC)] ? 1 : 0}]
    unset_case_analysis [get_ports test_mode]
    repair_design {*}$args
    set_case_analysis $value [get_ports test_mode]
}

read_db $::env(IN_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_placement_padding -masters $padded_cells -left 1 -right 1

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose

# repair on global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
global_route -start_incremental
repair_with_test_mode -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
buffer_bare_ports $port_buffer
# Timing repair sizes cells down and hold repair adds weak delay cells, which can break slew limits again.
repair_with_test_mode -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_route -end_incremental -congestion_report_file $::env(OUT)/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# antennas
# The margin keeps nets clear of the limit, since the SRAM inputs count only the gate area that their run-time
# LEF gives them.
global_route -start_incremental
repair_antennas $antenna_diode -ratio_margin $antenna_margin
detailed_placement
global_route -end_incremental

# decaps and fill
# The padding is lifted first, since fill cells may abut any cell.
set_placement_padding -masters $padded_cells -left 0 -right 0
source [file join [file dirname [info script]] fill.tcl]
check_placement -verbose

# detailed route
detailed_route -output_drc $::env(OUT)/route_drc.rpt -verbose 1
check_antennas -report_file $::env(OUT)/antenna.rpt

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
write_def $::env(OUT)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT)/$::env(DESIGN_TOP).v
