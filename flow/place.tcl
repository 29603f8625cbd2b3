source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# replaced cells
set block [ord::get_db_block]
foreach {old new} $replaced_cells {
    set master [[ord::get_db] findMaster $new]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $old} {
            $inst swapMaster $master
        }
    }
}

# port buffers
# The clock inputs meet the clock muxes at once and adc_clk hangs on the core test mux, so these get buffers of
# their own; the clock input buffers stay as they are, like the muxes. Any other port left bare by synthesis
# or repair gets a plain buffer.
source [file join [file dirname [info script]] port_buffers.tcl]
foreach {ports master} $port_buffers {
    foreach port [get_ports $ports] {
        set buffer [buffer_port [get_name $port] $master]
        if {[get_property $port direction] eq "input"} {
            $buffer setDoNotTouch 1
            [[$buffer findITerm A] getNet] setDoNotTouch 1
        }
    }
}

source [file join [file dirname [info script]] spares.tcl]

# repair
# The fanout limit gives scan_en and the other wide nets their buffer trees. The nets from the test muxes to the
# root inverters carry the clocks and stay as they are.
foreach {cell pin} $clock_roots {
    [[[$block findInst $cell] findITerm A] getNet] setDoNotTouch 1
}
set_max_fanout $max_fanout [current_design]
estimate_parasitics -placement
repair_design
repair_timing -setup
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
improve_placement
buffer_bare_ports $port_buffer

# input diodes
# Each input carries a diode at its pin, so that the top's wire to the pin is not limited by the gate area
# behind it. Without one the dma_in inputs left the top about 40 um of met3.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND}} continue
    set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_diode] \
        input_diode_[string map {[ _ ] {}} [$bterm getName]]]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm DIODE] connect $net
    $net setDoNotTouch $kept
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $diode setPlacementStatus PLACED
    $diode setDoNotTouch 1
}

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD -error_file $::env(OUT)/grid_VDD.rpt
check_power_grid -net VSS -error_file $::env(OUT)/grid_VSS.rpt

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
write_verilog $::env(OUT)/$::env(DESIGN_TOP).v
