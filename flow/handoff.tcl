source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
set out $::env(OUT)

# timing view of one corner
# One corner is loaded in each session, so that the fast view never takes the slow clock-to-output. The SDC
# copy has no driving cells, which write_timing_model would count into every arc.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

# abstract and netlist, once
if {[info exists ::env(VIEWS)] && $::env(VIEWS)} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog $out/$top.v
}
