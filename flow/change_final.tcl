source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]

# the patched layout, from its spliced DEF
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
    read_lef $lef
}
read_def $::env(IN_DEF)
source $::env(PLATFORM)/setRC.tcl
check_antennas -report_file $::env(OUT)/antenna.rpt

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
write_verilog $::env(OUT)/$::env(DESIGN_TOP).v
