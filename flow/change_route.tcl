source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

# scratch design
# Every net outside the change is special wiring here, so the router sees it as fixed metal and routes only the
# regular nets. The DEF is read because the session fails on the database.
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
source $::env(PLATFORM)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $::env(OUT)/congestion.rpt -verbose

# detailed route
detailed_route -output_drc $::env(OUT)/route_drc.rpt -verbose 1 -bridge_antennas

# antennas
# The router mends antenna violations by bridges to another layer alone (above), since a diode would be a new
# cell. What is left is reported here.
check_antennas -report_file $::env(OUT)/antenna.rpt

write_def $::env(OUT)/$::env(DESIGN_TOP).def
