source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_tree.tcl]
read_db $::env(IN_DB)
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM)/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]
set db [ord::get_db]

# clock nets
# The nets from the clock ports and their buffers to the muxes stay as they are, so that the mux's own flops
# are clocked at the pins and are not delayed to match the trees.
set_dont_touch [get_nets -of_objects [get_ports {clk_hi clk_lo clk_sys clk_scan}]]
set_dont_touch [get_nets port_buffer_clk_*_net]
set roots [lmap {cell pin} $clock_roots {
    [[$block findInst $cell] findITerm $pin] getNet
}]

# sinks by kind
# SRAM port gates and spare flops leave the roots, since the builder would balance the registers against them.
set banks {}
set port_gates {}
set tree_port_gates {}
set spare_flops {}
foreach root $roots {
    set free {}
    foreach sink [clock_sinks $root] {
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} {
            error "[$inst getName] takes its clock from the root and not from a port gate"
        } elseif {[is_clock_gate $sink]} {
            if {[drives_macro $inst]} {
                if {[[driver_of $root] getName] in $clock_tree_port_roots} {
                    $inst setLocation {*}[location_of [macro_pin_of $inst]]
                    $inst setPlacementStatus PLACED
                    lappend tree_port_gates $inst $root
                    continue
                }
                lappend port_gates $sink $root
                move_iterm $sink NULL
                continue
            }
            set registers [clock_sinks [[output_of $inst] getNet]]
            foreach register $registers {
                set below [$register getInst]
                if {[is_clock_gate $register] || [is_tree_cell $below] || [[$below getMaster] isBlock]} {
                    error "[$inst getName] drives [$below getName], which is no register"
                }
            }
            lappend banks $root $inst $registers
        } elseif {[string match spare_* [$inst getName]]} {
            lappend spare_flops $sink $root
            move_iterm $sink NULL
        } elseif {![is_tree_cell $inst] && [[$sink getMTerm] getName] eq "CLK"} {
            lappend free $sink
        }
    }
    lappend banks $root "" $free
}

# register leaves
# Each bank's gate is cloned so that one copy drives each leaf of its registers from the leaf's centre. The
# ungated registers get the same cell with its enables tied high, so that every leaf has the same cell and load.
set leaf_master [$db findMaster $clock_leaf_cell]
set tie_master [$db findMaster $clock_tie_cell]
set leaf_count 0
set made {}
foreach {root gate registers} $banks {
    if {![llength $registers]} continue
    set span [expr {round($clock_leaf_span * [$block getDbUnitsPerMicron])}]
    set groups [leaf_groups $registers $clock_leaf_registers $clock_leaf_load $span]
    set groups [merge_small_groups $groups $clock_leaf_registers $clock_leaf_load $span]
    set index 0
    foreach group $groups {
        lassign [centre_of $group] x y
        if {$gate eq ""} {
            set name [format "clock_leaf_%s_%03d" [string map {. _} [[driver_of $root] getName]] $index]
            set high [tie_high $tie_master ${name}_tie $x $y]
            set leaf [add_gate $leaf_master $name $root $high $high $x $y]
            $leaf setDoNotTouch 1
            $high setDoNotTouch 1
        } elseif {$index == 0} {
            set leaf $gate
            $leaf setLocation $x $y
        } else {
            set leaf [add_gate [$gate getMaster] [$gate getName]_leaf$index $root \
                [[$gate findITerm GATE] getNet] [[$gate findITerm SCE] getNet] $x $y]
            $leaf setDoNotTouch [$gate isDoNotTouch]
        }
        set net [[$leaf findITerm GCLK] getNet]
        foreach register $group {
            if {[$register getNet] ne $net} {
                move_iterm $register $net
            }
        }
        lappend made $leaf $gate $root
        incr index
        incr leaf_count
    }
}

puts "clock tree: $leaf_count register leaves"

# register trees
# The builder balances the leaves' clock inputs and adds nothing below them. Its root buffer is taken out
# again, so that the tree starts at the root cell itself.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -max_slew $clock_max_slew -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter -clk_nets [lmap root $roots { $root getName }] \
    -no_insertion_delay
foreach root $roots {
    foreach sink [clock_sinks $root] {
        set inst [$sink getInst]
        if {[$inst getMaster] ne [$db findMaster $clock_root_buffer] || ![string match clkbuf_0_* [$inst getName]]} {
            continue
        }
        set below [[output_of $inst] getNet]
        foreach load [clock_sinks $below] {
            move_iterm $load $root
        }
        puts "clock tree: root buffer [$inst getName] taken out"
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $below
    }
}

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

