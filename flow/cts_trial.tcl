source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# clock nets
# One core tree starts at the core test mux and serves both rate modes, since clk_hi and clk_lo meet at the
# mux. The system tree starts at its own test mux. The nets from the clock ports to the mux stay as they
# are, so that the mux's own flops are clocked at the pins and are not delayed to match the core tree.
set_dont_touch [get_nets -of_objects [get_ports {clk_hi clk_lo clk_sys clk_scan}]]

estimate_parasitics -placement
clock_tree_synthesis -buf_list $cts_buffers -root_buf [lindex $cts_buffers end] -max_skew $cts_max_skew \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter
set_propagated_clock [all_clocks]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
