source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# clock nets
# The nets from the clock ports and their buffers to the muxes stay as they are, so that the mux's own flops
# are clocked at the pins and are not delayed to match the trees.
set_dont_touch [get_nets -of_objects [get_ports {clk_hi clk_lo clk_sys clk_scan}]]
set_dont_touch [get_nets port_buffer_clk_*_net]
set roots [lmap mux {u_clock_ctrl.u_core_test_mux u_clock_ctrl.u_sys_test_mux} {
    [[$block findInst $mux] findITerm X] getNet
}]

# gates and spare flops wait
# The tree builder balances every branch against the latest one. Built with the far SRAMs and the gated
# registers, both trees came out nine or ten levels deep and missed their insertion delay, so the register
# trees are built first and the rest joins them after. Built with the spare flops among the registers, the
# core tree missed its skew limit, so they too join it after.
set bank_gates {}
set port_gates {}
set spare_flops {}
foreach root $roots {
    foreach sink [clock_sinks $root] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            error "[$inst getName] takes its clock from the root and not from a port gate"
        } elseif {[is_clock_gate $sink]} {
            if {[drives_macro $inst]} {
                lappend port_gates $sink $root
            } else {
                lappend bank_gates $sink $root
            }
            move_iterm $sink NULL
        } elseif {[string match spare_* [$inst getName]]} {
            lappend spare_flops $sink $root
            move_iterm $sink NULL
        }
    }
}

# register trees
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter

# bank trees
# Each bank gate stands at the centre of its registers, which get a tree of their own below it.
set gated_nets {}
foreach {gate root} $bank_gates {
    set net [[[$gate getInst] findITerm GCLK] getNet]
    [$gate getInst] setLocation {*}[centre_of_sinks $net]
    lappend gated_nets [$net getName]
}
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
    -clk_nets $gated_nets

set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
global_connect

# timing with the tree
# Port budgets count from the mean register arrival once the tree is marked built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# bank gates on a tree of their own
# The bank gates stand beside their registers, far apart, so a tree of buffers brings the clock to them, each
# at the centre of what it drives, fed by a buffer beside the test mux. With the tree's top beside the mux, its
# seven wires across the core slowed its edge past the slew limit at sign-off.
foreach root $roots {
    set pins {}
    foreach {gate gate_root} $bank_gates {
        if {$gate_root eq $root} {
            lappend pins $gate
        }
    }
    if {![llength $pins]} continue
    set name [string map {. _} [[driver_of $root] getName]]_gates
    set top [buffer_tree $pins $clock_gate_fanout $clock_root_buffer $name]
    move_iterm [$top findITerm A] [add_cell [$top getMaster] ${name}_root $root {*}[[driver_of $root] getLocation]]
}
detailed_placement
estimate_parasitics -placement

# sram port gates
foreach {gate root} $port_gates {
    set port_feed [hang_port_gate $gate $root]
    set port_pin([[$gate getInst] getName]) [balance_port_gate $gate $port_feed 0.0 $port_gate_drives $port_feed_drives]
}

# spare flops on a copy of the nearest register leaf
# On the leaf's own net the wire to a group slowed that leaf's edge past the clock slew limit, so each group gets a
# copy of the leaf beside it, driven from the leaf's input like an SRAM's. The copies come after the SRAM
# branches, which would otherwise take them for register leaves.
set spare_groups [dict create]
foreach {pin root} $spare_flops {
    dict lappend spare_groups [lindex [split [[$pin getInst] getName] _] 1] $pin $root
}
set spare_copies {}
dict for {group pins} $spare_groups {
    set root [lindex $pins 1]
    set name [$root getName]
    if {![info exists root_leaves($name)]} {
        set root_leaves($name) [leaf_cells $root]
    }
    set place [[[lindex $pins 0] getInst] getLocation]
    set nearest [lindex $root_leaves($name) 0]
    foreach leaf $root_leaves($name) {
        if {[distance [$leaf getLocation] $place] < [distance [$nearest getLocation] $place]} {
            set nearest $leaf
        }
    }
    set net [add_cell [$nearest getMaster] spare_${group}_leaf [input_net $nearest] {*}$place]
    set flops {}
    foreach {pin root} $pins {
        move_iterm $pin $net
        lappend flops [get_pins [[$pin getInst] getName]/CLK]
    }
    lappend spare_copies [$block findInst spare_${group}_leaf] $flops $root
}

# trees balanced
# The latest mean of a bank or of a leaf of the ungated registers sets each root's target. Every gate, each
# leaf of the ungated registers, each SRAM port gate and each spare copy then gets delay cells ahead of it.
estimate_parasitics -placement
foreach master $clock_gate_delays {
    set delay_of($master) $clock_gate_delay_guess($master)
}
set targets [dict create]
proc raise_target {root value} {
    upvar targets targets
    set name [$root getName]
    if {![dict exists $targets $name] || $value > [dict get $targets $name]} {
        dict set targets $name $value
    }
}
set balanced {}
foreach {gate root} $bank_gates {
    set pins [register_pins [[[$gate getInst] findITerm GCLK] getNet]]
    raise_target $root [mean_arrival $pins]
    lappend balanced [[$gate getInst] findITerm CLK] $pins $root
}
foreach root $roots {
    foreach leaf [leaf_cells $root] {
        if {[string match spare_* [$leaf getName]]} continue
        set pins [register_pins [[output_of $leaf] getNet]]
        if {![llength $pins]} continue
        raise_target $root [mean_arrival $pins]
        lappend balanced [$leaf findITerm A] $pins $root
    }
}
foreach {gate root} $port_gates {
    set pins [get_pins $port_pin([[$gate getInst] getName])]
    lappend balanced [[$gate getInst] findITerm CLK] $pins $root
}
foreach {copy pins root} $spare_copies {
    lappend balanced [$copy findITerm A] $pins $root
}
dict for {name value} $targets {
    puts [format "clock tree: target of %s %.3f ns" $name $value]
}
# A second round after legalisation takes up what the cells added in the first moved.
foreach round {1 2} {
    foreach {iterm pins root} $balanced {
        delay_ahead $iterm $pins [dict get $targets [$root getName]] $clock_gate_delays $clock_gate_tolerance
    }
    detailed_placement
    estimate_parasitics -placement
}

# repair
# The root nets, from the test muxes to the root buffers, stay as they are.
set_dont_touch [get_nets [lmap root $roots { $root getName }]]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

write_db $::env(OUT)/$::env(DESIGN_TOP).odb