# heavy leaves split
# The estimate misses some leaves by up to 0.012 pF, so a leaf whose net reads more than the limit with the
# tree's parasitics is split in two, the new half on the same leaf driver. So is a leaf at the strongest drive
# that takes longer than the split delay, as held clk_sys leaves of 0.034 pF did behind the tree's slower edges.
estimate_parasitics -placement
set split 0
foreach {leaf gate root} $made {
    set net [[$leaf findITerm GCLK] getNet]
    set slow [expr {[leaf_delay $leaf] > $clock_leaf_split_delay && [string match *_4 [[$leaf getMaster] getName]]}]
    if {[leaf_net_load $net] <= $clock_leaf_limit && !$slow} continue
    set registers [clock_sinks $net]
    set half [expr {int(ceil([llength $registers] / 2.0))}]
    lassign [leaf_groups $registers $half inf inf] kept moved
    lassign [centre_of $moved] x y
    set name [$leaf getName]_split
    if {$gate eq ""} {
        set high [tie_high $tie_master ${name}_tie $x $y]
        set other [add_gate $leaf_master $name [[$leaf findITerm CLK] getNet] $high $high $x $y]
        $high setDoNotTouch 1
    } else {
        set other [add_gate [$leaf getMaster] $name [[$leaf findITerm CLK] getNet] [[$leaf findITerm GATE] getNet] \
            [[$leaf findITerm SCE] getNet] $x $y]
    }
    $other setDoNotTouch [$leaf isDoNotTouch]
    foreach register $moved {
        move_iterm $register [[$other findITerm GCLK] getNet]
    }
    $leaf setLocation {*}[centre_of $kept]
    incr split
    incr leaf_count
}
puts "clock tree: $split heavy leaves split"
detailed_placement
estimate_parasitics -placement

