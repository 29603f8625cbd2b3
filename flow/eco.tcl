source [file join [file dirname [info script]] settings.tcl]
# A round on the fast corner alone gets no SLOW_SPEF. In a session with both corners, generated clocks such as
# scan_shift's take the slow corner's latency at the fast one too.
set both_corners [info exists ::env(SLOW_SPEF)]
source [file join [file dirname [info script]] [expr {$both_corners ? "corners.tcl" : "libraries.tcl"}]]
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

# parasitics
# The SPEF files are read, never extracted here, since extraction drops the router's patches from the
# database that this stage writes.
if {$both_corners} {
    read_spef -corner slow $::env(SLOW_SPEF)
    read_spef -corner fast $::env(FAST_SPEF)
} else {
    read_spef $::env(FAST_SPEF)
}
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
# A slew or load within the repair margin of its limit counts as a miss, since sign-off's extraction reads up to a
# tenth more wire capacitance than the flow's.
unset_case_analysis [get_ports test_mode]
set slew_room [sta::max_slew_check_slack_limit]
set load_room [sta::max_capacitance_check_slack_limit]
set_case_analysis [expr {[string match *scan_shift* $::env(FLOW_SDC)] ? 1 : 0}] [get_ports test_mode]
set electrical [expr {$slew_room < $slew_margin / 100.0 || $load_room < $cap_margin / 100.0}]
puts [format "eco in %s: setup WNS %.3f, hold WNS %.3f, slew %.0f%% and load %.0f%% below their limits at %s, from %s" \
    [file rootname [file tail $::env(FLOW_SDC)]] $setup $hold [expr {100 * $slew_room}] [expr {100 * $load_room}] \
    [expr {$both_corners ? "both corners" : "the fast corner"}] [file dirname $::env(FAST_SPEF)]]

# repair
# ECO_HOLD_FLOOR raises the hold slack under which a round runs, to force one. The last round always runs, for
# the clock leaves.
set block [ord::get_db_block]
if {[info exists ::env(ECO_HOLD_FLOOR)]} {
    set eco_hold_floor $::env(ECO_HOLD_FLOOR)
}
if {$setup < 0 || $hold < $eco_hold_floor || $electrical || $both_corners} {

    # decaps and fill out
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in [concat $fill_cells $decap_cells]} {
            odb::dbInst_destroy $inst
        }
    }
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental

    # clock leaves balanced
    # Routing moves the leaves' arrivals by up to 0.1 ns against the tree stage's estimate, so in the last round
    # the leaves and the port gate and spare branches are resized again, on the extracted parasitics, as the tree
    # stage did on estimated ones. A branch still late behind its buffer loses the buffer. Then the tree cells just
    # above the latest and the earliest leaves are resized a drive at a time while that narrows the tree's spread.
    if {$both_corners} {
        source [file join [file dirname [info script]] clock_tree.tcl]
        set ::clock_estimate 0
        set roots [lmap {cell pin} $clock_roots { [[$block findInst $cell] findITerm $pin] getNet }]
        set balanced [balance_leaves $roots $leaf_drives $clock_leaf_target $clock_leaf_slew $port_gate_drives \
            $feed_drives $port_trunk_drives $clock_feed_late]
        puts "eco: [llength $balanced] clock cells resized or taken out"
        set ended [balance_tree_ends $roots $clock_end_drives $clock_end_window $clock_max_slew $clock_end_rounds]
        puts "eco: [llength $ended] tree cells at the ends of the trees resized"
    }

    repair_with_test_mode -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin
    buffer_bare_ports $port_buffer
    repair_with_test_mode -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $cap_margin

    # Cells that kept their size are locked, so that only new and resized cells move.
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set_placement_padding -masters $padded_cells -left 1 -right 1
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    set_placement_padding -masters $padded_cells -left 0 -right 0
    source [file join [file dirname [info script]] fill.tcl]
    check_placement -verbose
    detailed_route -output_drc $::env(OUT)/eco_drc.rpt -verbose 1
    check_antennas -report_file $::env(OUT)/eco_antenna.rpt
} else {
    puts "eco: nothing to repair"
}

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
write_def $::env(OUT)/$::env(DESIGN_TOP).def
write_verilog $::env(OUT)/$::env(DESIGN_TOP).v
