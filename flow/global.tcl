source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

global_placement -timing_driven -density $place_density

source [file join [file dirname [info script]] scan_stitch.tcl]
global_connect

# supplies
# Every supply pin, the SRAMs' vccd1 and vssd1 too, must be on its net.
set open_supplies {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $open_supplies]} {
    error "[llength $open_supplies] supply pins are unconnected, such as [lrange $open_supplies 0 4]"
}

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
write_def $::env(OUT)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT)/$::env(DESIGN_TOP).v