# leaves balanced by their sizes
# The builder leaves the leaves' inputs some 0.27 ns apart, and a leaf of a few registers switches up to 0.25 ns
# sooner than a full one. The leaves, then the tree cells level by level from the leaves up, and then the leaves
# again are resized toward a target near the late end of the leaves' outputs, since a late branch can seldom be
# made faster and an early one can be made slower, and no branch is padded. A leaf's driver takes the
# size that brings its worst leaf nearest; a cell higher up, the one that brings the mean of its leaves nearest
# without taking any leaf outside the range that all of them span.
foreach root $roots {
    set leaves [leaf_cells $root]
    set arrivals [lmap leaf $leaves { get_property [get_pins [$leaf getName]/GCLK] arrival_max_rise }]
    set target [lindex [lsort -real $arrivals] [expr {int([llength $arrivals] * $clock_leaf_target)}]]
    set moved_leaves [size_toward $leaves $leaf_drives $target $clock_leaf_slew]
    set moved_drivers 0
    for {set round 0} {$round < $clock_size_rounds} {incr round} {
        set levels [tree_levels $root]
        incr moved_drivers [size_toward [lindex $levels 0] $leaf_driver_drives $target $clock_leaf_slew]
        foreach level [lrange $levels 1 end] {
            set arrivals [lmap leaf $leaves { get_property [get_pins [$leaf getName]/GCLK] arrival_max_rise }]
            set bounds [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
            incr moved_drivers [size_toward $level $leaf_driver_drives $target $clock_leaf_slew $bounds]
        }
        incr moved_leaves [size_toward $leaves $leaf_drives $target $clock_leaf_slew]
    }
    set arrivals [lmap leaf $leaves { get_property [get_pins [$leaf getName]/GCLK] arrival_max_rise }]
    puts [format "clock tree: %d tree cells and %d leaves of %s resized toward %.3f ns, leaves now %.3f to %.3f ns" \
        $moved_drivers $moved_leaves [$root getName] $target [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
detailed_placement
estimate_parasitics -placement

# register means
foreach root $roots {
    set name [$root getName]
    set register_mean($name) [mean_late_arrival [registers_below $root]]
    set root_leaves($name) [leaf_cells $root]
    puts [format "clock tree: registers of %s at %.3f ns on average" $name $register_mean($name)]
}

# sram port gates
set hung {}
# A gate that drives one pin, like a leaf of two spare flops, switches some 0.12 ns before a full leaf, so either
# may get a buffer of the tree's kind ahead of it, sized with it.
foreach {gate root} $port_gates {
    set inst [$gate getInst]
    set macro_pin [macro_pin_of $inst]
    $inst setLocation {*}[location_of $macro_pin]
    $inst setPlacementStatus PLACED
    set trunk [hang_on_tree $gate $root_leaves([$root getName]) $clock_leaf_reach]
    set others {}
    if {$trunk ne ""} {
        set others [list [$block findInst $trunk] $port_trunk_drives]
    }
    set pin [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
    size_with_buffer $pin $inst $port_gate_drives $others $clock_root_buffer $feed_drives $register_mean([$root getName])
    lappend hung $pin [concat [list $inst $port_gate_drives] [branch_feed_of $inst $feed_drives] $others] $root
}

# A port gate that the builder balanced drives one pin and switches some 0.1 ns sooner than a register leaf, so
# it is sized toward the registers' mean with the rest. A buffer ahead of it, as a hung gate may take, brought the
# coefficient RAM's gate 0.2 ns after the registers by the end of the tree stage.
foreach {inst root} $tree_port_gates {
    set macro_pin [macro_pin_of $inst]
    set pin [[$macro_pin getInst] getName]/[[$macro_pin getMTerm] getName]
    size_to_target $pin [list $inst $port_gate_drives] $register_mean([$root getName])
    lappend hung $pin [list $inst $port_gate_drives] $root
}

# spare flops on a leaf of their own
# Each group's flops get a held-open leaf beside them, tied high by the group's own tie cell and hung like a port
# gate, so that a change that uses them touches no register leaf.
set spare_groups [dict create]
foreach {pin root} $spare_flops {
    dict lappend spare_groups [lindex [split [[$pin getInst] getName] _] 1] $pin $root
}
dict for {group pins} $spare_groups {
    set root [lindex $pins 1]
    set flops [lmap {pin flop_root} $pins { set pin }]
    lassign [[[lindex $flops 0] getInst] getLocation] x y
    set tie [$block findInst spare_${group}_tie]
    set high [odb::dbNet_create $block spare_${group}_high]
    $tie setDoNotTouch 0
    [$tie findITerm HI] connect $high
    $tie setDoNotTouch 1
    set leaf [add_gate $leaf_master spare_${group}_leaf $root $high $high $x $y]
    $high setDoNotTouch 1
    foreach flop $flops {
        move_iterm $flop [[$leaf findITerm GCLK] getNet]
    }
    set trunk [hang_on_tree [$leaf findITerm CLK] $root_leaves([$root getName]) $clock_leaf_reach]
    set others {}
    if {$trunk ne ""} {
        set others [list [$block findInst $trunk] $port_trunk_drives]
    }
    set pin [[[lindex $flops 0] getInst] getName]/CLK
    size_with_buffer $pin $leaf $spare_leaf_drives $others $clock_root_buffer $feed_drives $register_mean([$root getName])
    lappend hung $pin [concat [list $leaf $spare_leaf_drives] [branch_feed_of $leaf $feed_drives] $others] $root
}
set_placement_padding -masters $padded_cells -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# leaf edges
# The splits, the port gates and the spare leaves hang on the leaf drivers' nets, and one clk_sys driver came to
# 34 loads and 0.43 ns of edge at its leaves, which took 0.52 ns each; such a driver is upsized before the last
# balance, which then sizes the port gates and spare branches against the leaves as they stand.
foreach root $roots {
    set resized [repair_leaf_slews $root $leaf_driver_drives $clock_max_slew]
    puts "clock tree: [llength $resized] leaf drivers of [$root getName] upsized for their leaves' edges"
}

# last balance
# Legalising the cells added above moves some leaves and branches by up to 0.1 ns, so the leaves are resized once
# more toward the same share of their outputs, and each port gate and spare branch toward the registers' mean.
foreach root $roots {
    set leaves [leaf_cells $root]
    set arrivals [lmap leaf $leaves { get_property [get_pins [$leaf getName]/GCLK] arrival_max_rise }]
    set target [lindex [lsort -real $arrivals] [expr {int([llength $arrivals] * $clock_leaf_target)}]]
    size_toward $leaves $leaf_drives $target $clock_leaf_slew
    set register_mean([$root getName]) [mean_late_arrival [registers_below $root]]
}
foreach {pin cells root} $hung {
    size_to_target $pin $cells $register_mean([$root getName])
}

detailed_placement
estimate_parasitics -placement

# repair
# The root nets stay as they are. The enables of the cloned gates are data and are buffered here.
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
